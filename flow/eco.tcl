# ----------------------------------------------------------------------------
# eco.tcl: hold, slew and clock slew repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# ============================================================================
# Second route pass
# ============================================================================

# The router's own iterations left 185 violations on the new nets after an
# ECO, and a fresh session that routed those nets again from their guides
# cleared them. The pass runs on the written database.
proc violation_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    dict keys $names
}

if {[info exists ::env(ECO_SECOND_PASS)]} {
    read_db $::env(DB_OUT)
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set destroyed 0
    foreach name [violation_nets $::env(REPORT_DIR)/5_3_eco_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: second pass, wires of $destroyed nets destroyed"
    detailed_route -output_drc $::env(REPORT_DIR)/5_3_eco_drc_second.rpt \
        -droute_end_iter $route_iterations -verbose 1
    write_stage $::env(DB_OUT)
    exit
}

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
unset_dont_use $hold_cells

set report_dir $::env(REPORT_DIR)
set db    [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

# ============================================================================
# Extraction and figures
# ============================================================================

# One set of extraction rules serves both corners, as in the final stage
define_process_corner -ext_model_index 0 X

proc read_extraction {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# The input is extracted in a session of its own. Extraction rewrites the
# routed wires without the router's patches, and the detailed router then
# finds broken nets (checkConnectivity) and crashes.
set input_spef [file rootname $::env(DB_OUT)]_input.spef
if {[info exists ::env(ECO_EXTRACT)]} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(ECO_EXTRACT)
    exit
}
exec env ECO_EXTRACT=$input_spef openroad -no_init -no_splash -exit -threads [ord::thread_count] \
    -log [file rootname $::env(DB_OUT)]_extract.log [info script] >@ stdout 2>@ stderr
read_spef -corner slow $input_spef
read_spef -corner fast $input_spef

# Clock pins of the standard-cell registers and clock gates, with their
# worst slew in ps
proc clock_sink_slews {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend sinks [get_property $pin slew_max] $iterm
    }
    return $sinks
}

proc design_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]
            && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc count_violators {path} {
    set count 0
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc eco_figures {tag} {
    global report_dir block
    set electrical $report_dir/5_3_eco_${tag}_electrical.txt
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $electrical
    set worst_clock 0.0
    set worst_pin   none
    foreach {slew iterm} [clock_sink_slews] {
        if {$slew > $worst_clock} {
            set worst_clock $slew
            set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set path $report_dir/5_3_eco_${tag}.txt
    set channel [open $path w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check kind} {setup max hold min} {
            puts $channel [format "%-6s %-6s %-6s wns %8s tns %9s" $tag $corner $check \
                [sta::format_time [sta::worst_slack_scene $scene $kind] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $kind] 1]]
        }
    }
    puts $channel [format "%-6s slow   slew, cap and fanout violators %d" $tag [count_violators $electrical]]
    puts $channel [format "%-6s slow   worst clock sink slew %.1f ps at %s" $tag $worst_clock $worst_pin]
    puts $channel [format "%-6s cells  %d without fill and taps" $tag [design_cells]]
    close $channel
    puts [exec cat $path]
}

eco_figures before

# ============================================================================
# Snapshot
# ============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Fill is taken out ahead of the count, so that the count holds the design alone
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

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

# Nets keep their extracted values until the repair changes them, and are
# then estimated from placement. The estimate's capacitance is raised to
# what the extraction reads on the long nets of the west column, about 1.5
# times the kit's value. A global-route source stops the repair with
# RSZ-0074 on guides loaded from the routed database.
lassign $eco_signal_rc signal_resistance signal_capacitance
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance
est::set_parasitics_src placement

# ============================================================================
# Clock sink slew
# ============================================================================

# Sign-off holds every register clock pin to a slew limit at the typical
# corner, which the flow does not load. The pins are judged at SS against
# that limit scaled by the measured ratio of SS to typical slew, and the
# driver of each net with a pin over it is upsized one step a round.
set clock_slew_target [expr {($eco_clock_slew_limit - $eco_clock_slew_margin) * $eco_clock_slew_scale}]
set clock_upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach {slew iterm} [clock_sink_slews] {
        if {$slew <= $clock_slew_target} continue
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                dict set drivers [$candidate getInst] $slew
            }
        }
    }
    set swapped 0
    dict for {driver slew} $drivers {
        set master [[$driver getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> size suffix
        if {![dict exists $eco_clock_upsize $size]} {
            puts [format "eco: clock driver %s (%s) has no larger size, sink slew %.1f ps" \
                [$driver getName] $master $slew]
            continue
        }
        set larger [dict get $eco_clock_upsize $size]$suffix
        puts [format "eco: clock driver %s %s -> %s, sink slew %.1f ps over %.1f ps" \
            [$driver getName] $master $larger $slew $clock_slew_target]
        $driver swapMaster [$db findMaster $larger]
        incr swapped
    }
    if {!$swapped} break
    incr clock_upsized $swapped
}
puts "eco: $clock_upsized clock drivers upsized"

# ============================================================================
# Slew, setup and hold
# ============================================================================

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -sequence $setup_moves
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# ============================================================================
# Legal placement
# ============================================================================

# Cells that are unchanged are locked, so that only new and resized ones move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [$inst getMaster] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $cells_added cells added"

# ============================================================================
# Routing
# ============================================================================

# Every net whose pins changed, moved or were resized loses its wires
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $routed_before $name] && [dict get $routed_before $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
}
puts "eco: wires of $touched nets destroyed"
global_route -end_incremental

# Fill goes in ahead of the router, as in the route stage, so that new wires
# keep clear of the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router can stop on a pin without access point (DRT-1231) on nets the
# repair did not touch. Every signal wire is then destroyed and the block is
# routed again along the kept guides.
set attempt 1
while {[catch {detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
                   -droute_end_iter $route_iterations -verbose 1} message]} {
    if {$attempt >= $eco_route_attempts} {
        error "eco: detailed route failed after $attempt attempts: $message"
    }
    puts "eco: detailed route stopped ($message), every signal net is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr attempt
}
check_antennas -report_file $report_dir/5_3_eco_antennas.txt
write_stage $::env(DB_OUT)

proc drc_count {report} {
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}
set drc_count [drc_count $report_dir/5_3_eco_drc.rpt]
if {$drc_count} {
    puts "eco: $drc_count violations after the first pass"
    exec env ECO_SECOND_PASS=1 DB_OUT=$::env(DB_OUT) REPORT_DIR=$report_dir \
        openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        -log [file rootname $::env(DB_OUT)]_second.log [info script] >@ stdout 2>@ stderr
    set drc_count [drc_count $report_dir/5_3_eco_drc_second.rpt]
    if {$drc_count} {
        puts "eco: WARNING, $drc_count routing violations remain after the second pass"
    }
}

# ============================================================================
# Figures after the repair
# ============================================================================

# These come from the first pass. The second pass moves only the wires of
# the nets that it routes again.
read_extraction [file rootname $::env(DB_OUT)].spef
eco_figures after
set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "eco: %d cells added, %d clock drivers upsized, %d nets rerouted, %d route attempts, %d DRC violations" \
    $cells_added $clock_upsized $touched $attempt $drc_count]
puts [format "eco: %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start) / 60.0}] [expr {$peak / 1048576.0}]]
