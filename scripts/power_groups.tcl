# ----------------------------------------------------------------------------
# power_groups.tcl: standard-cell power by clock tree group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set coverage_min 0.95
set tolerance    0.005

proc fail {message} {
    puts "power_groups: $message"
    puts "FAIL"
    exit 1
}

proc note {message} {
    puts "power_groups: $message"
}

foreach name {DB SPEF SDC_FUNC VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "missing input $name"
    }
}
if {![info exists ::env(SCOPE)] || $::env(SCOPE) eq ""} {
    fail "missing input SCOPE"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_db $::env(DB)
set block [ord::get_db_block]

# Liberty of every threshold flavour placed
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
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
note "corner $corner, Liberty [join [dict keys $flavours] {, }]"

# The groups follow the built tree, so a database whose port still drives
# the gates and flops directly is refused.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        fail "no clock tree in $::env(DB)"
    }
}
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)

# ============================================================================
# Clock network
# ============================================================================

proc node_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        return repeater
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[$master isSequential] || [$master isBlock]} {
        return sink
    }
    return other
}

# Every instance reached from one clock port, with its loads on the clock
proc trace {port} {
    global block kind network children
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set top {}
    set queue [list [list "" [$bterm getNet]]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] parent net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set type [node_kind $inst]
            if {$type eq "other" || ($type eq "gate" && $pin ne "CLK")} {
                fail "[[$inst getMaster] getName] [$inst getName]/$pin on the $port network is neither buffer, gate nor sink"
            }
            if {[info exists network($inst)]} {
                fail "[$inst getName] is reached twice from the clock ports"
            }
            set kind($inst) $type
            set network($inst) $port
            set children($inst) {}
            if {$parent eq ""} {
                lappend top $inst
            } else {
                lappend children($parent) $inst
            }
            if {$type ne "sink"} {
                set output [[$inst findITerm [expr {$type eq "gate" ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $inst $output]
                }
            }
        }
    }
    return $top
}

set core_top [trace core_clk]
trace reg_clk

# Copies of one gate by the name of the original
set gate_copies {}
foreach inst [array names kind] {
    if {$kind($inst) eq "gate" && $network($inst) eq "core_clk"} {
        dict lappend gate_copies [regsub {_copy\d+$} [$inst getName] {}] $inst
    }
}
if {![dict size $gate_copies]} {
    fail "no clock gate on core_clk"
}

# The block gate of the root is found by its RTL instance.
set block_gate {}
foreach original [dict keys $gate_copies] {
    if {[regexp {(^|\.)u_block_gate(\.|$)} $original]} {
        foreach inst [dict get $gate_copies $original] {
            dict set block_gate $inst 1
        }
    }
}

# Gates and block gate copies below each node
proc count_below {inst} {
    global kind children gates_below blocks_below block_gate
    set gates 0
    set blocks 0
    foreach child $children($inst) {
        count_below $child
        incr gates [expr {$gates_below($child) + ($kind($child) eq "gate")}]
        incr blocks [expr {$blocks_below($child) + [dict exists $block_gate $child]}]
    }
    set gates_below($inst) $gates
    set blocks_below($inst) $blocks
}
foreach inst $core_top {
    count_below $inst
}

# The trunk runs from the port while one repeater lies above every gate, or
# above every block gate copy where there are any, so that a gate on the
# free branch does not end it.
set gate_count [llength [concat {*}[dict values $gate_copies]]]
set has_block [dict size $block_gate]
set trunk {}
set level $core_top
while {1} {
    set next ""
    foreach inst $level {
        if {$kind($inst) ne "repeater"} continue
        if {$has_block ? $blocks_below($inst) == $has_block : $gates_below($inst) == $gate_count} {
            set next $inst
        }
    }
    if {$next eq ""} break
    lappend trunk $next
    set level $children($next)
}

# An engine gate has gates below one of its copies.
set engine_gate {}
dict for {original copies} $gate_copies {
    if {[dict exists $block_gate [lindex $copies 0]]} continue
    foreach inst $copies {
        if {$gates_below($inst)} {
            dict set engine_gate $original 1
        }
    }
}

# Units by the first RTL instance of the path. A gate that synthesis named
# without a path takes the unit of most of its flops, and a gate that clocks
# an SRAM counts with the SRAM gates wherever it sits.
set units {
    u_tile_writer  "tile writer"
    u_engine       "engines"
    u_pass_ctrl    "pass controller"
    u_slot_port    "slot ports"
    u_axi_wr       "AXI master"
    u_reg_port     "register port"
}
set leaf_units [concat [dict values $units] {SRAM other}]

proc path_unit {name} {
    global units
    foreach part [split $name .] {
        if {[dict exists $units $part]} {
            return [dict get $units $part]
        }
    }
    return ""
}

set gate_unit {}
dict for {original copies} $gate_copies {
    set votes {}
    set sram 0
    foreach inst $copies {
        foreach child $children($inst) {
            if {[[$child getMaster] isBlock]} {
                set sram 1
            } elseif {$kind($child) eq "sink"} {
                dict incr votes [path_unit [$child getName]]
            }
        }
    }
    set unit [path_unit $original]
    if {$sram} {
        set unit SRAM
    } elseif {$unit eq ""} {
        set unit other
        set most 0
        dict for {candidate count} $votes {
            if {$candidate ne "" && $count > $most} {
                set unit $candidate
                set most $count
            }
        }
    }
    dict set gate_unit $original $unit
}

# ============================================================================
# Groups
# ============================================================================

# A balance buffer is known by its cell, one of the flow's delay cells, since
# the tree's own buffers are all of the SLVT flavour.
set delay_cells [concat $cts_delay_buffer $cts_sram_buffer $hold_cells]

foreach inst $trunk {
    set group($inst) trunk
}

# Every node below the trunk, with the gates above it
proc classify {inst gated blocked} {
    global kind children group gates_below blocks_below block_gate has_block \
        engine_gate gate_unit delay_cells
    set master [$inst getMaster]
    set original [regsub {_copy\d+$} [$inst getName] {}]
    if {[dict exists $block_gate $inst]} {
        set group($inst) block
        set blocked 1
    } elseif {$has_block && !$blocked && !$blocks_below($inst)} {
        set group($inst) free
    } elseif {$kind($inst) eq "gate"} {
        set group($inst) [expr {[dict exists $engine_gate $original] ? "engine" : "leaf [dict get $gate_unit $original]"}]
        set gated 1
    } elseif {$kind($inst) eq "repeater" && $gates_below($inst)} {
        set group($inst) [expr {[lsearch -exact $delay_cells [$master getName]] >= 0 ? "balance" : "upper"}]
    } elseif {$kind($inst) eq "repeater"} {
        set group($inst) [expr {$gated ? "gated flops" : "ungated tree"}]
    } elseif {![$master isBlock]} {
        set group($inst) [expr {$gated ? "gated flops" : "ungated flops"}]
    }
    foreach child $children($inst) {
        classify $child $gated $blocked
    }
}
foreach inst [concat $core_top [concat {*}[lmap inst $trunk {set children($inst)}]]] {
    if {![info exists group($inst)]} {
        classify $inst 0 0
    }
}

foreach inst [array names network] {
    if {$network($inst) eq "reg_clk" && ![[$inst getMaster] isBlock]} {
        set group($inst) reg
    }
}

set rows [list \
    trunk          "Pin buffer and trunk" \
    block          "Block gate copies" \
    free           "Free branch" \
    upper          "Upper tree buffers" \
    balance        "Balance buffers above gates" \
    "ungated tree" "Buffers of ungated flops" \
    engine         "Engine gates"]
foreach unit $leaf_units {
    lappend rows "leaf $unit" "Leaf gates, $unit"
}
lappend rows \
    "gated flops"   "Flops behind gates" \
    "ungated flops" "Ungated flops (core_clk)" \
    reg             "reg_clk domain" \
    data            "Data logic"

note [format "core_clk: trunk %s, %d gate copies of %d gates (%d engine gates, %d block gate copies)" \
    [join [lmap inst $trunk {$inst getName}] {, }] $gate_count [dict size $gate_copies] \
    [dict size $engine_gate] $has_block]

# ============================================================================
# Activity and power
# ============================================================================

read_vcd -scope $::env(SCOPE) $::env(VCD)

set text [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
set annotated 0
set unannotated ""
foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match "Annotated *" $line]} continue
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        puts $text
        fail "activity annotation line not understood: $line"
    }
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
if {$unannotated eq "" || $annotated + $unannotated == 0} {
    puts $text
    fail "activity annotation report not understood"
}
set coverage [expr {double($annotated) / ($annotated + $unannotated)}]
if {$coverage < $coverage_min} {
    puts $text
    fail [format "activity of only %d of %d pins annotated from %s under %s" \
        $annotated [expr {$annotated + $unannotated}] $::env(VCD) $::env(SCOPE)]
}

# Standard cells are the Sequential, Combinational and Clock rows.
set text [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
set reported {}
foreach line [split $text \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> row total]} {
        dict set reported $row $total
    }
}
if {[dict size $reported] != 3} {
    puts $text
    fail "report_power has no Sequential, Combinational or Clock row"
}
set reported_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $reported]]}]

set scene [sta::cmd_scene]
foreach {key label} $rows {
    dict set sums $key {0 0 0 0 0}
}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} continue
    set key [expr {[info exists group($db_inst)] ? $group($db_inst) : "data"}]
    set power [sta::instance_power $inst $scene]
    dict set sums $key [lmap sum [dict get $sums $key] value [list 1 {*}$power] {expr {$sum + $value}}]
}

# ============================================================================
# Table
# ============================================================================

set total {0 0 0 0 0}
dict for {key sum} $sums {
    set total [lmap a $total b $sum {expr {$a + $b}}]
}
lassign $total cells internal switching leakage total_w
set total_mw [expr {1e3 * $total_w}]

puts ""
puts "Standard-cell power at $corner by group, [file tail $::env(VCD)] under $::env(SCOPE), in mW"
puts [format "%-30s %7s %9s %9s %9s %9s %9s %7s" Group Cells Internal Switching Dynamic Leakage Total Share]
foreach {key label} $rows {
    lassign [dict get $sums $key] count internal switching leakage power
    puts [format "%-30s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%%" $label $count \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * ($internal + $switching)}] \
        [expr {1e3 * $leakage}] [expr {1e3 * $power}] [expr {100 * $power / $total_w}]]
}
lassign $total cells internal switching leakage
puts [format "%-30s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" "Sum of groups" $cells \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * ($internal + $switching)}] \
    [expr {1e3 * $leakage}] $total_mw]
puts [format "%-30s %7s %9s %9s %9s %9s %9.3f" "report_power, standard cells" "" "" "" "" "" $reported_mw]
puts ""

set difference [expr {abs($total_mw - $reported_mw) / $reported_mw}]
if {$difference > $tolerance} {
    fail [format "groups sum to %.3f mW against %.3f mW from report_power (%.2f%%, at most %.1f%%)" \
        $total_mw $reported_mw [expr {100 * $difference}] [expr {100 * $tolerance}]]
}
note [format "groups sum to report_power's standard-cell total within %.3f%%" [expr {100 * $difference}]]
puts "PASS"
