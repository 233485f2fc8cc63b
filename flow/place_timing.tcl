# ----------------------------------------------------------------------------
# place_timing.tcl: placed timing reports and constraint checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set report_dir $::env(REPORT_DIR)

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement

# Unconstrained endpoints stop the flow
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    puts $unconstrained
    error "place: unconstrained endpoints"
}

# Setup binds at SS and hold at FF
set summary $report_dir/3_place_timing.txt
report_worst_slack -max -digits 1 >  $summary
report_tns -max -digits 1         >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1         >> $summary
puts [exec cat $summary]

report_checks -scenes slow -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 1 > $report_dir/3_place_hold_paths.txt

