// ============================================================================
// four_state_par.sv  Four-state testbench settings of the parity top
// ============================================================================

`define FOUR_STATE_TOP thp_top_par
`define FOUR_STATE_CHAINS 20
