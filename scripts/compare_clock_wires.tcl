# ============================================================================
# compare_clock_wires.tcl  Clock wires of an ECO database against 1.0
# ============================================================================

# Compares the wire of every clock net of ECO (an ECO database) with that
# of the same net in BASE (the 1.0 final database), entry by entry and
# patches included, and counts the
# signal nets present in both whose wires differ. Fails if any clock net
# differs, if the two hold different numbers of clock nets, or if none is
# found.
# Usage: ECO=<odb> BASE=<odb> openroad -no_init -exit scripts/compare_clock_wires.tcl
source [file dirname [info script]]/../eco/wires.tcl
foreach name {ECO BASE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL: no database given as $name"
        exit 1
    }
}
read_db $::env(ECO)
set block [ord::get_db_block]
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE)
set base_block [[$base getChip] getBlock]

set clocks 0
set clock_diff {}
set signal_diff 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set other [$base_block findNet [$net getName]]
    if {$other eq "NULL"} {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_diff [$net getName]
        }
        continue
    }
    set same [expr {[wire_entries $net] eq [wire_entries $other]}]
    if {[$net getSigType] eq "CLOCK"} {
        incr clocks
        if {!$same} {
            lappend clock_diff [$net getName]
        }
    } elseif {!$same} {
        incr signal_diff
    }
}
set base_clocks 0
foreach net [$base_block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr base_clocks
    }
}
puts "Clock nets: $clocks in ECO, $base_clocks in BASE; differing: [llength $clock_diff] [lrange $clock_diff 0 9]"
puts "Signal nets present in both with other wires: $signal_diff"
if {!$clocks || $clocks != $base_clocks || [llength $clock_diff]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
