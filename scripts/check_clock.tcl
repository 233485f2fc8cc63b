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
proc clock_sinks {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set root [$bterm getNet]
    set nets [list $root]
    set seen [dict create [$root getName] 1]
    set sinks {}
    set largest 0
    set root_sinks 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set next ""
            if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]
                || [string match {HB*} $name]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match {ICG*} $name]} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[$master isBlock] || [$master isSequential]} {
                lappend sinks $iterm
            } else {
                fail "$name [$inst getName] on the $port network is neither buffer, gate nor sink"
            }
            if {$net eq $root && ![string match {BUF*} $name] && ![string match {INV*} $name]} {
                incr root_sinks
            }
            if {$next ne "" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    return [list $sinks $largest $root_sinks]
}

lassign [clock_sinks $clock_name] sinks largest root_sinks
set sink_count [llength $sinks]
puts "FIGURE clock_sinks $sink_count"
if {$sink_count == 0} {
    fail "no sink found on $clock_name"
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

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so shift mode would show every gated sink as unclocked. The arrival does
# not depend on the enable, so the hold on scan_en is lifted here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
unset_timing_derate

if {$spef ne ""} {
    read_spef $spef
    set source spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source estimated
    note "$corner $mode: parasitics estimated from placement, no SPEF given"
}

# Arrivals exist only after a full timing update
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

set clock [sta::find_clock $clock_name]
set latencies {}
set missing {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "sink $pin_name not found in the timing graph"
    }
    # Falling-edge flops take their latency from the falling transition
    set transition [expr {[string match {*DFFL*} [[$inst getMaster] getName]]
                          || [string match {SDFL*} [[$inst getMaster] getName]] ? "fall" : "rise"}]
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
    if {$latest eq ""} {
        lappend missing $pin_name
        continue
    }
    lappend latencies [expr {$latest * 1e12}]
}
if {[llength $missing]} {
    note "$corner $mode: no propagated $clock_name arrival at [llength $missing] of $sink_count sinks,\
          for example [join [lrange $missing 0 4] {, }]"
    fail "$corner $mode: sinks without a clock arrival"
}

set early [tcl::mathfunc::min {*}$latencies]
set late  [tcl::mathfunc::max {*}$latencies]
puts [format "RESULT %.2f %.2f %.2f %.2f %s" $late [expr {$late - $early}] $early $late $source]
