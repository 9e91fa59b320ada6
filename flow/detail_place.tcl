# ============================================================================
# detail_place.tcl  Port buffers, electrical repair and legal placement
# ============================================================================

source [file dirname [info script]]/session.tcl

open_checkpoint 5_global_place
set_parasitics
# scan_en is left free here, so that its net is buffered with the rest
read_mode_constraints wide 1
set block [ord::get_db_block]
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer of its own. buffer_ports passes over the
# inputs held by case analysis, so those are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set clock_ports {clk_wide clk_narrow clk_scan}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    set name [regsub -all {[\[\]]} $port _]
    puts "Input buffer for $port"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name input_$name -net_name ${name}_buffered
}

# Each input's buffer stands at its pin, so that the port net is a short
# stub and the wire behind the buffer is repaired inside the block. A
# buffer left where global placement put it can sit tens of microns from
# its pin: run route-eighth had 70 um of wire (2.2 kOhm) between pin
# xf_time_valid and its first buffer, which the timing models, holding a
# port net as one capacitance, read 4.0 ps slower than the wires.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
}
puts "Input buffers moved to their pins: $moved"

# ============================================================================
# Repair
# ============================================================================

repair_design -max_utilization 75
global_connect

# ============================================================================
# Legal placement
# ============================================================================

# Cells that global placement crowds into the pin channels may have to
# travel out of them, farther than the default search reaches.
detailed_placement -max_displacement {2000 400}

# Setup repair on the legal placement, in the wide mode as signed off, with
# scan_en held low again now that its net is buffered. Legalization is what
# costs the setup slack here, so the repair comes after it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -max_utilization 75 -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 6_detail_place
