// pad model for the netlist run, read ahead of the yosys cell library so that
// it is the one used; the library copy compares T with Z, which Verilator
// turns into a tristate that it cannot carry to the top-level ports
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : g_input
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else if (DIR == "BIDIR") begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : g_unknown
            trellis_io_unknown_mode error ();
        end
    endgenerate

endmodule

// without pads, yosys leaves the open-drain cfg_program_n as a tristate cell,
// which the cell library does not define
module \$_TBUF_ (
    input  A,
    input  E,
    output Y
);

    assign Y = E ? A : 1'bz;

endmodule
