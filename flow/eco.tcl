# ----------------------------------------------------------------------------
# eco.tcl: hold, slew and clock slew repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] via_guard.tcl]

# ============================================================================
# Routing passes
# ============================================================================

# The stage runs as four sessions, each started by make: the repair and
# placement (no mode), the first routing pass (ECO_ROUTE=first), a second
# routing pass over the nets of the first pass's violations
# (ECO_ROUTE=second) and the figures after the repair (ECO_FIGURES). A
# routing pass starts a fresh session for each attempt (ECO_ATTEMPT), so a
# failed attempt leaves no partial routing behind and no session holds its
# memory while the next one routes.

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

# The block keeps escaped names; the plain one is tried second
proc find_escaped {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {\\ {}} $name]]
    }
    return $found
}

proc destroy_wire {net} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}

# One attempt: the wires of the listed nets and of every net on the cells of
# the pins that stopped earlier attempts are destroyed, and the block is
# routed. The detailed router can stop on a pin without access point
# (DRT-1231) on a net that the ECO did not touch; the error names the pin
# only in the log, so the router's output is copied to a file of its own,
# and the pin is added to the list for the next attempt. Exit code 3 asks
# for another attempt.
if {[info exists ::env(ECO_ATTEMPT)]} {
    read_db $::env(DB_IN)
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set destroyed 0
    if {[info exists ::env(ECO_VIOLATIONS)]} {
        foreach name [violation_nets $::env(ECO_VIOLATIONS)] {
            incr destroyed [destroy_wire [find_escaped Net $name]]
        }
    }
    # Destroying the wires of the stopped pin's own nets was not enough on
    # the third routed build: the same pin stopped the next attempt, while a
    # reroute of every wire passed it. So every net whose pins span a window
    # around the stopped cell loses its wires, since its wire may cross the
    # cell.
    set channel [open $::env(ECO_PINS)]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    set windows {}
    set margin_x [expr {round($eco_pin_window * [$block getDbUnitsPerMicron])}]
    set margin_y [expr {$margin_x / 2}]
    foreach pin $pins {
        set inst [find_escaped Inst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "eco: cell of $pin is not in the block"
        }
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                             [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
    if {[llength $windows]} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            set x0 ""
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                if {$x0 eq ""} {
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                } else {
                    set x0 [expr {min($x0, [$box xMin])}]
                    set y0 [expr {min($y0, [$box yMin])}]
                    set x1 [expr {max($x1, [$box xMax])}]
                    set y1 [expr {max($y1, [$box yMax])}]
                }
            }
            if {$x0 eq ""} continue
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
                    incr destroyed [destroy_wire $net]
                    break
                }
            }
        }
    }
    puts "eco: attempt $::env(ECO_ATTEMPT), wires of $destroyed nets destroyed"
    # Guards keep the router's V1 cuts off the clock gates' end cuts, the
    # split gates' too (flow/via_guard.tcl).
    add_via_guards
    set log [file rootname $::env(DB_OUT)]_attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $::env(ECO_DRC) \
                           -droute_end_iter $route_iterations -verbose 1} message]
    utl::teeFileEnd
    if {$failed} {
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            set channel [open $::env(ECO_PINS) a]
            puts $channel $pin
            close $channel
            puts "eco: detailed route stopped at $pin without access point"
            exit 3
        }
        error "eco: detailed route failed: $message"
    }
    # The router reports no violation for a net that it never routed, so
    # every net of two pins or more must have wires.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets left unrouted, for example [lrange $unrouted 0 4]"
    }
    remove_via_guards
    check_antennas -report_file [file rootname $::env(ECO_DRC)]_antennas.txt
    write_stage $::env(DB_OUT)
    exit
}

if {[info exists ::env(ECO_ROUTE)]} {
    set pass $::env(ECO_ROUTE)
    set report_dir $::env(REPORT_DIR)
    set first_drc $report_dir/5_3_eco_drc.rpt
    set environment [list DB_OUT=$::env(DB_OUT) THREADS=[ord::thread_count]]
    if {$pass eq "first"} {
        set channel [open [file rootname $::env(DB_IN)].txt]
        set changed [string trim [read $channel]]
        close $channel
        if {$changed eq "0"} {
            puts "eco: nothing repaired, the routed wires stand"
            file copy -force $::env(DB_IN) $::env(DB_OUT)
            exit
        }
        lappend environment DB_IN=$::env(DB_IN) ECO_DRC=$first_drc
    } else {
        if {![file exists $first_drc] || ![drc_count $first_drc]} {
            puts "eco: the first pass left no routing violations, no second pass"
            exit
        }
        lappend environment DB_IN=$::env(DB_OUT) ECO_DRC=$report_dir/5_3_eco_drc_second.rpt \
            ECO_VIOLATIONS=$first_drc
    }
    set pins [file rootname $::env(DB_OUT)]_${pass}_pins.txt
    close [open $pins w]
    lappend environment ECO_PINS=$pins
    for {set attempt 1} {1} {incr attempt} {
        set log [file rootname $::env(DB_OUT)]_${pass}_$attempt.log
        set status [catch {exec env {*}$environment ECO_ATTEMPT=$attempt \
            openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $log \
            [info script] >@ stdout 2>@ stderr} message options]
        if {!$status} break
        set code [lindex [dict get $options -errorcode] 2]
        if {$code != 3 || $attempt >= $eco_route_attempts} {
            error "eco: $pass routing pass failed in attempt $attempt: $message"
        }
    }
    set report [lindex $environment [lsearch -glob $environment ECO_DRC=*]]
    set report [string range $report 8 end]
    puts "eco: $pass routing pass done in $attempt attempts, [drc_count $report] violations"
    exit
}

# The figures after the repair, from the routed database
if {[info exists ::env(ECO_FIGURES)]} {
    set figures_only 1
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

# Reports of an earlier run would mislead the second pass
if {![info exists figures_only]} {
    file delete -force $report_dir/5_3_eco_drc.rpt $report_dir/5_3_eco_drc_second.rpt
}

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
if {[info exists figures_only]} {
    set input_spef [file rootname $::env(DB_IN)].spef
} else {
    set input_spef [file rootname $::env(DB_OUT)]_input.spef
}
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

if {[info exists figures_only]} {
    eco_figures after
    exit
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

# A clock gate of the largest size is split instead: a copy with the same
# enables takes the half of its sinks on one side of the longer spread, and
# each gate stands at the centre of its own sinks.
proc sinks_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

proc split_gate {gate} {
    global block
    set net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found px py
        lappend points [list $iterm $px $py]
    }
    if {[llength $points] < 2} {
        return 0
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set kept  [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set moved [lmap point [lrange $points $half end] {lindex $point 0}]

    set name [$gate getName]_split[incr ::split_index]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set split_net [odb::dbNet_create $block ${name}_gclk]
    $split_net setSigType CLOCK
    [$copy findITerm GCLK] connect $split_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $split_net
    }
    $copy setLocation {*}[sinks_centre $moved]
    $copy setPlacementStatus PLACED
    $gate setLocation {*}[sinks_centre $kept]
    return 1
}

set gates_split 0
set split_index 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach {slew iterm} [clock_sink_slews] {
        if {$slew <= $clock_slew_target || [$iterm getNet] eq "NULL"} continue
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
            if {[string match ICG* $master] && [split_gate $driver]} {
                puts [format "eco: clock gate %s split, sink slew %.1f ps over %.1f ps" \
                    [$driver getName] $slew $clock_slew_target]
                incr gates_split
                incr swapped
            } else {
                puts [format "eco: clock driver %s (%s) has no larger size, sink slew %.1f ps" \
                    [$driver getName] $master $slew]
            }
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
puts "eco: $clock_upsized clock drivers upsized or split, $gates_split gates split"

# ============================================================================
# Clock skew trim
# ============================================================================

# The branch balance measures on placement parasitics, and the routed wires
# leave the flops of a few leaf gate copies early. On the build of commit
# 7839ff4 one copy of 26 flops sat 10 ps below every other, and the skew
# over every sink read 81.7 ps at SS against the limit of 80. Each gate copy
# with a sink more than eco_skew_window before the latest sink at SS, on
# the extracted parasitics, takes one balance buffer at its clock pin.
proc sink_arrivals {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        lappend found [lindex [sta::sta_to_db_pin $pin] 0] [dict get $corners slow]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
        lappend found [$inst findITerm clk] [dict get $times core_clk slow]
    }
    return $found
}

set arrivals [sink_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early_gates {}
foreach {iterm time} $arrivals {
    if {$time >= $latest - $eco_skew_window * 1e-12} continue
    foreach candidate [[$iterm getNet] getITerms] {
        if {![$candidate isOutputSignal]} continue
        set driver [$candidate getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            dict set early_gates $driver 1
        } else {
            puts [format "eco: sink %s/%s %.1f ps early behind %s, not trimmed" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [expr {($latest - $time) * 1e12}] [$driver getName]]
        }
    }
}
set trim_master [$db findMaster $cts_delay_buffer]
set trim_index 0
foreach gate [dict keys $early_gates] {
    set entry [$gate findITerm CLK]
    set name clkskew_[incr trim_index]
    set buffer [odb::dbInst_create $block $trim_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set old [$entry getNet]
    $entry disconnect
    $entry connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    puts "eco: clock gate [$gate getName] trimmed by one balance buffer"
}
puts [format "eco: latest sink %.1f ps at SS, %d gate copies trimmed" [expr {$latest * 1e12}] $trim_index]

# ============================================================================
# Slew, setup and hold
# ============================================================================

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -sequence $setup_moves
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
    -max_utilization $max_utilization

# ============================================================================
# Hold of the input ports against sign-off's reference
# ============================================================================

# An input's budget counts from the register whose clock arrival lies
# nearest the mean, midway between early and late. The flow picks it with
# both corners loaded, and sign-off with the fast corner alone on its own
# extraction, and two registers with one mean can differ in early arrival.
# On the build of commit 1d651b6 sign-off's register arrived 8.4 ps earlier
# at FF than the flow's (178.5 against 186.9 ps), and five pixel inputs
# missed hold by up to 3.1 ps. Input paths under the hold margin plus
# eco_port_hold_extra at FF therefore take one hold cell at the endpoint in
# each round, unless the endpoint's setup slack at SS is under
# eco_port_setup_floor.
set port_cell  [lindex $hold_cells 0]
set port_added 0
set port_limit [expr {$eco_hold_margin + $eco_port_hold_extra}]
set ports [get_ports -filter "direction == input" {pix_* axi_* scan_in* scan_en scan_mode reg_*}]
for {set round 1} {$round <= 3} {incr round} {
    # The path ends go stale once a slack is asked for, so their pins are
    # taken first
    set candidates {}
    foreach path [find_timing_paths -from $ports -path_delay min -corner fast -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $port_limit] {
        lappend candidates [get_full_name [$path pin]]
    }
    set endpoints {}
    set skipped 0
    foreach name $candidates {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < $eco_port_setup_floor} {
            incr skipped
            continue
        }
        lappend endpoints $pin
    }
    puts [format "eco: round %d, %d input endpoints under %.1f ps at FF, %d left for their setup slack" \
        $round [llength $endpoints] $port_limit $skipped]
    if {![llength $endpoints]} break
    foreach pin $endpoints {
        insert_buffer -buffer_cell $port_cell -load_pins [list $pin] \
            -buffer_name port_hold_[incr port_added] -net_name port_hold_net_$port_added
    }
}
puts "eco: $port_added hold cells on input paths"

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

# The changed nets lose their wires, and the whole block is routed globally
# again for fresh guides; the detailed router keeps the wires that stand.
# Incremental global routing did not serve: started ahead of the repair,
# repair_timing stopped on GRT-0703 (no routing segment at a pin) on the
# build with the upper tree rule, and started after it, it gave the 38 new
# nets no guides, so the detailed router left them unrouted without a
# violation. Every net that is new, or whose pins changed, moved or were
# resized, is routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed_before $name]
        && [dict get $routed_before $name] eq [net_pins $net]} continue
    destroy_wire $net
    incr touched
}
puts "eco: wires of $touched nets destroyed or new nets to route"

# Nets on which the route stage's router left markers are routed again too
set route_drc $report_dir/5_2_route_drc.rpt
if {[file exists $route_drc]} {
    set marked 0
    foreach name [violation_nets $route_drc] {
        incr marked [destroy_wire [find_escaped Net $name]]
    }
    puts "eco: wires of $marked nets with markers of the route stage destroyed"
    incr touched $marked
}
global_route -congestion_report_file $report_dir/5_3_eco_congestion.rpt -verbose

# Fill goes in ahead of the router, as in the route stage, so that new wires
# keep clear of the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage $::env(DB_OUT)

# The routing passes read whether anything changed
set channel [open [file rootname $::env(DB_OUT)].txt w]
puts $channel [expr {$touched || $cells_added}]
close $channel

set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "eco: %d cells added, %d clock drivers upsized, %d nets to route again" \
    $cells_added $clock_upsized $touched]
puts [format "eco: %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start) / 60.0}] [expr {$peak / 1048576.0}]]
