# ============================================================================
# hold_splice.tcl  Held-wire route, step 3 of 3 (trial; not yet run)
# ============================================================================

# Main session: the marked nets take their wires from the scratch database;
# every other net keeps its own. Each copy is compared shape by shape.
source [file dirname [info script]]/../../flow/session.tcl
source [file dirname [info script]]/copy_wires.tcl
set target $::env(TARGET)
read_liberty_views
read_db $build_dir/${target}_grt.odb
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $build_dir/${target}_scratch.odb
set sblock [[$scratch getChip] getBlock]
set handle [open $build_dir/${target}_marked.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set copied 0
foreach name $names {
    set src [$sblock findNet $name]
    set dst [$block findNet $name]
    if {$src eq "NULL" || $dst eq "NULL"} { error "net $name missing" }
    if {[$src isSpecial]} { error "marked net $name was held" }
    wire_copy $src $dst $block $tech
    if {[wire_shapes $src] ne [wire_shapes $dst]} { error "copy of $name differs" }
    incr copied
}
puts "Wires copied: $copied"
# Held nets: their wires in the scratch database are the special shapes of
# the database they came from, so nothing to copy
utl::teeStringBegin
check_drc -output_file $build_dir/${target}_check_drc.rpt
set log [utl::teeStringEnd]
save_checkpoint $target
