# ----------------------------------------------------------------------------
# cts.tcl: clock trees, branch balance, setup and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_db $::env(DB_IN)
read_mode_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use

set report_dir $::env(REPORT_DIR)
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Clock gates
# ============================================================================

# A stage gate drives up to 846 flops across an engine's band, and the
# builder put three buffer levels below it. Every leaf gate is cloned
# instead, one copy for each cluster of at most cts_leaf_sinks sinks, placed
# at the cluster's centre and driving it with no buffer. The copies share
# the enable and the test enable.
set gate_master [$db findMaster $cts_gate_cell]

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc drives_gate {gate} {
    foreach iterm [gate_loads $gate] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

# Sinks split into count clusters by cuts across the longer side. A cluster
# wider than cts_leaf_span is halved again, since a leaf copy with 30 sinks
# spread over 67 um reached 77 ps of clock slew at TT.
proc split_sinks {iterms count {span_limit ""}} {
    global cts_leaf_span
    if {$span_limit eq ""} {
        set span_limit $cts_leaf_span
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        lappend points [list $iterm $px $py]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$count <= 1} {
        if {$span <= $span_limit || [llength $iterms] < 2} {
            return [list $iterms]
        }
        set count 2
    }
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * double($first) / $count)}]
    set low  [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $points $cut end] {lindex $point 0}]
    concat [split_sinks $low $first $span_limit] [split_sinks $high [expr {$count - $first}] $span_limit]
}

# Copies of one gate, each driving one cluster of its loads
proc clone_gate {gate limit} {
    global block gate_master
    set gates {}
    set flops {}
    foreach iterm [gate_loads $gate] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend flops $iterm
        }
    }

    # Gates and flops go to separate copies, so that each flop branch can
    # be balanced on its own.
    set clusters {}
    foreach loads [list $gates $flops] {
        if {[llength $loads]} {
            set count [expr {([llength $loads] + $limit - 1) / $limit}]
            lappend clusters {*}[split_sinks $loads $count]
        }
    }
    $gate setLocation {*}[centre [lindex $clusters 0]]
    set nets [list [[$gate findITerm GCLK] getNet]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        set name [$gate getName]_copy[incr index]
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[centre $cluster]
        $copy setPlacementStatus PLACED
        lappend nets $net
    }
    return $nets
}

# The block gate is the one gate on the port's own net. It is cloned into
# the upper tree once the tree is built (below), not here.
set block_gate {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend block_gate [$iterm getInst]
    }
}
if {[llength $block_gate] != 1} {
    error "cts: [llength $block_gate] clock gates on the core_clk port net, one block gate expected"
}

set gated_nets {}
set engine_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster $gate_master
    if {$gate eq $block_gate} continue
    if {[drives_gate $gate]} {
        lappend engine_gates $gate
    } else {
        lappend gated_nets {*}[clone_gate $gate $cts_leaf_sinks]
    }
}
set leaf_count [llength $gated_nets]

# Each engine gate is cloned in turn over its band's leaf gates and free
# flops, so that it stands in place of the buffers that would drive them.
foreach gate $engine_gates {
    lappend gated_nets {*}[clone_gate $gate $cts_engine_loads]
}
puts "cts: $leaf_count leaf gates and [expr {[llength $gated_nets] - $leaf_count}] engine gates after cloning"
detailed_placement

# ============================================================================
# Trees
# ============================================================================

# The gated nets get no buffers, so the builder sees the gates as the
# sinks of the upper tree. The names are passed as one string, since a
# list would lose the backslashes of the escaped names.
set_wire_rc -clock -layer M5
unset_dont_use [concat $cts_buffers $cts_root_buffer $cts_pin_buffer]
set_cts_config -skip_nets [join [lmap net $gated_nets {$net getName}] " "]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
    -dont_use_dummy_load -apply_ndr none

# The port's driver reached the root buffers at 120 ps at SS over the wire
# from the south edge, so a buffer now stands at the pin.
set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double([$block getDbUnitsPerMicron])}]
set pin_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) + 1.0}]
insert_buffer -net core_clk -buffer_cell $cts_pin_buffer -location [list $pin_x $pin_y] \
    -buffer_name clkpin_core_clk -net_name core_clk_pin

# The builder's root buffers at the centre of the core are taken out, so the
# pin buffer drives the first level over the trunk, repeated below.
set pin_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set roots {}
foreach iterm [[[$pin_buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend roots [$inst getName]
    }
}
puts "cts: root buffers [join $roots {, }] taken out"
if {[llength $roots]} {
    remove_buffers {*}$roots
}

# The builder's latency balance misjudges the gated branches. Its chains
# left the unit gates and the free flops up to 100 ps after the engine
# stages, so they are taken out and the branches are balanced below.
set delay_chain {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_chain [$inst getName]
    }
}
puts "cts: [llength $delay_chain] latency buffers of the builder removed"
if {[llength $delay_chain]} {
    remove_buffers {*}$delay_chain
}

# ============================================================================
# Block gate
# ============================================================================

# The builder gave the block gate a root buffer below it and a chain of
# its own above it, which would add two stages to every gated branch. Both
# are taken out, so that the gate drives the first level of the upper tree.
set feed {}
set net [[$block_gate findITerm CLK] getNet]
while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $driver eq $pin_buffer || $loads != 1
        || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend feed [$driver getName]
    set net [[$driver findITerm A] getNet]
}
set gate_roots {}
foreach iterm [[[$block_gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend gate_roots [$inst getName]
    }
}
set around [concat $feed $gate_roots]
puts "cts: buffers [join $around {, }] around the block gate taken out"
if {[llength $around]} {
    remove_buffers {*}$around
}

# Each buffer left on the gate's net starts a first-level branch of the
# upper tree. It becomes a last stage of the trunk, and the buffers that it
# drives are replaced by copies of the gate at their place, two for each,
# or more where a copy would drive over cts_block_load. The gate therefore
# takes the place of a stage instead of adding one. A last stage cannot sit
# a trunk repeater's distance away from the copies: at about 100 um, the
# copies' clock pins slowed its slew to 197 ps at SS. The branch of the
# flops that no unit gate covers holds no gate, is early and takes delay
# buffers, so it keeps its root buffer and gets one copy ahead of it, where
# the buffers drive a light load. The copies share the enable and the test
# enable.
proc gates_below {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [gates_below [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}

estimate_parasitics -placement
set gate_net  [[$block_gate findITerm GCLK] getNet]
set trunk_net [[$block_gate findITerm CLK] getNet]
set trunk_master [$db findMaster $cts_trunk_buffer]
set plan {}
set stages {}
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set stage [$iterm getInst]
    if {![string match BUF* [[$stage getMaster] getName]]} {
        error "cts: [$stage getName] hangs on the block gate's net with no buffer of the upper tree"
    }
    $iterm disconnect
    if {![gates_below [[$stage findITerm Y] getNet]]} {
        puts "cts: branch [$stage getName] holds no gate, one copy ahead of it"
        lappend plan $trunk_net [$stage getLocation] [list [list $iterm]]
        continue
    }
    lappend stages $stage
    $stage swapMaster $trunk_master
    $iterm connect $trunk_net
    set stage_net [[$stage findITerm Y] getNet]
    foreach node_pin [$stage_net getITerms] {
        if {[$node_pin isOutputSignal]} continue
        set node [$node_pin getInst]
        if {![string match BUF* [[$node getMaster] getName]]} {
            error "cts: [$node getName] hangs on the trunk's last stage [$stage getName]"
        }
        set node_net [[$node findITerm Y] getNet]
        set load [expr {[[sta::find_net [$node_net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
        set children {}
        foreach child [$node_net getITerms] {
            if {![$child isOutputSignal]} {
                lappend children $child
            }
        }
        set count [expr {min([llength $children], max($cts_block_copies, int(ceil($load / $cts_block_load))))}]
        puts [format "cts: node %s below %s, %.1f fF, %d loads, %d copies" [$node getName] [$stage getName] \
            $load [llength $children] $count]
        lappend plan $stage_net [$node getLocation] [split_sinks $children $count 1e9]
        $node_pin disconnect
        foreach child $children {
            $child disconnect
        }
        odb::dbInst_destroy $node
        odb::dbNet_destroy $node_net
    }
}

set enable [[$block_gate findITerm ENA] getNet]
set test_enable [[$block_gate findITerm SE] getNet]
[$block_gate findITerm CLK] disconnect
set block_copies {}
foreach {stage_net place clusters} $plan {
    foreach cluster $clusters {
        if {![dict size $block_copies]} {
            set copy $block_gate
            set net $gate_net
        } else {
            set name [$block_gate getName]_copy[dict size $block_copies]
            set copy [odb::dbInst_create $block $gate_master $name]
            [$copy findITerm ENA] connect $enable
            [$copy findITerm SE] connect $test_enable
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
        }
        dict set block_copies $copy 1
        [$copy findITerm CLK] connect $stage_net
        foreach child $cluster {
            $child connect $net
        }
        $copy setLocation {*}$place
        $copy setPlacementStatus PLACED
    }
}
puts "cts: block gate in [dict size $block_copies] copies"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
set_dont_use [concat $cts_buffers $cts_root_buffer $cts_pin_buffer]

# The free branch leaves the trunk through a buffer of its own at the
# repeater that drives the last stages, so that its wire does not load the
# trunk. It took 3 to 4 ps off the gated branches. The buffer is as strong
# as a last stage, since it drives wires of up to 110 um to the branch's
# leaves, where a BUFx4 left 154 to 186 ps of slew and 19 ps of spread.
set free_index 0
set free_leaves 0
foreach net [lsort -unique [lmap stage $stages {[$stage findITerm A] getNet}]] {
    set free_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[lsearch -exact $stages [$iterm getInst]] < 0 && ![dict exists $block_copies [$iterm getInst]]} {
            lappend free_loads $iterm
        }
    }
    if {![llength $free_loads]} continue
    set name clkfree_[incr free_index]_core_clk
    set tap [odb::dbInst_create $block $trunk_master $name]
    set free_net [odb::dbNet_create $block ${name}_net]
    $free_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $free_net
    foreach iterm $free_loads {
        $iterm disconnect
        $iterm connect $free_net
    }
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED

    # The builder clusters the free branch's few flops by load alone. On the
    # first build of Release 1.3 one of its leaf buffers reached a port flop
    # 80 um away at 49 ps of clock slew at TT on placement parasitics, so the
    # branch is built again below the tap with one buffer for each leaf
    # cluster, within the leaf gates' limits.
    set sinks {}
    set buffers {}
    set nets [list $free_net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set clusters [split_sinks $sinks [expr {([llength $sinks] + $cts_leaf_sinks - 1) / $cts_leaf_sinks}]]
    set leaf_master [$db findMaster [lindex $cts_buffers end]]
    foreach cluster $clusters {
        set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf[incr free_leaves]]
        set leaf_net [odb::dbNet_create $block ${name}_leaf${free_leaves}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $free_net
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $cluster {
            $iterm connect $leaf_net
        }
        $leaf setLocation {*}[centre $cluster]
        $leaf setPlacementStatus PLACED
    }
    puts "cts: free branch of [llength $sinks] flops taps the trunk at [$driver getName],\
        [llength $clusters] leaf buffers in place of the builder's [llength $buffers]"
}
estimate_parasitics -placement

# ============================================================================
# Branch balance
# ============================================================================

# A branch is the largest subtree above a group of sinks that holds no
# clock gate: it starts at the clock pin of the gate nearest the sinks, or
# at a tree buffer. Delay put there reaches those sinks alone. A branch of
# the flops that no unit gate covers starts below the block gate copy.
proc feeds_gate {net} {
    global gate_below
    if {[info exists gate_below($net)]} {
        return $gate_below($net)
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set found 1
        } elseif {[string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [feeds_gate [$output getNet]]} {
                set found 1
            }
        }
    }
    set gate_below($net) $found
    return $found
}

proc branch_entry {iterm} {
    global block_copies
    set entry ""
    set net [$iterm getNet]
    while {$net ne "NULL" && ![feeds_gate $net]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[dict exists $block_copies $driver]} {
            if {$entry eq ""} {
                set entry $iterm
            }
            break
        }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set entry $input
        set net [$input getNet]
    }
    return $entry
}

proc sink_latencies {clock} {
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all $clock] {
        lappend found $pin $corners
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock]} {
            lappend found $pin [dict get $times $clock]
        }
    }
    return $found
}

proc branches {clock} {
    global sram_entries
    set groups {}
    set sram_entries {}
    foreach {pin corners} [sink_latencies $clock] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        set entry [branch_entry $iterm]
        if {$entry eq ""} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set sram_entries $entry 1
        }
        dict for {corner time} $corners {
            set times {}
            if {[dict exists $groups $entry $corner]} {
                set times [dict get $groups $entry $corner]
            }
            dict set groups $entry $corner [lappend times $time]
        }
    }
    return $groups
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# k delay buffers ahead of one entry pin, at the pin's own location
proc delay_entry {entry count {cell ""}} {
    global block db cts_delay_buffer delay_index
    set master [$db findMaster [expr {$cell eq "" ? $cts_delay_buffer : $cell}]]
    lassign [[$entry getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set old [$entry getNet]
        set name clkdelay_[incr delay_index]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $entry disconnect
        $entry connect $net
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
    }
}

# Loads of a clock net, and the net that a tree cell drives from one of them
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$inst findITerm Y]
    } else {
        return NULL
    }
    return [$output getNet]
}

# Delay buffers that every sink below a pin needs. A sink outside any branch
# (a flop beside a gate on one net) needs none, so nothing is hoisted over it.
proc delay_below {iterm} {
    global branch_delay delay_memo
    if {[dict exists $branch_delay $iterm]} {
        return [dict get $branch_delay $iterm]
    }
    if {[info exists delay_memo($iterm)]} {
        return $delay_memo($iterm)
    }
    set net [tree_output $iterm]
    set least 0
    if {$net ne "NULL"} {
        set loads [tree_loads $net]
        if {[llength $loads]} {
            set least [tcl::mathfunc::min {*}[lmap load $loads {delay_below $load}]]
        }
    }
    set delay_memo($iterm) $least
    return $least
}

# The buffers go at the highest pin above which every sink needs them, so
# that branches under one driver share them. In the third routed build every
# branch had its own chain, 1,738 buffers in all, and these switched while
# the block was idle: 2.95 of its 6.59 mW (Balalaika-FBC Power Run).
# No buffer goes above a block gate copy, where it would switch while the
# gate is closed. Buffers that every load of a copy needs go at its output.
proc above_block_gate {iterm} {
    global block_copies
    set inst [$iterm getInst]
    if {[dict exists $block_copies $inst]} {
        return 1
    }
    set net [tree_output $iterm]
    if {$net eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [tree_loads $net] {
        if {[above_block_gate $load]} {
            return 1
        }
    }
    return 0
}

# k delay buffers between a block gate copy and the loads it drives
proc delay_output {copy count} {
    global block db cts_delay_buffer delay_index
    set master [$db findMaster $cts_delay_buffer]
    lassign [$copy getLocation] x y
    set output [$copy findITerm GCLK]
    for {set i 0} {$i < $count} {incr i} {
        set old [$output getNet]
        set name clkdelay_[incr delay_index]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $old
    }
}

proc place_delays {iterm already} {
    global branch_delay block_copies
    set need [expr {[delay_below $iterm] - $already}]
    set added 0
    if {$need > 0 && [dict exists $block_copies [$iterm getInst]]} {
        delay_output [$iterm getInst] $need
        set added $need
        incr already $need
    } elseif {$need > 0 && ![above_block_gate $iterm]} {
        delay_entry $iterm $need
        set added $need
        incr already $need
    }
    if {[dict exists $branch_delay $iterm]} {
        return $added
    }
    set net [tree_output $iterm]
    if {$net ne "NULL"} {
        foreach load [tree_loads $net] {
            incr added [place_delays $load $already]
        }
    }
    return $added
}

# Mean at SS and FF, sinks and latest sink at SS of each branch
proc branch_table {path groups} {
    global sram_entries
    set table [open $path w]
    dict for {entry corners} $groups {
        puts $table [format "%8.1f %8.1f %6d %8.1f  %s/%s%s" [expr {[mean [dict get $corners slow]] * 1e12}] \
            [expr {[mean [dict get $corners fast]] * 1e12}] [llength [dict get $corners slow]] \
            [expr {[tcl::mathfunc::max {*}[dict get $corners slow]] * 1e12}] \
            [[$entry getInst] getName] [[$entry getMTerm] getName] \
            [expr {[dict exists $sram_entries $entry] ? "  sram" : ""}]]
    }
    close $table
}

# Each flop branch is brought up to the latest one at the slow corner, and
# each SRAM branch to cts_sram_offset ahead of it, so that the SRAM inputs
# meet their hold at FF with fewer delay cells (specification, section
# 11.5). Every round measures again and rounds down, since a buffer costs
# 25 to 45 ps with its wire. A last round to the nearest took 262 branches
# of the first build of Release 1.3 up to 17 ps past the latest one, which
# then set the insertion delay. An SRAM branch has one sink and shares no
# buffer. It takes the
# smaller SRAM delay buffers at its own entry, rounded up in every round, so
# that it never runs further ahead than the offset, which the skew limit
# bounds.
set delay_index 0
set delay_unit  [expr {$cts_delay_step * 1e-12}]
set gate_unit   [expr {$cts_gate_delay_step * 1e-12}]
set sram_offset [expr {$cts_sram_offset * 1e-12}]
set sram_unit   [expr {$cts_sram_step * 1e-12}]
set clock_root  [[$block findBTerm core_clk] getNet]
foreach round {down again last} {
    array unset gate_below
    set groups [branches core_clk]
    set target 0.0
    dict for {entry corners} $groups {
        if {[dict exists $sram_entries $entry]} continue
        set target [expr {max($target, [mean [dict get $corners slow]])}]
    }
    branch_table $report_dir/4_cts_branches_$round.txt $groups
    set branch_delay {}
    set sram_delay {}
    set needed 0
    dict for {entry corners} $groups {
        set arrival [mean [dict get $corners slow]]
        set unit [expr {[string match ICG* [[[$entry getInst] getMaster] getName]] ? $gate_unit : $delay_unit}]
        set short [expr {($target - $arrival) / $unit}]
        set count [expr {int(floor($short))}]
        if {[dict exists $sram_entries $entry]} {
            set count [expr {int(ceil(($target - $sram_offset - $arrival) / $sram_unit))}]
            puts [format "cts: round %s, SRAM branch %s at %.1f ps, %d delay buffers" $round \
                [[$entry getInst] getName] [expr {$arrival * 1e12}] [expr {max($count, 0)}]]
            dict set sram_delay $entry [expr {max($count, 0)}]
            set count 0
        }
        dict set branch_delay $entry [expr {max($count, 0)}]
        incr needed [expr {max($count, 0)}]
    }
    array unset delay_memo
    set added 0
    foreach load [tree_loads $clock_root] {
        incr added [place_delays $load 0]
    }
    dict for {entry count} $sram_delay {
        delay_entry $entry $count $cts_sram_buffer
    }
    puts [format "cts: balance round %s, %d branches, target %.1f ps, %d delay buffers for %d branch delays" \
        $round [dict size $groups] [expr {$target * 1e12}] $added $needed]
    estimate_parasitics -placement
}
array unset gate_below
branch_table $report_dir/4_cts_branches_balanced.txt [branches core_clk]
detailed_placement
global_connect

# ============================================================================
# Scan order by leaf clock
# ============================================================================

# On the fifth routed build a scan link between flops on different leaf
# clock nets carried a hold buffer in three cases of four (6,299 on 8,058
# links), and a link within one leaf net almost never (2 on 9,305). Each
# chain keeps its flops but now takes them leaf net by leaf net, in the
# order in which the nets first appear along the chain. A synchronizer's
# two stages stay together as one unit.
proc next_scan_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# The input of the buffer that drives the scan output port
proc chain_tail {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "cts: [$port getName] is driven by [$driver getName]"
        }
        return [$driver findITerm A]
    }
    error "cts: [$port getName] has no driver"
}

# Buffers left without a load by the new order, and the buffers that fed them
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

proc leaf_crossings {members} {
    set count 0
    set previous ""
    foreach inst $members {
        set clock [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $clock ne $previous} {
            incr count
        }
        set previous $clock
    }
    return $count
}

set order_report [open $report_dir/scan_order.txt w]
puts $order_report [format "%-6s %6s %6s %9s %9s" chain flops leaves crossings was]
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [next_scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$first eq ""} {
        error "cts: no scan flop behind scan_in\[$chain\]"
    }
    set head [[$first findITerm SI] getNet]
    set members {}
    set inst $first
    while {$inst ne ""} {
        lappend members $inst
        set inst [next_scan_load [[$inst findITerm QN] getNet]]
        if {[llength $members] > 100000} {
            error "cts: scan chain $chain loops"
        }
    }
    set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]

    set units [dict create]
    for {set i 0} {$i < [llength $members]} {incr i} {
        set inst [lindex $members $i]
        set unit [list $inst]
        if {[string match {*_sync.meta_reg*} [$inst getName]]} {
            lappend unit [lindex $members [incr i]]
        }
        dict lappend units [[$inst findITerm CLK] getNet] {*}$unit
    }
    set order [concat {*}[dict values $units]]
    if {[llength $order] != [llength $members]} {
        error "cts: scan chain $chain lost flops in its new order"
    }

    # Each link runs straight from one flop's QN to the next SI
    set previous $head
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous

    set before [leaf_crossings $members]
    set after [leaf_crossings $order]
    incr crossings_before $before
    incr crossings_after $after
    puts $order_report [format "%-6d %6d %6d %9d %9d" $chain [llength $order] [dict size $units] $after $before]
}
close $order_report
puts "cts: scan links across leaf clock nets $crossings_before -> $crossings_after,\
    [remove_idle_buffers] buffers left without load removed"

# ============================================================================
# Port budgets and repair
# ============================================================================

set ::clock_tree_built 1
read_mode_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -sequence $setup_moves

# The SRAM inputs need about 65 ps of hold at the fast corner, which the
# plain buffers reach only in long chains, so the HB delay cells are freed
# from the synthesis don't-use list here.
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Upper tree wires
# ============================================================================

# The trunk and the upper levels run long wires between few buffers: on the
# third routed build the first level's stage took 51 ps and the leaf
# buffer's 48 ps at SS, mostly wire. A trial on that build's SPEF with half
# the resistance and 15% more capacitance on these 118 nets read 340.4 ps of
# insertion at SS instead of 364.4, but no wider wire is legal on the kit's
# layers (settings), so the rule only doubles the spacing on M4 to M7, which
# lowers the coupling. It is assigned after the repair, since the builder's
# rules have stopped the repair on this block (ODB-0445).
create_ndr -name clock_upper -width $cts_upper_width -spacing $cts_upper_spacing
set upper_rule [$block findNonDefaultRule clock_upper]
set upper_nets 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]
        || [lsearch -exact [concat $cts_buffers $cts_root_buffer $cts_pin_buffer] [[$inst getMaster] getName]] < 0} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    $net setNonDefaultRule $upper_rule
    incr upper_nets
}
foreach copy [dict keys $block_copies] {
    [[$copy findITerm GCLK] getNet] setNonDefaultRule $upper_rule
    incr upper_nets
}
puts "cts: upper tree rule on $upper_nets nets"
write_stage $::env(DB_OUT)

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set clock_report $report_dir/4_cts_clock.txt
set channel [open $clock_report w]
puts $channel [format "%-10s %-6s %8s %8s %8s %8s" clock corner sinks "min ps" "max ps" "skew ps"]
foreach clock {core_clk reg_clk} {
    set times {}
    foreach {pin corners} [sink_latencies $clock] {
        dict for {corner time} $corners {
            dict lappend times $corner [expr {$time * 1e12}]
        }
    }
    dict for {corner values} $times {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $channel [format "%-10s %-6s %8d %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
            $low $high [expr {$high - $low}]]
    }
}
close $channel
report_clock_skew -scenes slow -digits 1 >> $clock_report
report_clock_skew -scenes fast -digits 1 >> $clock_report

set summary $report_dir/4_cts_timing.txt
report_worst_slack -max -digits 1 >  $summary
report_tns -max -digits 1         >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1         >> $summary
puts [exec cat $clock_report $summary]

# Block gate copies, the free branch, and the enable's gating checks at the
# copies' early clock, with the path from pix_valid among them
set gate_report $report_dir/4_cts_block_gate.txt
set channel [open $gate_report w]
puts $channel [format "%-28s %7s %7s %6s %8s %9s %9s" copy "x um" "y um" loads "load fF" "SS ps" "FF ps"]
set enable_pins {}
foreach copy [dict keys $block_copies] {
    set pin [get_pins [$copy getName]/CLK]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set net [[$copy findITerm GCLK] getNet]
    lassign [$copy getLocation] x y
    puts $channel [format "%-28s %7.1f %7.1f %6d %8.1f %9.1f %9.1f" [$copy getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
        [expr {[llength [$net getITerms]] - 1}] \
        [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}] \
        [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
    lappend enable_pins [get_pins [$copy getName]/ENA]
}

set free {}
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [tree_loads $net] {
        set output [tree_output $iterm]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL"} {
            lappend nets $output
        } elseif {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict set free $iterm 1
        }
    }
}
set times {}
foreach {pin corners} [sink_latencies core_clk] {
    if {![dict exists $free [lindex [sta::sta_to_db_pin $pin] 0]]} continue
    dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
    }
}
puts $channel ""
puts $channel [format "%-10s %-6s %8s %8s %8s" branch corner sinks "min ps" "max ps"]
dict for {corner values} $times {
    puts $channel [format "%-10s %-6s %8d %8.1f %8.1f" free $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $channel ""
close $channel
report_checks -scenes slow -path_delay max -to $enable_pins -format full_clock_expanded -digits 1 >> $gate_report
report_checks -scenes fast -path_delay min -to $enable_pins -format full_clock_expanded -digits 1 >> $gate_report
report_checks -scenes slow -path_delay max -through [get_ports pix_valid] -to $enable_pins \
    -format full_clock_expanded -digits 1 >> $gate_report
puts [exec cat $gate_report]

report_checks -scenes slow -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 1 > $report_dir/4_cts_hold_paths.txt
