# ============================================================================
# compare_models.tcl  Timing models against the netlist at a top
# ============================================================================
#
# Run with: PASS=netlist, PASS=model (MODE and CORNER set) or PASS=compare,
# sta -no_init -exit scripts/compare_models.tcl. DESIGN and BUILD_DIR as for
# the flow. MODEL and MODEL_EARLY may name other late and early Liberty
# files to time in place of the mode's own models, and COMPARE_DIR another
# folder for the results.

set pass $::env(PASS)
if {$pass ni {netlist model compare}} {
    error "PASS must be netlist, model or compare, not $pass"
}
source [file join [file dirname [info script]] .. flow platform.tcl]
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

set views_dir   $build_dir/views
set compare_dir [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : "$build_dir/compare"}]
file mkdir $compare_dir

set modes   {wide narrow shift}
set corners {SS FF}
set source_clocks {wide clk_wide narrow clk_narrow shift clk_scan}
set periods       {clk_wide 1250 clk_narrow 2000 clk_scan 10000}

# Port groups: name, pattern, direction, budget as a share of the period
set groups {
    xf_in     xf_*    input   0.45
    xf_out    xf_*    output  0.45
    dec_in    dec_*   input   0.65
    dec_out   dec_*   output  0.65
    scan_in   scan_*  input   0.40
    scan_out  scan_*  output  0.40
}

# A model may differ from the netlist by this much in any group's worst
# slack, setup or hold, at either corner (derived in runs/model-compare.rst)
set tolerance_ps 3.0

# ============================================================================
# Comparison of the results
# ============================================================================

proc read_result {path} {
    if {![file readable $path]} {
        return {}
    }
    set handle [open $path]
    set result [read $handle]
    close $handle
    return $result
}

proc slack_text {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

if {$pass eq "compare"} {
    set failures 0
    puts [format "%-7s %-7s %-6s %-9s %-5s %9s %9s %7s %9s" \
        verdict mode corner group check netlist model diff port_diff]
    foreach mode $modes {
        foreach corner $corners {
            set netlist [read_result $compare_dir/netlist_${mode}_$corner.tcl]
            set model   [read_result $compare_dir/model_${mode}_$corner.tcl]
            if {$netlist eq "" || $model eq ""} {
                puts "FAIL    $mode $corner: no result of the netlist or of the model to compare"
                incr failures
                continue
            }
            foreach {group pattern direction share} $groups {
                foreach check {setup hold} {
                    set reference [dict get $netlist worst $group $check]
                    set measured  [dict get $model worst $group $check]
                    set port_diff 0.0
                    dict for {port slack} [dict get $netlist ports $group $check] {
                        set other [dict get $model ports $group $check $port]
                        if {$slack ne "" && $other ne ""} {
                            set port_diff [expr {max($port_diff, abs($other - $slack))}]
                        } elseif {$slack ne $other} {
                            set port_diff Inf
                        }
                    }
                    # A port timed in one view only could not be compared
                    if {$reference eq "" || $measured eq "" || $port_diff eq "Inf"} {
                        set diff [expr {$reference eq "" || $measured eq "" ? "-" : [format %+.1f [expr {$measured - $reference}]]}]
                        set passed 0
                    } else {
                        set diff [format %+.1f [expr {$measured - $reference}]]
                        set passed [expr {abs($measured - $reference) <= $tolerance_ps}]
                    }
                    set verdict [expr {$passed ? "PASS" : "FAIL"}]
                    puts [format "%-7s %-7s %-6s %-9s %-5s %9s %9s %7s %9s" $verdict $mode $corner $group $check \
                        [slack_text $reference] [slack_text $measured] $diff \
                        [expr {$port_diff eq "Inf" ? "Inf" : [format %.1f $port_diff]}]]
                    if {!$passed} {
                        incr failures
                    }
                }
            }
        }
    }
    if {$failures > 0} {
        puts "Models: $failures comparisons failed, tolerance $tolerance_ps ps"
        exit 1
    }
    puts "Models: every group within $tolerance_ps ps of the netlist"
    exit 0
}

# ============================================================================
# Top of each view
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
if {![dict exists $source_clocks $mode] || $corner ni $corners} {
    error "MODE must be one of $modes and CORNER one of $corners"
}
set source_clock [dict get $source_clocks $mode]
set period [dict get $periods $source_clock]

# Views of the corner
# The kit's later RVT FF view of the simple cells is left out, as in the
# flow's views.
foreach lib [corner_libs $corner] {
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
}

# The netlist is its own top, with the same port names. Under an instance
# path the SPEF's port nodes name no port, and the port nets lose their
# wires (300 drivers partly unannotated).
if {$pass eq "netlist"} {
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/$design.spef
    report_parasitic_annotation
} else {
    # One instance of the model, with the same port names
    set handle [open $views_dir/$design.pins.csv]
    set buses {}
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
        lassign [split $line ,] edge order pin direction
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
            set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $bit $bit]}]
            dict set buses $base [list $direction [list [expr {max($bit, [lindex $range 0])}] [expr {min($bit, [lindex $range 1])}]]]
        } else {
            dict set buses $pin [list $direction {}]
        }
    }
    close $handle

    set top ${design}_top
    set wrapper $compare_dir/$top.v
    set handle [open $wrapper w]
    puts $handle "module $top ([join [dict keys $buses] {, }]);"
    dict for {name port} $buses {
        lassign $port direction range
        set width [expr {[llength $range] ? "\[[join $range :]\] " : ""}]
        puts $handle "  $direction $width$name;"
    }
    puts $handle "  $design slice ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle

    set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/${design}_${mode}_$corner.lib"}]
    set early_model [expr {[info exists ::env(MODEL_EARLY)] ? $::env(MODEL_EARLY) : "[file rootname $model]_early.lib"}]
    read_liberty -max $model
    read_liberty -min $early_model
    read_verilog $wrapper
    link_design $top
}

# ============================================================================
# Port context
# ============================================================================

# The same for both views: the source clock at its pin, the mode's pin
# values, the drivers, loads and derates of the slice's constraints, and
# the port budgets from the mean clock arrival at the slice's registers.
create_clock -name $source_clock -period $period [get_ports $source_clock]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $source_clock]
set_clock_uncertainty -hold 8 [get_clocks $source_clock]
set_propagated_clock [get_clocks $source_clock]

set pin_values [dict get {
    wide   {rate_sel 0 test_mode 0 scan_en 0}
    narrow {rate_sel 1 test_mode 0 scan_en 0}
    shift  {rate_sel 0 test_mode 1}
} $mode]
dict for {port value} $pin_values {
    set_case_analysis $value [get_ports $port]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
if {$pass eq "netlist"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
}

# The mean arrival is measured on the netlist and given to the model,
# which has no registers to measure.
source /opt/signoff/sdc.tcl
if {$pass eq "netlist"} {
    set arrival [mean_clock_arrival $source_clock]
} else {
    set netlist [read_result $compare_dir/netlist_${mode}_$corner.tcl]
    if {$netlist eq ""} {
        error "no netlist result for $mode at $corner, which gives the mean clock arrival"
    }
    set arrival [dict get $netlist arrival]
}
puts [format "Mean clock arrival of %s at %s: %.1f ps" $source_clock $corner $arrival]

foreach {group pattern direction share} $groups {
    set ports [get_ports $pattern -filter "direction == $direction"]
    set ports [lmap port $ports {if {[get_full_name $port] in [dict keys $pin_values]} continue; set port}]
    set budget [expr {$share * $period}]
    if {$direction eq "input"} {
        set_input_delay -clock $source_clock -max [expr {$budget + $arrival}] $ports
        set_input_delay -clock $source_clock -min $arrival $ports
    } else {
        set_output_delay -clock $source_clock -max [expr {$budget - $arrival}] $ports
        set_output_delay -clock $source_clock -min [expr {-$arrival}] $ports
    }
    dict set group_ports $group $ports
}

# ============================================================================
# Worst slack of each group
# ============================================================================

set result [dict create view $pass mode $mode corner $corner arrival $arrival]
foreach {group pattern direction share} $groups {
    foreach {check property} {setup slack_max hold slack_min} {
        set worst ""
        dict set result ports $group $check {}
        foreach port [dict get $group_ports $group] {
            set slack [get_property $port $property]
            # A port on no timed path has an infinite slack
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack ""
            } else {
                set slack [expr {double($slack)}]
                set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            }
            dict set result ports $group $check [get_full_name $port] $slack
        }
        dict set result worst $group $check $worst
        puts [format "%-7s %-3s %-8s %-5s %s" $mode $corner $group $check [slack_text $worst]]
    }
}

set handle [open $compare_dir/${pass}_${mode}_$corner.tcl w]
puts $handle $result
close $handle
report_checks -path_delay min_max -group_path_count 2 -format end
