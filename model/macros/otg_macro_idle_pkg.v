// Idle flag of the macro models, set by the top-level testbench
`ifndef OTG_MACRO_IDLE_PKG
`define OTG_MACRO_IDLE_PKG
package otg_macro_idle;
  bit block_idle = 1'b0;
endpackage
`endif
