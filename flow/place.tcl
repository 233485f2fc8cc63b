# ----------------------------------------------------------------------------
# place.tcl: global placement, scan stitching, repair, legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Global placement
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -skip_io

# ============================================================================
# Scan chains
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ============================================================================
# Repair and legal placement
# ============================================================================

# Every switching port gets a buffer of its own
buffer_ports -inputs -outputs

estimate_parasitics -placement
# A fan-out limit of the flow's own makes repair_design build trees for
# scan_en and the resets, which it would otherwise buffer as one long chain.
set_max_fanout $max_fanout [current_design]
repair_design

# Those trees come out of BUFx2 at 200 ps of slew, so every buffer in them
# is swapped for a strong one.
set db [ord::get_db]
set tree_master [$db findMaster $tree_buffer]
set tree_nets [list [[$block findBTerm scan_en] getNet]]
foreach flop {core_rst_n_sync_reg reg_rst_n_sync_reg} {
    lappend tree_nets [[[$block findInst $flop] findITerm QN] getNet]
}
set swapped 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[$inst getMaster] ne $tree_master} {
            $inst swapMaster $tree_master
            incr swapped
        }
        lappend tree_nets [[$inst findITerm Y] getNet]
    }
}
puts "place: $swapped buffers on the scan enable and reset trees swapped to $tree_buffer"

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -sequence $setup_moves
detailed_placement
check_placement -verbose
check_macros
global_connect
write_stage $::env(DB_OUT)
write_def $::env(DEF_OUT)
