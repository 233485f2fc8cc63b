# ----------------------------------------------------------------------------
# check_vt.tcl: SLVT share of the standard cells
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_vt.tcl, with DB in the environment.

source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit 0.35

proc fail {message} {
    puts "check_vt: $message"
    puts "FAIL"
    exit 1
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    fail "missing input DB"
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_db $::env(DB)

# ============================================================================
# Count by threshold
# ============================================================================

# Fillers, decaps and taps carry no logic, so they stay out of the share.
set physical {FILLER* DECAP* TAPCELL*}
set counts [dict create SL 0 L 0 R 0]
set excluded [dict create macro 0 physical 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
        continue
    }
    set skip 0
    foreach pattern $physical {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        dict incr excluded physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
        fail "cell $name of [$inst getName] has no ASAP7 threshold suffix"
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    fail "no standard cells in $::env(DB)"
}
set share [expr {double([dict get $counts SL]) / $total}]

puts "check_vt: [dict get $excluded macro] macros and [dict get $excluded physical] fill, decap and tap cells\
      ([join $physical {, }]) excluded"
foreach {flavour label} {SL slvt L lvt R rvt SRAM sram} {
    if {[dict exists $counts $flavour]} {
        puts "FIGURE vt_${label}_cells [dict get $counts $flavour]"
    }
}
puts "FIGURE vt_cells $total"
puts [format "FIGURE vt_slvt_pct %.2f" [expr {100 * $share}]]

if {$share > $slvt_limit} {
    puts [format "check_vt: SLVT share %.2f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    puts "FAIL"
    exit 1
}
puts "PASS"
