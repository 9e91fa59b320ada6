# ============================================================================
# eco_split.tcl  Load split of nets over the slew limit
# ============================================================================

source [file dirname [info script]]/session.tcl

# A net whose pins read over 90% of the kit's 320 ps slew limit on the
# extracted wires gets two new buffers, each driving the loads of one half
# of the net, and only the nets so changed are routed again. The repair of
# the ECO passes buffers on estimated wires, and two scan-enable nets that
# it left at 15% under the limit read 7% over it once routed.
set slew_check  288
set slew_limit  320
set split_cell  BUFx16f_ASAP7_75t_R

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/8_eco_swap.odb
set_dont_use $dont_use_cells
set_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/8_eco.spef
}

# The scan enable is left free, so that its nets carry slews
set ::clock_tree_built 1
read_mode_constraints wide 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    return [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
}

# ============================================================================
# Changed nets
# ============================================================================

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

# ============================================================================
# Split
# ============================================================================

set nets {}
foreach {line pin} [slew_violators $slew_check] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin_object]]
    if {$net ni $nets} {
        lappend nets $net
    }
}
puts "Nets over $slew_check ps: [llength $nets]"
if {[llength $nets] == 0} {
    save_checkpoint 8_eco_split
    exit
}

set cells_before [cell_state]
set nets_before  [net_pins]
if {![grt::have_routes]} {
    error "8_eco_swap holds no global routes"
}
est::set_parasitics_src placement
global_route -start_incremental

# Loads are sorted along the longer side of their box and cut in two
set index 0
foreach name $nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            # The database escapes the brackets of bus names, the timer does not
            set pin [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend loads [list $pin $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
        while {[$block findInst eco_split_buffer_$index] ne "NULL"} {
            incr index
        }
        set pins [get_pins [lmap load $group {lindex $load 0}]]
        if {[llength $pins] != [llength $group]} {
            error "net $name: [llength $pins] of [llength $group] load pins found"
        }
        insert_buffer -buffer_cell $split_cell -load_pins $pins \
            -buffer_name eco_split_buffer_$index -net_name eco_split_net_$index -location [list $x $y]
        puts [format "Net %s: %d loads on eco_split_buffer_%d at (%.2f, %.2f) um" $name [llength $group] $index $x $y]
        incr index
    }
}

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets that are new, whose pins changed, or that touch a new or moved cell
set changed_cells [dict create]
dict for {name state} [cell_state] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set changed_nets {}
dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [file dirname $pin]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend changed_nets $name
    }
}
puts "Cells new or moved: [dict size $changed_cells]"
puts "Nets to reroute: [llength $changed_nets]"
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================

foreach name $changed_nets {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
        error "changed net $name has no global route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# A pin without an access point (DRT-1231) can stop the router on nets that
# were not changed; their wires go too, and the router runs once more.
set drc_report $build_dir/8_eco_split_drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231} "$message $log"]} {
        error "detailed route: $message"
    }
    foreach {line pin} [regexp -all -inline -line {DRT-1231.*?([^ ]+/[^ ]+)\s*\.?$} "$log\n$message"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $drc_report -verbose 1
}
if {[check_antennas]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $drc_report -verbose 1
    if {[check_antennas]} {
        error "antenna violations remain after repair"
    }
}

# ============================================================================
# Checks
# ============================================================================

set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Router markers: $markers"
if {$markers} {
    error "$markers routing violations, listed in $drc_report"
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted nets without wires"
}
utl::teeStringBegin
catch {check_placement -verbose}
if {[regexp {\[(WARNING|ERROR) DPL} [utl::teeStringEnd]]} {
    error "placement is not legal"
}
save_checkpoint 8_eco_split

# The slews on a fresh extraction of the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build_dir/8_eco_split.spef
write_spef $build_dir/8_eco_split.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/8_eco_split.spef
}
set over [llength [slew_violators $slew_limit]]
puts [format "After split: %d pins over %d ps, setup SS %.1f ps, hold FF %.1f ps" $over $slew_limit \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
if {$over} {
    error "$over pins still over $slew_limit ps"
}
