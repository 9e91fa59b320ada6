# ============================================================================
# scan.tcl  Swaps inferred flops for scan flops
# ============================================================================

source [file dirname [info script]]/session.tcl

open_checkpoint 2_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# Every inferred rising-edge flop of the netlist becomes its scan twin of the
# same drive (DFFHQNx1 to SDFHx1), which keeps QN = !D. The twin has two more
# pins, so the flop is made anew under its old name. Kit cells that the
# RTL instantiates (mux and reset synchronizers, port flops, marked
# do-not-touch at the floorplan) have no scan twin or must stay off the
# chains, and keep their masters.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour] && ![$inst isDoNotTouch]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$inst findITerm $pin] connect [$block findNet $supply]
        }
        incr swapped
    } else {
        dict lappend left $master [$inst getName]
    }
}
puts "Scan flops: $swapped"
dict for {master names} $left {
    puts [format "Left off the chains: %4d %s (e.g. %s)" [llength $names] $master [lindex $names 0]]
}

# The asynchronously cleared port flops and credit counters may be inferred;
# any other inferred flop left without a scan twin is an RTL fault, since
# every other clk_core register is reset synchronously.
set stray 0
dict for {master names} $left {
    if {[string match DFFASR* $master]} continue
    foreach name $names {
        if {![[$block findInst $name] isDoNotTouch]} {
            puts "Inferred flop without a scan twin: $name ($master)"
            incr stray
        }
    }
}
if {$stray} {
    error "$stray inferred flops cannot be scanned"
}

set handle [open $build_dir/scan.json w]
puts $handle "{\"scan_flops\": $swapped, \"unscanned\": [llength [concat {*}[dict values $left]]]}"
close $handle

save_checkpoint 3_scan
