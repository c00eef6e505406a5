// the pack step reads this define too, so the register and the bitstream agree
// product "CD", then the major and the minor release
`define BRIDGE_USERCODE 32'h4344_0102
