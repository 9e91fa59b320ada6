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
detailed_placement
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

# Each macro takes a buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer. The macro pin then stands at the
# same depth of the tree as the registers around it.
set index 0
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
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set x [expr {$pin_x + $side * round(1.5 * $dbu)}]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    $iterm connect $net
    add_buffer clock_macro_buffer_$index BUFx12f_ASAP7_75t_SL $feed $net $x $pin_y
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

legalize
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
# the shift pass. The hold margin of 20 ps covers routing: with 10 ps, a
# macro input kept only 0.3 ps at FF on the extracted wires.
if {$mode ne "shift"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 20 -max_buffer_percent 25 -verbose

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
