# ----------------------------------------------------------------------------
# busy_index_timing.tcl: worst paths through the index cones
# ----------------------------------------------------------------------------

# DB, SDC_FUNC and REPORT in the environment. With SPEF the nets read the
# extracted parasitics, else every net is estimated from global routing.
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] cone_liberty.tcl]

read_cone_liberty
read_db $::env(DB)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
    set source "extracted parasitics"
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route
    # Layer capacitance raised to what extraction reads, as in the ECO
    set channel [open $platform_dir/setRC.tcl]
    set layer_rc [read $channel]
    close $channel
    foreach {line layer resistance capacitance} \
        [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $layer_rc] {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $route_cap_scale}]
    }
    estimate_parasitics -global_routing
    set source "global route estimate, layer capacitance x $route_cap_scale"
}

set channel [open $::env(REPORT) w]
puts $channel "Paths through the new cells, $source"
foreach group {main input header} {
    set cells [get_cells eco_busy_${group}_*]
    if {![llength $cells]} {
        puts "busy_index_timing: no cell of the $group cone"
        puts "FAIL"
        exit 1
    }
    foreach {corner kind check} {slow max setup fast min hold} {
        set paths [find_timing_paths -through $cells -path_delay $kind -corner $corner \
                       -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            puts $channel [format "%-7s %-5s %-5s %7.1f ps  %s -> %s" $group $corner $check \
                [expr {[$path slack] * 1e12}] [get_full_name [[[$path path] start_path] pin]] \
                [get_full_name [$path pin]]]
        }
    }
}
puts $channel ""
puts $channel "Design, $source"
foreach {corner kind check} {slow max setup fast min hold} {
    puts $channel [format "worst %-5s %-5s %7.1f ps" $corner $check \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]]
}
close $channel
puts [exec cat $::env(REPORT)]

report_checks -through [get_cells eco_busy_main_*] -path_delay max -corner slow -fields {slew cap fanout} \
    -digits 1 > [file rootname $::env(REPORT)]_main_path.txt
