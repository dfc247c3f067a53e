# =============================================================================
# check_spares.tcl  Spare cells of a routed level against their rules
# =============================================================================

proc stop {text} {
    puts "FAIL  spares  $text"
    exit 1
}

foreach name {LEVEL STAGE_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level   $::env(LEVEL)
set results [file dirname $::env(STAGE_ODB)]
if {![file readable $::env(STAGE_ODB)]} { stop "$level: no database $::env(STAGE_ODB)" }
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { stop "$level: $::env(STAGE_ODB) holds no cells" }

# Cell sizes are in database units, so the DEF units are used only where
# they are the same.
set dbu [$block getDefUnits]
if {$dbu != [$block getDbUnitsPerMicron]} {
    stop "$level: $dbu DEF units against [$block getDbUnitsPerMicron] database units per um"
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# -----------------------------------------------------------------------------
# Conventions
# -----------------------------------------------------------------------------

set kinds {
    inv1   INVx1_ASAP7_75t_L
    inv2   INVx2_ASAP7_75t_L
    buf2   BUFx2_ASAP7_75t_L
    buf4   BUFx4_ASAP7_75t_L
    nand2  NAND2x1_ASAP7_75t_L
    nor2   NOR2x1_ASAP7_75t_L
    and2   AND2x2_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    xor2   XOR2x1_ASAP7_75t_L
    xnor2  XNOR2x1_ASAP7_75t_L
    aoi21  AOI21x1_ASAP7_75t_L
    oai21  OAI21x1_ASAP7_75t_L
    flop   SDFHx1_ASAP7_75t_L
    tie    TIELOx1_ASAP7_75t_L
}
set tie_format  spare_c%s_low
set clock_ports {dsp_clk cfg_clk}
set reach       [setting SPARE_REACH_UM 20]
set chain_limit [setting SCAN_MAX_LENGTH 400]
if {![string is double -strict $reach] || $reach <= 0} { stop "SPARE_REACH_UM is '$reach', not a length" }
if {![string is integer -strict $chain_limit]} { stop "SCAN_MAX_LENGTH is '$chain_limit', not a count" }

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failed 0
set judged 0

proc result {ok name detail} {
    incr ::judged
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

# One line for a rule that every spare met, or one for each of the first
# ten that did not and one for the rest
proc verdict {name problems detail} {
    if {[llength $problems] == 0} {
        result 1 $name $detail
        return
    }
    foreach problem [lrange $problems 0 9] { result 0 $name $problem }
    if {[llength $problems] > 10} { result 0 $name "[expr {[llength $problems] - 10}] more like these" }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc net_name {iterm} {
    if {$iterm in {"" NULL} || [$iterm getNet] eq "NULL"} { return "-" }
    return [[$iterm getNet] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Cluster list
# -----------------------------------------------------------------------------

set clusters         [dict create]
set cluster_file     $results/spare_clusters.txt
set cluster_problems {}
if {![file readable $cluster_file]} {
    lappend cluster_problems "no cluster list $cluster_file"
} else {
    set channel [open $cluster_file]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} { continue }
        if {![regexp {^cluster (\d{2,}) (\S+) (\S+) (\S+) (\S+)$} [string trim $line] -> number x y purpose clock]
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend cluster_problems "unread line in $cluster_file: '$line'"
            continue
        }
        if {[dict exists $clusters $number]} { lappend cluster_problems "cluster $number is listed twice" }
        dict set clusters $number [list $x $y $purpose $clock]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Positions count from 1 at the chain's scan input.
set chains         [dict create]
set chain_sizes    [dict create]
set chain_clocks   [dict create]
set chain_file     $results/scan_chains.txt
set chain_problems {}
if {![file readable $chain_file]} {
    lappend chain_problems "no chain list $chain_file"
} else {
    set channel [open $chain_file]
    set chain ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
            dict set chains $chain {}
            dict set chain_sizes $chain $length
            dict set chain_clocks $chain $clock
        } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> member]} {
            dict lappend chains $chain $member
        } elseif {[string trim $line] ne ""} {
            lappend chain_problems "unread line in $chain_file: '$line'"
        }
    }
    close $channel
    if {[dict size $chains] == 0} { lappend chain_problems "$chain_file lists no chain" }
}

set chain_of [dict create]
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        incr position
        if {[dict exists $chain_of $member]} { lappend chain_problems "$member is listed in two chains" }
        dict set chain_of $member [list $chain $position [llength $members]]
    }
}

# -----------------------------------------------------------------------------
# Cluster removed on request
# -----------------------------------------------------------------------------

# Taking one cluster out of the loaded layout shows the reach check failing.
# The database refuses to delete a dont_touch cell or to cut it from a
# dont_touch net, so the cluster's cells and tie net are released first.
set removed {}
set number [setting SPARE_REMOVE_CLUSTER ""]
if {$number ne ""} {
    if {![regexp {^\d{2,}$} $number]} { stop "SPARE_REMOVE_CLUSTER is '$number', not a cluster number" }
    foreach inst [$block getInsts] {
        if {![string match spare_c${number}_* [$inst getName]]} { continue }
        lappend removed [$inst getName]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
    }
    if {[llength $removed] == 0} { stop "$level: no cluster $number to remove" }
    dict unset clusters $number
    puts "INFO  removed/$level  cluster $number, [llength $removed] cells taken out before measuring"
}

# -----------------------------------------------------------------------------
# Spares used by a metal revision
# -----------------------------------------------------------------------------

# Spares that a revision has wired in are no longer spare. They are left out
# of every rule and of the reach, and kept in the list as used.
set used {}
foreach name [setting SPARE_USED ""] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stop "$level: SPARE_USED names $name, which the layout lacks" }
    lappend used $inst
    puts "INFO  used/$level  $name ([[$inst getMaster] getName]), left out of the rules and the reach"
}

# -----------------------------------------------------------------------------
# Spares by kind
# -----------------------------------------------------------------------------

set by_kind       [dict create]
set by_cluster    [dict create]
set name_problems {}
set spare_count   0
set spare_area    0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || $inst in $used} { continue }
    if {![regexp {^spare_c(\d{2,})_([a-z0-9]+)$} $name -> number kind] || ![dict exists $kinds $kind]} {
        lappend name_problems "$name ([[$inst getMaster] getName]) names no spare kind"
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} {
        lappend name_problems "$name is a [[$inst getMaster] getName], not a [dict get $kinds $kind]"
    }
    if {![$inst isPlaced]} { lappend name_problems "$name is not placed" }
    dict lappend by_kind $kind $inst
    dict lappend by_cluster $number $inst
    incr spare_count
    set spare_area [expr {$spare_area + [area $inst]}]
}

if {$spare_count == 0} {
    result 0 spares/$level "no spare cells"
} else {
    foreach {kind master} $kinds {
        set cells [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
        set total 0.0
        foreach inst $cells { set total [expr {$total + [area $inst]}] }
        puts [format "INFO  kind/%-24s %4d cells %9.4f um2" $level/$kind [llength $cells] $total]
    }
    puts [format "INFO  kind/%-24s %4d cells %9.4f um2 in %d clusters" \
              $level/total $spare_count $spare_area [dict size $by_cluster]]
    result 1 spares/$level "$spare_count spare cells in [dict size $by_cluster] clusters"
}
if {$spare_count || [llength $name_problems]} {
    verdict names/$level $name_problems "every spare is named for its kind and cell, and placed"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

if {[file readable $cluster_file]} {
    dict for {number cells} $by_cluster {
        if {![dict exists $clusters $number]} { lappend cluster_problems "cluster $number is not in $cluster_file" }
    }
    dict for {number entry} $clusters {
        if {![dict exists $by_cluster $number]} {
            lappend cluster_problems "cluster $number of $cluster_file has no cells"
        }
    }
}
verdict clusters/$level $cluster_problems "[dict size $clusters] clusters listed, each with its cells"

# -----------------------------------------------------------------------------
# Logic spares and ties
# -----------------------------------------------------------------------------

set touch_problems  {}
set tie_problems    {}
set output_problems {}
set logic_count     0
dict for {kind cells} $by_kind {
    if {$kind eq "flop"} { continue }
    foreach inst $cells {
        regexp {^spare_c(\d+)_} [$inst getName] -> number
        set tie [format $tie_format $number]
        if {![$inst isDoNotTouch]} { lappend touch_problems "[$inst getName] is not dont_touch" }

        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [net_name $iterm] ne $tie} {
                lappend tie_problems "[$inst getName]/$pin is on [net_name $iterm], not on $tie"
            }
            if {![$iterm isOutputSignal]} { continue }
            set net   [$iterm getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$kind eq "tie" && [net_name $iterm] ne $tie} {
                lappend tie_problems "[$inst getName]/$pin drives [net_name $iterm], not $tie"
            } elseif {$kind ne "tie" && $loads > 0} {
                lappend output_problems "[$inst getName]/$pin drives [$net getName]"
            }
        }
        if {$kind ne "tie"} { incr logic_count }
    }
}
if {$spare_count} {
    verdict dont_touch/$level $touch_problems  "every logic spare and tie is dont_touch"
    verdict ties/$level       $tie_problems    "every input of $logic_count logic spares is on its cluster's tie"
    verdict outputs/$level    $output_problems "no logic spare drives a load"
}

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

# Follows a clock pin back through buffers to its port. The leaf is the cell
# that drives the pin's own net.
proc clock_source {iterm} {
    set leaf  "-"
    set gates {}
    set net   [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list $leaf [[lindex [$net getBTerms] 0] getName] $gates ""]
        }
        set output [driver $net]
        if {$output eq ""} { break }
        set inst   [$output getInst]
        set master [[$inst getMaster] getName]
        if {$depth == 0} { set leaf [$inst getName] }
        if {[regexp {^(BUF|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $leaf "-" $gates [$inst getName]]
        }
    }
    return [list $leaf "-" $gates ""]
}

# Follows a scan pin back through buffers and inverters to the flop output
# or the port that drives it.
proc scan_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set output [driver $net]
        if {$output eq ""} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            return "-"
        }
        set inst [$output getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$output getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "-"
}

set flop_rows [dict create]
set flops [expr {[dict exists $by_kind flop] ? [dict get $by_kind flop] : {}}]
foreach inst $flops {
    set name [$inst getName]
    regexp {^spare_c(\d+)_} $name -> number
    set tie [format $tie_format $number]
    set problems {}

    if {[$inst isDoNotTouch]} { lappend problems "is dont_touch" }
    if {[net_name [$inst findITerm D]] ne $tie} {
        lappend problems "D is on [net_name [$inst findITerm D]], not on $tie"
    }

    # Clock
    lassign [clock_source [$inst findITerm CLK]] leaf port gates logic
    if {$logic ne ""} {
        lappend problems "clock passes through logic at $logic"
    } elseif {$port eq "-"} {
        lappend problems "unclocked"
    } elseif {$port ni $clock_ports} {
        lappend problems "clocked from $port, which is no clock port"
    }
    if {[llength $gates]} { lappend problems "gated by [join $gates {, }]" }
    if {$port ne "-" && [dict exists $clusters $number] && [lindex [dict get $clusters $number] 3] ne $port} {
        lappend problems "clocked from $port, but cluster $number is listed on [lindex [dict get $clusters $number] 3]"
    }
    set gating [expr {$port eq "-" ? "no clock" : [llength $gates] ? "gated" : "ungated"}]

    # Chain and its neighbours, where these are still in the layout
    set chain    "-"
    set position "-"
    if {![dict exists $chain_of $name]} {
        lappend problems "in no scan chain"
        set place "in no chain"
    } else {
        lassign [dict get $chain_of $name] chain position length
        set place "chain $chain position $position of $length"
        if {$port ne "-" && [dict get $chain_clocks $chain] ne $port} {
            lappend problems "clocked from $port in a chain of [dict get $chain_clocks $chain]"
        }
        set members  [dict get $chains $chain]
        set previous [expr {$position == 1 ? "" : [lindex $members [expr {$position - 2}]]}]
        set before   [expr {$position == 1 ? "scan_in\[$chain\]" : "$previous/QN"}]
        set source   [scan_source [[$inst findITerm SI] getNet]]
        if {$previous ni $removed && $source ne $before} {
            lappend problems "SI comes from $source, not $before"
        }
        if {$position == $length} {
            set port_term [$block findBTerm "scan_out\[$chain\]"]
            set after [expr {$port_term eq "NULL" ? "-" : [scan_source [$port_term getNet]]}]
            set next "scan_out\[$chain\]"
        } else {
            set next [lindex $members $position]
            set next_inst [$block findInst $next]
            set after [expr {$next_inst eq "NULL" ? "-" : [scan_source [[$next_inst findITerm SI] getNet]]}]
        }
        if {$next ni $removed && $after ne "$name/QN"} {
            lappend problems "$next takes its scan data from $after, not from $name/QN"
        }
    }
    set source [scan_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} { lappend problems "SE comes from $source, not scan_en" }

    set detail "leaf $leaf, clock $port, $gating, $place"
    if {[llength $problems]} {
        result 0 flop/$level/$name "[join $problems {, }] ($detail)"
    } else {
        result 1 flop/$level/$name $detail
    }
    dict set flop_rows $name [list $leaf $port $chain $position]
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

foreach problem $chain_problems { result 0 chain/$level $problem }
dict for {chain members} $chains {
    set missing [lmap member $members {
        expr {$member ni $removed && [$block findInst $member] eq "NULL" ? $member : [continue]}
    }]
    set length [llength $members]
    if {$length != [dict get $chain_sizes $chain]} {
        result 0 chain/$level/$chain "lists $length flops under a length of [dict get $chain_sizes $chain]"
    } elseif {[llength $missing]} {
        result 0 chain/$level/$chain "lists [llength $missing] cells that the layout lacks, first [lindex $missing 0]"
    } else {
        result [expr {$length <= $chain_limit}] chain/$level/$chain "$length flops, at most $chain_limit"
    }
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Distances are Manhattan, between cell centres.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers [list [$inst getName] {*}[center $inst]]
    }
}
if {[llength $registers] == 0} { result 0 reach/$level "no registers to measure from" }

if {$spare_count && [llength $registers]} {
    foreach {kind master} $kinds {
        if {![dict exists $by_kind $kind]} {
            result 0 reach/$level/$kind "no spare of this kind"
            continue
        }
        set places [lmap inst [dict get $by_kind $kind] {list [$inst getName] {*}[center $inst]}]
        set farthest -1
        foreach register $registers {
            lassign $register register_name register_x register_y
            set nearest ""
            foreach place $places {
                lassign $place spare_name spare_x spare_y
                set distance [expr {abs($register_x - $spare_x) + abs($register_y - $spare_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set nearest_spare $spare_name
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set far_register $register_name
                set far_spare $nearest_spare
            }
        }
        set detail "[microns $farthest] um from $far_register to $far_spare, at most $reach um"
        if {[llength $used] == 0} {
            result [expr {$farthest <= $reach * $dbu}] reach/$level/$kind $detail
            continue
        }

        # With used spares left out the reach is stated, and each register
        # that had a spare of the kind within it and has none now is named.
        puts "INFO  reach/$level/$kind  $detail"
        set taken [lmap inst $used {
            expr {[regexp "^spare_c\\d+_${kind}\$" [$inst getName]] ? [list [$inst getName] {*}[center $inst]] : [continue]}
        }]
        foreach register $registers {
            lassign $register register_name register_x register_y
            set before ""
            set after  ""
            foreach place [concat $places $taken] {
                lassign $place spare_name spare_x spare_y
                set distance [expr {abs($register_x - $spare_x) + abs($register_y - $spare_y)}]
                if {$before eq "" || $distance < $before} { set before $distance }
                if {$place in $places && ($after eq "" || $distance < $after)} { set after $distance }
            }
            if {$before <= $reach * $dbu && $after > $reach * $dbu} {
                puts "INFO  lost/$level/$kind  $register_name: [microns $before] um before, [microns $after] um now"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------

if {[setting SPARE_LIST ""] ne ""} {
    set rows {}
    dict for {kind cells} $by_kind {
        foreach inst $cells {
            set name [$inst getName]
            lassign [center $inst] x y
            set tie_net "-"
            foreach iterm [$inst getITerms] {
                if {$kind eq "flop" ? [[$iterm getMTerm] getName] eq "D" :
                    $kind eq "tie"  ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    set tie_net [net_name $iterm]
                    break
                }
            }
            set flop_columns {- - - -}
            if {[dict exists $flop_rows $name]} { set flop_columns [dict get $flop_rows $name] }
            lappend rows [list $name [[$inst getMaster] getName] [microns $x] [microns $y] $tie_net {*}$flop_columns]
        }
    }
    foreach inst $used {
        lassign [center $inst] x y
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] used - - - -]
    }

    file mkdir [file dirname $::env(SPARE_LIST)]
    set channel [open $::env(SPARE_LIST) w]
    puts $channel [join {instance cell x_um y_um tie_net leaf clock chain position} \t]
    foreach row [lsort -index 0 $rows] { puts $channel [join $row \t] }
    close $channel
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failed} {
    puts "check_spares: $level FAIL, $failed of $judged checks failed"
    exit 1
}
puts "check_spares: $level PASS, $judged checks, $spare_count spares in [dict size $by_cluster] clusters"
