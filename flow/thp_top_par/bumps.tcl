# ============================================================================
# bumps.tcl  Flip-chip bump array over the parity top
# ============================================================================

# Pads and pitch
set bump_pad_um     16.0
set bump_pitch_um   40.0
set bump_stagger_um 20.0

# Centre of the VDD bump nearest the die origin. The VSS array is the VDD
# array moved by the stagger in both directions.
set bump_vdd_x_um 31.08
set bump_vdd_y_um 17.0

# Supply points of one pad, along its M9 strap
set bump_layer         M9
set bump_points        8
set bump_point_step_um 2.0
