# ----------------------------------------------------------------------------
# check_clock.tcl: core_clk insertion delay and skew by corner
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_clock.tcl, with DB, SDC_FUNC, SDC_SHIFT and
# optionally SPEF in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

set clock_name      core_clk
set insertion_limit 350.0
set skew_limit      80.0
set corners         {SS TT FF}
set modes           {func shift}

# A net of the tree drives at most this many sinks once the tree is built.
set leaf_fanout_max 64

proc fail {message} {
    puts "check_clock: $message"
    puts "FAIL"
    exit 1
}

proc note {message} {
    puts "check_clock: $message"
}

foreach name {DB SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "missing input $name"
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    fail "missing SPEF $spef"
}

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_db $::env(DB)
set block [ord::get_db_block]

# ============================================================================
# Clock network
# ============================================================================

# Walk from the port through buffers, inverters and clock gates. Every clock
# pin of a flop or a macro is a sink. A clock gate is a node of the tree,
# not a sink, so its own clock pin is counted in neither insertion nor skew.
# Sinks are grouped as the free branch (no gate on the way from the port),
# the SRAM clock pins and the gated flops.
proc clock_sinks {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set root [$bterm getNet]
    set nets [list $root 0]
    set seen [dict create [$root getName] 1]
    set sinks {}
    set largest 0
    set root_sinks 0
    while {[llength $nets]} {
        set nets [lassign $nets net gated]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set next ""
            set next_gated $gated
            if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]
                || [string match {HB*} $name]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match {ICG*} $name]} {
                set next [[$inst findITerm GCLK] getNet]
                set next_gated 1
            } elseif {[$master isBlock]} {
                lappend sinks $iterm sram
            } elseif {[$master isSequential]} {
                lappend sinks $iterm [expr {$gated ? "gated" : "free"}]
            } else {
                fail "$name [$inst getName] on the $port network is neither buffer, gate nor sink"
            }
            if {$net eq $root && ![string match {BUF*} $name] && ![string match {INV*} $name]} {
                incr root_sinks
            }
            if {$next ne "" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend nets $next $next_gated
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    return [list $sinks $largest $root_sinks]
}

lassign [clock_sinks $clock_name] sinks largest root_sinks
set sink_count [expr {[llength $sinks] / 2}]
set group_count {}
foreach {iterm group} $sinks {
    dict incr group_count $group
}
puts "FIGURE clock_sinks $sink_count"
if {$sink_count == 0} {
    fail "no sink found on $clock_name"
}

# Every SRAM clock pin must be a sink of the tree
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set sram_count [expr {[dict exists $group_count sram] ? [dict get $group_count sram] : 0}]
if {$sram_count != $macro_count} {
    fail "$sram_count SRAM clock pins reached from $clock_name, $macro_count macros in the block"
}

# Before clock tree synthesis the port drives the gates and flops directly.
if {$root_sinks > 0 || $largest > $leaf_fanout_max} {
    note "no clock tree in $::env(DB): the port drives $root_sinks sinks directly and the largest clock net\
          has $largest loads (a built tree has at most $leaf_fanout_max)"
    note "insertion delay and skew cannot be judged before clock tree synthesis"
    fail "no clock tree"
}

# ============================================================================
# Sessions by corner and mode
# ============================================================================

# Latencies of one corner only in each session, because corners read
# together share the clock network's latencies.
if {![info exists ::env(CLOCK_CORNER)]} {
    set script [file normalize [info script]]
    set results {}
    set groups {}
    set gating {}
    set errors {}
    foreach corner $corners {
        foreach mode $modes {
            set output ""
            set status [catch {
                exec env CLOCK_CORNER=$corner CLOCK_MODE=$mode [info nameofexecutable] \
                    -no_init -no_splash -exit -threads 2 $script 2>@1
            } output]
            set found 0
            foreach line [split $output \n] {
                if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> insertion skew early late source]} {
                    dict set results $corner,$mode [list $insertion $skew $early $late]
                    set found 1
                } elseif {[regexp {^GROUP (\S+) (\S+) (\S+) (\S+)$} $line -> group count early late]} {
                    dict set groups $corner,$mode,$group [list $count $early $late]
                } elseif {[regexp {^GATING (\S+) (\S+) (\S+) (\S+)$} $line -> count setup hold pix]} {
                    dict set gating $corner,$mode [list $count $setup $hold $pix]
                } elseif {[string match {check_clock: * *:*} $line]} {
                    puts $line
                }
            }
            if {$status || !$found} {
                lappend errors "$corner $mode: no result"
            }
        }
    }

    note "late arrival of the rising edge, derates removed, over $sink_count sinks"
    puts [format "%-6s %-6s %10s %10s %10s" corner mode "min (ps)" "max (ps)" "skew (ps)"]
    dict for {key values} $results {
        lassign [split $key ,] corner mode
        lassign $values insertion skew early late
        puts [format "%-6s %-6s %10.1f %10.1f %10.1f" $corner $mode $early $late $skew]
        set tag [string tolower ${corner}_$mode]
        puts [format "FIGURE clock_insertion_%s_ps %.1f" $tag $insertion]
        puts [format "FIGURE clock_skew_%s_ps %.1f" $tag $skew]
        if {$insertion > $insertion_limit} {
            lappend errors [format "%s %s: insertion delay %.1f ps over %.0f ps" $corner $mode $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend errors [format "%s %s: skew %.1f ps over %.0f ps" $corner $mode $skew $skew_limit]
        }
    }

    note "the same by group of sinks"
    puts [format "%-6s %-6s %-6s %6s %10s %10s" corner mode group sinks "min (ps)" "max (ps)"]
    dict for {key values} $groups {
        lassign [split $key ,] corner mode group
        lassign $values count early late
        puts [format "%-6s %-6s %-6s %6d %10.1f %10.1f" $corner $mode $group $count $early $late]
    }
    if {[dict size $gating]} {
        note "clock gating checks at the block gate copies' enables, worst slack"
        puts [format "%-6s %-6s %6s %10s %10s %12s" corner mode copies "setup (ps)" "hold (ps)" "pix_valid (ps)"]
        dict for {key values} $gating {
            lassign [split $key ,] corner mode
            lassign $values count setup hold pix
            puts [format "%-6s %-6s %6d %10.1f %10.1f %12.1f" $corner $mode $count $setup $hold $pix]
            set tag [string tolower ${corner}_$mode]
            puts [format "FIGURE block_gate_setup_slack_%s_ps %.1f" $tag $setup]
            puts [format "FIGURE block_gate_hold_slack_%s_ps %.1f" $tag $hold]
        }
    } else {
        note "no block gate copies in $::env(DB)"
    }
    foreach message $errors {
        note $message
    }
    puts [expr {[llength $errors] ? "FAIL" : "PASS"}]
    exit [expr {[llength $errors] ? 1 : 0}]
}

# ============================================================================
# One corner and mode
# ============================================================================

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
        dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
    }
}
foreach vt [dict keys $flavours] {
    foreach lib [kit_libs $vt $corner] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

unset_timing_derate

if {$spef ne ""} {
    read_spef $spef
    set source spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source estimated
    note "$corner $mode: parasitics estimated from placement with M5 clock wires, no SPEF given"
}

# Arrivals exist only after a full timing update
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

set clock [sta::find_clock $clock_name]

# Latest propagated arrival of the clock at a pin, empty where it has none
proc latest_arrival {pin transition} {
    global clock clock_name
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock_name} continue
        set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

set latencies {}
set by_group {}
set missing {}
foreach {iterm group} $sinks {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "sink $pin_name not found in the timing graph"
    }
    # Falling-edge flops take their latency from the falling transition
    set transition [expr {[string match {*DFFL*} [[$inst getMaster] getName]]
                          || [string match {SDFL*} [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set latest [latest_arrival $pin $transition]
    if {$latest eq ""} {
        lappend missing $pin_name
        continue
    }
    lappend latencies [expr {$latest * 1e12}]
    dict lappend by_group $group [expr {$latest * 1e12}]
}
if {[llength $missing]} {
    note "$corner $mode: no propagated $clock_name arrival at [llength $missing] of $sink_count sinks,\
          for example [join [lrange $missing 0 4] {, }]"
    fail "$corner $mode: sinks without a clock arrival"
}

# Register clock pins that the timer clocks from the port but the walk
# missed would leave the figures short of a sink.
set walked {}
foreach {iterm group} $sinks {
    dict set walked [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
}
set outside {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[latest_arrival $pin rise] eq "" && [latest_arrival $pin fall] eq ""} continue
    if {![dict exists $walked [get_full_name $pin]]} {
        lappend outside [get_full_name $pin]
    }
}
if {[llength $outside]} {
    fail "$corner $mode: [llength $outside] $clock_name register clock pins outside the tree,\
          for example [join [lrange $outside 0 4] {, }]"
}

# Clock gating checks of the block gate copies' enables, which are timed at
# the copies' early clock
set copies [get_cells -quiet -filter "ref_name =~ ICG*" u_block_gate.*]
if {[llength $copies]} {
    set enables [get_pins -of_objects $copies -filter "name == ENA"]
    set worst {}
    foreach pin $enables {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -to $pin -path_delay $side]
            if {![llength $ends] || ![[lindex $ends 0] is_check] || [[lindex $ends 0] check_role] ne $check} {
                fail "$corner $mode: no clock gating $check check at [get_full_name $pin]"
            }
            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }
    set ends [find_timing_paths -through [get_ports pix_valid] -to $enables -path_delay max]
    if {![llength $ends]} {
        fail "$corner $mode: no path from pix_valid to the block gate copies"
    }
    puts [format "GATING %d %.2f %.2f %.2f" [llength $copies] [dict get $worst setup] [dict get $worst hold] \
        [expr {[[lindex $ends 0] slack] * 1e12}]]
}

foreach group {free sram gated} {
    if {[dict exists $by_group $group]} {
        set values [dict get $by_group $group]
        puts [format "GROUP %s %d %.2f %.2f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
set early [tcl::mathfunc::min {*}$latencies]
set late  [tcl::mathfunc::max {*}$latencies]
puts [format "RESULT %.2f %.2f %.2f %.2f %s" $late [expr {$late - $early}] $early $late $source]
