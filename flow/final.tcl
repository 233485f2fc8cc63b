# ----------------------------------------------------------------------------
# final.tcl: final database, netlist, parasitics and timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set report_dir $::env(REPORT_DIR)
set stem $::env(STEM)

# ============================================================================
# Database, DEF and netlist
# ============================================================================

global_connect
check_placement -verbose
write_stage $stem.odb
write_def $stem.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
            || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stem.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners read the same
# SPEF. The databases are written first because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# ============================================================================
# Timing
# ============================================================================

set summary $report_dir/6_final_timing.txt
report_worst_slack -max -digits 1 >  $summary
report_tns -max -digits 1         >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1         >> $summary
report_clock_skew -scenes slow -digits 1 >> $summary
report_clock_skew -scenes fast -digits 1 >> $summary
report_design_area >> $summary
puts [exec cat $summary]

report_checks -scenes slow -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 1 > $report_dir/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.txt

# Clock gating checks at the block gate copies, and the path from pix_valid
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_block_gate.*] -filter "name == ENA"]
if {![llength $enable_pins]} {
    error "final: no block gate copy found"
}
set gate_report $report_dir/6_final_block_gate.txt
report_checks -scenes slow -path_delay max -to $enable_pins -format full_clock_expanded -digits 1 > $gate_report
report_checks -scenes fast -path_delay min -to $enable_pins -format full_clock_expanded -digits 1 >> $gate_report
report_checks -scenes slow -path_delay max -through [get_ports pix_valid] -to $enable_pins \
    -format full_clock_expanded -digits 1 >> $gate_report
