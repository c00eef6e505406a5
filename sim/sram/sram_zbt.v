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
    parameter real TRACE = 0.5
) (
    input  wire                 clk,
    input  wire [ADDR_BITS-1:0] addr,
    inout  wire [15:0]          dq,
    input  wire                 ce_n,
    input  wire                 we_n,
    output reg  [31:0]          error_count
);

    reg [15:0] mem [0:(1 << ADDR_BITS) - 1];

    // pins as the sram sees them, after the board trace
    reg                 clk_pin;
    reg [ADDR_BITS-1:0] addr_pin;
    reg                 ce_n_pin, we_n_pin;
    reg [15:0]          dq_pin;

    always @(clk)  clk_pin  <= #(TRACE) clk;
    always @(addr) addr_pin <= #(TRACE) addr;
    always @(ce_n) ce_n_pin <= #(TRACE) ce_n;
    always @(we_n) we_n_pin <= #(TRACE) we_n;
    always @(dq)   dq_pin   <= #(TRACE) dq;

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

    // setup and hold of address and control
    realtime last_edge, last_control, last_data;
    initial begin
        last_edge    = -100.0;
        last_control = -100.0;
        last_data    = -100.0;
    end

    always @(addr_pin or ce_n_pin or we_n_pin) begin
        last_control = $realtime;
        if ($realtime - last_edge < TH)
            report("address or control hold");
    end

    realtime last_write_edge;
    initial last_write_edge = -100.0;

    always @(dq_pin) begin
        last_data = $realtime;
        if ($realtime - last_write_edge < TH)
            report("write data hold");
    end

    // command pipeline, stage 1 is the command of the edge before last
    reg [1:0]           write_pipe, read_pipe;
    reg [ADDR_BITS-1:0] addr_pipe [0:1];

    reg        drive;
    reg [15:0] drive_value;
    assign dq = drive ? drive_value : 16'bz;

    initial begin
        write_pipe  = 2'b00;
        read_pipe   = 2'b00;
        drive       = 1'b0;
        drive_value = 16'hxxxx;
    end

    integer release_tag;
    initial release_tag = 0;

    always @(posedge clk_pin) begin
        if ($realtime - last_control < TSU)
            report("address or control setup");

        // write data of the command two edges back
        if (write_pipe[1]) begin
            if ($realtime - last_data < TSU)
                report("write data setup");
            if (^dq_pin === 1'bx)
                report("write data not driven");
            mem[addr_pipe[1]] = dq_pin;
            last_write_edge = $realtime;
        end
        last_edge = $realtime;

        // read data of the command one edge back goes out after this edge
        if (read_pipe[0])
            start_read(addr_pipe[0]);
        else if (read_pipe[1])
            stop_read;

        write_pipe   = {write_pipe[0], !ce_n_pin && !we_n_pin};
        read_pipe    = {read_pipe[0],  !ce_n_pin &&  we_n_pin};
        addr_pipe[1] = addr_pipe[0];
        addr_pipe[0] = addr_pin;
    end

    task start_read;
        input [ADDR_BITS-1:0] where;
        reg [15:0] value;
        begin
            value = mem[where];
            release_tag = release_tag + 1;
            fork
                begin
                    #(TRACE + TKQLZ);
                    if (!drive) begin
                        if (dq !== 16'bz)
                            report("bus contention at sram turn-on");
                        drive = 1'b1;
                    end
                    drive_value = 16'hxxxx;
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
                        drive_value = 16'hxxxx;
                end
                begin
                    #(TRACE + TKQHZ);
                    if (tag == release_tag) begin
                        drive = 1'b0;
                        #0.001;
                        if (dq !== 16'bz)
                            report("bus contention at sram turn-off");
                    end
                end
            join_none
        end
    endtask

endmodule
