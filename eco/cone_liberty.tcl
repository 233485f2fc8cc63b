# ----------------------------------------------------------------------------
# cone_liberty.tcl: SLVT logic views for the index cones
# ----------------------------------------------------------------------------

# flow/open.tcl reads the SLVT buffers and flops only, for the clock tree.
# The index cones are SLVT logic cells, so a session that times the ECO
# database reads the SLVT logic views too, at each corner that open.tcl
# defined. Run as the session's script with ECO_SCRIPT naming a flow or
# check script, it reads them when that script reads its database.
proc read_cone_liberty {} {
    foreach {corner kit_corner} $::corners {
        set libs [kit_libs SLVT $kit_corner]
        # AO, OA and SIMPLE; INVBUF and SEQ are read by open.tcl
        foreach index {0 2 3} {
            read_liberty -corner $corner [lindex $libs $index]
        }
    }
}

if {[info exists ::env(ECO_SCRIPT)]} {
    rename read_db read_db_plain
    # Only a script that reads the flow's views through open.tcl gets them
    # here. The floorplan check reads no Liberty, and the clock check reads
    # the tree's cells at corners of its own.
    proc read_db {args} {
        if {[llength [info procs ::read_mode_sdc]]} {
            read_cone_liberty
        }
        uplevel 1 [list read_db_plain {*}$args]
    }
    source $::env(ECO_SCRIPT)
}
