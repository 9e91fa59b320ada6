# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source [file dirname [info script]]/session.tcl

open_checkpoint 3_scan
set_parasitics

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M1 and M2 rails follow the rows. M5 straps cross every rail and run over
# the macros, whose supply pins are M4 bars; M6 and M7 carry the current up
# to the M8 and M9 mesh, where the modem top's grid feeds the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# M7 to M9 carry almost no signal wires, so they take the feed's current.
# M8 and M9 at 1.7 um every 5.4 um: the deck allows 2 um at most, and straps
# over 1 um wide stand 1.0 um apart. The placed block dropped 29 mV on VDD
# with 1.6 um M8 and M9 straps every 21.6 um, 16 mV with 2 um straps every
# 10.8 um, and 13 mV with these.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 4.000

# Vias
# The kit's default arrays put V6 and V8 cuts closer than its rules allow,
# so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The core's M5 straps land on each macro's M4 supply bars
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MX MY R180} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# Checks and checkpoint
# ============================================================================

source $flow_dir/check_supplies.tcl
save_checkpoint 4_pdn
