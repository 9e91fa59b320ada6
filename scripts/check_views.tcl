# ============================================================================
# check_views.tcl  Read the hand-off views back
# ============================================================================
#
# Run with: PASS=models or PASS=constraints MODE=wide openroad -no_init -exit scripts/check_views.tcl
# DESIGN and BUILD_DIR as for the flow. VIEWS_DIR may name another folder of
# views, and VIEWS_SDC another SDC to read in place of the mode's own view.

source [file dirname [info script]]/../flow/session.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set modes {wide narrow shift}
set source_clocks {wide clk_wide narrow clk_narrow shift clk_scan}
set pass $::env(PASS)
set failures 0

proc check {name passed detail} {
    global failures
    puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "Views: $failures checks failed"
        exit 1
    }
    puts "Views: all checks passed"
    exit 0
}

set models {}
foreach mode $modes {
    foreach corner {SS FF} {
        lappend models ${design}_${mode}_$corner ${design}_${mode}_${corner}_early
    }
}
foreach view [concat $design.lef $design.pins.csv [lmap model $models {string cat $model .lib}]] {
    if {![file readable $views_dir/$view]} {
        error "no view $views_dir/$view"
    }
}

# Ports of the pin list
set ports {}
set handle [open $views_dir/$design.pins.csv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lappend ports [lindex [split $line ,] 2]
}
close $handle
set ports [lsort $ports]

# ============================================================================
# Abstract and timing models
# ============================================================================

if {$pass eq "models"} {

read_lef $tech_lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
check "abstract" [expr {$master ne "NULL"}] "macro $design in $design.lef"
if {$master ne "NULL"} {
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
        } else {
            lappend signal_pins [$mterm getName]
        }
    }
    set missing [llength [lmap port $ports {if {$port in $signal_pins} continue; set port}]]
    check "abstract pins" [expr {$missing == 0 && [llength $signal_pins] == [llength $ports]}] \
        "[llength $signal_pins] signal pins, [llength $ports] in the pin list, $missing missing"
    check "abstract supplies" [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins: $supply_pins"
}

# {pin {{related type} count}} of the timing groups in a Liberty text, and
# {{pin type} {values}} of its clock-to-output and clock tree delays
proc model_arcs {text} {
    set arcs {}
    set delays {}
    set related ""
    set type ""
    set table ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        if {[regexp {timing_type : (\w+);} $line -> type]} {
            set group [list $related $type]
            set count [expr {[dict exists $arcs $pin $group] ? [dict get $arcs $pin $group] : 0}]
            dict set arcs $pin $group [expr {$count + 1}]
        }
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
        if {$type in {rising_edge max_clock_tree_path} && $table in {cell_rise cell_fall}
                && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
            dict lappend delays [list $pin $type] {*}[lmap value [split $values ,] {string trim $value}]
        }
    }
    return [list $arcs $delays]
}

# Rounding a time sample to 16 bits drops these bits before any register
set unread [lmap bit {0 1 2 3 4 5 6 24 25 26 27 28 29 30} {string cat xf_time_data\[$bit\]}]

set inputs {}
set outputs {}
set handle [open $views_dir/$design.pins.csv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order pin direction
    if {[regexp {^(xf|dec|scan)_} $pin] && $pin ne "scan_en" && $pin ni $unread} {
        lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $pin
    }
}
close $handle

foreach model $models {
    regexp {_(wide|narrow|shift)_} $model -> mode
    set source_clock [dict get $source_clocks $mode]

    # scan_en turns between shift and capture, so the shift models time it;
    # the functional modes hold it low
    set model_inputs [expr {$mode eq "shift" ? [concat $inputs scan_en] : $inputs}]
    set library [file rootname [file tail $model]]
    read_liberty $views_dir/$model.lib
    set cell [get_lib_cells -quiet $library/$design]
    check $model [expr {[llength $cell] == 1}] "cell $design in $model.lib"
    if {[llength $cell] != 1} continue
    set names [lsort [lmap pin [get_lib_pins -quiet $library/$design/*] {get_property $pin name}]]
    set missing [llength [lmap port $ports {if {$port in $names} continue; set port}]]
    check "  pins" [expr {$missing == 0}] "$missing of [llength $ports] ports missing"

    set handle [open $views_dir/$model.lib]
    lassign [model_arcs [read $handle]] arcs delays
    close $handle

    # Every data port is timed on the source clock's pin and on no other
    set timed_inputs 0
    set timed_outputs 0
    set elsewhere {}
    dict for {pin groups} $arcs {
        dict for {group count} $groups {
            lassign $group related type
            if {$type in {setup_rising hold_rising rising_edge} && ($pin in $model_inputs || $pin in $outputs)
                    && $related ne $source_clock} {
                lappend elsewhere "$pin on $related"
            }
        }
        if {$pin in $model_inputs && [dict exists $groups [list $source_clock setup_rising]]
                && [dict exists $groups [list $source_clock hold_rising]]} {
            incr timed_inputs
        }
        if {$pin in $outputs && [dict exists $groups [list $source_clock rising_edge]]} {
            incr timed_outputs
        }
    }
    check "  arcs on $source_clock" [expr {[llength $elsewhere] == 0 && $timed_inputs == [llength $model_inputs] && $timed_outputs == [llength $outputs]}] \
        "setup and hold on $timed_inputs of [llength $model_inputs] inputs, clock-to-output on $timed_outputs of [llength $outputs] outputs, [llength $elsewhere] on another clock[expr {[llength $elsewhere] ? ": [lrange $elsewhere 0 2]" : ""}]"

    # The source clock's pin carries both muxes and the tree. The other
    # clock pins end at the muxes and their synchronizers, well short of it.
    set insertion {}
    foreach clock [dict values $source_clocks] {
        set key [list $clock max_clock_tree_path]
        dict set insertion $clock [expr {[dict exists $delays $key] ? [tcl::mathfunc::max {*}[dict get $delays $key]] : 0.0}]
    }
    set others [lmap clock [dict keys $insertion] {if {$clock eq $source_clock} continue; dict get $insertion $clock}]
    set source_insertion [dict get $insertion $source_clock]
    check "  insertion" [expr {$source_insertion > 2 * [tcl::mathfunc::max {*}$others]}] \
        [format "%s %.1f ps, other clock pins at most %.1f ps" $source_clock $source_insertion [tcl::mathfunc::max {*}$others]]

    # The early model differs from the late one in its clock-to-output
    # delays only, which are never longer
    if {[string match *_early $model]} {
        set later 0
        set shorter 0
        dict for {key values} $delays {
            if {[lindex $key 1] ne "rising_edge"} continue
            foreach early $values late [dict get $late_delays $key] {
                if {$early > $late + 1e-4} {
                    incr later
                } elseif {$early < $late - 1e-4} {
                    incr shorter
                }
            }
        }
        check "  early" [expr {$arcs eq $late_arcs && $later == 0 && $shorter > 0}] \
            "[expr {$arcs eq $late_arcs ? "same arcs" : "other arcs"}] as the late model, $shorter delays shorter, $later longer"
    } else {
        set late_arcs $arcs
        set late_delays $delays
    }
}
finish
}

# ============================================================================
# Constraints of one mode against the final reports
# ============================================================================

if {$pass ne "constraints"} {
    error "PASS must be models or constraints, not $pass"
}

set mode $::env(MODE)
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views_dir/${design}_$mode.sdc"}]
set reference $build_dir/final_$mode.json
if {![file readable $reference]} {
    error "no final report $reference"
}

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
set_parasitics

# The written view must read without a warning, as the flow's own do
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set warnings [utl::teeStringEnd]
check "read $mode" [expr {!$failed && ![regexp {\[(WARNING|ERROR) STA-} $warnings]}] [file tail $sdc]
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}

# Slack within a tenth of a picosecond of the final report, which rounds to it
set handle [open $reference]
set text [read $handle]
close $handle
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {key kind} {wns max hold min} {
        if {![regexp "\"${corner}_${key}_ps\": (-?\[0-9.\]+)" $text -> expected]} {
            error "no ${corner}_${key}_ps in $reference"
        }
        set measured [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
        check "$mode $corner $key" [expr {abs($measured - $expected) <= 0.1}] \
            [format "%.1f ps from the view, %.1f ps in final_%s.json" $measured $expected $mode]
    }
}
finish
