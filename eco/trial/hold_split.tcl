# ============================================================================
# hold_split.tcl  Held-wire route, step 1 of 3 (trial)
# ============================================================================

# Main session: the marked nets lose their wires and get global routes in
# the incremental window; the DEF, the guides and the marked names go to
# the scratch session (hold_route.tcl).
# Usage: DESIGN=flint_det BUILD_DIR=<folder> SOURCE=3_place TARGET=4_route
source [file dirname [info script]]/../../flow/session.tcl
set source $::env(SOURCE)
set target $::env(TARGET)
read_liberty_views
read_db $build_dir/$source.odb
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]
set marked {}
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} { lappend marked $net }
}
puts "Nets marked: [llength $marked]"
foreach net $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -start_incremental
foreach net $marked {
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build_dir/${target}_congestion.rpt
set handle [open $build_dir/${target}_marked.txt w]
foreach net $marked { puts $handle [$net getName] }
close $handle
write_guides $build_dir/${target}.guide
write_def $build_dir/${target}_held.def
save_checkpoint ${target}_grt
