# ----------------------------------------------------------------------------
# check_power.tcl: standard-cell power at idle, quarter and full load
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_power.tcl, with DB, SDC_FUNC, VCD_FULL,
# VCD_QUARTER, VCD_IDLE and optionally SPEF, VCD_SCOPE and CORNER in the
# environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

set idle_limit    0.15
set quarter_limit 0.40
set coverage_min  0.95

proc fail {message} {
    puts "check_power: $message"
    puts "FAIL"
    exit 1
}

proc note {message} {
    puts "check_power: $message"
}

set loads {full quarter idle}
set inputs {DB SDC_FUNC}
foreach load $loads {
    lappend inputs VCD_[string toupper $load]
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "missing input $name"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set scope  [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "power_tb/dut"}]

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

# Clocks stay ideal until a tree is built, because an unbuffered clock net
# has a slew far outside the power tables.
set root [[$block findBTerm core_clk] getNet]
set ::clock_tree_built 1
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 0
    }
}
read_sdc $::env(SDC_FUNC)
note [expr {$::clock_tree_built ? "clocks propagated through the tree" : "no clock tree, clocks ideal"}]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        fail "missing SPEF $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    note "parasitics from $::env(SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement, no SPEF given"
}

# ============================================================================
# Activity and power by load
# ============================================================================

# Standard cells only: the SRAM macros fall in the Macro group.
proc cell_power {} {
    set text [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            dict set found $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $found $group]} {
            fail "report_power has no $group row"
        }
    }
    set cells {0 0 0 0}
    foreach group {Sequential Combinational Clock} {
        set cells [lmap a $cells b [dict get $found $group] {expr {$a + $b}}]
    }
    return [list $cells [lindex [dict get $found Macro] 3]]
}

proc annotation {} {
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
    return [list $annotated [expr {$annotated + $unannotated}] $text]
}

set power {}
foreach load $loads {
    set vcd $::env(VCD_[string toupper $load])
    read_vcd -scope $scope $vcd
    lassign [annotation] annotated total text
    set coverage [expr {double($annotated) / $total}]
    puts "FIGURE power_${load}_annotated_pct [format %.1f [expr {100 * $coverage}]]"
    if {$coverage < $coverage_min} {
        puts $text
        fail [format "%s: activity of only %d of %d pins annotated from %s" $load $annotated $total $vcd]
    }
    lassign [cell_power] cells macro
    lassign $cells internal switching leakage total_w
    puts [format "FIGURE power_%s_mw %.3f" $load [expr {1e3 * $total_w}]]
    puts [format "FIGURE power_%s_internal_mw %.3f" $load [expr {1e3 * $internal}]]
    puts [format "FIGURE power_%s_switching_mw %.3f" $load [expr {1e3 * $switching}]]
    puts [format "FIGURE power_%s_leakage_mw %.3f" $load [expr {1e3 * $leakage}]]
    note [format "%s: macros %.3f mW, not counted" $load [expr {1e3 * $macro}]]
    dict set power $load $total_w
}

# ============================================================================
# Ratios
# ============================================================================

set full [dict get $power full]
if {$full <= 0} {
    fail "full-load power is not positive"
}
set idle_ratio    [expr {[dict get $power idle] / $full}]
set quarter_ratio [expr {[dict get $power quarter] / $full}]
puts [format "FIGURE power_idle_ratio_pct %.1f" [expr {100 * $idle_ratio}]]
puts [format "FIGURE power_quarter_ratio_pct %.1f" [expr {100 * $quarter_ratio}]]

set errors {}
if {$idle_ratio > $idle_limit} {
    lappend errors [format "idle at %.1f%% of full load, over %.0f%%" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
}
if {$quarter_ratio > $quarter_limit} {
    lappend errors [format "quarter load at %.1f%% of full load, over %.0f%%" [expr {100 * $quarter_ratio}] \
        [expr {100 * $quarter_limit}]]
}
foreach message $errors {
    note $message
}
puts [expr {[llength $errors] ? "FAIL" : "PASS"}]
exit [expr {[llength $errors] ? 1 : 0}]
