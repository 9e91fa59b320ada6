# ============================================================================
# check_views.tcl  Read the hand-off views back
# ============================================================================
#
# Run with: PASS=models or PASS=constraints MODE=wide openroad -no_init -exit scripts/check_views.tcl
# DESIGN and BUILD_DIR as for the flow. VIEWS_SDC may name another SDC to
# read in place of the mode's own view.

source [file dirname [info script]]/../flow/session.tcl

set views_dir $build_dir/views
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

foreach view [list $design.lef ${design}_SS.lib ${design}_FF.lib $design.pins.csv] {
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

foreach corner {SS FF} {
    read_liberty $views_dir/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    check "model $corner" [expr {[llength $cell] == 1}] "cell $design in ${design}_$corner.lib"
    if {[llength $cell] != 1} continue
    set names [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_property $pin name}]]
    set missing [llength [lmap port $ports {if {$port in $names} continue; set port}]]
    set handle [open $views_dir/${design}_$corner.lib]
    set arcs [regexp -all {timing\s*\(\s*\)} [read $handle]]
    close $handle
    check "model $corner pins" [expr {$missing == 0}] "$missing of [llength $ports] ports missing"
    check "model $corner arcs" [expr {$arcs > 0}] "$arcs timing groups"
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
