# ============================================================================
# eq_lane_equiv.tcl  Equalizer lane of this revision against that of release 1.1
# ============================================================================
#
# Run by yosys -c from the project's root, with the lane's RTL file as LANE in
# the environment (make eq-lane-equiv).
# Signals of the same name are paired: the ports, the input and history
# registers, the coefficient banks, the phase-sum and output registers, and
# the pair-sum registers of this revision with the pair sums of the released
# lane's product registers. Every pair is proved equal under induction: if all
# pairs are equal in one cycle, they are equal in the next. Both lanes load
# every register with its reset value in a cycle of reset (the pair sums of
# zero products are zero), so all pairs are equal from then on, the outputs
# among them.

yosys read_slang proofs/icg_model.sv rtl/thp_clock_gate.sv rtl/thp_eq_bank.sv proofs/thp_eq_lane_release_1_1.sv $::env(LANE) --top thp_eq_lane_release_1_1 --top thp_eq_lane
yosys proc
yosys memory
yosys setattr -mod -unset top
yosys flatten
yosys opt_clean
yosys equiv_make thp_eq_lane_release_1_1 thp_eq_lane equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
