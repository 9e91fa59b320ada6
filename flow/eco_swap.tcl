# ============================================================================
# eco_swap.tcl  Threshold swaps on the last setup misses
# ============================================================================

source [file dirname [info script]]/session.tcl

# Setup misses left after the reroute get faster threshold twins of the
# cells on their paths. A twin has the footprint and pins of its cell, so
# every wire and the extraction of the routed database stay valid and no
# net is routed again. Repair on estimated wires cannot serve here, since it
# judged the nets it changed on placement estimates and so overrated them.
set setup_margin 5
set hold_margin  8
set mode wide

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/8_eco.odb
set_dont_use $dont_use_cells
set_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
read_mode_constraints $mode

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc report_state {title} {
    puts [format "%s: setup SS %.1f ps, hold FF %.1f ps" $title [worst SS max] [worst FF min]]
}

# The faster twin of a logic cell, if the kit has one that may be used
proc faster_twin {inst} {
    global dont_use_cells
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ""
    }
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
        return ""
    }
    set twin ${stem}SL
    foreach pattern $dont_use_cells {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

report_state "Before swaps"
set hold_before [worst FF min]
set block [ord::get_db_block]
set swapped {}

# Each round swaps every logic cell on the worst path to each missing
# endpoint, then times again
for {set round 1} {$round <= 5} {incr round} {
    if {[worst SS max] >= $setup_margin} {
        break
    }
    set paths [find_timing_paths -path_delay max -scenes [sta::find_scene SS] \
        -group_path_count 100 -endpoint_path_count 1 -slack_max [sta::time_ui_sta $setup_margin]]
    set count 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            set twin [faster_twin $inst]
            if {$twin eq ""} continue
            dict set swapped [$inst getName] [list [[$inst getMaster] getName] $twin]
            replace_cell [$inst getName] $twin
            incr count
        }
    }
    report_state "Round $round, $count cells swapped"
    if {$count == 0} {
        break
    }
}

dict for {name masters} $swapped {
    puts "Swapped $name: [join $masters { to }]"
}
puts "Cells swapped: [dict size $swapped]"

# Faster cells shorten hold paths as well
if {[worst FF min] < min($hold_before, $hold_margin)} {
    error [format "hold at FF fell to %.1f ps" [worst FF min]]
}
if {[worst SS max] < 0} {
    error [format "setup at SS is still %.1f ps" [worst SS max]]
}

# The wires are those of the routed database
if {[llength [dict keys $swapped]] > 0} {
    foreach name [dict keys $swapped] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
                error "net [$net getName] of $name has no wire"
            }
        }
    }
}

save_checkpoint 8_eco_swap
