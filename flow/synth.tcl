# ============================================================================
# synth.tcl  Yosys synthesis of flint_det to ASAP7 cells
# ============================================================================

yosys -import
source [file dirname [info script]]/platform.tcl

set design    $::env(DESIGN)
set out_dir   $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set period_ps $::env(SYNTH_PERIOD_PS)

# Cell views
# Synthesis maps against the slow corner.
set libs [concat [corner_libs SS] $macro_libs]
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Elaboration
read_slang -D SYNTHESIS --top $design --keep-hierarchy --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Kit cells instantiated by the RTL
# Clock mux gates, synchronizers and port flops must reach the netlist as written.
setattr -set keep 1 {*}[lmap master [concat $macro_masters {ICG* OR2x2_* DFF* SDF*}] {string cat "t:$master"}]

# Units
# Each unit keeps its hierarchy until mapping, so that cell counts can be
# reported per unit; the netlist is flattened afterwards.
set units {
    clock_switch spec_rx rx_store chan_est wgt_store fde_apply time_rx eq_store
    bcjr_ctrl bcjr_fetch bcjr_fwd bcjr_bwd fwd_store bwd_store bcjr_llr
    apr_store apr_rx ext_tx
}
# State machines keep their RTL encoding (-nofsm): a recoded state register
# has no partner in the RTL, and the comparison of the netlist with the RTL
# then cannot pair the registers that it feeds.
synth -run :coarse -top $design -nofsm
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit\$*
}
flatten
synth -run coarse:fine -top $design -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run fine: -top $design -nofsm -noabc

# Register names
# Flops take the name of the register bit that they drive.
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Flops and logic
dfflibmap -liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_master"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $period_ps
opt_clean -purge

# Per-unit report
# Macros are counted apart from the standard cells of each unit.
tee -q -s result.string -o $out_dir/synth_units.json stat -hierarchy -json {*}$lib_args
package require json
set handle [open $out_dir/synth_units.json]
set text [read $handle]
close $handle
set modules [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]
set handle [open $out_dir/synth_units.csv w]
puts $handle "unit,instance,cells,area_um2,macros"
dict for {module figures} $modules {
    set cells 0
    set area 0.0
    set macros 0
    set local [expr {[string trimleft $module \\] eq $design}]
    dict for {type counts} [dict get $figures num_cells_by_type] {
        set count [dict get $counts [expr {$local ? "local_count" : "count"}]]
        if {$type in $macro_masters} {
            incr macros $count
        } elseif {![string match {*$*} $type]} {
            incr cells $count
            set area [expr {$area + [dict get $counts [expr {$local ? "local_area" : "area"}]]}]
        }
    }
    lassign [split [string trimleft $module \\] {$}] unit instance
    if {$local} {
        set instance $design
    }
    puts $handle [format "%s,%s,%d,%.1f,%d" $unit [lindex [split $instance .] end] $cells $area $macros]
}
close $handle

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# One tie cell for each constant pin, placed by its load: a single shared
# tie cell drove 71 pins across the die at 1.3 ns slew.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_master A Y
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
