# ----------------------------------------------------------------------
# platform.tcl    ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours
# RVT comes first: it gives the flip-flops, the clock gate and the clock buffers.
set vt_tags {R L SL}

# Corners
# Only the typical Liberty exists for the register file, so every corner
# reads it. The flow repairs at the slow and fast corners, and the typical one
# serves views and checks.
set corners {slow fast}
set corner_code(slow)    SS
set corner_code(typical) TT
set corner_code(fast)    FF

proc cell_libs {corner} {
    global lib_dir vt_tags corner_code
    set code $corner_code($corner)
    set files {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    return $files
}

# Macros
set macro_masters {fakeregfile_128x64}
set macro_libs    [list $lib_dir/fakeregfile_128x64.lib]
set macro_lefs    [list $lef_dir/fakeregfile_128x64.lef]

# Physical views and extraction rules
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set rcx_rules $platform_dir/rcx_patterns.rules
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set site_name asap7sc7p5t
set row_height 0.270

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin. ICGx1_ASAP7_75t_R stays usable for the clock gate wrapper.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_except   {ICGx1_ASAP7_75t_R}

# Special cells
# Fill and decap cells of the platform, in every flavour: a gap beside a
# cell takes fill of the same threshold implant.
set fill_masters {}
foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$tag
    }
}
set tap_master      TAPCELL_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set port_buffer     BUFx4_ASAP7_75t_R
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
