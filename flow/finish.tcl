# ============================================================================
# finish.tcl  Fill, final views, parasitics, GDS and reports
# ============================================================================

source [file dirname [info script]]/session.tcl

# The write pass fills the rows and writes every view. Each report pass
# times one mode at both corners on the extracted wires, in a session of
# its own, since the constraints can be read only once a session.
set pass $::env(PASS)
if {$pass ni {write report}} {
    error "PASS must be write or report, not $pass"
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

if {$pass eq "write"} {

open_corners 8_eco_split
set block [ord::get_db_block]

# ============================================================================
# Fill and supplies
# ============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. The placer fills beside each cell with a filler of
# the same threshold flavour, so all three are offered.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement after fill is not legal"
}

# ============================================================================
# Views
# ============================================================================

save_checkpoint 9_final
save_checkpoint final
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# The kit has one set of extraction rules, so one extraction serves both
# corners and the report passes read it for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/final.spef
write_spef $build_dir/final.spef
if {![file exists $build_dir/final.spef]} {
    error "extraction gave no parasitics"
}

# ============================================================================
# GDS
# ============================================================================

# The stream is read from the DEF with the platform's layer map. A run-time
# copy of the platform's layer file names every LEF by its full path; the
# platform's own copy counts them from the DEF's folder, and the vias of a
# DEF streamed from elsewhere are lost.
set handle [open $platform_dir/KLayout/asap7.lyt]
set layers [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $layers $lef_entries layers
set handle [open $build_dir/final.lyt w]
puts -nonewline $handle $layers
close $handle

# The SRAM models ship no layout, so their cells stay empty in the stream.
set gds_files [lmap tag $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=[file normalize $build_dir/final.def] \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $build_dir/final.gds] \
    -rd tech_file=[file normalize $build_dir/final.lyt] \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/final.gds]} {
    error "no GDS written"
}
exit
}

# ============================================================================
# Reports
# ============================================================================

set mode $::env(MODE)
open_corners final
set_parasitics

# Parasitics before the constraints, so that the port budgets take their
# reference register on the extracted wires, as sign-off does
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

set figures [list mode $mode]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "Final %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
    lappend figures ${corner}_wns_ps $setup ${corner}_tns_ps $tns ${corner}_hold_ps $hold
}

set handle [open $build_dir/final_$mode.json w]
set fields {}
foreach {key value} $figures {
    lappend fields [expr {$key eq "mode" ? "\"$key\": \"$value\"" : [format {"%s": %.1f} $key $value]}]
}
puts $handle "{[join $fields {, }]}"
close $handle

check_constrained
