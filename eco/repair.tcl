# ============================================================================
# repair.tcl  Timing repair of one mode on the ECO database
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl

set mode $::env(PASS)
if {$mode ni {wide narrow shift}} {
    error "PASS must be wide, narrow or shift, not $mode"
}
set source [dict get {wide 4_route narrow 5_wide shift 5_narrow} $mode]

# Margins: setup a few picoseconds over zero at SS, as in the 1.0 flow.
# Hold at FF must stay 8 ps over zero at sign-off, for what flat timing at a
# top loses; repair aims 2 ps higher, since it times the nets it buffers on
# estimated wires.
set setup_margin 5
set hold_margin  10

# ============================================================================
# Views, parasitics, then constraints
# ============================================================================

# The extracted parasitics are read before the mode's constraints, so that
# the port budgets take their reference register on extracted wires, as
# sign-off does. Read the other way round, scan_in[9] read 7.5 ps more hold
# at FF in the 1.0 flow than in sign-off.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/$source.odb
set_dont_use $dont_use_cells
set_parasitics
set spef $build_dir/$source.spef
if {![file readable $spef]} {
    error "no parasitics $spef"
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_mode_constraints $mode 1
proc hold_scan_enable {} {
    global mode
    if {$mode ne "shift"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
hold_scan_enable
set block [ord::get_db_block]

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

report_corners "Before repair, mode $mode,"
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded

# ============================================================================
# 1.0 cells
# ============================================================================

# Repair may buffer the nets of 1.0 cells but never resize, move or remove
# one; the check after legalization stops the pass if it did. Marking them
# do-not-touch is no help, since the resizer then refuses a buffer ahead of
# any of their pins (RSZ-3006).
set base_names [dict create]
set handle [open $build_dir/base_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set base_names $name 1
}
close $handle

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

set cells_before [cell_state]
set nets_before  [net_pins]

# ============================================================================
# Repair
# ============================================================================

# Repaired nets take placement estimates; the others keep their extracted
# wires. The incremental global route runs around the repair, so that the
# nets it adds get routes of their own.
if {![grt::have_routes]} {
    error "$source holds no global routes"
}
est::set_parasitics_src placement
global_route -start_incremental

# Slew and capacitance: the 1.0 nets met the 1.0 flow's 15% slew margin, so
# only a net over the limits themselves is repaired, to keep the resizer
# away from the 1.0 drivers
if {$mode ne "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Nets over the slew or capacitance limit: $over"
if {$over} {
    repair_design -verbose
}
hold_scan_enable

# Setup at SS: the new cones are sized first; 1.0 cells are held
# do-not-touch for this repair alone
lassign [corner_figures SS] setup
if {$setup < $setup_margin} {
    set protected {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_names [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend protected $inst
        }
    }
    catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup,swap" -verbose} message
    puts "Setup repair: $message"
    foreach inst $protected {
        $inst setDoNotTouch 0
    }
}

# Hold at FF on every path, port paths included
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose

# Hold endpoints that repair left: a buffer of their own where setup allows
proc mend_hold {margin} {
    global buffer_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
    set index 0
    foreach path_end $ends {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            puts "Hold endpoint $name left: not a cell pin"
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
        if {[catch {insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $name] \
            -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]} message]} {
            puts "Hold endpoint $name left: $message"
            continue
        }
        puts "Hold endpoint $name: buffer eco_hold_buffer_$index"
        incr index
    }
}
lassign [corner_figures FF] setup tns hold
if {$hold < $hold_margin} {
    mend_hold $hold_margin
}

# ============================================================================
# Legalization
# ============================================================================

# Only the cells that repair added or resized may move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# ============================================================================
# Changed nets
# ============================================================================

# A net counts as changed when it is new, when its pins differ, or when one
# of its cells is new, resized or moved
set cells_after [cell_state]
set changed_cells [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
        if {[dict exists $base_names $name]} {
            error "1.0 cell $name changed in the repair"
        }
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
    set net [$block findNet $name]
    if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_changed 1
        incr marked
    }
}
puts "Cells new, resized or moved: [dict size $changed_cells]"
puts "Nets marked for rerouting: $marked"

global_route -end_incremental -congestion_report_file $build_dir/5_${mode}_congestion.rpt
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        error "changed net [$net getName] has no global route"
    }
}

report_corners "After repair, mode $mode, old wires,"
check_constrained

utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement after repair is not legal"
}
save_checkpoint 5_$mode

# The next pass reads the parasitics of this one
if {$mode ne "shift"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete -force $build_dir/5_$mode.spef
    write_spef $build_dir/5_$mode.spef
    if {![file exists $build_dir/5_$mode.spef]} {
        error "extraction gave no parasitics"
    }
}
