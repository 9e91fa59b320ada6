# ============================================================================
# shift.sdc  Constraints of the shift mode
# ============================================================================

set mode shift
source [file join [expr {[info script] eq "" ? "constraints" : [file dirname [info script]]}] flint_det.tcl]
