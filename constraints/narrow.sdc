# ============================================================================
# narrow.sdc  Constraints of the narrow mode
# ============================================================================

set mode narrow
source [file join [expr {[info script] eq "" ? "constraints" : [file dirname [info script]]}] flint_det.tcl]
