# ============================================================================
# views.tcl  Hand-off views of the final database
# ============================================================================

source [file dirname [info script]]/session.tcl

# Each pass runs in a session of its own: the abstract with the netlists and
# the pin list, the Liberty view of one corner, or the constraints of one
# mode.
set pass $::env(PASS)
if {$pass ni {abstract liberty constraints}} {
    error "PASS must be abstract, liberty or constraints, not $pass"
}

set views_dir $::env(VIEWS_DIR)
set source    $::env(VIEWS_SOURCE)
set database  $build_dir/$source.odb
set parasitics $build_dir/$source.spef
if {![file readable $database]} {
    error "no database $database"
}
file mkdir $views_dir

# Every view opens with a line naming its generator, in the comment syntax
# of its format
proc mark_view {path opening {closing ""}} {
    global database
    if {![file exists $path] || [file size $path] == 0} {
        error "no view written to $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle [string trim "$opening Written by flow/views.tcl from [file tail $database] $closing"]
    puts -nonewline $handle $text
    close $handle
    puts "View: $path"
}

# Views of the selected libraries only
# The kit holds a second, later RVT FF view of the simple cells. It is left
# out, so that every corner comes from one release of the library.
proc read_corner_views {corner {scene ""}} {
    global macro_libs
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        if {$scene eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $scene $lib
        }
    }
}

# ============================================================================
# Abstract, netlists and pin order
# ============================================================================

if {$pass eq "abstract"} {

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach suffix {lef v pg.v pins.csv} {
    file delete $views_dir/$design.$suffix
}

# Every layer that the block uses is blocked over the whole outline, so
# the top routes across it on none of M1 to M8.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# The M9 blockage is taken out again. M9 holds nothing but the supply
# straps, which are the block's VDD and VSS pins, and a blockage over
# them would keep the top's grid from landing on them.
set straps 0
set pin_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach wire [[$bterm getNet] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                incr straps
            }
        }
    }
    foreach pin [$bterm getBPins] {
        incr pin_shapes [llength [$pin getBoxes]]
    }
}
if {$straps == 0} {
    error "M9 holds no supply straps"
}
if {$straps != $pin_shapes} {
    error "M9 holds $straps supply straps but the supply ports only $pin_shapes pin shapes"
}
set handle [open $views_dir/$design.lef]
set abstract [read $handle]
close $handle
set removed [regsub {\n    LAYER M9 ;\n(     RECT [^\n]*;\n)+} $abstract "\n" abstract]
if {$removed != 1} {
    error "abstract holds no M9 blockage to take out"
}
set handle [open $views_dir/$design.lef w]
puts -nonewline $handle $abstract
close $handle
mark_view $views_dir/$design.lef #

# The timing netlist leaves out taps, end caps and fill. The netlist with
# supplies keeps every cell, as the layout holds it.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v
mark_view $views_dir/$design.v //
write_verilog -include_pwr_gnd $views_dir/$design.pg.v
mark_view $views_dir/$design.pg.v //

# Pin order
# Each pin is listed by edge, west and east from north to south, south
# from west to east, with the centre of its shape.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    # Supply ports have many shapes on the mesh and no place in the order
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "port [$bterm getName] has [llength $pins] pin shapes, expected one"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set position [expr {$edge in {west east} ? -$y : $x}]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $position [$bterm getName] $direction [[$box getTechLayer] getName] $x $y]
}

set handle [open $views_dir/$design.pins.csv w]
puts $handle "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {north west east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge position name direction layer x y
        incr order
        puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts "Pins on the $edge edge: $order"
}
close $handle
mark_view $views_dir/$design.pins.csv #
exit
}

# ============================================================================
# Liberty of one mode and one corner
# ============================================================================

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output.
if {$pass eq "liberty"} {

set corner $::env(CORNER)
set mode   $::env(MODE)
if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not $corner"
}
set source_clocks {wide clk_wide narrow clk_narrow shift clk_scan}
if {![dict exists $source_clocks $mode]} {
    error "MODE must be one of [dict keys $source_clocks], not $mode"
}
set source_clock [dict get $source_clocks $mode]
if {![file readable $parasitics]} {
    error "no parasitics $parasitics"
}
read_corner_views $corner
read_db $database

# write_timing_model ties every arc to the port of its clock, and writes
# the insertion delay only for a port that carries one clock, but clk_core
# is generated inside the block. For the model, clk_core is defined on the
# port of the mode's source clock, which gives the same latency through both
# muxes and the tree, and the source clock is kept as a virtual clock of its
# period for the constraints that name it. A virtual clock takes no
# propagated latency.
proc option_values {arguments options} {
    set values {}
    foreach option $options {
        set index [lsearch -exact $arguments $option]
        if {$index < 0} {
            error "the model expects the option $option in: $arguments"
        }
        dict set values $option [lindex $arguments [expr {$index + 1}]]
    }
    return $values
}

rename create_clock block_create_clock
proc create_clock {args} {
    global source_clock
    set values [option_values $args {-name -period}]
    if {[dict get $values -name] eq $source_clock} {
        block_create_clock -name $source_clock -period [dict get $values -period]
    } else {
        block_create_clock {*}$args
    }
}

rename create_generated_clock block_generated_clock
proc create_generated_clock {args} {
    global source_clock
    set values [option_values $args {-name -source -master_clock -divide_by}]
    if {[dict get $values -master_clock] ne $source_clock || [dict get $values -divide_by] != 1} {
        error "the model expects clk_core to be $source_clock undivided"
    }
    set period [get_property [get_clocks $source_clock] period]
    block_create_clock -name [dict get $values -name] -period $period [dict get $values -source]
}

rename set_propagated_clock block_propagated_clock
proc set_propagated_clock {objects} {
    global source_clock
    block_propagated_clock [lsearch -all -inline -not -exact $objects [get_clocks $source_clock]]
}

# The model writer sets the port budgets aside, and the input delays that
# measure the check arcs below could not replace those with a reference pin.
rename set_input_delay block_input_delay
rename set_output_delay block_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}

# The ports' load, which the clock-to-output arcs are fitted at below
rename set_load block_set_load
proc set_load {value objects} {
    set ::port_load $value
    block_set_load $value $objects
}

set ::clock_tree_built 1
read_mode_constraints $mode
read_spef $parasitics

# Drivers as slews
# write_timing_model would count the driving cell's delay into every arc
# (25 ps), and the top brings its own drivers. Each input keeps the slew that
# the driver gives it, and the cell is cleared by the command that
# set_driving_cell itself calls, since the timer has no command to unset it.
# The early slews are kept apart, since the kit's pin capacitance ranges
# make them about a sixth shorter.
foreach port [all_inputs] {
    set slews {}
    foreach side {min max} {
        foreach edge {rise fall} {
            dict set slews $side $edge [get_property $port slew_${side}_$edge]
        }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL \
        [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
    dict for {side edges} $slews {
        dict for {edge slew} $edges {
            set_input_transition -$side -$edge $slew $port
        }
    }
}

# The model writer sets the port loads aside without dropping the reduced
# wire models, which still hold them after the slews above were timed (the
# pins then take 5 fF more). Reading the parasitics again drops them.
read_spef $parasitics

set library ${design}_${mode}_$corner
set model $views_dir/$library.lib
file delete $model
write_timing_model -library_name $library -cell_name $design $model

# ============================================================================
# Arcs in the slice's context
# ============================================================================

# The writer also sets the derates aside and keeps only the latest
# clock-to-output. A top then reads the check arcs without the slice's
# derates, since its own reach no check arc, and takes the late arcs for
# hold as well, while the kit's pin capacitance ranges make early paths up
# to 35 ps shorter at SS. The arcs are therefore timed again in the same
# session and written over the model's values: the check arcs with the
# derates, and the clock-to-output tables without, fitted at the port load
# once late and once early. The early tables go to a second model for the
# top's read_liberty -min.

# {pin {setup|hold {rise|fall value}} {rise|fall {index values}}} of the
# model's arcs on the clock, and the text with the check values of checks
# and the delay tables moved by shifts written in, its library renamed
# with suffix
proc model_arcs {text clock {checks {}} {shifts {}} {suffix ""}} {
    set arcs {}
    set lines {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        }
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
        }
        if {[regexp {^library \((\w+)\)} $line -> name]} {
            set line "library ($name$suffix) \{"
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        regexp {^\s*index_1\("([^"]+)"\)} $line -> index
        if {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
            dict set arcs $pin capacitance $capacitance
        }
        if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> before values after] || $related ne $clock} {
            lappend lines $line
            continue
        }
        set edge [string map {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} $table]
        if {$type in {setup_rising hold_rising} && $edge in {rise fall}} {
            set check [string map {_rising ""} $type]
            dict set arcs $pin $check $edge $values
            if {[dict exists $checks $pin $check $edge]} {
                set values [format %.5f [dict get $checks $pin $check $edge]]
            }
        } elseif {$type eq "rising_edge" && $edge in {rise fall}} {
            set values [lmap value [split $values ,] {string trim $value}]
            dict set arcs $pin $edge [list [lmap value [split $index ,] {string trim $value}] $values]
            if {[dict exists $shifts $pin $edge]} {
                set values [lmap value $values {format %.5f [expr {$value + [dict get $shifts $pin $edge]}]}]
            }
            set values [join $values ,]
        }
        lappend lines "$before$values$after"
    }
    return [list $arcs [join $lines \n]]
}

# A table's value at x, linear between its points and beyond its ends
proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The largest change in {pin {edge change}} or {pin {check {edge change}}}
proc largest_change {changes} {
    set largest 0.0
    dict for {pin values} $changes {
        foreach change [concat {*}[dict values $values]] {
            if {[string is double -strict $change] && abs($change) > abs($largest)} {
                set largest $change
            }
        }
    }
    return $largest
}

# {pin {setup|hold {rise|fall value}}} from an input delay of 0 on the
# clock and without uncertainty
proc check_margins {ports period} {
    set margins {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict set margins $name setup $edge [expr {$period - [get_property $port slack_max_$edge]}]
            dict set margins $name hold  $edge [expr {-[get_property $port slack_min_$edge]}]
        }
    }
    return $margins
}

set handle [open $model]
set text [read $handle]
close $handle
set arcs [lindex [model_arcs $text $source_clock] 0]

# Only inputs with both checks: the reset has recovery arcs alone, bound by
# its maximum delay, and keeps the writer's values.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $arcs $name setup] && [dict exists $arcs $name hold]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {[dict exists $arcs [get_full_name $port] rise]} {
        lappend outputs $port
    }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "the model holds no check or clock-to-output arcs on $source_clock"
}

# The writer has put the port loads and derates back, but its reduced wire
# models still lack the loads. Reading the parasitics again drops them.
read_spef $parasitics
set core_period [get_property [get_clocks clk_core] period]
set_clock_uncertainty -setup 0 [get_clocks clk_core]
set_clock_uncertainty -hold 0 [get_clocks clk_core]
block_input_delay 0 -clock clk_core $inputs
set checks [check_margins $inputs $core_period]

# Clock-to-output without derates, fitted at the port load
unset_timing_derate
set late_shifts {}
set early_shifts {}
foreach port $outputs {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    set load [expr {[dict get $arcs $name capacitance] + $port_load}]
    foreach edge {rise fall} {
        lassign [dict get $arcs $name $edge] index values
        set table [interpolate $index $values $load]
        dict set late_shifts $name $edge [expr {[get_property $pin arrival_max_$edge] - $table}]
        dict set early_shifts $name $edge [expr {[get_property $pin arrival_min_$edge] - $table}]
    }
}

# Method check
# Timed as the writer timed them, without derates and port loads, the
# check arcs must come out as the model has them.
block_set_load 0 [concat [all_inputs] [all_outputs]]
read_spef $parasitics
set largest 0.0
dict for {pin edges} [check_margins $inputs $core_period] {
    dict for {check values} $edges {
        dict for {edge value} $values {
            set written [dict get $arcs $pin $check $edge]
            set largest [expr {max($largest, abs($value - $written))}]
            if {abs($value - $written) > 0.05} {
                error [format "%s %s %s: %.2f ps timed, %.2f ps in the model" $pin $check $edge $value $written]
            }
        }
    }
}
puts [format "Check arcs timed as the writer did: within %.2f ps of the model" $largest]

set changes {}
dict for {pin edges} $checks {
    dict for {check values} $edges {
        dict for {edge value} $values {
            dict set changes $pin $check $edge [expr {$value - [dict get $arcs $pin $check $edge]}]
        }
    }
}
puts [format "Check arcs of %d inputs: changed by up to %+.1f ps" [llength $inputs] [largest_change $changes]]
puts [format "Clock-to-output of %d outputs: late moved by up to %+.1f ps, early by up to %+.1f ps" \
    [llength $outputs] [largest_change $late_shifts] [largest_change $early_shifts]]

set early_model $views_dir/${library}_early.lib
foreach {path shifts suffix} [list $model $late_shifts "" $early_model $early_shifts _early] {
    set handle [open $path w]
    puts -nonewline $handle [lindex [model_arcs $text $source_clock $checks $shifts $suffix] 1]
    close $handle
    mark_view $path /* */
}
exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The mode's constraints are written as the timer read them on the final
# database, with both corners and the extracted wires loaded as in the
# final reports, so the port budgets carry the reference register that
# sign-off takes.
set mode $::env(MODE)
define_corners SS FF
foreach corner {SS FF} {
    read_corner_views $corner $corner
}
read_db $database
if {![file readable $parasitics]} {
    error "no parasitics $parasitics"
}
set_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_mode_constraints $mode
file delete $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc

# write_sdc lists the derates of library cells in hash order, which changed
# between two builds of one database, so each run of them is sorted
set handle [open $views_dir/${design}_$mode.sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set sorted {}
set run {}
foreach line [concat $lines [list ""]] {
    if {[string match "set_timing_derate *get_lib_cells*" $line]} {
        lappend run $line
        continue
    }
    lappend sorted {*}[lsort $run]
    set run {}
    lappend sorted $line
}
set handle [open $views_dir/${design}_$mode.sdc w]
puts $handle [join [lrange $sorted 0 end-1] \n]
close $handle
mark_view $views_dir/${design}_$mode.sdc #
