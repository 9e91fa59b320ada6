# ============================================================================
# report.tcl  Timing of one mode on the final ECO database
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl

set mode $::env(MODE)

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
set_parasitics

# Parasitics before constraints, as sign-off reads them
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_mode_constraints $mode

set report $build_dir/final_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency >> $report

# The changed registers on their own
set data_pins [get_pins {u_bcjr_core.u_*_llr.extrinsic*_reg/D}]
report_checks -path_delay max -to $data_pins -group_path_count 2 -format full_clock_expanded > $build_dir/final_${mode}_extrinsic.rpt
report_checks -path_delay min -to $data_pins -group_path_count 2 -format full_clock_expanded >> $build_dir/final_${mode}_extrinsic.rpt

set figures [list mode $mode]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "Final %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
    lappend figures ${corner}_wns_ps $setup ${corner}_tns_ps $tns ${corner}_hold_ps $hold
}
set extrinsic [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $data_pins] 0] slack]
puts [format "Final %s SS: extrinsic setup %.1f ps" $mode $extrinsic]
lappend figures extrinsic_setup_ps $extrinsic

set handle [open $build_dir/final_$mode.json w]
set fields {}
foreach {key value} $figures {
    lappend fields [expr {$key eq "mode" ? "\"$key\": \"$value\"" : [format {"%s": %.1f} $key $value]}]
}
puts $handle "{[join $fields {, }]}"
close $handle

check_constrained
