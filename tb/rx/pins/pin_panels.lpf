# link inputs, bank 7
LOCATE COMP "cl_a_rx_clk" SITE "A4";
IOBUF PORT "cl_a_rx_clk" IO_TYPE=LVDS;
LOCATE COMP "cl_a_rx_data[0]" SITE "C4";
IOBUF PORT "cl_a_rx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "cl_a_rx_data[1]" SITE "E4";
IOBUF PORT "cl_a_rx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "cl_a_rx_data[2]" SITE "F4";
IOBUF PORT "cl_a_rx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "cl_a_rx_data[3]" SITE "A2";
IOBUF PORT "cl_a_rx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "cl_b_rx_clk" SITE "C1";
IOBUF PORT "cl_b_rx_clk" IO_TYPE=LVDS;
LOCATE COMP "cl_b_rx_data[0]" SITE "B5";
IOBUF PORT "cl_b_rx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "cl_b_rx_data[1]" SITE "A3";
IOBUF PORT "cl_b_rx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "cl_b_rx_data[2]" SITE "C3";
IOBUF PORT "cl_b_rx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "cl_b_rx_data[3]" SITE "E5";
IOBUF PORT "cl_b_rx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "hud_rx_clk" SITE "G3";
IOBUF PORT "hud_rx_clk" IO_TYPE=LVDS;
LOCATE COMP "hud_rx_data[0]" SITE "B2";
IOBUF PORT "hud_rx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "hud_rx_data[1]" SITE "D2";
IOBUF PORT "hud_rx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "hud_rx_data[2]" SITE "H4";
IOBUF PORT "hud_rx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "hud_rx_data[3]" SITE "H5";
IOBUF PORT "hud_rx_data[3]" IO_TYPE=LVDS;

# control, bank 0 and 1
LOCATE COMP "osc_25m" SITE "B12";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "D11";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "cl_parity" SITE "B11";
IOBUF PORT "cl_parity" IO_TYPE=LVCMOS33;
LOCATE COMP "hud_parity" SITE "C11";
IOBUF PORT "hud_parity" IO_TYPE=LVCMOS33;

# clocks at the specification's figures
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "cl_a_rx_clk" 46.8 MHZ;
FREQUENCY PORT "hud_rx_clk" 42.0 MHZ;
