# ----------------------------------------------------------------------------
# open.tcl: kit views, corners and checked SDC reading
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set ::flow_scan_timed 1

# ============================================================================
# Views
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $tree_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# Setup at SS, hold at FF. The SRAMs have a typical view only. A view for
# the next level is written with one corner loaded (CORNER: slow, typical
# or fast), since a session with both gives the fast view the slow
# clock-to-output.
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER) [dict get {slow SS typical TT fast FF} $::env(CORNER)]]
}
define_corners {*}[dict keys $corners]

# The fast corner reads a run-time copy of each SRAM view under its own
# library name, because a second read of one library is dropped.
set kit_copy [file normalize [file join [file dirname [info script]] .. build flow kit]]
file mkdir $kit_copy
dict for {corner kit_corner} $corners {
    foreach lib [kit_libs LVT $kit_corner] {
        read_liberty -corner $corner $lib
    }
    # SLVT views of every class. The tree takes SLVT buffers and gates, and
    # a database edited later can hold SLVT logic cells, which would go
    # untimed without their views.
    foreach lib [kit_libs SLVT $kit_corner] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
        if {$corner eq "slow"} {
            read_liberty -corner slow $lib_dir/$macro.lib
            continue
        }
        set copy $kit_copy/${macro}_fast.lib
        if {![file exists $copy]} {
            set text [read [set channel [open $lib_dir/$macro.lib]]]
            close $channel
            regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_fast)" text
            set channel [open $copy.tmp w]
            puts -nonewline $channel $text
            close $channel
            file rename -force $copy.tmp $copy
        }
        read_liberty -corner $corner $copy
    }
}

# ============================================================================
# Checked SDC
# ============================================================================

# A constraint whose object is not found would silently constrain nothing,
# so the STA warning is turned into an error while the SDC is read.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg] && [info exists ::reading_sdc]} {
        error "SDC object not found (STA-$id): $msg"
    }
    ::sta::sta_warn_plain $id $msg
}

proc read_mode_sdc {path} {
    set ::reading_sdc 1
    try {
        read_sdc $path
    } finally {
        unset ::reading_sdc
    }
}

# Layers without resistance in the kit, for the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

proc write_stage {db} {
    write_db $db.tmp
    file rename -force $db.tmp $db
}

# ============================================================================
# Macro legality
# ============================================================================

# Every macro inside the core, on the row and site grid, and clear of the
# others, or the stage fails.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set site_w [$site getWidth]
    set row_h  [$site getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors {}
    foreach inst $macros {
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
            lappend errors "$name is off the placement grid"
        }
        set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
        lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set pin [[$inst findITerm [$mterm getName]] getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
                lappend errors "$name has pin [$mterm getName] off the M4 tracks"
                break
            }
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $errors]} {
        error "illegal macro placement:\n[join $errors \n]"
    }
    puts "check_macros: [llength $macros] macros legal"
}
