# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by placement, one clock per chain
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domains
# ============================================================================

# Follow a clock net up through gates and buffers to its port.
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
            } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $root
    return $root
}

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        core_clk { lappend core_flops $inst }
        reg_clk  { lappend reg_flops $inst }
        default  { error "scan_stitch: [$inst getName] is clocked from '$root'" }
    }
}

# ============================================================================
# Order by placement
# ============================================================================

# A serpentine over horizontal bands keeps neighbours in a chain close.
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# The first stage of a synchronizer drives its second stage through at most
# two gates (the synchronous clear). The second stage must follow it in the
# chain, so that the first stage feeds nothing but the next flop.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match SDF* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $load
                    }
                } elseif {![$master isSequential]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    error "scan_stitch: no second stage found after [$inst getName]"
}

proc pair_synchronizers {ordered} {
    set firsts {}
    foreach inst $ordered {
        if {[string match {*_sync.meta_reg*} [$inst getName]]} {
            dict set firsts $inst [second_stage $inst]
        }
    }
    set seconds [dict values $firsts]
    set result {}
    foreach inst $ordered {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $firsts $inst]} {
            lappend result [dict get $firsts $inst]
        }
    }
    return $result
}

set band [expr {round($scan_band * $dbu)}]
set core_order [pair_synchronizers [snake_order $core_flops $band]]
set reg_order  [pair_synchronizers [snake_order $reg_flops $band]]

# ============================================================================
# Chains
# ============================================================================

set core_chains [expr {$scan_chains - 1}]
set total [llength $core_order]
set chains {}
set start 0
for {set i 0} {$i < $core_chains} {incr i} {
    set end [expr {($i + 1) * $total / $core_chains}]
    set members [lrange $core_order $start [expr {$end - 1}]]
    # A pair split over two chains would leave a first stage at a chain end
    while {[string match {*_sync.meta_reg*} [[lindex $members end] getName]]} {
        incr end
        set members [lrange $core_order $start [expr {$end - 1}]]
    }
    lappend chains $members
    set start $end
}
lappend chains $reg_order

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first .. last"]
set tie_nets {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set members [lindex $chains $i]
    set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    # The output port leaves its tie-low net for the last flop's output
    set port [$block findBTerm "scan_out\[$i\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && $old ni $tie_nets} {
        lappend tie_nets $old
    }

    set clock [expr {$i == $scan_chains - 1 ? "reg_clk" : "core_clk"}]
    puts $report [format "%-6d %-8s %6d  %s .. %s" $i $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

foreach net $tie_nets {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: [llength $core_flops] core_clk flops in [expr {$scan_chains - 1}] chains,\
    [llength $reg_flops] reg_clk flops in one"
