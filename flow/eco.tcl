# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/session.tcl

# Each pass runs in a session of its own, since the constraints can be read
# only once a session and before any parasitics. The extract pass writes the
# parasitics of the routed database; the wide and narrow passes
# repair their mode on extracted wires and legalize; the route pass reroutes
# every net they changed and checks the result; each check pass times one
# mode at both corners on a fresh extraction of the rerouted database.
set pass $::env(PASS)
if {$pass ni {extract wide narrow route check}} {
    error "PASS must be extract, wide, narrow, route or check, not $pass"
}

# Threads
# Eight by default, as in every stage; fewer where the machine is shared.
if {[info exists ::env(ECO_THREADS)]} {
    set_thread_count $::env(ECO_THREADS)
}

# Margins
# Setup is repaired to a few picoseconds above zero at SS, for the small
# difference between this extraction and sign-off's. Hold at FF keeps 6 ps
# more, since flat timing at a top has read hold inside a block 4 to 6 ps
# worse than the block alone.
set setup_margin 5
set hold_margin  8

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

proc corner_figures {corner} {
    set scene [sta::find_scene $corner]
    return [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

proc report_corners {title} {
    foreach corner {SS FF} {
        lassign [corner_figures $corner] setup tns hold
        puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $title $corner $setup $tns $hold]
    }
}

# Extraction
# The kit has one set of extraction rules, so one extraction serves both
# corners.
proc extract_to {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "extraction gave no parasitics"
    }
}

# Parasitics before the constraints, so that the port budgets take their
# reference register on the extracted wires, as sign-off does
proc open_mode {name mode spef {free_scan_enable 0}} {
    open_corners $name
    set_parasitics
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_mode_constraints $mode $free_scan_enable
}

proc check_placement_legal {} {
    utl::teeStringBegin
    catch {check_placement -verbose}
    set placement_faults [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
        error "placement is not legal"
    }
}

# Signal nets with two pins or more and no wire, and the placement
proc check_routed_database {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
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
    check_placement_legal
}

# ============================================================================
# Changed nets
# ============================================================================

# A net counts as changed when it is new, when its pins differ, or when one
# of its cells is new, resized or moved. The mark is kept in the database as
# a property, so that the route pass reroutes the changes of both modes.
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc mark_changed_nets {cells_before nets_before} {
    set cells_after [cell_state]
    set changed_cells [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set changed_cells $name 1
        }
    }
    set marked 0
    dict for {name pins} [net_pins] {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $changed_cells [file dirname $pin]]} {
                    set changed 1
                    break
                }
            }
        }
        if {!$changed} continue
        set net [[ord::get_db_block] findNet $name]
        if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
            odb::dbBoolProperty_create $net eco_changed 1
            incr marked
        }
    }
    puts "Cells new, resized or moved: [dict size $changed_cells]"
    puts "Nets marked for rerouting: $marked"
}

# ============================================================================
# Hold endpoints left by repair
# ============================================================================

# repair_timing -hold can leave a few endpoints (RSZ-0064). Each one still
# under zero at FF gets a buffer of its own ahead of it, where its setup
# slack allows one.
proc mend_hold {} {
    global buffer_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
    set index 0
    foreach path_end $ends {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} {
            puts "Hold endpoint $name left: not a repairable cell pin"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < 40} {
            puts [format "Hold endpoint %s left: setup slack %.1f ps" $name $setup]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        while {[$block findInst eco_hold_buffer_$index] ne "NULL"} {
            incr index
        }
        insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $name] \
            -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts "Hold endpoint $name: buffer eco_hold_buffer_$index"
        incr index
    }
}

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move.
# Cells that find no site within the default reach of 27 um get a wider one.
proc legalize_changes {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement}]} {
        detailed_placement -max_displacement {80 40}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Repair in one mode
# ============================================================================

if {$pass in {wide narrow}} {

set mode $pass
set source [expr {$mode eq "wide" ? "8_route" : "8_eco_wide"}]

# The parasitics come from the pass before; each pass extracts only after
# its checkpoint.
# scan_en is left free, so that repair_design sees its nets, and held low
# again before the timing repair
open_mode $source $mode $build_dir/$source.spef 1
set_case_analysis 0 [get_ports scan_en]

report_corners "Before repair, mode $mode,"

# A mode that meets both margins after the pass before keeps the database
# as it is. The nets that the wide pass adds have no global route yet, and
# the router then reports none for the whole database.
lassign [corner_figures SS] setup_ss
lassign [corner_figures FF] setup_ff tns_ff hold_ff
if {$mode ne "wide" && $setup_ss >= $setup_margin && $hold_ff >= $hold_margin} {
    puts "Mode $mode meets its margins: no repair"
    save_checkpoint 8_eco_$mode
    exit
}

# The global router loads the routes of the database on its first query.
# A cell swapped before that crashes its database callback (signal 11 in
# addDirtyNet).
if {![grt::have_routes]} {
    error "$source holds no global routes"
}

set cells_before [cell_state]
set nets_before  [net_pins]

# Nets that repair changes take placement estimates; the others keep their
# extracted wires. Estimates from the global routes stop the repair on the
# routed database (RSZ-0074), since those no longer match every net's pins.
# The incremental global route runs around the repair, so that the nets it
# adds get routes of their own.
est::set_parasitics_src placement
global_route -start_incremental

# Fill comes after this stage, so the routed database holds none
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        error "filler [$inst getName] in $source"
    }
}

# Slew, capacitance and fanout on the extracted wires: gates that drive
# long routed wires broke the slew limit that the estimates had met (seven
# nets on route-third's database, mended with eight buffers). The scan
# enable nets count too: held by case analysis, they were passed over, and
# 26 of their pins read 0.327 ns at FF against 0.32 in sign-off. Repair
# judges the nets it buffers on estimated wires: a scan enable net that it
# rebuffered to the 5% margin read 0.330 ns once routed, 9% over its
# estimate, so the margin is 15%.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -verbose
set_case_analysis 0 [get_ports scan_en]

# Setup at SS, by sizing first and only then with new buffers. Buffer
# removal is left out: its slew estimate reads the global routes, which
# crashed on the routed database (signal 11 in getPinGridPositions).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup,swap" -verbose
lassign [corner_figures SS] setup
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}

# Hold at FF; repair_timing keeps setup unless told otherwise
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
lassign [corner_figures FF] setup tns hold
if {$hold < 0} {
    mend_hold
}

legalize_changes $cells_before
mark_changed_nets $cells_before $nets_before
global_route -end_incremental -congestion_report_file $build_dir/8_eco_${mode}_congestion.rpt
foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL" && ![llength [$net getGuides]]} {
        error "changed net [$net getName] has no global route"
    }
}

report_corners "After repair, mode $mode, old wires,"
check_constrained
save_checkpoint 8_eco_$mode
check_placement_legal
if {$mode eq "wide"} {
    extract_to $build_dir/8_eco_wide.spef
}
exit
}

# ============================================================================
# Parasitics of the routed database
# ============================================================================

if {$pass eq "extract"} {
open_corners 8_route
set_parasitics
extract_to $build_dir/8_route.spef
exit
}

# ============================================================================
# Route
# ============================================================================

if {$pass eq "route"} {

open_corners 8_eco_narrow
set_parasitics
set block [ord::get_db_block]

# Every net but those marked has its global route from the routed database
set missing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} continue
    if {![llength [$net getGuides]]} {
        incr missing
    }
}
if {$missing} {
    error "$missing unchanged nets of 8_eco_narrow have no global route"
}

# The changed nets, globally routed in their repair pass, lose their wires
set rerouted 0
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} continue
    if {![llength [$net getGuides]]} {
        error "changed net [$net getName] has no global route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Nets to reroute: $rerouted"

# An illegal placement stops the pass before the long route
check_placement_legal

# A pin without an access point (DRT-1231) can stop the router on nets that
# were not changed; their wires go too, and the router runs once more.
set drc_report $build_dir/8_eco_drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231} "$message $log"]} {
        error "detailed route: $message"
    }
    set cleared 0
    foreach {line pin} [regexp -all -inline -line {DRT-1231.*?([^ ]+/[^ ]+)\s*\.?$} "$log\n$message"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "Nets cleared after DRT-1231: $cleared"
    detailed_route -output_drc $drc_report -verbose 1
}

# Antennas once more, on the new wires
if {[check_antennas]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $drc_report -verbose 1
    if {[check_antennas]} {
        error "antenna violations remain after repair"
    }
}

foreach net [$block getNets] {
    set property [odb::dbBoolProperty_find $net eco_changed]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
}
save_checkpoint 8_eco

# ============================================================================
# Checks
# ============================================================================

# Router markers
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

check_routed_database
extract_to $build_dir/8_eco.spef
exit
}

# ============================================================================
# Timing of one mode after the repair
# ============================================================================

set mode $::env(MODE)
open_mode 8_eco $mode $build_dir/8_eco.spef
check_routed_database

set figures [list mode $mode]
foreach corner {SS FF} {
    lassign [corner_figures $corner] setup tns hold
    puts [format "After ECO %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
    lappend figures ${corner}_wns_ps $setup ${corner}_tns_ps $tns ${corner}_hold_ps $hold
}

set handle [open $build_dir/8_eco_$mode.json w]
set fields {}
foreach {key value} $figures {
    lappend fields [expr {$key eq "mode" ? "\"$key\": \"$value\"" : [format {"%s": %.1f} $key $value]}]
}
puts $handle "{[join $fields {, }]}"
close $handle

check_constrained
