# ----------------------------------------------------------------------------
# route.tcl: global route, antennas and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] via_guard.tcl]

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Slew, setup and hold are repaired again on the routed estimate, since
# the placement estimate left 453 slews over the SS limit after routing.
# The margin covers the rise from this estimate to extraction, which left
# 358 slews over the limit on the tile buffers' write data at no margin.
#
# The slews left after that margin (49 pins at SS on the third routed build,
# worst 396 ps against 320) sat on long nets whose extracted capacitance is
# about 1.5 times the kit's layer values that the estimate reads (the ECO
# stage's fitted wire capacitance). The slew repair therefore reads each
# layer's capacitance scaled by route_cap_scale; timing repair reads the
# kit's values again.
proc scale_layer_capacitance {factor} {
    global platform_dir
    set channel [open $platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set layers 0
    foreach {line layer resistance capacitance} \
        [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $text] {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        incr layers
    }
    if {$layers < 7} {
        error "route: only $layers layer values read from $platform_dir/setRC.tcl"
    }
}

set_dont_use $synth_dont_use
unset_dont_use $hold_cells
scale_layer_capacitance $route_cap_scale
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
scale_layer_capacitance 1.0
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -sequence $setup_moves
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin \
    -max_utilization $max_utilization
detailed_placement

# The repaired netlist is routed again from the start. Incremental global
# routing around repair_timing stopped with GRT-0228 (an edge usage of
# 65535) on this block.
global_route -congestion_report_file $report_dir/5_1_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

set summary $report_dir/5_1_grt_timing.txt
report_worst_slack -max -digits 1 >  $summary
report_tns -max -digits 1         >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1         >> $summary
puts [exec cat $summary]

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF carries no antenna rules and the library no diode, so the
# check stands alone.
check_antennas -report_file $report_dir/5_1_antennas.txt

# ============================================================================
# Filler and detailed route
# ============================================================================

# Fill goes in ahead of the router, which then keeps its wires clear of the
# decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Guards keep the router's V1 cuts off the clock gates' end cuts
# (flow/via_guard.tcl).
add_via_guards
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
remove_via_guards
check_antennas -report_file $report_dir/5_2_antennas.txt
write_stage $::env(DB_OUT)
