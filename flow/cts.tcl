# ============================================================================
# cts.tcl  Clock trunk, register tree and repair in each mode
# ============================================================================

source [file dirname [info script]]/session.tcl

# The stage runs in passes, each in a session of its own: the tree first,
# then the repair of each mode, each pass handing its database on. Each
# session reads one mode's constraints, before any parasitics exist, since
# a set_load on the ports after parasitics crashes the timer.
set pass_name $::env(PASS)
set passes    {tree wide narrow shift}
set pass      [lsearch -exact $passes $pass_name]
if {$pass < 0} {
    error "PASS must be one of $passes, not $pass_name"
}

# Slow and fast views
# The kit holds a second, later RVT FF view of the simple cells. It is left
# out, so that both corners come from one release of the library.
proc open_corners {name} {
    global build_dir macro_libs dont_use_cells
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            if {[string match *_250407.* $lib]} continue
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set_dont_use $dont_use_cells
}

if {$pass == 0} {
    open_corners 6_detail_place
} else {
    open_corners 7_cts_[lindex $passes [expr {$pass - 1}]]
}
set_parasitics
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

# Buffers added beside the macros or in the crowded pin channels can find
# no site within the default reach of 27 um, so a wider reach follows.
proc legalize {} {
    if {[catch {detailed_placement}]} {
        detailed_placement -max_displacement {80 40}
    }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer placed at a point, between an input net and an output net
proc add_buffer {name master input output x y} {
    global block
    set inst [odb::dbInst_create $block [find_master $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach {pin supply} {VDD VDD VSS VSS} {
        [$inst findITerm $pin] connect [$block findNet $supply]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

if {$pass == 0} {

# ============================================================================
# Clock trunk
# ============================================================================

# Ideal clocks of the wide mode
read_mode_constraints wide 1

# The blockages over the macro pin channels shaped global placement. The
# legalizer treats them as full, so they would keep the macro clock buffers
# and the hold buffers out of the channels kept for them, and are removed.
set blockages [$block getBlockages]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "Placement blockages removed: [llength $blockages]"

# Each source clock enters through a buffer of its own at its pin, the same
# cell for every source, so the two branches into the rate mux stay alike.
foreach port {clk_wide clk_narrow clk_scan} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no clock port $port"
    }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set net [odb::dbNet_create $block ${port}_buffered]
    $net setSigType CLOCK
    foreach iterm $loads {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
    set pin_box [$bterm getBBox]
    add_buffer ${port}_buffer BUFx4_ASAP7_75t_SL $port_net $net \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
}

# The test mux output at the clock entry gap drives one trunk north to the
# die centre, where the register tree starts.
set core_or [$block findInst u_clock_switch.u_test_mux.u_or.u_or]
if {$core_or eq "NULL"} {
    error "no test mux output gate"
}
set core_net [[$core_or findITerm Y] getNet]

# The macro clock pins leave the net before the tree is built and join the
# register tree afterwards. Left on it, the tree builder gives them a tree
# of their own, clocked well ahead of the registers.
set macro_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "Macro clock pins held off the tree: [llength $macro_pins]"

# Sinks move from the mux output to the root net
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
# The do-not-touch mark on the kit cells also holds their pins to their
# nets, so it is lifted from the clocked ones until the tree is built.
set held_cells {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $root_net
}

lassign [$core_or getLocation] or_x or_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk [add_buffer clock_trunk BUFx12f_ASAP7_75t_SL $core_net $root_net $or_x [expr {$or_y + $row_height}]]
legalize
estimate_parasitics -placement

# The tree builder moves the driver of its net to the tree's root unless
# the driver is fixed. Fixed at the gap, it drives the trunk to the root.
$trunk setPlacementStatus FIRM

# ============================================================================
# Register tree
# ============================================================================

# Leaves of up to 30 registers within 30 um, and no repeater on the tree's
# segments below 60 um, keep the tree to five buffers after the trunk.
clock_tree_synthesis -clk_nets clock_root \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 30 \
    -distance_between_buffers 60 \
    -dont_use_dummy_load \
    -repair_clock_nets

# ============================================================================
# Macro clock pins
# ============================================================================

# Tree buffers from the root down, and the leaves: those whose net reaches a
# register clock pin
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend found $inst {*}[tree_buffers $output]
    }
    return $found
}

set buffers {}
foreach inst [tree_buffers $root_net] {
    dict set buffers $inst 1
}
set leaves {}
foreach inst [dict keys $buffers] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $buffers [$iterm getInst]]} {
            lappend leaves $inst
            break
        }
    }
}
if {![llength $leaves]} {
    error "the register tree has no leaf buffer"
}

# Leaves that the builder left more than 3 um from the centre of their
# registers move there
set moved 0
foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 3 * $dbu} {
        $leaf setLocation $x $y
        incr moved
    }
}
puts "Leaf buffers moved to their registers: $moved"

# The legalizer keeps cells out of the pin channels' blockages, and moved
# macro clock buffers placed there 20 um and more from their pins. Each one
# is therefore put on free sites of the row at its point, searched outwards
# from the macro, and fixed there.
proc place_on_free_site {inst x y direction} {
    global block
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$y < [$row_box yMin] || $y >= [$row_box yMax]} continue
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        set taken {}
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$other getBBox]
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] < $start - 40 * $width || [$box xMin] > $start + 40 * $width} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + $direction * $step * $site}]
            if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} break
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$row_box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    puts "Macro clock buffer [$inst getName] found no free site at its pin"
}

# Each macro takes a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer. The macro pin then stands at the
# same depth of the tree as the registers around it.
set index 0
set macro_buffers {}
foreach iterm $macro_pins {
    lassign [pin_centre $iterm] pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    # The buffer stands in the pin channel, 1.5 um out from the pin edge and
    # 3 um in from the pin towards the macro's middle, on the first free
    # sites outwards from there
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set width [[find_master BUFx12f_ASAP7_75t_SL] getWidth]
    set x [expr {$side < 0 ? $pin_x - round(1.5 * $dbu) - $width : $pin_x + round(1.5 * $dbu)}]
    set inward [expr {([$macro_box yMin] + [$macro_box yMax]) / 2 > $pin_y ? 1 : -1}]
    set y [expr {$pin_y + $inward * round(3.0 * $dbu)}]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    $iterm connect $net
    set buffer [add_buffer clock_macro_buffer_$index BUFx12f_ASAP7_75t_SL $feed $net $x $y]
    place_on_free_site $buffer $x $y $side
    lappend macro_buffers $buffer
    puts [format "Macro clock: %s fed beside leaf %s, %.1f um away" [$macro getName] [$nearest getName] [expr {$best / double($dbu)}]]
    incr index
}

# The kit flops of the clock switch on the core clock (reset and select
# synchronizers) share the leaf of the first of them, so that no skew
# between two synchronizer stages eats the hold margin of their short path.
set shared_leaf ""
foreach inst $held_cells {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match u_clock_switch.* [$inst getName]]} continue
    if {$shared_leaf eq ""} {
        set shared_leaf [$clock_pin getNet]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $shared_leaf
}

foreach inst $held_cells {
    $inst setDoNotTouch 1
}

# Nets between two kit cells are closed to repair too. The resizer cannot
# buffer into a do-not-touch cell, and a hold fix it tries there stops the
# whole repair (RSZ-3009); these synchronizer stages meet hold unaided.
set closed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set kit_only 1
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins
        if {![[$iterm getInst] isDoNotTouch]} {
            set kit_only 0
            break
        }
    }
    if {$kit_only && $pins > 1 && ![llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        incr closed_nets
    }
}
puts "Nets between kit cells closed to repair: $closed_nets"

# The macro clock buffers stay fixed. Legalization had pushed one of them
# 20 um from its pin, which put 24 ps of wire delay at FF on that macro's
# clock and cost hold on its inputs.
legalize
foreach inst $macro_buffers {
    $inst setPlacementStatus FIRM
}
save_checkpoint 7_cts_tree
exit
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, so the constraints are
# read with the tree built
set mode $pass_name
set ::clock_tree_built 1
read_mode_constraints $mode
estimate_parasitics -placement

puts "Before repair, mode $mode:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup in the functional modes, hold in every mode at both corners. Each
# functional mode holds scan_en low, and the scan paths are repaired in
# the shift pass. Hold is repaired again at global routing, on routed
# estimates and with a wider margin; 20 ps here took four times the buffers.
if {$mode ne "shift"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -verbose

legalize
optimize_mirroring

# ============================================================================
# Checkpoint
# ============================================================================

estimate_parasitics -placement
puts "After repair, mode $mode:"
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
check_constrained

save_checkpoint 7_cts_$mode
if {$pass == [llength $passes] - 1} {
    save_checkpoint 7_cts
}

# The checkpoint is kept for diagnosis, but an illegal placement fails the
# stage
utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement is not legal"
}
