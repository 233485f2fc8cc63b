# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
unset_dont_use $hold_cells

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file rootname $::env(DB_OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# ============================================================================
# Repair
# ============================================================================

# Cells that exist now are locked, so that only new and resized ones move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

# Ports that meet logic get a buffer of their own, and the slews that the
# routed wires broke are repaired before the slack.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -sequence $setup_moves
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires of $touched nets destroyed"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
write_stage $::env(DB_OUT)
