# ----------------------------------------------------------------------------
# settings.tcl: fbc flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef
set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set cell_lef         $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
set tree_lef         $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_masters    {fakeram7_64x256 fakeram7_256x32}
set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_L
set layer_map        $platform_dir/KLayout/asap7.lyp

# Liberty of one threshold flavour at one corner
proc kit_libs {vt corner} {
    global lib_dir
    list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# ============================================================================
# Synthesis
# ============================================================================

set synth_vt         LVT
set synth_corner     SS
set clock_period_ps  1000
set clock_gate_cell  ICGx1_ASAP7_75t_L
set clock_gate_min   4
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set pass_buffer      {BUFx2_ASAP7_75t_L A Y}
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9

# DFFHQx4 and DFFLQx4 have no scan twin, and the weak xp cells crowd the rows.
# The SLVT cells are kept for the clock tree.
set synth_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# ============================================================================
# Floorplan
# ============================================================================

# The outline was fixed at the RTL freeze, at 48% starting utilization and
# an aspect of 1.5, so that later netlist changes do not move it.
set die_width        181.224
set die_height       271.890
set core_margin      3.24
set macro_halo       2.16
set tile_channel     12.0
set slot_channel     24.0
set slot_gap         2.88
set min_row_gap      14.0
set tap_distance     25

# Pins by edge: pattern, edge, layers
set pin_groups {
    pix_*        left    {M4 M6}
    axi_*        right   {M4 M6}
    reg_*        bottom  {M5 M7}
    core_clk     bottom  {M5 M7}
    core_rst_n   bottom  {M5 M7}
    scan_*       top     {M5 M7}
}
set pix_span         80.0
set south_span       40.0
set north_span       20.0
set pin_spacing      4

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set rail_pitch       0.54
# The core straps stop short of the SRAM grid's halo by their spacing. At
# the placement halo of 2.16 um the M5 straps ended 0.5 um below the last
# row's rail, which then had no via for 35 um under the slot buffers and
# dropped 6% at the port buffers there. The grid's halo is smaller, so the
# straps cross that rail.
set grid_halo        1.35
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         10.8
set sram_m5_pitch    5.4
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         10.8
# The M7 and M9 pitch puts a strap within 3 um of both core edges.
set m7_width         0.544
set m7_pitch         21.09
set m8_width         1.6
set m8_pitch         21.6
set m9_width         1.6
set m9_pitch         21.09

# Cut pitches that keep the upper via arrays legal on ASAP7
set v6_cut_pitch     0.078
set v8_cut_pitch     0.114

# ============================================================================
# Scan
# ============================================================================

# Scan twins of the plain flops
set scan_twins {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L  SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L  SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L  SDFLx3_ASAP7_75t_L
}
set scan_chains      16
set scan_band        5.4

# ============================================================================
# Placement
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set max_fanout       24
set tree_buffer      BUFx6f_ASAP7_75t_L
set max_utilization  70
set setup_moves      "unbuffer,sizeup,swap,buffer,clone,split"
set report_paths     20

# ============================================================================
# Clock tree
# ============================================================================

set cts_buffers      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer  BUFx24_ASAP7_75t_SL
set cts_pin_buffer   BUFx24_ASAP7_75t_SL
set cts_gate_cell    ICGx8DC_ASAP7_75t_SL
# Leaf cluster limits from the clock pin slews of the build of commit
# 149269d at TT (specification, section 11.2)
set cts_leaf_sinks   28
set cts_leaf_span    30
set cts_engine_loads 6
# Block gate copies for each node below a last trunk stage, the most that
# one copy drives at SS, and the last stage that carries their clock pins
set cts_block_copies 2
set cts_block_load   46.0
set cts_trunk_buffer BUFx24_ASAP7_75t_SL
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_delay_step   30.0
# A delay buffer ahead of a gate's 5.9 fF clock pin costs more: 36 to
# 41 ps at SS in the Liberty, and 37 to 39 ps on the second build of
# Release 1.3, where a count at 30 ps took branches 7 ps past the latest.
set cts_gate_delay_step 38.0
# Most that an SRAM branch runs ahead of the flop branches at SS, the room
# that the skew limit leaves, and its own smaller delay buffer
# (specification, section 11.5)
set cts_sram_offset  42.0
set cts_sram_buffer  BUFx2_ASAP7_75t_L
set cts_sram_step    25.0
# Width and spacing of the upper tree's wires, by layer range. No wider
# wire is legal on ASAP7's routing layers: a double width on M4 and M5 left
# 63 rect-only markers where the wide wires meet their vias, and on M6 and
# M7 the kit's deck forbids even multiples of the minimum width (M6.W.3,
# M7.W.3) and vias narrower than the wire (V5.M6.AUX.2). The rule keeps the
# minimum width and doubles the spacing, which lowers the coupling.
set cts_upper_width   {M1:M7 *1}
set cts_upper_spacing {M1:M3 *1 M4:M7 *2}
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin      10
# Hold repair leaves a driver alone where its setup slack would fall under
# this margin, so that the delay goes on the hold endpoint's own branch.
set hold_setup_margin 20

# ============================================================================
# Routing
# ============================================================================

set route_adjustments {
    M2     0.5
    M3     0.4
    M4-M7  0.2
}
set route_iterations 30
set route_slew_margin 20
set route_cap_scale   1.5
# Hold at FF missed by 0.6 ps on two endpoints after the route stage's repair
# at 10 ps on the third routed build, which the ECO stage repairs on
# extracted parasitics. At 15 ps the repair found 4,974 endpoints, most of
# them scan inputs, and had not ended its first pass after 25 minutes.
set route_hold_margin 10

# ============================================================================
# Final
# ============================================================================

# The filler takes the implant of its neighbours, so the SLVT tree cells
# need fill of their own flavour.
set fill_cells       {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                      DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                      DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules        $platform_dir/rcx_patterns.rules
set cell_gds         $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds
set tree_gds         $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds
set klayout_tech     $platform_dir/KLayout/asap7.lyt

# ============================================================================
# ECO
# ============================================================================

set eco_slew_margin       15
set eco_cap_margin        15
# Setup is repaired on extracted parasitics up to the release's own target
# of +20 ps at SS, with 5 ps for the reroute of the changed nets.
set eco_setup_margin      25
set eco_hold_margin       5
set eco_hold_setup_margin 10
# Input paths at FF, against the spread of sign-off's reference register
set eco_port_hold_extra   10
set eco_port_setup_floor  40
# Each stop on a pin without access point (DRT-1231) costs one more attempt
set eco_route_attempts    8
# Half-width in um of the window around such a pin whose nets are routed again
set eco_pin_window        2.0

# Signal wire estimate for repaired nets, capacitance fitted to extraction
set eco_signal_rc         {3.23151E-02 2.6E-01}

# Clock pin slew at TT and the SS to TT ratio of the clock leaves. The
# limit is the tree's own target of 57 ps, below sign-off's 60 ps, so that
# the upsizing here only catches what clock tree synthesis missed. Driver
# sizes are given without the threshold suffix, which is kept.
set eco_clock_slew_limit  57
set eco_clock_slew_margin 5
set eco_clock_slew_scale  1.23
# Clock skew trim window at SS on the mean arrival, derates included. The
# build of commit 7839ff4 read 73.6 ps there where the clock script read
# 81.7 ps without derates on late arrivals, so 65 ps here is about 72 ps in
# that script, 8 ps under the limit.
set eco_skew_window       65
set eco_clock_upsize {
    BUFx8    BUFx12f
    BUFx12f  BUFx16f
    BUFx16f  BUFx24
    ICGx4    ICGx5
}
