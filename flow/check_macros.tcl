# ============================================================================
# check_macros.tcl  Stops the flow on an illegal macro placement
# ============================================================================

# Every macro must be placed and fixed, flipped but never turned, inside the
# core, clear of every other macro, on the row and site grid, and with each
# signal pin centred on a track of its layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set rows  [$block getRows]
    set site_width  [[[lindex $rows 0] getSite] getWidth]
    set row_height  [[[lindex $rows 0] getSite] getHeight]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        lappend faults "no macro in the design"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name is off the site grid at ([$box xMin] [$box yMin])"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] <= $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer pin_box
                set grid  [$block findTrackGrid $layer]
                if {$grid eq "NULL"} {
                    lappend faults "$name: [$layer getName] has no tracks"
                    break
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {[lsearch -exact -integer $tracks $centre] < 0} {
                    lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                }
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "Illegal macro: $fault"
        }
        error "[llength $faults] macro placement faults"
    }
    puts "Macros: [llength $macros] placed legally"
}

check_macros
