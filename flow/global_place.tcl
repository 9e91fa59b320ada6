# ============================================================================
# global_place.tcl  Timing-driven global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/session.tcl

open_checkpoint 4_pdn
set_parasitics
read_mode_constraints wide
set block [ord::get_db_block]

# ============================================================================
# Placement
# ============================================================================

# The wide mode is the critical one, and its constraints are read as signed
# off. With scan_en left free, its unbuffered net to every scan flop set the
# worst slack, took the net weights and most of the run time.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# The scan flops are dealt into 16 chains of equal length by position: each
# chain takes one strip of the die from west to east, runs north through the
# strip's western half and back south through its eastern half, and so
# starts and ends near its own pins on the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes the cells that drive a net with no load and no port, and so on
# up through their inputs
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set chains 16
if {[llength $flops] < 2 * $chains} {
    error "only [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $chain are missing"
    }
    set net [$scan_in getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties the scan outputs low until the chains exist, through a
    # tie cell and the buffer that synthesis puts before each output port
    set tie_net [$scan_out getNet]
    $scan_out connect $net
    remove_dead_drivers $tie_net
    lappend lengths [llength $order]
}
puts "Scan chains: $chains, lengths [lsort -integer -unique $lengths], $total flops"

# ============================================================================
# Checkpoint
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_checkpoint 5_global_place
