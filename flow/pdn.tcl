# ----------------------------------------------------------------------------
# pdn.tcl: power grid from followpins to the M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are M4 rails across the whole macro. Straps of its own
# on M5 join them, since the 8.4 um header queue falls between core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks and output
# ============================================================================

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "check_power_grid: $net has unconnected shapes or instances"
    }
}
write_stage $::env(DB_OUT)
