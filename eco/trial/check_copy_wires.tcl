# ============================================================================
# check_copy_wires.tcl  Check of eco/wires.tcl (trial)
# ============================================================================

# Copies every signal net's wire of ROUTED (an ECO database with wires) into
# the same nets of PLACED (an ECO database before routing), and compares the
# shapes of every net. Fails on any difference or on no net copied.
# Usage: ROUTED=... PLACED=... openroad -no_init -exit eco/trial/check_copy_wires.tcl
source [file dirname [info script]]/../wires.tcl
read_db $::env(ROUTED)
set b1 [ord::get_db_block]
set db2 [odb::dbDatabase_create]
odb::read_db $db2 $::env(PLACED)
set b2 [[$db2 getChip] getBlock]
set t2 [$db2 getTech]
set copied 0
set entries 0
foreach n1 [$b1 getNets] {
    if {[$n1 isSpecial]} continue
    set n2 [$b2 findNet [$n1 getName]]
    if {$n2 eq "NULL"} continue
    incr entries [wire_copy $n1 $n2 $b2 $t2]
    incr copied
}
set differing 0
foreach n1 [$b1 getNets] {
    if {[$n1 isSpecial]} continue
    set n2 [$b2 findNet [$n1 getName]]
    if {$n2 eq "NULL"} continue
    if {[wire_entries $n1] ne [wire_entries $n2]} {
        incr differing
        if {$differing <= 3} { puts "differs: [$n1 getName]" }
    }
}
puts "Nets copied: $copied ($entries wire entries), differing: $differing"
if {!$copied || $differing} {
    puts "FAIL"
    exit 1
}
puts "PASS"
