# ============================================================================
# repair_settings.tcl  Sizing keeps each cell's threshold voltage
# ============================================================================

# Left free, timing-driven placement sized about 1,200 LVT cells of the
# precoder into SLVT and took it from 21% to 48% of its cells, against a
# limit of 25%. Sizing now keeps each cell's Vt, and SLVT buffers are on the
# don't-use list, so the share stays what synthesis gave to the loop and
# tap 2, and every repair adds LVT cells only.
set_opt_config -keep_sizing_vt 1
