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
foreach name $names {
    set net [$sblock findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "marked net $name missing or held" }
}
# Every net that the scratch session left regular (the marked ones, and with
# HOLD=clock every signal net) takes its wire from there
set copied 0
foreach src [$sblock getNets] {
    if {[$src isSpecial]} continue
    set dst [$block findNet [$src getName]]
    if {$dst eq "NULL"} { error "net [$src getName] missing" }
    wire_copy $src $dst $block $tech
    if {[wire_shapes $src] ne [wire_shapes $dst]} { error "copy of [$src getName] differs" }
    incr copied
}
puts "Wires copied: $copied"
# Held nets keep the wires of this database: in the scratch database they
# are the special shapes made from them
utl::teeStringBegin
check_drc -output_file $build_dir/${target}_check_drc.rpt
set log [utl::teeStringEnd]
save_checkpoint $target
