# ============================================================================
# route.tcl  Global route with repair, then detailed route
# ============================================================================

source [file dirname [info script]]/session.tcl

# Two passes, each in a session of its own: global routing with its repair,
# which is judged before the long detailed routing starts, then detailed
# routing.
set pass $::env(PASS)
if {$pass ni {global detail}} {
    error "PASS must be global or detail, not $pass"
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

proc report_corners {} {
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        puts [format "Corner %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

if {$pass eq "global"} {

open_corners 7_cts
set_parasitics

# The constraints name the clock nets for the router. They are read before
# any parasitics exist, because a set_load on the ports after that crashes
# the timer. Repair here serves the wide mode, the critical one.
set ::clock_tree_built 1
read_mode_constraints wide

# ============================================================================
# Global route
# ============================================================================

# Signals stay on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the
# grid. A quarter of every layer's capacity is held back for the detailed
# router's pin access.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set congestion_report $build_dir/8_global_route_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
    save_checkpoint 8_global_route_failed
    error "global route left overflow: $message (congestion in $congestion_report)"
}

# ============================================================================
# Repair on routed estimates
# ============================================================================

estimate_parasitics -global_routing
puts "After global route:"
report_corners

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# With a hold margin of 10 ps here, a macro input kept 0.3 ps at FF on the
# extracted wires
repair_timing -hold -hold_margin 15 -max_buffer_percent 25 -verbose

# Buffers that repair puts on wires across a macro find no site within the
# default reach of 27 um
global_route -start_incremental
if {[catch {detailed_placement}]} {
    detailed_placement -max_displacement {80 40}
}
global_route -end_incremental -congestion_report_file $build_dir/8_global_route_repair_congestion.rpt

# ============================================================================
# Antennas and checkpoint
# ============================================================================

# The kit's technology file states no antenna rule, so this finds nothing
# unless the rules change; a violation is repaired and checked again.
if {[check_antennas]} {
    repair_antennas -iterations 5
    if {[check_antennas]} {
        error "antenna violations remain after repair"
    }
}

estimate_parasitics -global_routing
puts "After repair at global route:"
report_corners
check_constrained

save_checkpoint 8_global_route
utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement is not legal"
}
exit
}

# ============================================================================
# Detailed route
# ============================================================================

open_corners 8_global_route
set_parasitics
if {![grt::have_routes]} {
    error "8_global_route holds no global routes"
}

set drc_report $build_dir/8_route_drc.rpt
# The layers are those of set_routing_layers, M2 to M7
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Antennas once more, on the real wires
if {[check_antennas]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $drc_report -verbose 1
}

save_checkpoint 8_route

# Every marker of the router fails the stage
if {![file readable $drc_report]} {
    error "the router wrote no report $drc_report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Router markers: $markers"
if {$markers} {
    error "$markers routing violations, listed in $drc_report"
}
