// Chip level under test
`ifdef DAS_DEMOD_F3
`define CHIP das_demod_f3
`define CHIP_ID 32'hDA5D0103
`else
`define CHIP das_demod
`define CHIP_ID 32'hDA5D0104
`endif
