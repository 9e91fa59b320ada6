# ============================================================================
# route_held.tcl  ECO route with the clock wires held (trial)
# ============================================================================

# The detailed router moves wires near the nets that it routes, the clock
# trunks among them, whatever their wire type or dont_touch mark. So the
# clock wires of 1.0 are held as 'signoff help closing' (section "ECOs")
# describes: the changed nets are routed in a scratch session read from the
# DEF, in which every clock net is special and its wires are special wires,
# and the signal wiring of the scratch session is spliced back into the
# database. Three sessions, run in this order by eco/route.sh with ECO_ROUTE=held:
#   PASS=split   global routes of the marked nets; DEF, guides and the list
#                of marked nets for the scratch session
#   PASS=held    scratch session: clock nets held, detailed routes
#   PASS=splice  the signal wires of the scratch session copied into the
#                database and compared entry by entry, the clock wires
#                compared with their held shapes, antennas checked,
#                parasitics
# SOURCE and TARGET name the checkpoints in the ECO folder.

source [file dirname [info script]]/../flow/session.tcl
source [file dirname [info script]]/wires.tcl

set pass   $::env(PASS)
set source $::env(SOURCE)
set target $::env(TARGET)
if {$pass ni {split held splice}} {
    error "PASS must be split, held or splice, not $pass"
}

set held_def     $build_dir/${target}_held.def
set guide_file   $build_dir/${target}.guide
set marked_file  $build_dir/${target}_marked.txt
set scratch_db   $build_dir/${target}_scratch.odb
set drc_report   $build_dir/${target}_drc.rpt

proc read_marked_names {} {
    global marked_file
    set handle [open $marked_file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    if {![llength $names]} {
        error "no marked net listed in $marked_file"
    }
    return $names
}

# Markers in a report of the detailed router or of its checker
proc count_markers {report} {
    if {![file readable $report]} {
        error "no marker report $report"
    }
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $markers
}

# ============================================================================
# Split: global routes of the marked nets
# ============================================================================

if {$pass eq "split"} {

read_liberty_views
read_db $build_dir/$source.odb
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]

set marked {}
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} {
        lappend marked $net
    }
}
puts "Nets marked in $source: [llength $marked]"
if {![llength $marked]} {
    error "no net of $source is marked for rerouting"
}

# The router loads the routes of the database on its first query. A marked
# net whose pins changed in an earlier session is made dirty by taking one
# pin off and on again inside the incremental window, so that it gets a
# global route of its own while every other net keeps the one it has.
if {![grt::have_routes]} {
    error "$source holds no global routes"
}

# The marked nets lose their wires; every other net keeps its wiring
foreach net $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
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

foreach net $marked {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        error "marked net [$net getName] has no global route"
    }
}

utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement of $source is not legal"
}

set handle [open $marked_file w]
foreach net $marked {
    puts $handle [$net getName]
}
close $handle
file delete -force $guide_file $held_def
write_guides $guide_file
write_def $held_def
save_checkpoint ${target}_grt
exit
}

# ============================================================================
# Held: detailed routes in the scratch session, clock nets held
# ============================================================================

# The scratch session reads the DEF, since read_db of a database whose nets
# are later made special stops the router. Each clock net becomes special
# and its wire special wires of the same shapes, patches included, which
# the router routes around and never moves.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr   [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set ps    [odb::new_dbWirePathShape]
    $itr begin $wire
    set shapes 0
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set shape [odb::dbWirePathShape_shape_get $ps]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lassign [$shape getViaXY] x y
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::delete_dbWirePathItr $itr
    foreach box [patch_boxes $wire] {
        odb::dbSBox_create $swire {*}$box NONE
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

if {$pass eq "held"} {

read_physical_views
read_def $held_def
set block [ord::get_db_block]

set names [read_marked_names]
foreach name $names {
    set is_marked($name) 1
}
puts "Marked nets read: [llength $names]"

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    if {[info exists is_marked([$net getName])]} {
        error "clock net [$net getName] is marked for rerouting; the ECO changes no clock net"
    }
    set count [hold_net $net]
    if {!$count} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            error "clock net [$net getName] has no wire to hold"
        }
        continue
    }
    incr held
    incr shapes $count
}
puts "Clock nets held: $held with $shapes shapes"
if {!$held} {
    error "no clock net held"
}

read_guides $guide_file
file delete -force $drc_report

# A pin without an access point (DRT-1231) can stop the router on nets that
# were not changed; their wires go too, and the router runs once more. A
# held clock net cannot be cleared, so such a pin on one stops the stage.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231} "$message $log"]} {
        error "detailed route: $message"
    }
    set cleared 0
    foreach {line pin} [regexp -all -inline -line {DRT-1231.*?([^ ]+/[^ ]+)\s*\.?$} "$log\n$message"] {
        # The message escapes the brackets of bus names
        set iterm [$block findITerm [string map {\\ ""} $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] isSpecial]} {
            error "pin $pin of held net [[$iterm getNet] getName] has no access point"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "Nets cleared after DRT-1231: $cleared"
    if {!$cleared} {
        error "no net cleared after DRT-1231"
    }
    detailed_route -output_drc $drc_report -verbose 1
}
set markers [count_markers $drc_report]
puts "Router markers: $markers"
if {$markers} {
    error "$markers routing violations, listed in $drc_report"
}
file delete -force $scratch_db
write_db $scratch_db
exit
}

# ============================================================================
# Splice: the signal wires of the scratch session into the database
# ============================================================================

read_liberty_views
read_db $build_dir/${target}_grt.odb
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $scratch_db
set scratch_block [[$scratch getChip] getBlock]

set names [read_marked_names]
foreach name $names {
    set net [$scratch_block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "marked net $name is missing or held in the scratch database"
    }
}

# Every net that the scratch session left regular takes its wire from
# there, so that wires that the router moved near the marked nets come too.
# The clock nets, special there, keep the wires of this database.
set copied 0
foreach src [$scratch_block getNets] {
    if {[$src isSpecial]} continue
    set dst [$block findNet [$src getName]]
    if {$dst eq "NULL"} {
        error "net [$src getName] of the scratch database is missing"
    }
    if {[$dst getSigType] eq "CLOCK"} {
        error "clock net [$src getName] was not held in the scratch database"
    }
    wire_copy $src $dst $block $tech
    if {[wire_entries $src] ne [wire_entries $dst] || [wire_shapes $src] ne [wire_shapes $dst]} {
        error "copied wire of [$src getName] differs from its source"
    }
    incr copied
}
puts "Wires copied from the scratch database: $copied"

# Each clock net keeps the wire of this database, whose shapes must be
# exactly the special wires that the router saw in the scratch session
proc special_shapes {net} {
    set out {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                # A box gives its via's place as a point object
                set xy [$box getViaXY]
                if {[llength $xy] != 2} {
                    set xy [list [$xy getX] [$xy getY]]
                }
                lappend out [list V [$via getName] $xy]
            } else {
                lappend out [list S [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $out]
}
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    set shapes [wire_shapes $net]
    foreach box [patch_boxes [$net getWire]] {
        lassign $box layer x1 y1 x2 y2
        lappend shapes [list S [$layer getName] $x1 $y1 $x2 $y2]
    }
    set shapes [lsort $shapes]
    set src [$scratch_block findNet [$net getName]]
    if {$src eq "NULL" || ![$src isSpecial]} {
        error "clock net [$net getName] was not held in the scratch database"
    }
    if {[special_shapes $src] ne $shapes} {
        error "held wire of clock net [$net getName] differs from its wire here"
    }
    incr held
}
puts "Clock nets keeping their wires, each equal to its held shapes: $held"
if {!$held} {
    error "no clock net kept its wire"
}

# Antennas: repair would need a route in this session, which moves the
# clock wires again, so a violation stops the stage
if {[check_antennas]} {
    error "antenna violations on the spliced wires"
}

foreach net [$block getNets] {
    set property [odb::dbBoolProperty_find $net eco_changed]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
}
save_checkpoint $target

# ============================================================================
# Checks
# ============================================================================

# The router's markers, read again: the spliced database holds exactly the
# shapes that the router left with none (signal wires copied and compared,
# clock wires compared with their held shapes)
set markers [count_markers $drc_report]
puts "Router markers: $markers"
if {$markers} {
    error "$markers routing violations, listed in $drc_report"
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "Unrouted nets: [llength $unrouted]"
if {[llength $unrouted]} {
    error "[llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
}

# Parasitics of the routed result
# The kit has one set of extraction rules, so one extraction serves both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/$target.spef
write_spef $build_dir/$target.spef
if {![file exists $build_dir/$target.spef]} {
    error "extraction gave no parasitics"
}

set handle [open $build_dir/$target.json w]
puts $handle [format {{"nets_rerouted": %d, "clock_nets_held": %d, "wires_copied": %d, "router_markers": %d}} \
    [llength $names] $held $copied $markers]
close $handle
