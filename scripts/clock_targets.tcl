# ============================================================================
# clock_targets.tcl  Insertion delay, skew and branch mismatch at SS
# ============================================================================
#
# Usage: CLOCK_DB=build/flint_det/7_cts.odb openroad -no_init -exit scripts/clock_targets.tcl
# A routed database is extracted; a placed one takes the flow's wire
# estimates, with the clock on M5.

set limit_insertion_ps 350.0
set limit_skew_ps      80.0
set limit_branch_ps    20.0
set late_derate        1.05

set failures 0
proc verdict {name passed text} {
    global failures
    puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr failures
    }
}

proc give_up {message} {
    puts "FAIL  $message"
    exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    give_up "no readable database in CLOCK_DB"
}
source [file join [file dirname [info script]] .. flow platform.tcl]

# ============================================================================
# Views and parasitics
# ============================================================================

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
if {[catch {read_db $::env(CLOCK_DB)} message]} {
    give_up "cannot read $::env(CLOCK_DB): $message"
}
set block [ord::get_db_block]
set_thread_count $thread_count

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The timer sees extracted wires only through a SPEF file
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_handle [file tempfile spef_path clock_targets.spef]
    close $spef_handle
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set source "extracted wires"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates, clock wires on M5"
}

# ============================================================================
# Clocks
# ============================================================================

# The three sources are timed together and without case analysis: each
# register clock pin then carries one arrival for each source, through
# the muxes that the source passes.
set sources {clk_wide 1250 clk_narrow 2000 clk_scan 10000}
foreach {name period} $sources {
    if {[llength [get_ports -quiet $name]] != 1} {
        give_up "no port $name"
    }
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_wide clk_narrow clk_scan}]
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -late -net_delay  $late_derate
sta::worst_slack_cmd max

# ============================================================================
# Sinks of the core clock
# ============================================================================

# Every input pin reached from the test mux output through buffers and
# inverters is a sink. Buffers whose output is open are the tree
# builder's dummy loads and are left out.
set core_or [$block findInst u_clock_switch.u_test_mux.u_or.u_or]
if {$core_or eq "NULL"} {
    give_up "no test mux output gate u_clock_switch.u_test_mux.u_or.u_or"
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

set sinks {}
set others {}
set pending [list [[$core_or findITerm Y] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set macro_count 0
set macros_reached 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
set registers_reached 0
set strays {}
set macro_sinks {}
foreach name $sinks {
    if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
        incr macros_reached
        lappend macro_sinks $name
    } elseif {[dict exists $register_pins [get_full_name [get_pins $name]]]} {
        incr registers_reached
    } else {
        lappend strays $name
    }
}
puts "Parasitics: $source"
puts "Core clock sinks: $registers_reached register clock pins, $macros_reached of $macro_count macro clock pins"
if {![llength $sinks]} {
    give_up "the test mux output reaches no sink"
}
verdict "macro clock pins" [expr {$macros_reached == $macro_count && $macro_count > 0}] \
    "$macros_reached of $macro_count on the register tree"
verdict "other sinks" [expr {![llength $strays]}] \
    "[llength $strays] pins that are neither register nor macro clock pins [lrange $strays 0 4]"

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of the rising edge of a source clock at a pin, in ps, or an
# empty string where that clock does not arrive
proc arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
        if {$name ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

foreach {clock mode} {clk_wide wide clk_narrow narrow} {
    set times {}
    set missing {}
    set latest_sink ""
    foreach name $sinks {
        set time [arrival $name $clock]
        if {$time eq ""} {
            lappend missing $name
        } else {
            lappend times $time
            if {$latest_sink eq "" || $time > $latest_time} {
                set latest_sink $name
                set latest_time $time
            }
        }
    }
    if {[llength $missing]} {
        verdict "arrivals $mode" 0 "$clock reaches no arrival at [llength $missing] sinks, e.g. [lindex $missing 0]"
        continue
    }
    set macro_times {}
    foreach name $macro_sinks {
        lappend macro_times [arrival $name $clock]
    }
    if {[llength $macro_times]} {
        puts [format "Macro clock pins, %s: %.1f to %.1f ps" $clock \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    if {$latest_sink ne ""} {
        set box [[$block findInst [file dirname $latest_sink]] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        puts [format "Latest leaf, %s: %s at (%.2f, %.2f) um, %.1f ps" $clock $latest_sink \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $latest_time]
    }
    set latest   [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    verdict "insertion $mode" [expr {$latest <= $limit_insertion_ps}] \
        [format "%.1f ps latest, %.1f ps mean, from %s (limit %.0f ps)" $latest $mean $clock $limit_insertion_ps]
    verdict "skew $mode" [expr {$latest - $earliest <= $limit_skew_ps}] \
        [format "%.1f ps, arrivals %.1f to %.1f ps (limit %.0f ps)" [expr {$latest - $earliest}] $earliest $latest $limit_skew_ps]
}

# ============================================================================
# Source branches
# ============================================================================

set branch_wide   [arrival u_clock_switch.u_rate_mux.u_gate_a.u_icg/CLK clk_wide]
set branch_narrow [arrival u_clock_switch.u_rate_mux.u_gate_b.u_icg/CLK clk_narrow]
if {$branch_wide eq "" || $branch_narrow eq ""} {
    verdict "branch mismatch" 0 "no arrival at a rate mux clock gate"
} else {
    verdict "branch mismatch" [expr {abs($branch_wide - $branch_narrow) <= $limit_branch_ps}] \
        [format "%.1f ps, clk_wide %.1f ps and clk_narrow %.1f ps at the rate mux (limit %.0f ps)" \
            [expr {abs($branch_wide - $branch_narrow)}] $branch_wide $branch_narrow $limit_branch_ps]
}

if {$failures} {
    puts "Clock targets: $failures missed"
    exit 1
}
puts "Clock targets: all met"
