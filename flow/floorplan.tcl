# ============================================================================
# floorplan.tcl  Outline, macro rows, pins, tracks and taps
# ============================================================================

source [file dirname [info script]]/session.tcl

read_physical_views
read_liberty_views
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc snap {value step {direction nearest}} {
    set units [expr {$value / $step}]
    switch $direction {
        down    { set units [expr {floor($units + 1e-9)}] }
        up      { set units [expr {ceil($units - 1e-9)}] }
        nearest { set units [expr {round($units)}] }
    }
    return [expr {$units * $step}]
}

# ============================================================================
# Outline
# ============================================================================

# Starting utilization counts the synthesized cells and the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was set at RTL freeze from the frozen netlist, at 53% starting
# utilization in a 3:2 die whose height is a multiple of two rows, and it
# stays for every later netlist (doc/spec.rst section 10.9). The core sits
# inside it by a margin of eight rows (2.16 um, the grid that rows and M4
# tracks share).
set site_width  0.054
set row_height  0.27
set common_grid 2.16
set die_width   221.13
set die_height  147.42
set margin      $common_grid
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts [format "Starting utilization: cells %.1f um2 + macros %.1f um2 over core %.1f um2 = %.2f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Tracks
# ============================================================================

# Layer pitches and offsets of the ASAP7 cells. M2 has seven tracks in each
# 0.27 um row, so its tracks repeat at the row height.
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

# ============================================================================
# Macro rows
# ============================================================================

# Stores by macro master and instance path, each group in name order
set store_patterns {
    rx   {fakeram_256x64  *rx_store*  2}
    wgt  {fakeram_256x64  *wgt_store* 1}
    eq   {fakeram7_128x64 *eq_store*  6}
    fwd  {fakeram7_256x32 *fwd_store* any}
    bwd  {fakeram7_256x32 *bwd_store* any}
    apr  {fakeram7_256x32 *apr_store* 4}
}
set found {}
dict for {store pattern} $store_patterns {
    lassign $pattern master path count
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {($count eq "any" && ![llength $names]) || ($count ne "any" && [llength $names] != $count)} {
        error "store $store: $master under $path matches [llength $names] macros, expected $count"
    }
    set found [concat $found $names]
    dict set stores $store [lsort -dictionary $names]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $found} {
        error "macro [$inst getName] belongs to no store"
    }
}

# Slots: one macro, or two 128x64 macros stacked
proc slot {args} {
    return $args
}

# The metric stores follow the trellis size: back-to-back pairs, and a
# lone last macro whose pins face the clock entry gap
proc pairs_of {names} {
    set pairs {}
    for {set index 0} {$index < [llength $names]} {incr index 2} {
        lappend pairs [lmap name [lrange $names $index [expr {$index + 1}]] {slot $name}]
    }
    return $pairs
}
set fwd [dict get $stores fwd]
set bwd [dict get $stores bwd]
if {[llength $fwd] != 2 * [llength $bwd]} {
    error "forward store has [llength $fwd] macros and backward store [llength $bwd], expected twice as many"
}
set eq [dict get $stores eq]
set rows [dict create \
    north [list \
        [list [slot [lindex [dict get $stores rx] 0]] [slot [lindex [dict get $stores rx] 1]]] \
        [list [slot [lindex [dict get $stores wgt] 0]] [slot {*}[lrange $eq 0 1]]] \
        [list [slot {*}[lrange $eq 2 3]] [slot {*}[lrange $eq 4 5]]]] \
    south_west [concat [pairs_of $fwd] [pairs_of $bwd]] \
    south_east [list \
        [lmap name [lrange [dict get $stores apr] 0 1] {slot $name}] \
        [lmap name [lrange [dict get $stores apr] 2 3] {slot $name}]]]

# Pairs stand back to back. In each pair the west macro is mirrored (MY), so
# both pin edges face the shared channel between them.
set edge_keepout 15.0
set channel      [snap 10.0 $site_width up]

# The 128x64 macro's first read-data pin lies 48 nm above its lower edge.
# Abutted on the macro below, its M4 access ran into that macro's
# obstruction (three spacing markers after routing), so stacked macros
# stand one common grid apart.
set stack_gap $common_grid
set placed {}

proc master_size {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc slot_width {slot} {
    return [lindex [master_size [lindex $slot 0]] 0]
}

proc row_width {pairs} {
    global channel
    set width 0.0
    foreach pair $pairs {
        set width [expr {$width + $channel}]
        foreach slot $pair {
            set width [expr {$width + [slot_width $slot]}]
        }
    }
    return $width
}

# Places a row of pairs from x west to east; top aligns the slots' upper
# edges at y, otherwise their lower edges sit at y.
proc place_row {pairs x y top} {
    global channel common_grid placed site_width stack_gap
    foreach pair $pairs {
        foreach slot $pair orientation {MY R0} {
            if {![llength $slot]} {
                continue
            }
            set x [snap $x $site_width up]
            set stack_height [expr {([llength $slot] - 1) * $stack_gap}]
            foreach name $slot {
                set stack_height [expr {$stack_height + [lindex [master_size $name] 1]}]
            }
            set slot_y [expr {$top ? [snap [expr {$y - $stack_height}] $common_grid down] : $y}]
            foreach name $slot {
                place_macro -macro_name $name -location [list $x $slot_y] -orientation $orientation -exact
                lappend placed $name
                set slot_y [expr {$slot_y + [lindex [master_size $name] 1] + $stack_gap}]
            }
            set x [expr {$x + [slot_width $slot] + ($orientation eq "MY" ? $channel : 0.0)}]
        }
    }
    return $x
}

# North row from the west keep-out, flush with the core's north edge
set west_x [snap [expr {$core_llx + $edge_keepout}] $common_grid up]
set east_limit [expr {$core_urx - $edge_keepout}]
set north_end [place_row [dict get $rows north] $west_x $core_ury 1]

# South row: metric stores west of the clock entry gap, which is centred
# on the die, and a priori stores east of it
set centre_x [expr {$die_width / 2.0}]
set clock_gap_width 19.44
set south_east_x [snap [expr {$centre_x + $clock_gap_width / 2}] $common_grid up]
set south_west_x [snap [expr {$centre_x - $clock_gap_width / 2 - [row_width [dict get $rows south_west]] - 0.5}] $common_grid down]
if {$south_west_x < $west_x} {
    error [format "south row starts at %.2f um, inside the west keep-out at %.2f um" $south_west_x $west_x]
}
set south_west_end [place_row [dict get $rows south_west] $south_west_x $core_lly 0]
set south_east_end [place_row [dict get $rows south_east] $south_east_x $core_lly 0]
set clock_gap [list $south_west_end $south_east_x]
set gap_half [expr {($south_east_x - $south_west_end) / 2.0}]

if {2 * $gap_half < 10.0} {
    error [format "clock entry gap %.2f um is under 10 um" [expr {2 * $gap_half}]]
}
foreach end [list $north_end $south_east_end] {
    if {$end > $east_limit + 1e-6} {
        error [format "macro row ends at %.2f um, inside the east keep-out at %.2f um" $end $east_limit]
    }
}
foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "Macro rows: north %.2f-%.2f um, south %.2f-%.2f um, clock gap %.2f-%.2f um" \
    $west_x $north_end $south_west_x $south_east_end {*}$clock_gap]

# ============================================================================
# Halos and channels
# ============================================================================

# Rows are cut one micron around every macro. The pin channels keep most of
# their area free for the hold buffers that the macro inputs need. The
# blockage stops short of the channel rows' end caps, which the placement
# check would otherwise count as outside the rows.
set halo 1.08
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu) + $site_width}]
set macro_boxes {}
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $macro_boxes {
    lassign $box llx lly urx ury
    foreach other $macro_boxes {
        lassign $other other_llx other_lly other_urx other_ury
        set gap [expr {($other_llx - $urx) / double($dbu)}]
        if {$gap > $channel - 0.01 && $gap < $channel + $site_width + 0.01 && $other_lly < $ury && $other_ury > $lly} {
            set bottom [expr {max($lly, $other_lly) / double($dbu)}]
            set top    [expr {min($ury, $other_ury) / double($dbu)}]
            set left  [expr {$urx / double($dbu) + $halo + $endcap_width}]
            set right [expr {$other_llx / double($dbu) - $halo - $endcap_width}]
            create_blockage -region [list $left $bottom $right $top] -max_density 40
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

# Pins are spread evenly over their span in bus order, each centred on a
# track of its layer.
proc spread_pins {names edge layer from to} {
    global die_width die_height
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0.12 [snap_track $layer $position]] }
            east  { set location [list [expr {$die_width - 0.12}] [snap_track $layer $position]] }
            south { set location [list [snap_track $layer $position] 0.12] }
        }
        if {$edge eq "south"} {
            set size {0.024 0.240}
        } else {
            set size {0.240 0.024}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc snap_track {layer position} {
    set offset 0.012
    set pitch 0.048
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc bus_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Clocks, mode, reset: the two rate clocks stand either side of the gap's
# centre, so that their branches to the rate mux are drawn alike.
set pin_step 1.2
foreach {name offset} [list \
    clk_wide   [expr {-0.5 * $pin_step}] \
    clk_narrow [expr {0.5 * $pin_step}] \
    clk_scan   [expr {1.5 * $pin_step}] \
    rate_sel   [expr {-1.5 * $pin_step}] \
    test_mode  [expr {2.5 * $pin_step}] \
    rst_n      [expr {-2.5 * $pin_step}] \
    scan_en    [expr {3.5 * $pin_step}]] {
    place_pin -pin_name $name -layer M5 -location [list [snap_track M5 [expr {$centre_x + $offset}]] 0.12] \
        -pin_size {0.024 0.240} -force_to_die_boundary -placed_status
}

# Scan: chain k starts and ends in the k-th sixteenth of the south edge,
# outside the clock entry pins
set chains 16
set span [expr {($die_width - 2 * $edge_keepout) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$edge_keepout + $chain * $span}]
    if {abs($from + 0.5 * $span - $centre_x) < 6.0} {
        set from [expr {$from + 0.5 * $span}]
    }
    spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] south M5 $from [expr {$from + 0.4 * $span}]
}

# Transform engine, west edge, north to south in the order of the data flow
set span_height [expr {($core_ury - $core_lly) / 3.0}]
set top $core_ury
foreach pattern {xf_spec_in_* xf_spec_out_* xf_time_*} {
    spread_pins [bus_bits $pattern] west M4 [expr {$top - $span_height}] $top
    set top [expr {$top - $span_height}]
}

# Decoder, east edge: extrinsics north, a priori values south
set half [expr {($core_ury - $core_lly) / 2.0}]
spread_pins [bus_bits dec_apr_*] east M4 $core_lly [expr {$core_lly + $half}]
spread_pins [bus_bits dec_ext_*] east M4 [expr {$core_lly + $half}] $core_ury

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}

# ============================================================================
# Taps
# ============================================================================

# Rows between the north macros and the core's north edge are cut before
# the taps go in, over the channels between those macros too. Cells in that
# strip sat apart from their logic and took the latest clock leaf, while a
# blockage there clashed with the taps (DPL-0004).
set strips {}
set north_boxes {}
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    set north_gap [expr {($core_ury - [$box yMax] / double($dbu))}]
    if {$north_gap > 1e-6 && $north_gap < $edge_keepout} {
        lappend strips [list [expr {[$box xMin] - [to_dbu $halo]}] [$box yMax] \
            [expr {[$box xMax] + [to_dbu $halo]}] [to_dbu $core_ury]]
        lappend north_boxes [list [$box xMin] [$box yMax] [$box xMax]]
    }
}
set north_boxes [lsort -integer -index 0 $north_boxes]
foreach west [lrange $north_boxes 0 end-1] east [lrange $north_boxes 1 end] {
    lassign $west -> west_top west_urx
    lassign $east east_llx east_top
    if {$east_llx - $west_urx >= [to_dbu $edge_keepout]} continue
    set top [expr {max($west_top, $east_top) / double($dbu)}]
    set cap_lly [snap [expr {$top - $core_lly}] $row_height up]
    lappend strips [list $west_urx [to_dbu [expr {$core_lly + $cap_lly}]] $east_llx [to_dbu $core_ury]]
}
set site_dbu [to_dbu $site_width]
set cut_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach strip $strips {
        lassign $strip llx lly urx ury
        if {[$row_box yMin] >= $ury || [$row_box yMax] <= $lly} continue
        set kept {}
        foreach span $spans {
            lassign $span from to
            if {$urx <= $from || $llx >= $to} {
                lappend kept $span
                continue
            }
            set left_end    [expr {$from + (($llx - $from) / $site_dbu) * $site_dbu}]
            set right_start [expr {$from + (($urx - $from + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            if {$left_end > $from} { lappend kept [list $from $left_end] }
            if {$right_start < $to} { lappend kept [list $right_start $to] }
        }
        set spans $kept
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$row_box xMin] [$row_box xMax]]} continue
    lassign [$row getOrigin] origin_x origin_y
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        lassign $span from to
        if {($to - $from) / double($dbu) < 1.0} continue
        odb::dbRow_create $block ${name}_strip_$part $site $from $origin_y $orient HORIZONTAL \
            [expr {($to - $from) / $site_dbu}] $site_dbu
        incr part
    }
    incr cut_rows
}
puts "Rows cut over the north strip: $cut_rows"

# Each strip also gets a hard blockage. Global placement still leaves a few
# cells over it, within its overflow target, which legalization moves out.
foreach strip $strips {
    create_blockage -region [lmap value $strip {expr {$value / double($dbu)}}]
}
puts "Strip blockages: [llength $strips]"

# Supplies are joined before the kit cells are marked, since the global
# connection skips cells marked do-not-touch.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set kit_cells [protect_kit_cells]

# Taps every 25 um keep each cell within the kit's 30 um of one. Short rows
# in the pin channels get taps too.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 1.0

# ============================================================================
# Clock entry
# ============================================================================

# The two muxes, their synchronizers and the source-domain reset
# synchronizers are placed by hand in the clock entry gap, just inside the
# clock pins, rate mux first, and fixed there. Each takes the next free
# sites of the lowest rows, from the centre of the gap eastwards.
set entry_cells {}
foreach part {rate_mux wide_reset narrow_reset scan_reset test_mux} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_clock_switch.u_$part.*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    lappend entry_cells {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}
set entry_llx [to_dbu [expr {$centre_x - 4.0}]]
set entry_urx [to_dbu [expr {[lindex $clock_gap 1] - $halo}]]
set entry_rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set box [$row getBBox]
    if {[$box xMin] <= $entry_llx && [$box xMax] >= $entry_urx} {
        lappend entry_rows [list [lindex $origin 1] $row]
    }
}
set entry_rows [lsort -integer -index 0 $entry_rows]
foreach entry $entry_rows {
    if {![llength $entry_cells]} break
    lassign $entry row_y row
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > $entry_llx && [$box xMin] < $entry_urx} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set x [expr {[$row_box xMin] + (($entry_llx - [$row_box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    while {[llength $entry_cells]} {
        set inst [lindex $entry_cells 0]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $entry_urx} break
        set clash 0
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clash [lindex $span 1]
            }
        }
        if {$clash} {
            set x [expr {[$row_box xMin] + (($clash - [$row_box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set entry_cells [lrange $entry_cells 1 end]
    }
}
if {[llength $entry_cells]} {
    error "[llength $entry_cells] clock entry cells found no site in the gap"
}

# ============================================================================
# Checks and checkpoint
# ============================================================================

source $flow_dir/check_macros.tcl
puts "Kit cells kept as instantiated: $kit_cells"

set handle [open $build_dir/floorplan.json w]
puts $handle [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_area_um2": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "clock_gap_um": [%.3f, %.3f]}} \
    $cell_area $macro_area $core_area $die_width $die_height {*}$clock_gap]
close $handle

save_checkpoint 2_floorplan
