# ----------------------------------------------------------------------------
# scan_replace.tcl: flops to their scan twins, gates to scan_en
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flops
# ============================================================================

set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr replaced
}

# Only the reset synchronizers keep plain flops, and they have no twin.
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match SDF* [$master getName]]} continue
    if {![string match *reset_sync* [$inst getName]] && ![string match *rst_n_sync_reg [$inst getName]]} {
        error "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
    }
    lappend kept [$inst getName]
}
puts "scan_replace: $replaced flops replaced, [llength $kept] kept: $kept"

# ============================================================================
# Clock gate test enables
# ============================================================================

# Inferred gates come from synthesis with SE tied low.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en} continue
    $enable disconnect
    $enable connect $scan_en
    incr joined
}
puts "scan_replace: $joined clock gates joined to scan_en"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
}

global_connect
write_stage $::env(DB_OUT)
