# ----------------------------------------------------------------------------
# cts.tcl: clock trees, SRAM clocks on the register tree, repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Trees
# ============================================================================

# The SRAM clock pins stay on their wrapper gates. Taken off for the build,
# they left the gates without sinks, and the builder padded those branches
# with about 1 ns of delay buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the built tree
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose
write_stage $::env(DB_OUT)

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew -digits 1                   >  $report_dir/4_cts_clock.txt
report_clock_latency -digits 1                >> $report_dir/4_cts_clock.txt
set summary $report_dir/4_cts_timing.txt
report_worst_slack -max -digits 1 >  $summary
report_tns -max -digits 1         >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1         >> $summary
puts [exec cat $summary]
