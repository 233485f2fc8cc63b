# ----------------------------------------------------------------------------
# handoff.tcl: abstract LEF and Liberty of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)

set corner $::env(CORNER)
set out    $::env(OUT)

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name fbc_$corner -cell_name fbc $out/fbc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/fbc.lef
}
