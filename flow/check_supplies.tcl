# ============================================================================
# check_supplies.tcl  Stops the flow on an unconnected supply pin
# ============================================================================

# Every supply pin of every instance must be on its net, every M4 bar of a
# macro supply pin must have a via from the grid, and each net must pass
# the grid connectivity check.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }

    # Vias landing on the macro bars
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend faults "no $net_name net"
            continue
        }
        set landings {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                foreach inst $macros {
                    set box [$inst getBBox]
                    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        dict lappend landings [$inst getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        break
                    }
                }
            }
        }
        foreach inst $macros {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} continue
                set bars 0
                set bare 0
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer bar
                    if {[$layer getName] ne "M4"} continue
                    incr bars
                    set landed 0
                    foreach cut [expr {[dict exists $landings [$inst getName]] ? [dict get $landings [$inst getName]] : {}}] {
                        lassign $cut llx lly urx ury
                        if {$llx < [$bar xMax] && $urx > [$bar xMin] && $lly < [$bar yMax] && $ury > [$bar yMin]} {
                            set landed 1
                            break
                        }
                    }
                    if {!$landed} {
                        incr bare
                    }
                }
                if {!$bars || $bare} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: $bare of $bars bars without a via from the grid"
                }
            }
        }
    }

    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "$net: $message"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "Supply fault: $fault"
        }
        error "[llength $faults] supply faults"
    }
    puts "Supplies: every supply pin on its net and on the grid"
}

check_supplies
