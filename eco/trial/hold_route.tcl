# ============================================================================
# hold_route.tcl  Held-wire route, step 2 of 3 (trial)
# ============================================================================

# Scratch session from the DEF, as 'signoff help closing' (ECOs) describes
# it: held nets become special, their wires special wires, so that the
# router routes the marked nets around them and moves nothing else.
# HOLD=all holds every net but the marked ones; HOLD=clock only the clock
# nets.
source [file dirname [info script]]/../../flow/session.tcl
set target $::env(TARGET)
set hold $::env(HOLD)   ;# all or clock
read_physical_views
read_def $build_dir/${target}_held.def
set block [ord::get_db_block]
set handle [open $build_dir/${target}_marked.txt]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names { set is_marked($name) 1 }
puts "Marked nets read: [llength $names]"

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set ps [odb::new_dbWirePathShape]
    $itr begin $wire
    set n 0
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set s [odb::dbWirePathShape_shape_get $ps]
            if {[$s isVia]} {
                set via [$s getTechVia]
                lassign [$s getViaXY] x y
                if {$via ne "NULL"} {
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$s getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
            }
            incr n
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::dbWire_destroy $wire
    $net setSpecial
    return $n
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[info exists is_marked([$net getName])]} continue
    if {$hold eq "clock" && [$net getSigType] ne "CLOCK"} continue
    set n [hold_net $net]
    if {$n} { incr held; incr shapes $n }
}
puts "Held nets: $held with $shapes shapes"
read_guides $build_dir/${target}.guide
set drc_report $build_dir/${target}_scratch_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_db $build_dir/${target}_scratch.odb
