# ----------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(NETLIST)
link_design fbc
read_mode_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set m $core_margin
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

set site    [[lindex [$block getRows] 0] getSite]
set site_w  [expr {[$site getWidth] / double($dbu)}]
set row_h   [expr {[$site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_h  [expr {$core_y1 - $core_y0}]
set mid_y   [expr {($core_y0 + $core_y1) / 2}]
set core_area [expr {($core_x1 - $core_x0) * $core_h}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Macros
# ============================================================================

set tiles  {}
set slots  {}
set queue  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {gen_engine\[(\d+)\]\.u_tile_buffer\.} $name -> engine]} {
        dict set tiles $engine $inst
    } elseif {[regexp {gen_slot\[(\d+)\]\.u_slot_buffer\.} $name -> slot]} {
        dict set slots $slot $inst
    } elseif {[string match *u_header_queue.* $name]} {
        lappend queue $inst
    } else {
        error "floorplan: macro $name has no place in the floorplan"
    }
}
set engines [dict size $tiles]
if {$engines != $::env(NUM_ENGINES) || [dict size $slots] != 2 || [llength $queue] != 1} {
    error "floorplan: found $engines tile buffers, [dict size $slots] slot buffers, [llength $queue] header queues"
}

# The SRAM pins stand at the M4 pitch on the macro's edge. A macro whose
# pins fall between the M4 tracks leaves some of them without access, and
# the detailed router stops on them (DRT-0255), so every macro row is also
# a multiple of the track pitch away from the pin tracks.
set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch  [lindex [$m4_grid getGridPatternY 0] 2]

proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "floorplan: [$master getName] has no signal pin"
}

proc place_on_grid {inst x y orient} {
    global core_x0 core_y0 site_w row_h dbu m4_origin m4_pitch
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]
    set row [expr {round(($y - $core_y0) / $row_h)}]
    set offset [pin_offset [$inst getMaster]]
    set best ""
    for {set step 0} {$step < 64} {incr step} {
        foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
            set y_dbu [expr {round(($core_y0 + $candidate * $row_h) * $dbu)}]
            if {$best eq "" && ($y_dbu + $offset - $m4_origin) % $m4_pitch == 0} {
                set best $y_dbu
            }
        }
    }
    if {$best eq ""} {
        error "floorplan: no row puts the pins of [$inst getName] on the M4 tracks"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] $best
    $inst setPlacementStatus FIRM
}

# Tile buffers, one level with each engine band, pins east. A band too
# short for two halos between neighbours moves every other buffer into a
# second column.
set tile_master [[dict get $tiles 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set band_h [expr {$core_h / $engines}]
set columns [expr {$band_h - $tile_h < 2 * $macro_halo + 4.0 ? 2 : 1}]
dict for {engine inst} $tiles {
    set column [expr {$columns == 2 ? $engine % 2 : 0}]
    set x [expr {$core_x0 + $column * ($tile_w + $tile_channel)}]
    set y [expr {$core_y0 + ($engine + 0.5) * $band_h - $tile_h / 2}]
    place_on_grid $inst $x $y MY
}

# Slot buffers stacked at mid-height on the east edge, pins west
set slot_master [[dict get $slots 0] getMaster]
set slot_w [expr {[$slot_master getWidth] / double($dbu)}]
set slot_h [expr {[$slot_master getHeight] / double($dbu)}]
set slot_x [expr {$core_x1 - $slot_w}]
# The upper one is stacked on the lower at exactly the gap, which the two
# halos cover. Snapped apart on their own, the gap grew to 5 um and left
# two rows between the halos for taps inside the keep-out.
place_on_grid [dict get $slots 0] $slot_x [expr {$mid_y - $slot_gap / 2 - $slot_h}] R0
set slot_top [expr {[[[dict get $slots 0] getBBox] yMax] / double($dbu)}]
place_on_grid [dict get $slots 1] $slot_x [expr {$slot_top + $slot_gap}] R0
set placed_gap [expr {[[[dict get $slots 1] getBBox] yMin] / double($dbu) - $slot_top}]
if {$placed_gap > 2 * $macro_halo} {
    error "floorplan: slot buffers $placed_gap um apart, more than their halos cover"
}

# Header queue west of them, across the pin-face channel
set queue_master [$queue getMaster]
set queue_w [expr {[$queue_master getWidth] / double($dbu)}]
set queue_h [expr {[$queue_master getHeight] / double($dbu)}]
place_on_grid $queue [expr {$slot_x - $slot_channel - $queue_w}] [expr {$mid_y - $queue_h / 2}] R0

# ============================================================================
# Keep-outs
# ============================================================================

# Gaps between stacked macros, and between a macro and the core edge, that
# are too short for tapped rows are blocked outright.
set macros [concat [dict values $tiles] [dict values $slots] $queue]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set above [$core yMax]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} continue
        if {[$other_box yMin] >= [$box yMax] && [$other_box yMin] < $above} {
            set above [$other_box yMin]
        }
    }
    set gap [expr {($above - [$box yMax]) / double($dbu)}]
    if {$gap > 0 && $gap < $min_row_gap} {
        odb::dbBlockage_create $block $x0 [$box yMax] $x1 $above
    }
    set below [$core yMin]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} continue
        if {[$other_box yMax] <= [$box yMin] && [$other_box yMax] > $below} {
            set below [$other_box yMax]
        }
    }
    set gap [expr {([$box yMin] - $below) / double($dbu)}]
    if {$gap > 0 && $gap < $min_row_gap && $below == [$core yMin]} {
        odb::dbBlockage_create $block $x0 $below $x1 [$box yMin]
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

set slot_box_0 [[dict get $slots 0] getBBox]
set slot_box_1 [[dict get $slots 1] getBBox]
set axi_y0 [expr {[$slot_box_0 yMin] / double($dbu)}]
set axi_y1 [expr {[$slot_box_1 yMax] / double($dbu)}]
set die_mid_x [expr {$die_width / 2}]
set die_mid_y [expr {$die_height / 2}]

set_io_pin_constraint -region [format "left:%.3f-%.3f" \
    [expr {$die_mid_y - $pix_span / 2}] [expr {$die_mid_y + $pix_span / 2}]] \
    -pin_names [port_names {pix_*}] -group -order
set_io_pin_constraint -region [format "right:%.3f-%.3f" $axi_y0 $axi_y1] \
    -pin_names [port_names {axi_*}] -group -order
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
    [expr {$die_mid_x - $south_span / 2}] [expr {$die_mid_x + $south_span / 2}]] \
    -pin_names [port_names {core_clk core_rst_n reg_clk reg_rst_n reg_*}] -group -order
set_io_pin_constraint -region [format "top:%.3f-%.3f" \
    [expr {$die_mid_x - $north_span / 2}] [expr {$die_mid_x + $north_span / 2}]] \
    -pin_names [port_names {scan_*}] -group -order

place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance $pin_spacing -min_distance_in_tracks

# ============================================================================
# Checks and output
# ============================================================================

check_macros
write_stage $::env(DB_OUT)
