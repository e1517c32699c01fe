# ------------------------------------------------------------------
# platform.tcl
# ASAP7 views and cell choices shared by every tool
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ==================================================================
# Physical views
# ==================================================================

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name  asap7sc7p5t

# ==================================================================
# Timing views
# ==================================================================

# Flavour tags as the cell names end (_L, _R, _SL) and as the
# Liberty files name them
set flavour_tags  {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

proc liberty_files {tag corner} {
  set vt [dict get $::flavour_names $tag]
  return [list \
    $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc sequential_liberty {tag corner} {
  set vt [dict get $::flavour_names $tag]
  return $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# ==================================================================
# Memory macros
# ==================================================================

# The kit has only a typical view of each macro, read at every corner
set macro_names   {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs    [lmap name $macro_names {string cat $lef_dir/$name.lef}]
set macro_liberty [lmap name $macro_names {string cat $lib_dir/$name.lib}]

# ==================================================================
# Cell choices
# ==================================================================

# The platform bars the weakest sizes, scan flops and clock gates.
# DFFHQx4 is barred as well because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set tap_cell     TAPCELL_ASAP7_75t_R
set tie_lo_cell  TIELOx1_ASAP7_75t_L
set tie_hi_cell  TIEHIx1_ASAP7_75t_L
set buffer_cell  BUFx2_ASAP7_75t_L

# Scan twin of each flop that synthesis maps to
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
