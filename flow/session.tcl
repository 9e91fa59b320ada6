# ============================================================================
# session.tcl  Views, parasitics and checkpoints for OpenROAD stages
# ============================================================================

source [file dirname [info script]]/platform.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [info script]]
set sdc_dir   [file normalize [file join $flow_dir .. constraints]]

set_thread_count $thread_count

proc read_liberty_views {} {
    global macro_libs
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty $lib
    }
}

proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc open_checkpoint {name} {
    global build_dir dont_use_cells
    read_liberty_views
    read_db $build_dir/$name.odb
    set_dont_use $dont_use_cells
}

proc save_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Wire parasitics
# The kit's figures stop at M7. M8 and M9 carry only the grid and take the
# extraction rules' resistance, without which the grid analysis stops
# (PSM-0021).
proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Cells that repair must leave alone
# The RTL instantiates kit cells for the clock muxes, the synchronizers and
# the asynchronously cleared port flops. They are the only standard cells of
# the synthesized netlist with a public name that is not a register's, and
# the mark is kept in the database for the later stages.
proc protect_kit_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^_[0-9]+_$} $name] || [string match {*_reg} $name]} continue
        $inst setDoNotTouch 1
        incr count
    }
    return $count
}

# Constraints of one mode
# A name in the constraints that matches nothing only draws a warning from
# the timer, so every warning while reading stops the stage instead.
proc read_mode_constraints {mode {free_scan_enable 0}} {
    global sdc_dir
    set ::free_scan_enable $free_scan_enable
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_dir/$mode.sdc} message]
    set warnings [utl::teeStringEnd]
    if {$failed} {
        error "constraints of mode $mode: $message"
    }
    if {[regexp {\[(WARNING|ERROR) STA-} $warnings]} {
        error "constraints of mode $mode draw warnings; each name must match"
    }
}

# Unconstrained endpoints stop the stage
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set found [utl::teeStringEnd]
    if {[string trim $found] ne ""} {
        error "unconstrained endpoints"
    }
}
