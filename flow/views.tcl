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
# Liberty of one corner
# ============================================================================

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output.
if {$pass eq "liberty"} {

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not $corner"
}
if {![file readable $parasitics]} {
    error "no parasitics $parasitics"
}
read_corner_views $corner
read_db $database

# The model is written from the wide mode without the ports' driving cell,
# which write_timing_model would count into every arc (25 ps); the top
# brings its own drivers. The command is set aside for this session only.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}

# write_timing_model ties every arc to the port of its clock, and writes
# the insertion delay only for a port that carries one clock, but clk_core
# is generated inside the block. For the model, clk_core is defined on the
# clk_wide port, which gives the same latency through the muxes and the
# tree, and clk_wide is kept as a virtual clock of its period for the
# constraints that name it. A virtual clock takes no propagated latency.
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
    set values [option_values $args {-name -period}]
    if {[dict get $values -name] eq "clk_wide"} {
        block_create_clock -name clk_wide -period [dict get $values -period]
    } else {
        block_create_clock {*}$args
    }
}

rename create_generated_clock block_generated_clock
proc create_generated_clock {args} {
    set values [option_values $args {-name -source -master_clock -divide_by}]
    if {[dict get $values -master_clock] ne "clk_wide" || [dict get $values -divide_by] != 1} {
        error "the model expects clk_core to be clk_wide undivided"
    }
    set period [get_property [get_clocks clk_wide] period]
    block_create_clock -name [dict get $values -name] -period $period [dict get $values -source]
}

rename set_propagated_clock block_propagated_clock
proc set_propagated_clock {objects} {
    block_propagated_clock [lsearch -all -inline -not -exact $objects [get_clocks clk_wide]]
}

set ::clock_tree_built 1
read_mode_constraints wide
read_spef $parasitics

set library ${design}_$corner
file delete $views_dir/$library.lib
write_timing_model -library_name $library -cell_name $design $views_dir/$library.lib
mark_view $views_dir/$library.lib /* */
exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The mode's constraints are written as the timer read them on the final
# database, with both corners loaded as in the final reports, so the port
# budgets carry the reference register that the tree gives.
set mode $::env(MODE)
define_corners SS FF
foreach corner {SS FF} {
    read_corner_views $corner $corner
}
read_db $database
set ::clock_tree_built 1
read_mode_constraints $mode
file delete $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
mark_view $views_dir/${design}_$mode.sdc #
