# ----------------------------------------------------------------------------
# check_power.tcl: power at full, quarter and idle load
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_power.tcl, with DB, SDC_FUNC, VCD_FULL,
# VCD_QUARTER, VCD_IDLE and optionally SPEF, LIMITS and CORNER in the
# environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

set idle_limit    0.15
set quarter_limit 0.40

# Pins without activity from the runs fall back to a default toggle rate,
# which would swamp the idle figure. The share is the one that sign-off's
# own power figure needs (annotated_pins_pct in the locked limits).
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
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/fbc.limits.toml"}]
set scopes {full workload_replay/dut quarter power_tb/dut idle power_tb/dut}

# Sign-off adds a fixed figure to each SRAM instance on top of its Liberty
# power, so the table does the same with the locked values.
if {![file exists $limits]} {
    fail "missing limits file $limits"
}
set stream [open $limits]
set macro_adder {}
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
        dict set macro_adder $master $value
    }
}
close $stream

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

set macro_fixed_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] < 0} continue
    if {![dict exists $macro_adder $master]} {
        fail "no macro_mw for $master in $limits"
    }
    set macro_fixed_mw [expr {$macro_fixed_mw + [dict get $macro_adder $master]}]
    dict incr macro_count $master
}
if {![info exists macro_count]} {
    fail "no SRAM macro in $::env(DB)"
}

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
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}
note "parasitics $parasitics"

# ============================================================================
# Activity and power by load
# ============================================================================

# Standard cells are the Sequential, Combinational and Clock groups, and the
# SRAM macros fall in the Macro group.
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

proc figure {name value} {
    if {![string is double -strict $value]} {
        fail "figure $name missing or not a number: '$value'"
    }
    puts [format "FIGURE %s %.3f" $name $value]
}

set figures {}
foreach load $loads {
    set vcd $::env(VCD_[string toupper $load])
    set scope [dict get $scopes $load]
    read_vcd -scope $scope $vcd
    lassign [annotation] annotated total text
    set coverage [expr {double($annotated) / $total}]
    if {$coverage < $coverage_min} {
        puts $text
        fail [format "%s: activity of only %d of %d pins annotated from %s under %s" $load $annotated $total $vcd $scope]
    }
    lassign [cell_power] cells macro
    lassign $cells internal switching leakage cell_total
    set sram [expr {1e3 * $macro + $macro_fixed_mw}]
    dict set figures $load [dict create \
        annotated_pct [expr {100 * $coverage}] \
        internal_mw   [expr {1e3 * $internal}] \
        switching_mw  [expr {1e3 * $switching}] \
        leakage_mw    [expr {1e3 * $leakage}] \
        cells_mw      [expr {1e3 * $cell_total}] \
        sram_mw       $sram \
        total_mw      [expr {1e3 * $cell_total + $sram}]]
    foreach {name value} [dict get $figures $load] {
        figure power_${load}_$name $value
    }
}

# ============================================================================
# Table and ratios
# ============================================================================

set full [dict get $figures full cells_mw]
if {$full <= 0} {
    fail "full-load standard-cell power is not positive"
}
set ratios {}
foreach {load limit} [list idle $idle_limit quarter $quarter_limit] {
    dict set ratios $load [expr {[dict get $figures $load cells_mw] / $full}]
    figure power_${load}_ratio_pct [expr {100 * [dict get $ratios $load]}]
}

puts ""
puts "Power at $corner, parasitics $parasitics, in mW"
puts "SRAM: Liberty power plus [format %.1f $macro_fixed_mw] mW fixed ([join [lmap {m n} $macro_count {format "%d x %s" $n $m}] {, }])"
puts [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s" Load Annotated Internal Switching Leakage Cells SRAM Total "Of full"]
foreach load $loads {
    set row [dict get $figures $load]
    set share [expr {$load eq "full" ? "" : [format "%.1f%%" [expr {100 * [dict get $ratios $load]}]]}]
    puts [format "%-8s %8.1f%% %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9s" $load \
        [dict get $row annotated_pct] [dict get $row internal_mw] [dict get $row switching_mw] \
        [dict get $row leakage_mw] [dict get $row cells_mw] [dict get $row sram_mw] [dict get $row total_mw] $share]
}
puts ""

set errors {}
foreach {load limit} [list idle $idle_limit quarter $quarter_limit] {
    set ratio [dict get $ratios $load]
    set verdict [expr {$ratio > $limit ? "FAIL" : "PASS"}]
    puts [format "%-8s standard cells at %5.1f%% of full load, target at most %.0f%%  %s" $load \
        [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
    if {$ratio > $limit} {
        lappend errors [format "%s standard-cell power at %.1f%% of full load, over %.0f%%" $load \
            [expr {100 * $ratio}] [expr {100 * $limit}]]
    }
}
puts ""
foreach message $errors {
    note $message
}
puts [expr {[llength $errors] ? "FAIL" : "PASS"}]
exit [expr {[llength $errors] ? 1 : 0}]
