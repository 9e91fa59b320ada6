# ============================================================================
# route.tcl  Incremental routing of the nets that the ECO touched
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl
source [file dirname [info script]]/wires.tcl

# SOURCE and TARGET name the checkpoints in the ECO folder
set source $::env(SOURCE)
set target $::env(TARGET)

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

# ============================================================================
# Clock wires fixed
# ============================================================================

# With CLOCK_WIRES=fixed (ECO_ROUTE=fixed) every clock net's wire is made
# FIXED before the routes: the detailed router reads such a net as fixed and
# never rips it up, while its patches stay patches of a regular wire. After
# the routes each clock wire is made ROUTED again and must equal, entry by
# entry, the wire it had before. CLOCK_FAULT=unfixed leaves the clock wires
# ROUTED, so that the comparison is seen to fail where the router moves one.
set fix_clocks [expr {[info exists ::env(CLOCK_WIRES)] && $::env(CLOCK_WIRES) eq "fixed"}]
set fixed_clocks {}
if {$fix_clocks} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} {
            error "clock net [$net getName] is marked for rerouting; the ECO changes no clock net"
        }
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                error "clock net [$net getName] has no wire to fix"
            }
            continue
        }
        set clock_entries([$net getName]) [wire_entries $net]
        if {!([info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "unfixed")} {
            wire_retype $net FIXED
        }
        lappend fixed_clocks $net
    }
    puts "Clock nets fixed: [llength $fixed_clocks]"
    if {![llength $fixed_clocks]} {
        error "no clock net fixed"
    }
}

# ============================================================================
# Global routes
# ============================================================================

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

# ============================================================================
# Detailed routes
# ============================================================================

utl::teeStringBegin
catch {check_placement -verbose}
set placement_faults [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) DPL} $placement_faults]} {
    error "placement of $source is not legal"
}

# A pin without an access point (DRT-1231) can stop the router on nets that
# were not changed; their wires go too, and the router runs once more.
set drc_report $build_dir/${target}_drc.rpt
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
        if {[lsearch -exact $fixed_clocks [$iterm getNet]] >= 0} {
            error "pin $pin of fixed clock net [[$iterm getNet] getName] has no access point"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "Nets cleared after DRT-1231: $cleared"
    detailed_route -output_drc $drc_report -verbose 1
}

# Antennas on the new wires
if {[check_antennas]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $drc_report -verbose 1
    if {[check_antennas]} {
        error "antenna violations remain after repair"
    }
}

# Clock wires ROUTED again, each equal to its wire before the routes
set moved {}
foreach net $fixed_clocks {
    wire_retype $net ROUTED
    if {[wire_entries $net] ne $clock_entries([$net getName])} {
        lappend moved [$net getName]
    }
}
if {$fix_clocks} {
    puts "Clock nets with their wires unchanged: [expr {[llength $fixed_clocks] - [llength $moved]}] of [llength $fixed_clocks]"
    if {[llength $moved]} {
        error "[llength $moved] clock wires changed by the route, first [lrange $moved 0 9]"
    }
}

foreach net $marked {
    set property [odb::dbBoolProperty_find $net eco_changed]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
}
save_checkpoint $target

# ============================================================================
# Checks
# ============================================================================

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
if {$fix_clocks} {
    puts $handle [format {{"nets_rerouted": %d, "clock_nets_fixed": %d, "router_markers": %d}} [llength $marked] [llength $fixed_clocks] $markers]
} else {
    puts $handle [format {{"nets_rerouted": %d, "router_markers": %d}} [llength $marked] $markers]
}
close $handle
