# ============================================================================
# platform.tcl  ASAP7 kit files and settings shared by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours
# LVT comes first: flops, clock buffers and fill take the first flavour.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {L R SL}

# Liberty per corner
proc corner_libs {corner} {
    global lib_dir vt_flavours
    set libs {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    return $libs
}

# SRAM macros
# The fakeram views carry a typical table only, used at every corner.
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the x1p/xp cells crowd pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Site, taps and supplies
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_master BUFx2_ASAP7_75t_L

# Routing layers
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set grid_layers   {M8 M9}

# Threads
# Pinned so that placement results repeat from run to run.
set thread_count 8
