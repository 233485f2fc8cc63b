# ----------------------------------------------------------------------------
# busy_index.tcl: busy table index change on the Release 1.1 database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] cone_liberty.tcl]
package require json

read_cone_liberty
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set report_dir $::env(REPORT_DIR)
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Sources and endpoints
# ============================================================================

# Each tile address register gets its own index cone. Its bits [5:0] feed
# today's index users directly. A register pin matching the source's
# pattern reads the new index, so every path from the address bits to such
# a pin is moved to the cone, and every other reader of the bits (the tile
# descriptor, the next register, the header data, the scan chain) keeps
# them.
set sources {
    main   u_tile_writer.main_tile  {{^u_tile_writer\.busy\[\d+\]_reg/D$} {\.tb_write_next_reg/D$}}
    input  u_tile_writer.in_tile    {{\.tb_write_next_reg/D$}}
    header u_axi_wr.h2_header       {{^u_axi_wr\.track_queue\[\d+\]_reg/D$}}
}
# Bit 0 of the tile field in each register
set field_offset {main 0 input 0 header 14}

# The database keeps the brackets of flattened names escaped
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "busy_index: no cell $name in the database"
    }
    return $inst
}

# The flops are scan flops with an inverted output only
proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "busy_index: [$inst getName] has no connected QN"
    }
    return [$iterm getNet]
}

# ============================================================================
# Snapshot
# ============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before [llength [$block getInsts]]
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set routed_before {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set routed_before [$net getName] [net_pins $net]
}

remove_fillers
set fill_removed [expr {$cells_before - [llength [$block getInsts]]}]
puts "busy_index: $fill_removed fill cells removed"

# ============================================================================
# Index cones
# ============================================================================

# The cone is mapped by Yosys from the patched package's own function
# (eco/busy_index_cone.tcl), with inverted inputs and outputs.
set channel [open $::env(CONE_JSON)]
set cone [dict get [json::json2dict [read $channel]] modules busy_index_cone]
close $channel

set new_cells {}
set cone_cells {}

proc cone_net {source bit} {
    global block cone_nets
    if {$bit in {0 1}} {
        error "busy_index: the cone has a constant net"
    }
    if {![dict exists $cone_nets $source $bit]} {
        dict set cone_nets $source $bit [odb::dbNet_create $block eco_busy_${source}_n$bit]
    }
    dict get $cone_nets $source $bit
}

set cone_nets {}
set index_nets {}
foreach {source register patterns} $sources {
    set offset [dict get $field_offset $source]

    # Inputs: the inverted address bits
    set bits [dict get $cone ports tile_n bits]
    for {set index 0} {$index < 18} {incr index} {
        set flop [find_inst "$register\[[expr {$index + $offset}]\]_reg"]
        dict set cone_nets $source [lindex $bits $index] [flop_output $flop]
    }

    set count 0
    dict for {name cell} [dict get $cone cells] {
        set master [$db findMaster [dict get $cell type]]
        if {$master eq "NULL"} {
            error "busy_index: no master [dict get $cell type]"
        }
        set inst [odb::dbInst_create $block $master eco_busy_${source}_[incr count]]
        dict for {pin connection} [dict get $cell connections] {
            [$inst findITerm $pin] connect [cone_net $source [lindex $connection 0]]
        }
        lappend new_cells $inst
        dict lappend cone_cells $source $inst
    }

    # Outputs: the inverted index bits
    set index 0
    foreach bit [dict get $cone ports index_n bits] {
        dict set index_nets $source $index [cone_net $source $bit]
        incr index
    }
    puts "busy_index: $source cone of $count cells on $register"
}

# ============================================================================
# Index readers
# ============================================================================

# reach: whether a sink pin's fan-out ends on index readers (M), on other
# register pins, macros or ports (K), or on both (MK), through logic and
# not through registers
proc reach {iterm patterns} {
    global reach_memo
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                return M
            }
        }
        return K
    }
    set key "$patterns [$inst getName]"
    if {[info exists reach_memo($key)]} {
        return $reach_memo($key)
    }
    set reach_memo($key) K
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            lappend found K
        }
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal] || [$sink getSigType] ne "SIGNAL"} continue
            lappend found {*}[split [reach $sink $patterns] {}]
        }
    }
    set found [lsort -unique $found]
    set reach_memo($key) [expr {[llength $found] ? [join $found {}] : "K"}]
    return $reach_memo($key)
}

# A sink that reaches only index readers moves to the index net of its
# polarity. A cell that reaches both keeps its place in the old tree and
# gets a copy on the new one, with the same other inputs, and its own
# sinks are sorted the same way.
set moved 0
set copies {}
set edits {}
proc split_net {old new patterns source} {
    global block moved copies new_cells cone_names
    foreach sink [$old getITerms] {
        if {[$sink isOutputSignal] || [$sink getSigType] ne "SIGNAL"} continue
        if {[dict exists $cone_names [[$sink getInst] getName]]} continue
        set kind [reach $sink $patterns]
        if {$kind eq "K"} continue
        if {$kind eq "M"} {
            lappend ::edits "move [[$sink getInst] getName]/[[$sink getMTerm] getName] [$old getName] -> [$new getName]"
            $sink disconnect
            $sink connect $new
            incr moved
            continue
        }
        set inst [$sink getInst]
        set pin  [[$sink getMTerm] getName]
        if {[dict exists $copies $inst]} {
            [[dict get $copies $inst] findITerm $pin] disconnect
            [[dict get $copies $inst] findITerm $pin] connect $new
            continue
        }
        set copy_name eco_busy_${source}_copy[dict size $copies]
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        dict set copies $inst $copy
        lappend ::edits "copy [$inst getName] ([[$inst getMaster] getName]) as [$copy getName]"
        lappend new_cells $copy
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set copy_pin [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set out [odb::dbNet_create $block ${copy_name}_[[$iterm getMTerm] getName]]
                $copy_pin connect $out
                split_net [$iterm getNet] $out $patterns $source
            } elseif {[$iterm getMTerm] eq [$sink getMTerm]} {
                $copy_pin connect $new
            } else {
                $copy_pin connect [$iterm getNet]
            }
        }
    }
}

# The cones read the address bits too, and are never moved
set cone_names {}
foreach inst [concat {*}[dict values $cone_cells]] {
    dict set cone_names [$inst getName] 1
}

foreach {source register patterns} $sources {
    set offset [dict get $field_offset $source]
    for {set index 0} {$index < 6} {incr index} {
        set flop [find_inst "$register\[[expr {$index + $offset}]\]_reg"]
        split_net [flop_output $flop] [dict get $index_nets $source $index] $patterns $source
    }
}
puts "busy_index: $moved sink pins moved, [dict size $copies] cells copied"
set channel [open $report_dir/5_1_busy_index_edits.txt w]
puts $channel [join $edits \n]
close $channel

# Every index reader must now be fed from a cone, so a second pass over the
# address bits must find nothing left to move
set left 0
foreach {source register patterns} $sources {
    set offset [dict get $field_offset $source]
    for {set index 0} {$index < 6} {incr index} {
        set net [flop_output [find_inst "$register\[[expr {$index + $offset}]\]_reg"]]
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal] || [dict exists $cone_names [[$sink getInst] getName]]} continue
            array unset ::reach_memo
            if {[reach $sink $patterns] ne "K"} {
                incr left
            }
        }
    }
}
if {$left} {
    error "busy_index: $left sinks of the address bits still reach index readers"
}

# ============================================================================
# Placement
# ============================================================================

# Copies stand on their originals. The cells of a cone start together at
# the centre of the cells outside it that they connect (the address
# registers and the index readers), so that the cone's own wires stay
# short. On the first routed trial each cell stood at the centre of its
# own neighbours, the header cone spread over 59 um beside its registers
# (spread over 80 um), and its paths missed setup by 58.8 ps at SS.
foreach source [dict keys $cone_cells] {
    set members {}
    foreach inst [dict get $cone_cells $source] {
        dict set members $inst 1
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [dict get $cone_cells $source] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $members $neighbour]} continue
                lassign [$neighbour getLocation] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
    }
    set centre [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    foreach inst [dict get $cone_cells $source] {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set micron [$block getDbUnitsPerMicron]
    puts [format "busy_index: %s cone placed at %.1f %.1f um" $source \
        [expr {[lindex $centre 0] / double($micron)}] [expr {[lindex $centre 1] / double($micron)}]]
}

# Only new cells move: every other cell is locked while the legaliser runs
proc place_new_cells {} {
    global block placed_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_new_cells

# ============================================================================
# Global route and setup repair
# ============================================================================

# New nets, and nets whose pins changed or moved, lose their wires and are
# routed again. The whole block is routed globally for fresh guides, and the
# detailed router keeps the wires that stand.
proc destroy_wire {net} {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}

proc touched_nets {} {
    global block routed_before
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[$net getWire] ne "NULL" && [dict exists $routed_before $name]
            && [dict get $routed_before $name] eq [net_pins $net]} continue
        destroy_wire $net
        lappend names $name
    }
    return $names
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
touched_nets
global_route -congestion_report_file $report_dir/5_1_busy_index_congestion.rpt

# The paths through the cones are repaired on the global route estimate
# with the layer capacitance raised to what extraction reads (the route
# stage's factor), to the ECO stage's setup margin. The first routed trial
# read +76 ps at SS through the header cone on the plain estimate and
# -58.8 ps once extracted. Only the new cells and
# the nets that they touch may change, so every other cell and net is
# marked dont_touch for the repair.
set channel [open $platform_dir/setRC.tcl]
set layer_rc [read $channel]
close $channel
foreach {line layer resistance capacitance} \
    [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $layer_rc] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $route_cap_scale}]
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

set free_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            dict set free_nets [$iterm getNet] 1
        }
    }
}
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets $net]} {
        $net setDoNotTouch 1
    }
}
set_dont_use $synth_dont_use
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,buffer" -max_utilization $max_utilization
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
place_new_cells
report_worst_slack -max -digits 1

set cells_added [expr {[llength [$block getInsts]] - $cells_before + $fill_removed}]
puts "busy_index: $cells_added cells added, [llength $new_cells] made by the edit"

# ============================================================================
# Fill and global route
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

set touched_names [touched_nets]
set channel [open $report_dir/5_1_busy_index_nets.txt w]
puts $channel [join [lsort $touched_names] \n]
close $channel
puts "busy_index: [llength $touched_names] nets to route"

global_route -congestion_report_file $report_dir/5_1_busy_index_congestion.rpt -verbose

write_stage $::env(DB_OUT)

# The routing passes of the ECO stage read whether anything changed
set channel [open [file rootname $::env(DB_OUT)].txt w]
puts $channel 1
close $channel
