# ============================================================================
# flint_det.tcl  Clocks, budgets and exceptions shared by every mode
# ============================================================================

# The mode file sets mode to wide, narrow or shift before sourcing this file.
# Times are in ps and capacitances in fF, as in the ASAP7 libraries.

# ============================================================================
# Clock mux cells
# ============================================================================

# A query that names a kit cell of the clock switch must find exactly one.
proc clock_switch_pin {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] != 1} {
        error "clock switch pin $pattern matches [llength $pins] pins"
    }
    return $pins
}

set switch       u_clock_switch
set wide_gate    [clock_switch_pin $switch.u_rate_mux.u_gate_a.u_icg/GCLK]
set narrow_gate  [clock_switch_pin $switch.u_rate_mux.u_gate_b.u_icg/GCLK]
set rate_gate    [clock_switch_pin $switch.u_test_mux.u_gate_a.u_icg/GCLK]
set scan_gate    [clock_switch_pin $switch.u_test_mux.u_gate_b.u_icg/GCLK]
set core_root    [clock_switch_pin $switch.u_test_mux.u_or.u_or/Y]

# ============================================================================
# Source clocks
# ============================================================================

set period(clk_wide)   1250
set period(clk_narrow) 2000
set period(clk_scan)   10000

foreach clock {clk_wide clk_narrow clk_scan} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# ============================================================================
# Core clock
# ============================================================================

# The muxes pass one source at a time, so clk_core has the source selected
# in the mode as its only master.
set source_clock [dict get {wide clk_wide narrow clk_narrow shift clk_scan} $mode]
set period(clk_core) $period($source_clock)
create_generated_clock -name clk_core -source [get_ports $source_clock] \
    -master_clock $source_clock -divide_by 1 $core_root

# Uncertainty
foreach clock {clk_wide clk_narrow clk_scan clk_core} {
    set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode selection
# ============================================================================

switch $mode {
    wide {
        # rate_sel 0 and test_mode 0 select clk_wide
        set_case_analysis 0 [get_ports rate_sel]
        set_case_analysis 0 [get_ports test_mode]
        # The closed gates hold their outputs low, so clk_narrow and clk_scan
        # stop ahead of the mux outputs
        set_case_analysis 0 $narrow_gate
        set_case_analysis 0 $scan_gate
    }
    narrow {
        # rate_sel 1 and test_mode 0 select clk_narrow
        set_case_analysis 1 [get_ports rate_sel]
        set_case_analysis 0 [get_ports test_mode]
        # The closed gates hold their outputs low, so clk_wide and clk_scan
        # stop ahead of the mux outputs
        set_case_analysis 0 $wide_gate
        set_case_analysis 0 $scan_gate
    }
    shift {
        # test_mode 1 selects clk_scan. scan_en is left free, since it turns
        # between shift and capture, so it is timed as a scan port together
        # with the shift and capture paths.
        set_case_analysis 1 [get_ports test_mode]
        # rate_sel 0 parks the rate mux on clk_wide while shifting
        set_case_analysis 0 [get_ports rate_sel]
        # The closed gates hold their outputs low, so clk_narrow stops ahead
        # of the rate mux output and both rate clocks ahead of clk_core
        set_case_analysis 0 $narrow_gate
        set_case_analysis 0 $rate_gate
    }
}

# Functional modes hold scan_en low. The flow leaves it free, so that the
# shift paths are repaired for hold in the same session.
if {$mode ne "shift" && !([info exists ::free_scan_enable] && $::free_scan_enable)} {
    # scan_en 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# ============================================================================
# Port budgets
# ============================================================================

# Every data port is timed on clk_core from the mean clock arrival at the
# registers, so the insertion delay cancels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

proc port_budget {pattern fraction} {
    upvar outside outside
    set delay [expr {$fraction * $::period(clk_core)}]
    set inputs  [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    set_input_delay  {*}$outside -max $delay $inputs
    set_input_delay  {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Transform engine, west edge
port_budget xf_* 0.45

# Decoder exchange, east edge
port_budget dec_* 0.65

# Scan, south edge
port_budget scan_* 0.40

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rate_sel and test_mode enter through two-flop synchronizers, and rst_n
# asserts asynchronously. No clock relates them to the slice, so their
# paths are bounded to one clk_wide period and have no hold check.
set asynchronous_inputs [get_ports {rate_sel test_mode rst_n}]
set_input_delay 0 -clock clk_core $asynchronous_inputs
set_max_delay -ignore_clock_latency -from $asynchronous_inputs $period(clk_wide)
set_false_path -hold -from $asynchronous_inputs

# ============================================================================
# Clock crossings
# ============================================================================

# The three sources are asynchronous to each other. Every crossing between
# them ends in a synchronizer or a handshake, so its path is bounded to the
# shorter period of the pair and has no hold check.
set domains [dict create \
    clk_wide   [list clk_wide] \
    clk_narrow [list clk_narrow] \
    clk_scan   [list clk_scan]]
dict lappend domains $source_clock clk_core
dict for {launch_source launch_clocks} $domains {
    dict for {capture_source capture_clocks} $domains {
        if {$launch_source eq $capture_source} continue
        set bound [expr {min($period($launch_source), $period($capture_source))}]
        set_max_delay -ignore_clock_latency -from [get_clocks $launch_clocks] -to [get_clocks $capture_clocks] $bound
        set_false_path -hold -from [get_clocks $launch_clocks] -to [get_clocks $capture_clocks]
    }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
