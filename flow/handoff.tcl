# ----------------------------------------------------------------------------
# handoff.tcl: block views for chip integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

read_db $::env(DB_IN)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set corner $::env(CORNER)

# ============================================================================
# Constraints
# ============================================================================

# The views follow the modes as sign-off reads them, without the flow's
# scan timing.
set ::clock_tree_built 1
unset -nocomplain ::flow_scan_timed

# The clock ports get no driving cell. The chip's tree drives them, and
# the timing model would add the cell's delay to every arc.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        set_driving_cell_all {*}[lrange $args 0 end-1] $ports
    }
}

read_mode_sdc $::env(SDC)

# Library cells are named in any library, so that a copy of the SRAM view
# read under its own name for another corner is derated too.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp $::env(SDC_OUT).raw
    set text [read_text $::env(SDC_OUT).raw]
    regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
    write_text $::env(SDC_OUT) $text
    file delete $::env(SDC_OUT).raw
}

# ============================================================================
# Timing model
# ============================================================================

# The supplies come out as plain inputs and become pg_pins at the corner's
# voltage.
if {[info exists ::env(LIBERTY)]} {
    set liberty $::env(LIBERTY)
    write_timing_model -library_name fbc_$corner -cell_name fbc $liberty.raw
    set text [read_text $liberty.raw]

    set note "fbc at the $corner corner with the final parasitics.\
        The SRAM macros have a typical view only, derated by 10% in the block's constraints."
    if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
        error "no comment attribute in $liberty.raw"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "no nominal voltage in $liberty.raw"
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pin [string map [list SUPPLY $supply] {pin\("SUPPLY"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
        set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
        if {[regsub $pin $text $pg_pin text] != 1} {
            error "supply $supply not found once in $liberty.raw"
        }
    }
    write_text $liberty $text
    file delete $liberty.raw
}

# ============================================================================
# Abstract and physical netlist
# ============================================================================

# Every layer under the M9 supply pins is closed over the whole outline,
# because the block offers no routing across it. M9 carries nothing else.
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF).raw
    set text [read_text $::env(LEF).raw]

    set die    [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set outline [format "0 0 %.3f %.3f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstruction "  END\n"
    if {[regsub {  OBS\n.*?\n  END\n} $text $obstruction text] != 1} {
        error "no obstruction section in $::env(LEF).raw"
    }
    write_text $::env(LEF) $text
    file delete $::env(LEF).raw
}

# Fill, taps and decaps with their supply connections, for LVS
if {[info exists ::env(NETLIST_PHYSICAL)]} {
    write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL)
}
