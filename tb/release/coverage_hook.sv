// the top-level harness never writes coverage itself, so the counts are
// written every 50 us of the 25 mhz clock and the last write stands
module coverage_hook (
    input wire clk
);

    import "DPI-C" function void release_coverage_write();

    integer cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (cycles % 1250 == 1249)
            release_coverage_write();
    end

endmodule

bind tb_top coverage_hook u_coverage_hook (.clk(osc_25m));
