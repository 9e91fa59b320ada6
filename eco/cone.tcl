# ============================================================================
# cone.tcl  Scaled extrinsic cones copied into the 1.0 database
# ============================================================================

source [file dirname [info script]]/../flow/session.tcl

set base_dir $::env(BASE_DIR)
set netlist  $build_dir/1_synth.v

read_liberty_views
read_db $base_dir/final.odb
set_dont_use $dont_use_cells
set_parasitics
set block [ord::get_db_block]
set db    [ord::get_db]

# The global router loads the routes of the database on its first query,
# which it answers only while every net has one. It must do so before the
# edits, so that the incremental route below gives the new nets routes of
# their own and every other net keeps the one it has.
if {![grt::have_routes]} {
    error "the 1.0 database holds no global routes"
}
global_route -start_incremental

# The registers whose function changes: both extrinsic bytes of both LLR
# units, named as the database holds them. Every other register keeps its
# 1.0 cone.
set target_pattern {^u_bcjr_core\.u_(fwd|bwd)_llr\.extrinsic[01]\\\[[0-7]\\\]_reg$}
set target_count   32

# ============================================================================
# Patched netlist
# ============================================================================

# Names as the database holds them: an escaped Verilog name keeps its
# brackets escaped, a bit of a port bus does not.
proc database_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $text 1 end]]
    }
    return $text
}

# Yosys writes one cell a statement, one pin a connection, no assign
set handle [open $netlist]
set text [read $handle]
close $handle

set cell_master [dict create]
set cell_pins   [dict create]
set driver      [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module input output wire inout}} continue
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "netlist cell $name of unknown master $master"
    }
    set name [database_name $name]
    set pins [dict create]
    set bits {}
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        if {$net eq ""} continue

        # A macro's bus pin takes a concatenation, most significant bit first
        if {[string index $net 0] eq "\{"} {
            set elements [lmap element [split [string trim $net "{} "] ","] {string trim $element}]
            set width [llength $elements]
            foreach element $elements {
                incr width -1
                lappend bits "$pin\[$width\]" $element
            }
            continue
        }
        lappend bits $pin $net
    }
    foreach {pin net} $bits {
        if {[regexp {^[0-9]+'} $net]} {
            if {[regexp {^(DFF|SDF|ICG|DLL|fakeram)} $master]} continue
            error "constant $net on $name/$pin: the netlist should hold tie cells only"
        }
        set net [database_name $net]
        dict set pins $pin $net
        set mterm [$master_object findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "pin $pin of $name is not a pin of $master"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[dict exists $driver $net]} {
                error "net $net has two drivers"
            }
            dict set driver $net [list $name $pin]
        }
    }
    dict set cell_master $name $master
    dict set cell_pins $name $pins
}
puts "Patched netlist: [dict size $cell_master] cells"

# ============================================================================
# Fan-in cones of the changed registers
# ============================================================================

# A cone runs back through combinational cells with synthesis names and
# stops at flops, clock gates, latches, macros, cells the RTL instantiates
# and ports.
proc boundary {name master} {
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master]} {
        return 1
    }
    return [expr {![regexp {^_[0-9]+_$} $name]}]
}

set targets {}
dict for {name master} $cell_master {
    if {[regexp $target_pattern $name]} {
        lappend targets $name
    }
}
if {[llength $targets] != $target_count} {
    error "[llength $targets] changed registers found, $target_count expected"
}

set cone   [dict create]
set leaves [dict create]
set queue  {}
foreach target $targets {
    lappend queue [dict get $cell_pins $target D]
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![dict exists $driver $net]} {
        dict set leaves $net [list port $net]
        continue
    }
    lassign [dict get $driver $net] cell pin
    set master [dict get $cell_master $cell]
    if {[boundary $cell $master]} {
        dict set leaves $net [list cell $cell $pin]
        continue
    }
    dict set cone $cell 1
    set master_object [$db findMaster $master]
    dict for {input input_net} [dict get $cell_pins $cell] {
        if {[[$master_object findMTerm $input] getIoType] eq "INPUT"} {
            lappend queue $input_net
        }
    }
}
puts "Cone cells: [dict size $cone], leaf nets: [dict size $leaves]"

# ============================================================================
# Leaves in the database
# ============================================================================

# Each leaf is the same register pin, port or instantiated cell in the
# database; a leaf that the database lacks stops the ECO.
set leaf_net [dict create]
dict for {net leaf} $leaves {
    if {[lindex $leaf 0] eq "port"} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "leaf net $net is neither driven in the netlist nor a port"
        }
        set found [$bterm getNet]
    } else {
        lassign $leaf kind cell pin
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "leaf cell $cell is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "leaf pin $cell/$pin has no net in the database"
        }
        set found [$iterm getNet]
    }
    dict set leaf_net $net $found
}

# ============================================================================
# Copy
# ============================================================================

# New cells and nets take the prefix eco_scale_ and the synthesis number
proc new_name {prefix text} {
    return eco_scale_${prefix}[string trim $text _]
}

set changed_nets [dict create]
set new_net [dict create]
proc net_for {net} {
    global leaf_net new_net block changed_nets
    if {[dict exists $leaf_net $net]} {
        set object [dict get $leaf_net $net]
        dict set changed_nets [$object getName] 1
        return $object
    }
    if {![dict exists $new_net $net]} {
        set name [new_name net_ $net]
        set object [odb::dbNet_create $block $name]
        if {$object eq "NULL"} {
            error "net $name exists already"
        }
        dict set new_net $net $object
        dict set changed_nets $name 1
    }
    return [dict get $new_net $net]
}

set added [dict create]
foreach cell [lsort [dict keys $cone]] {
    set master [dict get $cell_master $cell]
    set name [new_name "" $cell]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    dict for {pin net} [dict get $cell_pins $cell] {
        [$inst findITerm $pin] connect [net_for $net]
    }
    dict incr added $master
}

# ============================================================================
# Changed registers onto the new cones
# ============================================================================

set old_nets {}
foreach target $targets {
    set inst [$block findInst $target]
    if {$inst eq "NULL"} {
        error "changed register $target is not in the database"
    }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect [net_for [dict get $cell_pins $target D]]
}

# ============================================================================
# Dead gates
# ============================================================================

# A cell is dead when none of its outputs has a load or a port. The sweep
# starts at the registers' old inputs and walks back; flops, macros and
# cells marked do-not-touch are never removed.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[net_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DLL|fakeram)} $master] || [$inst isDoNotTouch]} continue
        set live 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && [net_loads [$iterm getNet]]} {
                set live 1
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$live} continue
        lappend removed [list [$inst getName] $master]
        foreach input $inputs {
            dict set changed_nets [$input getName] 1
        }
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
}

# Nets left with no pin at all go too, with their wires
set nets_removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
        incr nets_removed
    }
}

# ============================================================================
# Starting places
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, overlaps
# allowed; the place step legalizes. A cell whose neighbours are all new
# waits for a later round.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_scale_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start [dict create]
for {set round 0} {$round < 20 && [dict size $start] < [llength $new_cells]} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $start [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $start [$neighbour getName]]} {
                    lassign [dict get $start [$neighbour getName]] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [cell_centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        dict set start [$inst getName] [list $x $y]
    }
}
if {[dict size $start] < [llength $new_cells]} {
    error "[expr {[llength $new_cells] - [dict size $start]}] new cells have no placed neighbour"
}
foreach inst $new_cells {
    lassign [dict get $start [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Supplies, marks and checks
# ============================================================================

global_connect
global_route -end_incremental -congestion_report_file $build_dir/2_cone_congestion.rpt

# Nets whose pins changed are marked for the incremental route
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_changed 1
    }
}

# Every pin of a new cell is on a net, as in the netlist
foreach inst [$block getInsts] {
    if {![string match eco_scale_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            set pin [[$iterm getMTerm] getName]
            set cell [string map {eco_scale_ _} [$inst getName]]_
            if {[dict exists [dict get $cell_pins $cell] $pin]} {
                error "pin [$inst getName]/$pin lost its net"
            }
        }
    }
}

# The 1.0 cells that stay, which the repair passes hold in place
set handle [open $build_dir/base_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_scale_* $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
    puts $handle $name
}
close $handle

set handle [open $build_dir/cone_removed.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $handle [join $entry " "]
}
close $handle

set cells_added [tcl::mathop::+ 0 {*}[dict values $added]]
puts "Changed registers: [llength $targets]"
puts "Cells added: $cells_added"
dict for {master count} $added {
    puts [format "    %-28s %4d" $master $count]
}
puts "Cells removed: [llength $removed]"
puts "Nets added: [dict size $new_net], nets removed: $nets_removed"
puts "Nets marked for rerouting: [dict size $changed_nets]"

set handle [open $build_dir/cone.json w]
puts $handle [format {{"changed_registers": %d, "cells_added": %d, "cells_removed": %d, "nets_added": %d, "nets_removed": %d, "nets_marked": %d}} \
    [llength $targets] $cells_added [llength $removed] [dict size $new_net] $nets_removed [dict size $changed_nets]]
close $handle

save_checkpoint 2_cone
