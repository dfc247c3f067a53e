# ============================================================================
# scan_reorder.tcl  Scan chains regrouped by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves, and the skew between
# them took about 200 hold buffers on the precoder's SI pins. Each chain
# keeps its flops and its ends, and its flops are regrouped so that those of
# one leaf follow each other. The groups keep the order in which the chain
# first reached them, and the flops of a group their order along the chain.

set block [ord::get_db_block]

proc reorder_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc reorder_leaf {inst} {
  set driver [reorder_output [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} {
    utl::error FLW 991 "The clock pin of [$inst getName] has no driver."
  }
  return [[$driver getInst] getName]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set file [open $::env(RESULTS_DIR)/scan_chains_stitched.txt]
set chains {}
set headers {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    lappend headers [list $index $clock]
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 992 "$name of chain $index is missing."
    }
    dict lappend chains $index $inst
  } else {
    utl::error FLW 993 "Unread line in the stitched chain list: $line"
  }
}
close $file

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

set moved 0
set transitions 0
dict for {index order} $chains {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [reorder_leaf $inst] $inst
  }
  set regrouped {}
  dict for {leaf members} $groups {
    lappend regrouped {*}$members
  }

  # No chain ends on a synchronizer's first stage.
  if {[string match $::env(SCAN_NO_END) [[lindex $regrouped end] getName]]} {
    for {set position [expr {[llength $regrouped] - 2}]} {$position >= 0} {incr position -1} {
      if {![string match $::env(SCAN_NO_END) [[lindex $regrouped $position] getName]]} { break }
    }
    set last [lindex $regrouped end]
    lset regrouped end [lindex $regrouped $position]
    lset regrouped $position $last
  }

  # The scan input feeds the new first flop, and whatever the old last
  # flop's output drove towards scan_out moves to the new last one.
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  set old_last  [[[lindex $order end] findITerm QN] getNet]
  set new_last  [[[lindex $regrouped end] findITerm QN] getNet]
  foreach bterm [$old_last getBTerms] {
    utl::error FLW 994 "Chain $index ends on port [$bterm getName] directly."
  }
  set out_pins {}
  foreach iterm [$old_last getITerms] {
    if {[string match scan_out*_buffer [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
      lappend out_pins $iterm
    }
  }
  if {[llength $out_pins] == 0} {
    foreach iterm [$old_last getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getBTerms] {
          if {[string match scan_out* [$load getName]]} { lappend out_pins $iterm }
        }
      }
    }
  }
  if {[llength $out_pins] != 1} {
    utl::error FLW 995 "The path from chain $index to its scan output is not one buffer pin."
  }

  set previous $first_net
  foreach inst $regrouped {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {$new_last ne $old_last} {
    [lindex $out_pins 0] disconnect
    [lindex $out_pins 0] connect $new_last
  }
  incr transitions [expr {[dict size $groups] - 1}]
  dict set chains $index $regrouped
}

# A repair buffer that drove a scan input alone is left without loads.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set file [open $chain_file w]
foreach header $headers {
  lassign $header index clock
  set order [dict get $chains $index]
  puts $file "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file

utl::info FLW 996 "Chains regrouped by leaf: $moved scan inputs moved, $transitions changes of leaf,\
  $removed buffers without loads removed."
