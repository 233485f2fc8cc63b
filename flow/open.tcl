# ----------------------------------------------------------------------------
# open.tcl: kit views, corners and checked SDC reading
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# ============================================================================
# Views
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# Setup at SS, hold at FF. The SRAMs have a typical view only.
define_corners slow fast
foreach lib [kit_libs LVT SS] {
    read_liberty -corner slow $lib
}
foreach lib [kit_libs LVT FF] {
    read_liberty -corner fast $lib
}
# The fast corner reads a run-time copy of each SRAM view under its own
# library name, because a second read of one library is dropped.
set kit_copy [file normalize [file join [file dirname [info script]] .. build flow kit]]
file mkdir $kit_copy
foreach macro $macro_masters {
    read_liberty -corner slow $lib_dir/$macro.lib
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
    read_liberty -corner fast $copy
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
