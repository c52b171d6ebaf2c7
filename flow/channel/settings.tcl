# Channel partition: settings of the layout stages

# Design and places
set design ldpc_channel
set platform $::env(FLOW_HOME)/platforms/asap7
# Speed grade (the environment's SARDOAL_GRADE, set by make's GRADE): empty for 2,000 MT/s,
# 2133 for 2,133 MT/s. Each grade has its own build folder and constraints.
set grade [expr {[info exists ::env(SARDOAL_GRADE)] ? $::env(SARDOAL_GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set build build/channel$grade_suffix
set sdc_func constraints/ldpc_channel$grade_suffix.sdc
# The 2,000 MT/s grade's floorplan, whose outline and pins a faster grade keeps
set released_floorplan build/channel
set threads 8
set_thread_count $threads

# Libraries: slow corner, every flavour, memories from their run-time copies
set nldm $platform/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}
foreach master $macro_masters {
  lappend liberty_files $build/lib/$master.lib
}
# Fast corner for hold, from the tree on; the memories have their typical view only
set liberty_files_fast {}
foreach vt {RVT LVT SLVT} {
  lappend liberty_files_fast \
    $nldm/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend liberty_files_fast $build/lib/$master.lib
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}

# Barred cells, as in synthesis: DFFHQx4 has no scan twin, flops and clock gates stay
# RVT, and the smallest drives crowd the lower layers' pins
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Floorplan
# The outline keeps the plan's aspect (152 um over 92 um) and is sized from the
# netlist so that cells, taps and memories fill 54% of the core.
set target_utilization 0.54
set aspect_ratio [expr {152.0 / 92.0}]
# Taps, repair buffers and the scan swap's larger flops, on top of the netlist
set cell_area_growth 1.06
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 1.08
# Rows stay in the gaps between the stacked memories, so that the core read back
# from the rows spans the columns too
set macro_halo_y 0.54

# Memory columns: instance name patterns, north to south
set west_column {u_post0 u_post1 u_post2 u_post3 u_chk0}
set east_column {u_v2c0 u_v2c1 u_v2c2 u_v2c3 u_chk1}
set north_macro u_mix
set north_orientation R0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set sense_ports {sns_*}
# Spine-side pins stay within this share of the south edge, from its west end
set spine_pin_share 0.40

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid (the partition's supply pins are its M6 straps)
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan
set scan_chains 4
set scan_length_tolerance 0.10
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set scan_out_buffer BUFx2_ASAP7_75t_R
# First stages of synchronizers may not end a chain
set sync_first_stage_pattern {(^|\.)meta(\$_[A-Z0-9_]+)?$}

# Placement
set place_density 0.60
# Port paths are registered next to the pin, so the port buffers need no low Vt
set port_buffer BUFx2_ASAP7_75t_R

# Spare clusters: a grid over the logic between the memory columns, so that every logic
# site lies within about 15 um of a cluster; the one nearest the reset synchronizer holds
# an asynchronously reset flop
set spare_columns 4
set spare_rows 7
set reset_sync_pattern {u_reset_sync*}
# Limits of scripts/check_spares.tcl, in um in a straight line from a free site to the nearest
# complete cluster's centre: sites of the logic between the memory columns, and every site
set spare_site_limit_logic 15.0
set spare_site_limit 20.0

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_wire_layer M5
set hold_margin 5

# Routing
# Each flavour's rows need its own fillers, as the implant layers differ
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
