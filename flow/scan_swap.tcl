# ============================================================================
# scan_swap.tcl  Swap every flop for its mux-D scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan twins have only QN and no asynchronous reset. A flop with Q gets
# an inverter behind the twin, and any other kind of storage stops the flow.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s 0
  {^DFFHQx(4)_ASAP7_75t_(\w+)$}      SDFHx%s_ASAP7_75t_%s 1
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} SDFLx%s_ASAP7_75t_%s 0
  {^DFFLQx(4)_ASAP7_75t_(\w+)$}      SDFLx%s_ASAP7_75t_%s 1
}
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} { continue }

  set twin ""
  foreach {pattern format needs_inverter} $twins {
    if {[regexp $pattern $name -> drive vt]} {
      set twin [$db findMaster [format $format $drive $vt]]
      break
    }
  }
  if {$twin eq "" || $twin eq "NULL"} {
    utl::error FLW 921 "[$inst getName] is a $name, which has no scan twin."
  }

  set inst_name [$inst getName]
  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  if {$needs_inverter} {
    set out_net [[$inst findITerm Q] getNet]
  } else {
    set out_net [[$inst findITerm QN] getNet]
  }

  $inst rename "${inst_name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  odb::dbInst_destroy $inst
  connect_pin $scan_inst D   $d_net
  connect_pin $scan_inst CLK $clk_net

  if {$needs_inverter && $out_net ne "NULL"} {
    set inverted_net [odb::dbNet_create $block "${inst_name}_qn"]
    connect_pin $scan_inst QN $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master "${inst_name}_q"]
    connect_pin $inverter A $inverted_net
    connect_pin $inverter Y $out_net
    incr inverted
  } else {
    connect_pin $scan_inst QN $out_net
  }
  incr swapped
}

utl::info FLW 922 "Swapped $swapped flops for scan flops, $inverted of them with an output inverter."
