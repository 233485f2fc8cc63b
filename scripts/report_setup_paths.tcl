# ----------------------------------------------------------------------------
# report_setup_paths.tcl: worst setup paths with hold cells and clock skew
# ----------------------------------------------------------------------------

# openroad -exit scripts/report_setup_paths.tcl, with DB, SDC_FUNC and SPEF
# in the environment, and optionally PATHS (default 20).

source [file join [file dirname [info script]] .. flow open.tcl]

foreach name {DB SDC_FUNC SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "report_setup_paths: missing input $name"
        puts "FAIL"
        exit 1
    }
}
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

read_db $::env(DB)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# ============================================================================
# Paths
# ============================================================================

# Launch latency is the late clock arrival at the start register's clock
# pin at SS and capture latency the early one at the end register, both
# with their derates. A hold cell is any cell that the hold repair named
# hold<N>.
set ends [find_timing_paths -path_delay max -corner slow -path_group core_clk \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    puts "report_setup_paths: no path found"
    puts "FAIL"
    exit 1
}

puts [format "%4s %8s %8s %8s %8s  %-5s %s" rank "slack" launch capture skew hold "startpoint -> endpoint"]
set rank 0
set with_hold 0
foreach end $ends {
    set path [$end path]
    set slack [expr {[$end slack] * 1e12}]
    # An input port starts a path at its delay after the mean clock
    # arrival, so it has no launch latency of its own.
    set start_pin [[$path start_path] pin]
    set start [get_full_name [$start_pin instance]]
    set launch ""
    if {$start eq ""} {
        set start [get_full_name $start_pin]
    } else {
        dict for {key time} [::clock_arrival::edges [lindex [[get_pins $start/CLK] vertices] 0] rise max] {
            if {[lrange $key 0 1] eq {core_clk slow}} {
                set launch [expr {$time * 1e12}]
            }
        }
        if {$launch eq ""} {
            puts "report_setup_paths: no core_clk arrival at $start/CLK"
            puts "FAIL"
            exit 1
        }
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set holds {}
    set pins [$path pins]
    foreach pin $pins {
        set inst [$pin instance]
        if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
            lappend holds "[get_full_name $inst] ([get_name [$inst liberty_cell]])"
        }
    }
    set holds [lsort -unique $holds]
    set endpoint [get_full_name [$end pin]]
    if {[llength $holds]} {
        incr with_hold
    }
    if {$launch eq ""} {
        puts [format "%4d %8.1f %8s %8.1f %8s  %-5d %s -> %s" [incr rank] $slack port $capture \
            - [llength $holds] $start $endpoint]
    } else {
        puts [format "%4d %8.1f %8.1f %8.1f %8.1f  %-5d %s -> %s" [incr rank] $slack $launch $capture \
            [expr {$launch - $capture}] [llength $holds] $start $endpoint]
    }
    foreach hold $holds {
        puts [format "%45s %s" "" $hold]
    }
}
puts "report_setup_paths: $with_hold of $rank paths carry a hold cell"
puts "FIGURE setup_paths_with_hold_cells $with_hold"
