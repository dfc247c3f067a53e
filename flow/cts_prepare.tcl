# ============================================================================
# cts_prepare.tcl  Clock tree settings and SRAM clock pins set aside
# ============================================================================

source [file join [file dirname [info script]] repair_settings.tcl]

set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which has clocked an
# SRAM about 150 ps ahead of the registers that it talks to. The SRAM clock
# pins are taken off their net here and joined to the register tree once it
# is built. The list is global because the hook after the tree reads it.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RAM_NAME)} { continue }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 961 "[expr {[llength $::sram_clocks] / 2}] SRAM clock pins set aside for the tree."
