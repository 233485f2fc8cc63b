# ----------------------------------------------------------------------------
# fbc_common.sdc: clocks, electrical and exceptions of both modes
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, as the ASAP7 Liberty is written.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted asynchronously and reach only the clear pins of
# their two-flop synchronizers. Bound the wire so that assertion lands
# within a core cycle, and drop hold because release is resynchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ============================================================================
# Crossings between core_clk and reg_clk
# ============================================================================

# The clocks are asynchronous. Levels cross through two-flop synchronizers,
# the bases are copied only at the synchronized rise of ENABLE and the
# snapshot is held by its handshake, so every crossing path is bounded to one
# core cycle of delay. Hold is removed only at the data pins of the crossings'
# first flops (the synchronizer first stages, the register read data, the
# pending bases and the snapshot data). The scan enable reaches chain 15 on
# reg_clk from a core_clk budget and keeps its hold check there.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

set reg_crossing_pins [get_pins {u_reg_port.u_idle_sync.meta_reg/D
                                 u_reg_port.u_snap_ack_sync.meta*_reg/D
                                 reg_rdata*_reg/D}]
set core_crossing_pins [get_pins {u_reg_port.u_enable_sync.meta_reg/D
                                  u_reg_port.u_snap_sync.meta_reg/D
                                  u_reg_port.pending_payload*_reg/D
                                  u_reg_port.pending_header*_reg/D
                                  snap_data*_reg/D}]
# No hold at the first flops of the crossings into reg_clk
set_false_path -hold -from [get_clocks core_clk] -to $reg_crossing_pins
# No hold at the first flops of the crossings into core_clk
set_false_path -hold -from [get_clocks reg_clk]  -to $core_crossing_pins
