# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed checkpoint
# ============================================================================

source [file join [file dirname [info script]] .. .. flow session.tcl]

# The flow pins eight threads for repeatable placement. Reading a checkpoint
# and writing its netlist needs few, and the scan test is held to three.
set_thread_count 3

open_checkpoint $::env(SCAN_STAGE)
write_verilog $::env(SCAN_NETLIST)
