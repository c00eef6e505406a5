`timescale 1ns / 1ps
// the timing figures are assumed data-sheet values
module sram_zbt #(
    parameter ADDR_BITS = 21,
    parameter real TCO   = 3.0,
    parameter real TSU   = 1.5,
    parameter real TH    = 0.5,
    parameter real TKQX  = 1.3,
    parameter real TKQLZ = 1.3,
    parameter real TKQHZ = 3.0,
    parameter real TRACE = 0.5,
    parameter PARITY_WIRED = 1,
    parameter BYTE_WRITES  = 0,
    parameter FAULT        = 0,
    parameter FAULT_LINE   = 0,
    parameter FAULT_NAME   = "sram"
) (
    input  wire                 clk,
    input  wire [ADDR_BITS-1:0] addr,
    inout  wire [15:0]          dq,
    inout  wire [1:0]           dqp,
    input  wire                 ce_n,
    input  wire                 ce2,
    input  wire                 ce3_n,
    input  wire                 we_n,
    input  wire [1:0]           bw_n,
    input  wire                 adv_ld_n,
    input  wire                 cen_n,
    input  wire                 oe_n,
    input  wire                 zz,
    input  wire                 mode,
    input  wire                 check,
    output reg  [31:0]          error_count
);

    reg [15:0] mem [0:(1 << ADDR_BITS) - 1];
    reg [1:0]  parity [0:(1 << ADDR_BITS) - 1];

    // a word not written since the last erase reads as the fill value,
    // unknown unless a fill is set
    reg [15:0] stamp [0:(1 << ADDR_BITS) - 1];
    reg [15:0] epoch;
    reg [17:0] fill;

    // planted faults, one at a time: the line is an address line, a data
    // line (16 and 17 are DQPa and DQPb) or a byte write enable (0 BWa#,
    // 1 BWb#). a short is a wired AND of the line and the one above it
    localparam F_NONE         = 0;
    localparam F_ADDR_LOW     = 1;
    localparam F_ADDR_HIGH    = 2;
    localparam F_ADDR_SHORT   = 3;
    localparam F_DATA_LOW     = 4;
    localparam F_DATA_HIGH    = 5;
    localparam F_DATA_SHORT   = 6;
    localparam F_CE_OFF       = 7;
    localparam F_WE_OFF       = 8;
    localparam F_BW_ON        = 9;
    localparam F_BW_OFF       = 10;
    localparam F_HOLD         = 11;

    integer fault_kind, fault_line;

    initial begin
        epoch      = 16'd0;
        fill       = 18'hxxxxx;
        fault_kind = FAULT;
        fault_line = FAULT_LINE;
        if ($value$plusargs({FAULT_NAME, "_fault=%d"}, fault_kind)) ;
        if ($value$plusargs({FAULT_NAME, "_fault_line=%d"}, fault_line)) ;
        if ($value$plusargs({FAULT_NAME, "_fill=%h"}, fill)) ;
        if (fault_kind != F_NONE)
            $display("SRAM %m: fault %0d on line %0d", fault_kind, fault_line);
    end

    task plant;
        input integer kind;
        input integer line;
        begin
            fault_kind = kind;
            fault_line = line;
        end
    endtask

    task erase;
        input [17:0] value;
        begin
            epoch = epoch + 1'b1;
            fill  = value;
        end
    endtask

    function [ADDR_BITS-1:0] faulty_addr;
        input [ADDR_BITS-1:0] where;
        reg both;
        begin
            faulty_addr = where;
            if (fault_line >= 0 && fault_line < ADDR_BITS)
                case (fault_kind)
                    F_ADDR_LOW:  faulty_addr[fault_line] = 1'b0;
                    F_ADDR_HIGH: faulty_addr[fault_line] = 1'b1;
                    F_ADDR_SHORT:
                        if (fault_line + 1 < ADDR_BITS) begin
                            both = where[fault_line] & where[fault_line + 1];
                            faulty_addr[fault_line]     = both;
                            faulty_addr[fault_line + 1] = both;
                        end
                endcase
        end
    endfunction

    // data lines as both the sram and the fpga see them
    function [17:0] faulty_data;
        input [17:0] value;
        reg both;
        begin
            faulty_data = value;
            if (fault_line >= 0 && fault_line < 18)
                case (fault_kind)
                    F_DATA_LOW:  faulty_data[fault_line] = 1'b0;
                    F_DATA_HIGH: faulty_data[fault_line] = 1'b1;
                    F_DATA_SHORT:
                        if (fault_line < 17) begin
                            both = value[fault_line] & value[fault_line + 1];
                            faulty_data[fault_line]     = both;
                            faulty_data[fault_line + 1] = both;
                        end
                endcase
        end
    endfunction

    task store;
        input [ADDR_BITS-1:0] where;
        input [1:0]           enables_n;
        input [17:0]          value;
        begin
            if (stamp[where] !== epoch) begin
                mem[where]    = fill[15:0];
                parity[where] = fill[17:16];
                stamp[where]  = epoch;
            end
            if (!enables_n[0]) begin
                mem[where][7:0]  = value[7:0];
                parity[where][0] = value[16];
            end
            if (!enables_n[1]) begin
                mem[where][15:8] = value[15:8];
                parity[where][1] = value[17];
            end
        end
    endtask

    // pins as the sram sees them, after the board trace
    reg                 clk_pin;
    reg [ADDR_BITS-1:0] addr_pin;
    reg                 ce_n_pin, we_n_pin;
    reg [1:0]           dqp_pin;
    reg [15:0]          dq_pin;

    always @(clk)  clk_pin  <= #(TRACE) clk;
    always @(addr) addr_pin <= #(TRACE) addr;
    always @(ce_n) ce_n_pin <= #(TRACE) ce_n;
    always @(we_n) we_n_pin <= #(TRACE) we_n;
    always @(dq)   dq_pin   <= #(TRACE) dq;
    always @(dqp)  dqp_pin  <= #(TRACE) dqp;

    // continuous assignments also carry the level set at time zero, which
    // an always block can miss, and the static controls never move after it
    wire       ce2_pin, ce3_n_pin, adv_ld_n_pin, cen_n_pin, oe_n_pin, zz_pin, mode_pin;
    wire [1:0] bw_n_pin;

    // controls as the part obeys them
    wire       ce_n_seen = fault_kind == F_CE_OFF ? 1'b1 : ce_n_pin;
    wire       we_n_seen = fault_kind == F_WE_OFF ? 1'b1 : we_n_pin;
    wire [1:0] bw_n_seen = fault_kind == F_BW_ON  ? bw_n_pin & ~(2'b01 << fault_line)
                         : fault_kind == F_BW_OFF ? bw_n_pin |  (2'b01 << fault_line) : bw_n_pin;

    assign #(TRACE) bw_n_pin     = bw_n;
`ifdef VERILATOR
    // a delayed assignment whose right side never changes is never made by
    // the verilator build, so the static controls reach the part without the trace
    assign ce2_pin      = ce2;
    assign ce3_n_pin    = ce3_n;
    assign adv_ld_n_pin = adv_ld_n;
    assign cen_n_pin    = cen_n;
    assign oe_n_pin     = oe_n;
    assign zz_pin       = zz;
    assign mode_pin     = mode;
`else
    assign #(TRACE) ce2_pin      = ce2;
    assign #(TRACE) ce3_n_pin    = ce3_n;
    assign #(TRACE) adv_ld_n_pin = adv_ld_n;
    assign #(TRACE) cen_n_pin    = cen_n;
    assign #(TRACE) oe_n_pin     = oe_n;
    assign #(TRACE) zz_pin       = zz;
    assign #(TRACE) mode_pin     = mode;
`endif

    initial begin
        error_count = 0;
        clk_pin  = 1'b0;
        addr_pin = 0;
        ce_n_pin = 1'b1;
        we_n_pin = 1'b1;
    end

    task report;
        input [8*48-1:0] what;
        begin
            error_count = error_count + 1;
            if (error_count <= 20)
                $display("SRAM ERROR %m at %0.3f ns: %0s", $realtime, what);
        end
    endtask

    // a control is an error when unknown, undriven or at the level that
    // stops the part; the bridge never bursts and never sleeps. whether a
    // control has a stopping level is a flag of its own, since a two-state
    // build in Verilator reads an unknown level as 0
    task control;
        input [8*12-1:0] name;
        input            value;
        input            stops;
        input            stopping;
        begin
            if (value !== 1'b0 && value !== 1'b1)
                report({name, " unknown or undriven"});
            else if (stops && value == stopping)
                report({name, " at its disabling level"});
        end
    endtask

    wire selected = ce_n_pin === 1'b0;

    always @(posedge clk_pin)
        if (check) begin
            control("CE1#", ce_n_pin, 1'b0, 1'b0);
            control("WE#", we_n_pin, 1'b0, 1'b0);
            control("CEN#", cen_n_pin, 1'b1, 1'b1);
            control("ZZ", zz_pin, 1'b1, 1'b1);
            control("ADV/LD#", adv_ld_n_pin, 1'b1, 1'b1);
            control("MODE", mode_pin, 1'b0, 1'b0);
            control("OE#", oe_n_pin, 1'b0, 1'b0);
            control("CE2", ce2_pin, selected, 1'b0);
            control("CE3#", ce3_n_pin, selected, 1'b1);
            if (selected && we_n_pin === 1'b0) begin
                control("BWa#", bw_n_pin[0], !BYTE_WRITES, 1'b1);
                control("BWb#", bw_n_pin[1], !BYTE_WRITES, 1'b1);
            end
        end

    // mode must not move while the part runs
    always @(mode_pin)
        if (check)
            report("MODE changed during operation");

    // setup and hold of address and control
    realtime last_edge, last_control, last_data;
    initial begin
        last_edge    = -100.0;
        last_control = -100.0;
        last_data    = -100.0;
    end

    always @(addr_pin or ce_n_pin or we_n_pin or ce2_pin or ce3_n_pin or bw_n_pin or adv_ld_n_pin or cen_n_pin) begin
        last_control = $realtime;
        if ($realtime - last_edge < TH)
            report("address or control hold");
    end

    realtime last_write_edge;
    initial last_write_edge = -100.0;

    // with the hold fault a write takes the bus of the next edge, where a
    // released line still holds its last level
    reg [17:0]          kept;
    reg                 hold_due;
    reg [ADDR_BITS-1:0] hold_addr;
    reg [1:0]           hold_enables_n;
    integer             line;

    initial hold_due = 1'b0;

    wire [17:0] bus_pin = {dqp_pin, dq_pin};

    always @(bus_pin)
        if (fault_kind == F_HOLD)
            for (line = 0; line < 18; line = line + 1)
                if (bus_pin[line] === 1'b0 || bus_pin[line] === 1'b1)
                    kept[line] = bus_pin[line];

    function [17:0] bus_now;
        input dummy;
        integer k;
        begin
            for (k = 0; k < 18; k = k + 1)
                bus_now[k] = bus_pin[k] === 1'b0 || bus_pin[k] === 1'b1 ? bus_pin[k] : kept[k];
        end
    endfunction

    always @(dq_pin or dqp_pin) begin
        last_data = $realtime;
        if ($realtime - last_write_edge < TH)
            report("write data hold");
    end

    // command pipeline, stage 1 is the command of the edge before last
    reg [1:0]           write_pipe, read_pipe;
    reg [ADDR_BITS-1:0] addr_pipe [0:1];
    reg [1:0]           bw_pipe [0:1];

    reg        drive;
    reg [17:0] drive_value;
    wire       out_enable = drive && oe_n_pin === 1'b0;
    assign dq  = out_enable ? drive_value[15:0] : 16'bz;
    assign dqp = out_enable ? drive_value[17:16] : 2'bz;

    // oe# is asynchronous, so it is watched over the whole read data cycle
    reg read_data_cycle;
    initial read_data_cycle = 1'b0;

    always @(oe_n_pin)
        if (check && read_data_cycle && oe_n_pin !== 1'b0)
            report("OE# not low in a read data cycle");

    initial begin
        write_pipe  = 2'b00;
        read_pipe   = 2'b00;
        drive       = 1'b0;
        drive_value = 18'hxxxxx;
    end

    integer release_tag;
    initial release_tag = 0;

    wire command_valid = !ce_n_seen && ce2_pin === 1'b1 && ce3_n_pin === 1'b0 && adv_ld_n_pin === 1'b0
                         && zz_pin === 1'b0;

    always @(posedge clk_pin)
        // a high cen# makes the part ignore the edge
        if (cen_n_pin !== 1'b1) begin
            if ($realtime - last_control < TSU)
                report("address or control setup");

            if (hold_due) begin
                store(hold_addr, hold_enables_n, faulty_data(bus_now(1'b0)));
                hold_due = 1'b0;
            end

            // write data of the command two edges back
            if (write_pipe[1]) begin
                if ($realtime - last_data < TSU)
                    report("write data setup");
                if (^dq_pin === 1'bx)
                    report("write data not driven");
                if (PARITY_WIRED && ^dqp_pin === 1'bx)
                    report("parity bits not driven in a write");
                if (fault_kind == F_HOLD) begin
                    hold_due       = 1'b1;
                    hold_addr      = addr_pipe[1];
                    hold_enables_n = bw_pipe[1];
                end else
                    store(addr_pipe[1], bw_pipe[1], faulty_data(bus_pin));
                last_write_edge = $realtime;
            end
            last_edge = $realtime;

            // read data of the command one edge back goes out after this edge
            read_data_cycle = read_pipe[0];
            if (read_pipe[0]) begin
                if (check && oe_n_pin !== 1'b0)
                    report("OE# not low in a read data cycle");
                start_read(addr_pipe[0]);
            end else if (read_pipe[1])
                stop_read;

            write_pipe   = {write_pipe[0], command_valid && !we_n_seen};
            read_pipe    = {read_pipe[0],  command_valid &&  we_n_seen};
            addr_pipe[1] = addr_pipe[0];
            addr_pipe[0] = faulty_addr(addr_pin);
            bw_pipe[1]   = bw_pipe[0];
            bw_pipe[0]   = bw_n_seen;
        end

    task start_read;
        input [ADDR_BITS-1:0] where;
        reg [17:0] value;
        begin
            value = faulty_data(stamp[where] === epoch ? {parity[where], mem[where]} : fill);
            release_tag = release_tag + 1;
            fork
                begin
                    #(TRACE + TKQLZ);
                    if (!drive) begin
`ifndef VERILATOR
                        // a two-state build cannot see a floating bus
                        if (dq !== 16'bz || (PARITY_WIRED && dqp !== 2'bz))
                            report("bus contention at sram turn-on");
`endif
                        drive = 1'b1;
                    end
                    drive_value = 18'hxxxxx;
                end
                begin
                    #(TRACE + TCO);
                    drive_value = value;
                end
            join_none
        end
    endtask

    // the last read word stays until tKQX after the next edge, the driver
    // until tKQHZ
    task stop_read;
        integer tag;
        begin
            tag = release_tag;
            fork
                begin
                    #(TRACE + TKQX);
                    if (tag == release_tag)
                        drive_value = 18'hxxxxx;
                end
                begin
                    #(TRACE + TKQHZ);
                    if (tag == release_tag) begin
                        drive = 1'b0;
`ifndef VERILATOR
                        #0.001;
                        if (dq !== 16'bz || (PARITY_WIRED && dqp !== 2'bz))
                            report("bus contention at sram turn-off");
`endif
                    end
                end
            join_none
        end
    endtask

endmodule
