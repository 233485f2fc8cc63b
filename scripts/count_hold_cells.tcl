# ----------------------------------------------------------------------------
# count_hold_cells.tcl: hold buffers by endpoint class
# ----------------------------------------------------------------------------

# openroad -exit scripts/count_hold_cells.tcl, with DB in the environment.

proc fail {message} {
    puts "count_hold_cells: $message"
    puts "FAIL"
    exit 1
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    fail "missing input DB"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(DB)"
}

# ============================================================================
# Hold cells
# ============================================================================

# The resizer names every buffer of its hold repair hold<N>. Later sizing
# may swap one to a plain buffer, so BUF masters count as well.
set hold_masters {HB*xp67_ASAP7_75t_* BUF*_ASAP7_75t_*}

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

set hold_cells {}
set by_master [dict create]
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend hold_cells $inst
        dict incr by_master [[$inst getMaster] getName]
    }
}

# Every database from the clock tree stage on has been through hold
# repair, so a count of zero means a wrong or stale input.
if {![llength $hold_cells]} {
    fail "no hold cells (hold<N>) in $::env(DB)"
}

# ============================================================================
# Endpoints
# ============================================================================

# The resizer puts a hold buffer at any driver along the failing path,
# mostly at a flop's QN ahead of an inverter, so the walk goes on through
# every combinational cell. It stops at a pin of a clocked cell (one with a
# CLK pin), a macro pin or a port.
proc is_clocked {master} {
    global clocked
    set name [$master getName]
    if {![info exists clocked($name)]} {
        set clocked($name) [expr {[$master findMTerm CLK] ne "NULL"}]
    }
    return $clocked($name)
}

proc endpoint_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return scan
    }
    switch -- $pin {
        D       { return data }
        ENA     { return enable }
        SE      { return scan_enable }
        default { return other }
    }
}

# Endpoints below one net, kept per net, since the cones of the hold cells
# overlap
proc net_endpoints {net} {
    global below walking kind endpoint_inst
    set name [$net getName]
    if {[info exists below($name)]} {
        return $below($name)
    }
    if {[info exists walking($name)]} {
        error "combinational loop through net $name"
    }
    set walking($name) 1
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_clocked $master]} {
            set key [$inst getName]/[[$iterm getMTerm] getName]
            set kind($key) [endpoint_kind $iterm]
            set endpoint_inst($key) $inst
            lappend found $key
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[net_endpoints [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} continue
        set key [$bterm getName]
        set kind($key) [expr {[string match scan_out* $key] ? "scan" : "port"}]
        lappend found $key
    }
    unset walking($name)
    set below($name) [lsort -unique $found]
    return $below($name)
}

# ============================================================================
# Classes
# ============================================================================

# A hold cell whose cone reaches more than one class goes to the first of
# sram, scan, functional, the order of falling hold need (the SRAM inputs
# ask about 65 ps at FF, and a shift path carries little or no logic). It
# is counted as shared in that row.
set classes {sram scan functional}
set class_of {
    sram         sram
    scan         scan
    data         functional
    port         functional
    enable       functional
    scan_enable  functional
    other        functional
}
foreach class $classes {
    dict set cells $class 0
    dict set shared $class 0
}
set unclassed {}
set functional_cells [dict create]
set reached_endpoints [dict create]
set functional_kinds [dict create data 0 port 0 enable 0 scan_enable 0 other 0]
foreach inst $hold_cells {
    set master [[$inst getMaster] getName]
    set known 0
    foreach pattern $hold_masters {
        if {[string match $pattern $master]} {
            set known 1
        }
    }
    if {!$known} {
        lappend unclassed "[$inst getName]: master $master is not a hold or plain buffer"
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend unclassed "[$inst getName]: output not connected"
        continue
    }
    if {[catch {net_endpoints [$output getNet]} endpoints]} {
        array unset walking
        lappend unclassed "[$inst getName]: $endpoints"
        continue
    }
    if {![llength $endpoints]} {
        lappend unclassed "[$inst getName]: reaches no endpoint"
        continue
    }
    set reached {}
    foreach key $endpoints {
        set class [dict get $class_of $kind($key)]
        dict set reached $class 1
        dict set reached_endpoints $class $key 1
    }
    if {[dict size $reached] == 1 && [dict exists $reached functional]} {
        dict set functional_cells $inst $endpoints
    }
    foreach class $classes {
        if {[dict exists $reached $class]} {
            dict incr cells $class
            if {[dict size $reached] > 1} {
                dict incr shared $class
            }
            break
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set masters [lmap {master count} [dict get $by_master] {list $master $count}]
puts "count_hold_cells: [llength $hold_cells] hold cells in $::env(DB)"
foreach entry [lsort -index 1 -integer -decreasing $masters] {
    puts [format "  %-24s %8d" {*}$entry]
}
puts ""
puts [format "%-12s %10s %11s %8s" class endpoints "hold cells" shared]
set endpoint_total 0
set cell_total 0
foreach class $classes {
    set count 0
    if {[dict exists $reached_endpoints $class]} {
        set count [dict size [dict get $reached_endpoints $class]]
        if {$class eq "functional"} {
            foreach key [dict keys [dict get $reached_endpoints $class]] {
                dict incr functional_kinds $kind($key)
            }
        }
    }
    puts [format "%-12s %10d %11d %8d" $class $count [dict get $cells $class] [dict get $shared $class]]
    incr endpoint_total $count
    incr cell_total [dict get $cells $class]
}
puts [format "%-12s %10d %11d" total $endpoint_total $cell_total]
puts ""
puts [format "functional endpoints: %d flop D, %d output port, %d clock gate ENA, %d SE, %d other" \
    {*}[dict values $functional_kinds]]
foreach class $classes {
    puts "FIGURE hold_cells_$class [dict get $cells $class]"
}

# ============================================================================
# Functional path types
# ============================================================================

# Each hold cell of the functional class alone is typed by the start points
# in its fan-in and the endpoints in its fan-out: an SRAM output, an input
# port, the register port's clock on either side, one leaf clock net on
# both sides, or several leaf nets.
proc tree_nets {port} {
    global block
    set nets [list [[$block findBTerm $port] getNet]]
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set register_nets [tree_nets reg_clk]

proc cone_starts {net} {
    set starts {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 4000} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend starts [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend starts [list sram [$inst getName]]
            } elseif {[is_clocked $master]} {
                lappend starts [list flop [[$inst findITerm CLK] getNet]]
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return $starts
}

set path_types {sram_output input_port register_port within_leaf_net across_leaf_nets}
foreach type $path_types {
    dict set typed $type 0
}
dict for {inst endpoints} $functional_cells {
    set starts [cone_starts [[$inst findITerm A] getNet]]
    set clock_nets {}
    set type ""
    foreach start $starts {
        lassign $start what object
        if {$what eq "sram"} {
            set type sram_output
            break
        }
        if {$what eq "port"} {
            set type input_port
        } elseif {$type eq ""} {
            lappend clock_nets $object
        }
    }
    if {$type eq ""} {
        foreach key $endpoints {
            if {[info exists endpoint_inst($key)]} {
                lappend clock_nets [[$endpoint_inst($key) findITerm CLK] getNet]
            }
        }
        set names [lsort -unique [lmap net $clock_nets {$net getName}]]
        if {![llength $starts]} {
            lappend unclassed "[$inst getName]: no start point in its fan-in"
            continue
        }
        foreach name $names {
            if {[dict exists $register_nets $name]} {
                set type register_port
            }
        }
        if {$type eq ""} {
            set type [expr {[llength $names] == 1 ? "within_leaf_net" : "across_leaf_nets"}]
        }
    }
    dict incr typed $type
}
puts ""
puts [format "%-16s %11s" "functional path" "hold cells"]
foreach type $path_types {
    puts [format "%-16s %11d" $type [dict get $typed $type]]
    puts "FIGURE hold_cells_functional_$type [dict get $typed $type]"
}
puts "FIGURE hold_cells [llength $hold_cells]"
puts "FIGURE hold_cells_unclassed [llength $unclassed]"

if {[llength $unclassed]} {
    puts "count_hold_cells: [llength $unclassed] hold cells not classed"
    foreach line [lrange $unclassed 0 19] {
        puts "  $line"
    }
    puts "FAIL"
    exit 1
}
puts "PASS"
