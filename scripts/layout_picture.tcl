# ============================================================================
# layout_picture.tcl  Small PNG of a placed or routed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

# Registers and named cells of each unit, by level. A cell that matches no
# pattern takes the unit of the cells that it drives.
set units {
  thp_precoder {
    {loop}               {u_loop.*}
    {taps}               {u_taps.*}
    {table banks}        {u_table.*}
    {coefficient banks}  {u_coefficients.*}
    {input and writes}   {stage* wr_* started_q* rst_n_q*}
  }
  thp_precoder_par {
    {loop}               {u_loop.*}
    {taps}               {u_taps.*}
    {table banks}        {u_table.*}
    {coefficient banks}  {u_coefficients.*}
    {input and writes}   {stage* wr_* par_* started_q* rst_n_q*}
  }
  thp_equalizer {
    {coefficient banks}  {u_lane*.u_bank.* wr_* rst_n_q*}
    {lane 0}             {u_lane0.*}
    {lane 1}             {u_lane1.*}
    {lane 2}             {u_lane2.*}
    {lane 3}             {u_lane3.*}
  }
  thp_top {
    {ports and mappers}  {u_pcs_input.* lane*.u_mapper.* u_dac_output.*}
    {swap control}       {lane*.u_swap_control.* u_symbol_counter.*}
    {message handler}    {u_msg_handler.*}
    {registers and ring} {u_regfile.* u_reg_access.* u_ring_node.* u_*_reset_sync.*}
  }
  thp_top_par {
    {ports and mappers}  {u_pcs_input.* lane*.u_mapper.* u_dac_output.*}
    {swap control}       {lane*.u_swap_control.* u_symbol_counter.*}
    {message handler}    {u_msg_handler.*}
    {registers and ring} {u_regfile.* u_reg_access.* u_ring_node.* u_*_reset_sync.*}
  }
}

# Cells of the clock tree, the spare clusters, scan and repair go to their
# own groups, whichever unit they serve.
set kinds {
  {clock tree}         {clkbuf_* sram_clock_buffer_* *.u_icg}
  {scan and repair}    {scan_enable_buffer_* scan_out*_buffer hold* rebuffer* load_slew* max_length* wire* input* output*}
  {spare cells}        {spare_c*}
}

# The GUI has eight highlight groups of fixed colour, listed in group order.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc setting {name} {
  set file [open $::env(LAYOUT_SETTINGS)]
  set text [read $file]
  close $file
  if {![regexp -line "^$name: (.*)$" $text -> value]} {
    error "$::env(LAYOUT_SETTINGS) holds no $name."
  }
  return $value
}

proc group_of {name table} {
  foreach {group patterns} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# The unit held by most of the cells on one side of a cell's signal pins
proc neighbours_unit {inst direction} {
  global unit
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[info exists unit($name)]} {
        dict incr votes $unit($name)
      }
    }
  }
  set best ""
  set most 0
  dict for {candidate count} $votes {
    if {$count > $most} {
      set best $candidate
      set most $count
    }
  }
  return $best
}

proc png_chunk {type body} {
  set length [binary format I [string length $body]]
  set checksum [binary format I [zlib crc32 $type$body]]
  return $length$type$body$checksum
}

# The image writer stores four bytes a pixel, which takes a partition's
# picture over the size limit. The picture is written again with a fixed
# palette of 3 bits of red, 3 of green and 2 of blue, which keeps the
# highlight colours apart.
proc write_palette_png {ppm png comment} {
  set file [open $ppm rb]
  set data [read $file]
  close $file
  if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    error "$ppm is not a binary PPM file."
  }
  set palette {}
  for {set index 0} {$index < 256} {incr index} {
    lappend palette [expr {($index >> 5) * 255 / 7}] [expr {(($index >> 2) & 7) * 255 / 7}] \
      [expr {($index & 3) * 255 / 3}]
  }
  set start [string length $header]
  set row_bytes [expr {3 * $width}]
  set raw ""
  for {set y 0} {$y < $height} {incr y} {
    binary scan $data @[expr {$start + $y * $row_bytes}]cu$row_bytes values
    set indices {}
    foreach {red green blue} $values {
      lappend indices [expr {(($red >> 5) << 5) | (($green >> 5) << 2) | ($blue >> 6)}]
    }
    append raw \x00 [binary format cu* $indices]
  }
  set file [open $png wb]
  puts -nonewline $file \x89PNG\r\n\x1a\n
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
  puts -nonewline $file [png_chunk tEXt Comment\x00$comment]
  puts -nonewline $file [png_chunk PLTE [binary format cu* $palette]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set view [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "units"}]
if {$view ni {units congestion}} {
  error "LAYOUT_VIEW is $view, which is neither units nor congestion."
}

foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
if {$view eq "congestion"} {
  foreach library [setting SLOW_LIB_FILES] {
    read_liberty $library
  }
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set groups {}

# ----------------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------------

# The constraints mark the clock nets, which the router keeps to their own
# layers.
if {$view eq "congestion"} {
  read_sdc $::env(LAYOUT_SDC)
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set ::env($name) [setting $name]
  }
  source [setting FASTROUTE_TCL]
  tee -variable report [list global_route {*}[setting GLOBAL_ROUTE_ARGS]]

  if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $report \
          -> resource demand usage horizontal vertical overflow]} {
    error "The router printed no final congestion report."
  }
  puts "Global route of $level: usage $usage%, overflow $overflow (worst horizontal $horizontal, vertical $vertical)"

  # The map is drawn opaque, since the image writer shades twice where its
  # tiles overlap.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Alpha 255
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
}

# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

if {$view eq "units"} {
  if {![dict exists $units $level]} {
    error "No units are listed for $level."
  }
  set cells {}
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    lappend cells $inst
    set found [group_of $name [dict get $units $level]]
    if {$found eq ""} {
      lappend open $inst
    } else {
      set unit($name) $found
    }
  }
  set seeded [lsort -unique [lmap {name found} [array get unit] {set found}]]
  foreach group [dict keys [dict get $units $level]] {
    if {$group ni $seeded} {
      error "No cell of $level matches the patterns of unit $group."
    }
  }

  # Unnamed logic takes its unit stage by stage back from the registers
  # that it feeds. What is left, mostly logic in front of output ports,
  # takes the unit of its drivers.
  foreach direction {OUTPUT INPUT} {
    while {[llength $open] > 0} {
      set found {}
      set still_open {}
      foreach inst $open {
        set candidate [neighbours_unit $inst $direction]
        if {$candidate eq ""} {
          lappend still_open $inst
        } else {
          lappend found [$inst getName] $candidate
        }
      }
      if {[llength $found] == 0} break
      array set unit $found
      set open $still_open
    }
  }

  set groups [concat [dict keys [dict get $units $level]] [dict keys $kinds]]
  if {[llength $groups] > [llength $colours]} {
    error "$level has [llength $groups] groups, more than the [llength $colours] highlight colours."
  }
  set count [dict create]
  foreach group $groups {
    dict set count $group 0
  }
  set alone 0
  foreach inst $cells {
    set name [$inst getName]
    set group [group_of $name $kinds]
    if {$group eq "" && [info exists unit($name)]} {
      set group $unit($name)
    }
    if {$group eq ""} {
      incr alone
      continue
    }
    gui::highlight_inst $name [lsearch -exact $groups $group]
    dict incr count $group
  }
  dict for {group cells_in_group} $count {
    puts [format "%-20s %6d cells" $group $cells_in_group]
  }
  puts [format "%-20s %6d cells" "no group" $alone]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Cells are drawn by their highlight alone, without outlines and pin shapes,
# and nets only by the markers of the ports. Blockages are hidden because
# the image writer shades them twice where its tiles overlap.
foreach control {Nets/Power Nets/Ground {Shape Types/Routing/*} Instances/StdCells/*
                 Instances/Physical/* Blockages/* Misc/Instances/Pins} {
  gui::set_display_controls $control visible false
}

# The longer side takes 800 pixels, with a margin for the port markers.
# The legend goes under a wide die in rows of four and right of a tall
# one. The heat map draws its own legend in the top right corner, so a
# column is kept free there.
set long_side 800
set margin 16
set line 20
set column 192
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
if {$view eq "congestion"} {
  set columns 1
  set legend_width 130
  set legend_height 0
} elseif {$die_width > $die_height} {
  set columns 4
  set legend_width 0
  set legend_height [expr {$line * (([llength $groups] + $columns - 1) / $columns) + $line / 2}]
} else {
  set columns 1
  set legend_width $column
  set legend_height 0
}
set scale [expr {max($die_width / ($long_side - 2 * $margin - $legend_width),
                     $die_height / ($long_side - 2 * $margin - $legend_height))}]
set left [expr {$die_left - $margin * $scale}]
set bottom [expr {$die_bottom - ($margin + $legend_height) * $scale}]
set right [expr {$die_right + ($margin + $legend_width) * $scale}]
set top [expr {$die_top + $margin * $scale}]

if {$columns == 1} {
  set legend_x [expr {$die_right + 2 * $margin * $scale}]
  set legend_y [expr {$die_top - $line / 2 * $scale}]
} else {
  set legend_x $die_left
  set legend_y [expr {$die_bottom - ($margin + $line / 2) * $scale}]
}
set index 0
foreach group $groups {
  set x [expr {$legend_x + $column * ($index % $columns) * $scale}]
  set y [expr {$legend_y - $line * ($index / $columns) * $scale}]
  gui::add_label $x $y \u25a0 "left center" [lindex $colours $index] 16
  gui::add_label [expr {$x + 20 * $scale}] $y $group "left center" white 13
  incr index
}

set ppm [file rootname $::env(LAYOUT_PNG)].ppm
save_image -area [list $left $bottom $right $top] -width [expr {round(($right - $left) / $scale)}] $ppm
if {![file exists $ppm]} {
  error "No picture was written to $ppm."
}
write_palette_png $ppm $::env(LAYOUT_PNG) \
  "Drawn by scripts/layout_picture.tcl, $view view, from [file tail $::env(LAYOUT_DEF)]"
file delete $ppm
