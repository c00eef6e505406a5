`timescale 1ns/1ps

module tb_netlist;

    reg clk_ctrl = 0, clk_out_cl = 0, clk_out_hud = 0;
    reg rst_ctrl = 1, rst_out_cl = 1, rst_out_hud = 1;

    always #20.0   clk_ctrl    = ~clk_ctrl;
    always #10.711 clk_out_cl  = ~clk_out_cl;
    always #11.950 clk_out_hud = ~clk_out_hud;

    // ci rasters, as in the top-level netlist run
    wire        cl_vid_de, cl_vid_hs, cl_vid_vs, hud_vid_de, hud_vid_hs, hud_vid_vs;
    wire [10:0] cl_vid_x, hud_vid_x;
    wire [9:0]  cl_vid_y, hud_vid_y;
    wire [47:0] cl_vid_data;
    wire [23:0] hud_vid_data;
    wire [10:0] cl_line, hud_line;
    wire [11:0] cl_beat, hud_beat;
    wire [31:0] cl_frame, hud_frame;
    wire        cl_boundary, hud_boundary;

    tb_raster #(.PPC(2)) u_cl_raster (
        .clk(clk_out_cl), .rst(rst_out_cl), .ha(12'd128), .ht(12'd192), .va(11'd32), .vt(11'd60),
        .vid_de(cl_vid_de), .vid_hs(cl_vid_hs), .vid_vs(cl_vid_vs), .vid_x(cl_vid_x),
        .vid_y(cl_vid_y), .vid_data(cl_vid_data), .ot_boundary(cl_boundary),
        .line(cl_line), .beat(cl_beat), .frame(cl_frame)
    );

    tb_raster #(.PPC(1)) u_hud_raster (
        .clk(clk_out_hud), .rst(rst_out_hud), .ha(12'd64), .ht(12'd128), .va(11'd32), .vt(11'd56),
        .vid_de(hud_vid_de), .vid_hs(hud_vid_hs), .vid_vs(hud_vid_vs), .vid_x(hud_vid_x),
        .vid_y(hud_vid_y), .vid_data(hud_vid_data), .ot_boundary(hud_boundary),
        .line(hud_line), .beat(hud_beat), .frame(hud_frame)
    );

    // control side stimulus, shared by both designs
    reg         tt_cl_slot_valid = 0, tt_hud_slot_valid = 0, tt_icon_valid = 0;
    reg  [4:0]  tt_slot_index = 0;
    reg  [50:0] tt_slot_data = 0;
    reg  [14:0] tt_icon_addr = 0;
    reg  [15:0] tt_icon_data = 0;

    // rtl and netlist side by side
    wire        rtl_cl_de, rtl_cl_hs, rtl_cl_vs, rtl_hud_de, rtl_hud_hs, rtl_hud_vs;
    wire [47:0] rtl_cl_data;
    wire [23:0] rtl_hud_data;
    wire        rtl_cl_ready, rtl_hud_ready, rtl_icon_ready, rtl_cl_overrun, rtl_hud_overrun;

    wire        net_cl_de, net_cl_hs, net_cl_vs, net_hud_de, net_hud_hs, net_hud_vs;
    wire [47:0] net_cl_data;
    wire [23:0] net_hud_data;
    wire        net_cl_ready, net_hud_ready, net_icon_ready, net_cl_overrun, net_hud_overrun;

    telltale_unit #(.CI_RASTER(1)) u_rtl (
        .clk_out_cl(clk_out_cl), .rst_out_cl(rst_out_cl),
        .cl_vid_de(cl_vid_de), .cl_vid_hs(cl_vid_hs), .cl_vid_vs(cl_vid_vs),
        .cl_vid_x(cl_vid_x), .cl_vid_y(cl_vid_y), .cl_vid_data(cl_vid_data),
        .cl_ovl_de(rtl_cl_de), .cl_ovl_hs(rtl_cl_hs), .cl_ovl_vs(rtl_cl_vs), .cl_ovl_data(rtl_cl_data),
        .clk_out_hud(clk_out_hud), .rst_out_hud(rst_out_hud),
        .hud_vid_de(hud_vid_de), .hud_vid_hs(hud_vid_hs), .hud_vid_vs(hud_vid_vs),
        .hud_vid_x(hud_vid_x), .hud_vid_y(hud_vid_y), .hud_vid_data(hud_vid_data),
        .hud_ovl_de(rtl_hud_de), .hud_ovl_hs(rtl_hud_hs), .hud_ovl_vs(rtl_hud_vs), .hud_ovl_data(rtl_hud_data),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .tt_cl_slot_valid(tt_cl_slot_valid), .tt_cl_slot_ready(rtl_cl_ready),
        .tt_hud_slot_valid(tt_hud_slot_valid), .tt_hud_slot_ready(rtl_hud_ready),
        .tt_slot_index(tt_slot_index), .tt_slot_data(tt_slot_data),
        .tt_icon_valid(tt_icon_valid), .tt_icon_ready(rtl_icon_ready),
        .tt_icon_addr(tt_icon_addr), .tt_icon_data(tt_icon_data),
        .tt_cl_overrun(rtl_cl_overrun), .tt_hud_overrun(rtl_hud_overrun)
    );

    telltale_unit_netlist u_net (
        .clk_out_cl(clk_out_cl), .rst_out_cl(rst_out_cl),
        .cl_vid_de(cl_vid_de), .cl_vid_hs(cl_vid_hs), .cl_vid_vs(cl_vid_vs),
        .cl_vid_x(cl_vid_x), .cl_vid_y(cl_vid_y), .cl_vid_data(cl_vid_data),
        .cl_ovl_de(net_cl_de), .cl_ovl_hs(net_cl_hs), .cl_ovl_vs(net_cl_vs), .cl_ovl_data(net_cl_data),
        .clk_out_hud(clk_out_hud), .rst_out_hud(rst_out_hud),
        .hud_vid_de(hud_vid_de), .hud_vid_hs(hud_vid_hs), .hud_vid_vs(hud_vid_vs),
        .hud_vid_x(hud_vid_x), .hud_vid_y(hud_vid_y), .hud_vid_data(hud_vid_data),
        .hud_ovl_de(net_hud_de), .hud_ovl_hs(net_hud_hs), .hud_ovl_vs(net_hud_vs), .hud_ovl_data(net_hud_data),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .tt_cl_slot_valid(tt_cl_slot_valid), .tt_cl_slot_ready(net_cl_ready),
        .tt_hud_slot_valid(tt_hud_slot_valid), .tt_hud_slot_ready(net_hud_ready),
        .tt_slot_index(tt_slot_index), .tt_slot_data(tt_slot_data),
        .tt_icon_valid(tt_icon_valid), .tt_icon_ready(net_icon_ready),
        .tt_icon_addr(tt_icon_addr), .tt_icon_data(tt_icon_data),
        .tt_cl_overrun(net_cl_overrun), .tt_hud_overrun(net_hud_overrun)
    );

    // comparison at the falling edge of each clock, after both designs settled
    reg     checking = 0;
    integer compared = 0, mismatches = 0, unknowns = 0, drawn = 0, reported = 0;
    reg [47:0] cl_video [0:3];
    reg [23:0] hud_video [0:3];
    integer q;

    task report(input [8*24-1:0] name, input [47:0] rtl_value, input [47:0] net_value, input integer x, input integer y);
        begin
            if (reported < 10)
                $display("%0t %0s rtl %h netlist %h (x %0d, line %0d)", $time, name, rtl_value, net_value, x, y);
            reported = reported + 1;
        end
    endtask

    always @(posedge clk_out_cl) begin
        cl_video[0] <= cl_vid_data;
        for (q = 1; q < 4; q = q + 1)
            cl_video[q] <= cl_video[q-1];
    end

    always @(posedge clk_out_hud) begin
        hud_video[0] <= hud_vid_data;
        for (q = 1; q < 4; q = q + 1)
            hud_video[q] <= hud_video[q-1];
    end

    always @(negedge clk_out_cl)
        if (checking && !rst_out_cl) begin
            compared = compared + 1;
            if (^{rtl_cl_de, rtl_cl_hs, rtl_cl_vs, rtl_cl_data} === 1'bx ||
                ^{net_cl_de, net_cl_hs, net_cl_vs, net_cl_data} === 1'bx) begin
                unknowns = unknowns + 1;
                report("cl unknown", rtl_cl_data, net_cl_data, u_cl_raster.vid_x, u_cl_raster.vid_y);
            end else if ({rtl_cl_de, rtl_cl_hs, rtl_cl_vs, rtl_cl_data} !== {net_cl_de, net_cl_hs, net_cl_vs, net_cl_data}) begin
                mismatches = mismatches + 1;
                report("cl_ovl differs", rtl_cl_data, net_cl_data, u_cl_raster.vid_x, u_cl_raster.vid_y);
            end
            if (rtl_cl_de && rtl_cl_data !== cl_video[3])
                drawn = drawn + 1;
        end

    always @(negedge clk_out_hud)
        if (checking && !rst_out_hud) begin
            compared = compared + 1;
            if (^{rtl_hud_de, rtl_hud_hs, rtl_hud_vs, rtl_hud_data} === 1'bx ||
                ^{net_hud_de, net_hud_hs, net_hud_vs, net_hud_data} === 1'bx) begin
                unknowns = unknowns + 1;
                report("hud unknown", rtl_hud_data, net_hud_data, u_hud_raster.vid_x, u_hud_raster.vid_y);
            end else if ({rtl_hud_de, rtl_hud_hs, rtl_hud_vs, rtl_hud_data} !== {net_hud_de, net_hud_hs, net_hud_vs, net_hud_data}) begin
                mismatches = mismatches + 1;
                report("hud_ovl differs", rtl_hud_data, net_hud_data, u_hud_raster.vid_x, u_hud_raster.vid_y);
            end
            if (rtl_hud_de && rtl_hud_data !== hud_video[3])
                drawn = drawn + 1;
        end

    always @(negedge clk_ctrl)
        if (checking) begin
            compared = compared + 1;
            if ({rtl_cl_ready, rtl_hud_ready, rtl_icon_ready, rtl_cl_overrun, rtl_hud_overrun} !==
                {net_cl_ready, net_hud_ready, net_icon_ready, net_cl_overrun, net_hud_overrun}) begin
                mismatches = mismatches + 1;
                report("control outputs differ",
                       {rtl_cl_ready, rtl_hud_ready, rtl_icon_ready, rtl_cl_overrun, rtl_hud_overrun},
                       {net_cl_ready, net_hud_ready, net_icon_ready, net_cl_overrun, net_hud_overrun}, 0, 0);
            end
        end

    // writes, as the supervisor issues them
    task write_slot(input panel, input [4:0] index, input enable, input [4:0] icon,
                    input [10:0] x, input [9:0] y, input [23:0] rgb);
        begin
            @(posedge clk_ctrl) #1;
            tt_slot_index = index;
            tt_slot_data  = {enable, icon, x, y, rgb};
            if (panel) tt_hud_slot_valid = 1'b1; else tt_cl_slot_valid = 1'b1;
            @(posedge clk_ctrl);
            while (!(panel ? rtl_hud_ready : rtl_cl_ready))
                @(posedge clk_ctrl);
            #1 tt_cl_slot_valid = 1'b0; tt_hud_slot_valid = 1'b0;
        end
    endtask

    task write_icon_word(input [14:0] address, input [15:0] data);
        begin
            @(posedge clk_ctrl) #1;
            tt_icon_addr  = address;
            tt_icon_data  = data;
            tt_icon_valid = 1'b1;
            @(posedge clk_ctrl);
            while (!rtl_icon_ready)
                @(posedge clk_ctrl);
            #1 tt_icon_valid = 1'b0;
        end
    endtask

    // pattern 0 is the disc of the top-level scenarios, pattern 1 a ramp
    function [3:0] coverage(input integer pattern, input integer x, input integer row);
        integer value;
        begin
            if (pattern == 0) begin
                value = ((x - 32) * (x - 32) + (row - 20) * (row - 20)) / 40;
                value = 15 - (value > 15 ? 15 : value);
            end else
                value = (x + row) % 16;
            coverage = value;
        end
    endfunction

    task load_icon(input [4:0] icon, input integer rows, input integer pattern);
        integer row, word;
        begin
            for (row = 0; row < rows; row = row + 1)
                for (word = 0; word < 16; word = word + 1)
                    write_icon_word({icon, row[5:0], word[3:0]},
                                    {coverage(pattern, 4 * word, row), coverage(pattern, 4 * word + 1, row),
                                     coverage(pattern, 4 * word + 2, row), coverage(pattern, 4 * word + 3, row)});
        end
    endtask

    task wait_cl_line(input integer line);
        begin
            @(posedge clk_out_cl);
            while (cl_line != line || cl_beat != 0)
                @(posedge clk_out_cl);
        end
    endtask

    integer seed = 5, i;

    initial begin
        #100;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        @(posedge clk_out_cl) #1 rst_out_cl = 0;
        @(posedge clk_out_hud) #1 rst_out_hud = 0;
        checking = 1;

        // the two slots of the live pass-through scenario over a partly written icon
        load_icon(0, 8, 0);
        write_slot(0, 3, 1'b1, 5'd0, 11'd20, 10'd2, 24'hff2000);
        write_slot(1, 5, 1'b1, 5'd0, 11'd10, 10'd20, 24'h00c0ff);
        #400000;

        // a full icon, slots clipped at the right and lower edges, random moves
        load_icon(1, 64, 1);
        write_slot(0, 7, 1'b1, 5'd1, 11'd100, 10'd0, 24'h20ff40);
        write_slot(1, 7, 1'b1, 5'd1, 11'd30, 10'd12, 24'h8040c0);
        for (i = 0; i < 10; i = i + 1)
            write_slot(i % 2, $unsigned($random(seed)) % 32, 1'b1, $unsigned($random(seed)) % 3,
                       $unsigned($random(seed)) % 140, $unsigned($random(seed)) % 40, $random(seed));
        #300000;

        // icon rewritten while shown
        load_icon(0, 24, 1);
        #200000;

        // cluster output reset alone in mid-frame, slot write in the first cycle after it
        wait_cl_line(12);
        rst_out_cl = 1;
        #500;
        @(posedge clk_out_cl) #1 rst_out_cl = 0;
        write_slot(0, 9, 1'b1, 5'd1, 11'd60, 10'd5, 24'h0000ff);
        #200000;

        // hud output reset alone, icon write right after it
        @(posedge clk_out_hud) #1 rst_out_hud = 1;
        #500;
        @(posedge clk_out_hud) #1 rst_out_hud = 0;
        write_icon_word({5'd1, 6'd3, 4'd2}, 16'hf0f0);
        #200000;

        // control reset alone clears the slots, icons stay
        @(posedge clk_ctrl) #1 rst_ctrl = 1;
        #500;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        write_slot(1, 2, 1'b1, 5'd0, 11'd0, 10'd4, 24'hffffff);
        write_slot(0, 2, 1'b1, 5'd0, 11'd90, 10'd10, 24'hffff00);
        #200000;

        checking = 0;
        $display("%0d samples compared, %0d mismatches, %0d unknown, %0d overlay pixels drawn",
                 compared, mismatches, unknowns, drawn);
        if (mismatches == 0 && unknowns == 0 && drawn > 1000 && compared > 100000)
            $display("NETLIST PASS");
        else
            $display("NETLIST FAIL");
        $finish;
    end

endmodule
