# ----------------------------------------------------------------------------
# via_guard.tcl: V1 guards beside the clock gates' own V1 cuts
# ----------------------------------------------------------------------------
#
# The kit's clock gates (ICG*) draw V1 cuts inside their pins and
# obstructions, each at an M2 strap. On the fifth routed build the detailed
# router reached the CLK pin's M1 fingers from the next M2 track, and put its
# own V1 diagonally to the cell's end cut: 18 nm apart in y and 4 to 10 nm in
# x, under the deck's 23 nm corner-to-corner spacing of two V1 cuts with M2
# end-caps (V1.S.2). The technology LEF gives V1 only its 18 nm spacing, so
# the router does not see this rule. Every such pair in that build's GDS (five,
# three of them in the deck's sampled windows) stood at an ICGx8DC CLK end cut.
#
# A guard is a V1 obstruction on each neighbouring M2 track, straight above
# and below each of the gate's cuts. The router keeps its cuts 18 nm from a
# guard, so a cut on that track either lies at least 18 nm from the cell's
# cut in x (25.5 nm corner to corner) or is not placed there at all. The
# guards go in before each detailed route and come out after it, so that no
# database written by a stage holds them.

# V1 cuts of a master in its own coordinates, pins and obstructions
proc master_v1_cuts {master} {
    set cuts {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $cuts
}

# A master's box (x0 y0 x1 y1) placed as the instance is: its origin at the
# placed box's lower left corner, mirrored as its orientation says.
proc place_box {inst cut} {
    lassign $cut x0 y0 x1 y1
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set box [$inst getBBox]
    set bx [$box xMin]
    set by [$box yMin]
    switch [$inst getOrient] {
        R0   { return [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
        MX   { return [list [expr {$bx + $x0}] [expr {$by + $h - $y1}] [expr {$bx + $x1}] [expr {$by + $h - $y0}]] }
        MY   { return [list [expr {$bx + $w - $x1}] [expr {$by + $y0}] [expr {$bx + $w - $x0}] [expr {$by + $y1}]] }
        R180 { return [list [expr {$bx + $w - $x1}] [expr {$by + $h - $y1}] [expr {$bx + $w - $x0}] [expr {$by + $h - $y0}]] }
        default { error "via guard: [$inst getName] has orientation [$inst getOrient]" }
    }
}

proc add_via_guards {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set v1 [$tech findLayer V1]
    set pitch [[$tech findLayer M2] getPitchY]
    if {$pitch <= 0} {
        error "via guard: M2 has no pitch"
    }
    set ::via_guards {}
    set gates 0
    set cache [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match ICG* $name]} continue
        if {![dict exists $cache $name]} {
            dict set cache $name [master_v1_cuts $master]
        }
        incr gates
        foreach cut [dict get $cache $name] {
            lassign [place_box $inst $cut] x0 y0 x1 y1
            foreach dy [list $pitch [expr {-$pitch}]] {
                lappend ::via_guards [odb::dbObstruction_create $block $v1 \
                    $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]]
            }
        }
    }
    if {!$gates} {
        error "via guard: no clock gate in the block"
    }
    puts "via guard: [llength $::via_guards] V1 obstructions beside the cuts of $gates clock gates"
}

proc remove_via_guards {} {
    foreach guard $::via_guards {
        odb::dbObstruction_destroy $guard
    }
    puts "via guard: [llength $::via_guards] V1 obstructions removed"
    set ::via_guards {}
}
