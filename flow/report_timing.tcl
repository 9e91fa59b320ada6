# ============================================================================
# report_timing.tcl  Worst paths of one mode at the slow corner
# ============================================================================

source [file dirname [info script]]/session.tcl

set mode  $::env(MODE)
set stage $::env(STAGE)
open_checkpoint $stage
set_parasitics
read_mode_constraints $mode
estimate_parasitics -placement

set report $build_dir/timing_${stage}_$mode.rpt
check_setup -verbose > $report.setup
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cells 0
set area  0.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Timing %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2" \
    $stage $mode $setup $tns $hold $cells $area]

set handle [open $build_dir/timing_${stage}_$mode.json w]
puts $handle [format {{"mode": "%s", "stage": "%s", "wns_ps": %.1f, "tns_ps": %.1f, "hold_ps": %.1f, "cells": %d, "area_um2": %.1f}} \
    $mode $stage $setup $tns $hold $cells $area]
close $handle

# Runs table
# With RUN set, the figures are added to the project's table of runs.
if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
    set table [file join $flow_dir .. runs runs.csv]
    if {![file exists $table]} {
        set handle [open $table w]
        puts $handle "run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2"
        close $handle
    }
    if {[catch {exec git -C $flow_dir rev-parse --short HEAD} commit]} {
        set commit none
    }
    set handle [open $table a]
    puts $handle [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,,,%d,%.1f" $::env(RUN) \
        [clock format [clock seconds] -format %Y-%m-%d] $commit "$stage $mode" $setup $tns $hold $cells $area]
    close $handle
}

# Unconstrained endpoints fail the stage after the reports are written
check_constrained
