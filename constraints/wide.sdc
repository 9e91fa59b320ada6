# ============================================================================
# wide.sdc  Constraints of the wide mode
# ============================================================================

set mode wide
source [file join [expr {[info script] eq "" ? "constraints" : [file dirname [info script]]}] flint_det.tcl]
