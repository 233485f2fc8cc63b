# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed database against floorplan and scan targets
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with DB (placed database) and
# SYNTH_SUMMARY (synthesis summary of the same build) in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

set util_limit       0.50
set chain_spread     2
set halo_required    2.0

set errors {}
proc fail {message} {
    global errors
    lappend errors $message
}
proc note {message} {
    puts "check_floorplan: $message"
}

foreach name {DB SYNTH_SUMMARY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_floorplan: FAIL, missing input $name"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die_w [um [$die dx]]
set die_h [um [$die dy]]
note [format "die %.3f x %.3f um, %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
if {abs($die_w - $die_width) > 0.001 || abs($die_h - $die_height) > 0.001} {
    fail [format "die %.3f x %.3f um is not the fixed outline %.3f x %.3f um" $die_w $die_h $die_width $die_height]
}

set summary {}
set channel [open $::env(SYNTH_SUMMARY)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set summary {*}$line
    }
}
close $channel
foreach key {cell_area_um2 macro_area_um2} {
    if {![dict exists $summary $key]} {
        puts "check_floorplan: FAIL, $key missing from $::env(SYNTH_SUMMARY)"
        exit 1
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_util [expr {([dict get $summary cell_area_um2] + [dict get $summary macro_area_um2]) / $core_area}]
note [format "starting utilization %.4f of %.1f um2 core" $start_util $core_area]
if {$start_util > $util_limit} {
    fail [format "starting utilization %.3f is over %.2f" $start_util $util_limit]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
note [format "placed utilization %.4f" [expr {$placed_area / $core_area}]]

# ============================================================================
# Macros
# ============================================================================

set tiles {}
set slots {}
set queues {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {gen_engine\[\d+\]\.u_tile_buffer\.} $name]} {
        lappend tiles $inst
    } elseif {[regexp {gen_slot\[\d+\]\.u_slot_buffer\.} $name]} {
        lappend slots $inst
    } elseif {[string match *u_header_queue.* $name]} {
        lappend queues $inst
    } else {
        fail "unknown macro $name"
    }
}
if {[llength $tiles] != $::env(NUM_ENGINES) || [llength $slots] != 2 || [llength $queues] != 1} {
    fail "found [llength $tiles] tile buffers, [llength $slots] slot buffers, [llength $queues] header queues"
}

# The side that a macro's signal pins face, from their mean position
proc pin_face {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    expr {$mean > $center ? "east" : "west"}
}

foreach inst $tiles {
    if {[pin_face $inst] ne "east"} {
        fail "tile buffer [$inst getName] ([$inst getOrient]) has its pins facing [pin_face $inst], not east"
    }
}
foreach inst [concat $slots $queues] {
    if {[pin_face $inst] ne "west"} {
        fail "[$inst getName] ([$inst getOrient]) has its pins facing [pin_face $inst], not west"
    }
}

# Halos: no standard cell within the halo of a macro
set macros [concat $tiles $slots $queues]
set halo [expr {round($halo_required * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo
            && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            fail "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# Keep-outs: a gap between stacked macros shorter than a tapped row is blocked
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
foreach lower $macros {
    set lbox [$lower getBBox]
    foreach upper $macros {
        set ubox [$upper getBBox]
        if {$upper eq $lower || [$ubox yMin] < [$lbox yMax]} continue
        if {[$ubox xMax] <= [$lbox xMin] || [$ubox xMin] >= [$lbox xMax]} continue
        set gap [um [expr {[$ubox yMin] - [$lbox yMax]}]]
        if {$gap <= 0 || $gap >= $min_row_gap} continue
        set covered 0
        foreach box $blockages {
            if {[$box yMin] <= [$lbox yMax] && [$box yMax] >= [$ubox yMin]
                && [$box xMin] <= max([$lbox xMin], [$ubox xMin])
                && [$box xMax] >= min([$lbox xMax], [$ubox xMax])} {
                set covered 1
            }
        }
        if {!$covered} {
            fail [format "gap of %.2f um between %s and %s is not blocked" $gap [$lower getName] [$upper getName]]
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set slot_y0 [$die yMax]
set slot_y1 [$die yMin]
foreach inst $slots {
    set slot_y0 [expr {min($slot_y0, [[$inst getBBox] yMin])}]
    set slot_y1 [expr {max($slot_y1, [[$inst getBBox] yMax])}]
}

set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group ""
    foreach {pattern edge layers} $pin_groups {
        if {[string match $pattern $name]} {
            set group [list $edge $layers]
            break
        }
    }
    if {$group eq ""} {
        fail "pin $name belongs to no interface"
        continue
    }
    lassign $group edge layers
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [pin_edge $box]
            if {$side ne $edge} {
                fail "pin $name is on the $side edge, not $edge"
            }
            if {$layer ni $layers} {
                fail "pin $name is on $layer, not [join $layers /]"
            }
            if {[string match axi_* $name] && ([$box yMin] < $slot_y0 || [$box yMax] > $slot_y1)} {
                fail "pin $name lies outside the slot buffers' span"
            }
        }
    }
    incr checked
}
note "$checked signal pins checked"

# ============================================================================
# Layers
# ============================================================================

set tech [ord::get_db_tech]

# SEED_LAYER=M8 adds one signal net with a wire on that layer, in this
# session only, so that the rule below can be seen to fail.
if {[info exists ::env(SEED_LAYER)]} {
    set layer [$tech findLayer $::env(SEED_LAYER)]
    if {$layer eq "NULL"} {
        puts "check_floorplan: FAIL, no layer $::env(SEED_LAYER) to seed"
        exit 1
    }
    set seeded [odb::dbNet_create $block seeded_[string tolower $::env(SEED_LAYER)]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $seeded]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [expr {[$core yMin] + 10 * $dbu}]
    $encoder addPoint [expr {[$core xMin] + 20 * $dbu}] [expr {[$core yMin] + 10 * $dbu}]
    $encoder end
    note "net [$seeded getName] seeded with a wire on [$layer getName]"
}

set top_signal [[$tech findLayer M7] getRoutingLevel]
set top_supply [[$tech findLayer M9] getRoutingLevel]
regexp {M(\d+)$} $signal_layers -> signal_top
if {$signal_top > 7} {
    fail "signal layers $signal_layers reach above M7"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        set highest 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                    set highest [$layer getRoutingLevel]
                }
            }
        }
        if {[$net getSigType] in {POWER GROUND} && $highest != $top_supply} {
            fail "supply [$net getName] tops out at routing level $highest, not M9"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # The end code is the decoder's own constant; a fixed number hung on
    # the first routed database that the check read.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
foreach net {VDD VSS} {
    set found 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        fail "$net has no block pin on M9"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

proc clock_root {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $root
    return $root
}

# Scan inputs reached from a net through repair buffers, and the nets passed.
# Hold cells count as buffers, since a routed database has them on the
# chains.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        set current [lindex $nets $index]
        incr index
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    list $loads $nets
}

set scanned 0
set core_lengths {}
set reg_chains 0
for {set i 0} {$i < $scan_chains} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$i\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        lassign [scan_loads $net] loads nets
        if {[llength $loads] > 1} {
            fail "chain $i forks after net [$net getName]"
        }
        if {![llength $loads]} break
        set next [lindex $loads 0]
        incr length
        set last $next
        dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
        if {$length > 100000} {
            fail "chain $i loops"
            break
        }
    }
    set ends {}
    foreach end_net [lindex [scan_loads $net] 1] {
        foreach bterm [$end_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [$bterm getName]
            }
        }
    }
    if {"scan_out\[$i\]" ni $ends} {
        fail "chain $i from scan_in\[$i\] ends at '[join $ends]', not scan_out\[$i\]"
    }
    if {$last ne "" && [string match {*_sync.meta_reg*} [$last getName]]} {
        fail "chain $i ends on the synchronizer first stage [$last getName]"
    }
    set clocks [dict keys $clocks]
    if {[llength $clocks] != 1} {
        fail "chain $i mixes clocks: $clocks"
    } elseif {$clocks eq "core_clk"} {
        lappend core_lengths $length
    } elseif {$clocks eq "reg_clk"} {
        incr reg_chains
    }
    note "chain $i: $length flops on $clocks"
    incr scanned $length
}
if {[llength $core_lengths] != $scan_chains - 1 || $reg_chains != 1} {
    fail "[llength $core_lengths] chains on core_clk and $reg_chains on reg_clk"
}
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > $chain_spread} {
        fail "core_clk chains differ by $spread flops, more than $chain_spread"
    }
}

set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match SDF* [$master getName]]
        && ![string match *reset_sync* [$inst getName]] && ![string match *rst_n_sync_reg [$inst getName]]} {
        incr unscanned
    }
}
if {$unscanned} {
    fail "$unscanned flops outside the reset synchronizers are not scan flops"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $errors]} {
    foreach message $errors {
        puts "check_floorplan: FAIL, $message"
    }
    exit 1
}
puts "check_floorplan: PASS"
