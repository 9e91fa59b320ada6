# ============================================================================
# constraints.tcl  Constraints view of one mode from the ECO database
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl

set mode      $::env(MODE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The parasitics come before the constraints, so that the port budgets
# carry the reference register that sign-off picks on the extracted wires
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
set_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_mode_constraints $mode

set path $views_dir/${design}_$mode.sdc
file delete $path
write_sdc -no_timestamp $path

# write_sdc lists the derates of library cells in hash order, so each run
# of them is sorted
set handle [open $path]
set lines [split [read -nonewline $handle] \n]
close $handle
set sorted {}
set run {}
foreach line [concat $lines [list ""]] {
    if {[string match "set_timing_derate *get_lib_cells*" $line]} {
        lappend run $line
        continue
    }
    lappend sorted {*}[lsort $run]
    set run {}
    lappend sorted $line
}
set handle [open $path w]
puts $handle "# Written by eco/constraints.tcl from final.odb of the ECO"
puts $handle [join [lrange $sorted 0 end-1] \n]
close $handle
puts "View: $path"
