LOCATE COMP "link_clk" SITE "A4";
IOBUF PORT "link_clk" IO_TYPE=LVDS;
LOCATE COMP "link_data[0]" SITE "C4";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_data[1]" SITE "E4";
IOBUF PORT "link_data[1]" IO_TYPE=LVDS;
LOCATE COMP "parity" SITE "B11";
IOBUF PORT "parity" IO_TYPE=LVCMOS33;
LOCATE COMP "lock" SITE "C11";
IOBUF PORT "lock" IO_TYPE=LVCMOS33;
