# ============================================================================
# place.tcl  New cone cells placed around the 1.0 cells
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl

read_liberty_views
read_db $build_dir/2_cone.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill goes back in after routing
remove_fillers

set new_cells {}
set start [dict create]
foreach inst [$block getInsts] {
    if {[string match eco_scale_* [$inst getName]]} {
        lappend new_cells $inst
        dict set start [$inst getName] [cell_centre $inst]
    }
}
if {![llength $new_cells]} {
    error "no cells of the cone in 2_cone"
}

# ============================================================================
# Legalization
# ============================================================================

# Every 1.0 cell is locked, so only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_scale_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement of the new cells is not legal"
}

# ============================================================================
# Where the new cells landed
# ============================================================================

set moves {}
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach inst $new_cells {
    lassign [dict get $start [$inst getName]] x0 y0
    lassign [cell_centre $inst] x y
    lappend moves [expr {hypot($x - $x0, $y - $y0) / $dbu}]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
set moves [lsort -real $moves]
puts [format "New cells: %d, within x %.1f to %.1f um, y %.1f to %.1f um" [llength $new_cells] \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
puts [format "Legalization moved them %.2f um on average, %.2f um at most" \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]

foreach unit {fwd bwd} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp "^u_bcjr_core\\.u_${unit}_llr\\.extrinsic" [$inst getName]]} continue
        lassign [cell_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    puts [format "Extrinsic registers of u_%s_llr: centred at (%.1f, %.1f) um" $unit \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
}

# ============================================================================
# Setup of the extrinsic paths at placement
# ============================================================================

# Wires of every net are estimated from placement here, so the figure is a
# first look ahead of routing and extraction
set_parasitics
set ::clock_tree_built 1
read_mode_constraints wide
estimate_parasitics -placement
set data_pins [get_pins {u_bcjr_core.u_*_llr.extrinsic*_reg/D}]
if {[llength $data_pins] != 32} {
    error "[llength $data_pins] extrinsic register inputs found, 32 expected"
}
report_checks -path_delay max -to $data_pins -group_path_count 3 -format full_clock_expanded
set worst [get_property [lindex [find_timing_paths -path_delay max -to $data_pins] 0] slack]
puts [format "Extrinsic setup at placement, wide, SS: %.1f ps" $worst]

set handle [open $build_dir/place.json w]
puts $handle [format {{"new_cells": %d, "mean_move_um": %.2f, "max_move_um": %.2f, "extrinsic_setup_ps": %.1f}} \
    [llength $new_cells] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end] $worst]
close $handle

save_checkpoint 3_place
