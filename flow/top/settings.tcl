# Top level: settings of the layout stages

# The machine is shared, so each stage keeps to eight threads
set threads 8

# Speed grade (SARDOAL_GRADE, set by make's GRADE): empty for 2,000 MT/s, 2133 for 2,133 MT/s
set grade [expr {[info exists ::env(SARDOAL_GRADE)] ? $::env(SARDOAL_GRADE) : ""}]

# Floorplan
# Plain channels between partitions stay at or under the specification's 12 um once snapped
# to the column grid; the spine leaves a 20 um strip on each side of the keep-out.
set channel_width 12.0
set spine_height 80.0
set edge_x 8.0
set edge_y 4.0
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
# Partitions step by whole site and M5 pitches across, and by whole rows up
set column_step 0.432
set row_step 0.270
# The spine's rows stop two rows short of the partitions, so that no rail lies on them
set spine_row_margin 0.540
# The strips between the die edge and the partitions hold the sense ports' buffers in rows
# that keep two rows off the die edge.
set edge_row_margin 0.540

# Monitor keep-out, east of the die's centre on the spine's centre line
set keepout_size 40.0
set keepout_offset 60.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Power
set bump_pitch 50.0
set bump_pad 16.0
# M8 and M9 carry every partition's current from the bumps and are thin (0.4 ohm a square
# on M9): straps at a 10 um pitch left the partitions' centres 2.0% down, against the top's
# 1.6%. The kit allows them 2 um at most, so they come twice as dense instead.
set mesh_width 1.6
set mesh_pitch 5.0

# Spare clusters by spine unit: instance prefix, clusters, asynchronously reset flop. The
# TAP's and the reset synchronizers' clusters hold a flop that trst_n or reset clears.
set spare_units {
  u_axi_regs      1 0
  u_retry_manager 1 0
  u_concentrator  2 0
  u_mbist_ctrl    1 0
  u_jtag_tap      1 1
  u_clock_reset   1 1
  u_spine0        1 0
  u_spine1        1 0
  u_spine2        1 0
  u_spine3        1 0
  u_spine4        1 0
  u_spine5        1 0
  u_spine6        1 0
  u_spine7        1 0
}
set spare_halo 1.08
# Clusters are added where the spine's rows lie farther than this from every cluster
set spare_fill_distance 55.0
# Limits of scripts/check_spares.tcl, in um: a unit's cluster lies within this distance of its
# cells' centre (or inside their box), and no free site of the spine's rows lies farther than
# the second from a complete cluster's centre
set spare_unit_limit 10.0
set spare_site_limit 60.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
# Each flavour's rows need its own fillers, as the implant layers differ
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set port_buffer BUFx4_ASAP7_75t_R
# Units sit in their regions at 30% density: the west end also takes the 405 west ports and
# the 256-bit host bus, and at half density it crowded its horizontal tracks to 597%.
set region_density 0.3
set place_density 0.6

# Scan
# Sixteen top chains, each through two partition chains and a share of the top's flops
set scan_chains 16
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage_pattern {(^|\.)meta(\$_[A-Z0-9_]+)?$}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_max_skew 30
# Test clock branch to the clock muxes, and the delay cells that keep the AXI registers in
# step with the core registers in scan shift
set test_branch_buffer BUFx8_ASAP7_75t_R
set test_delay_buffer BUFx2_ASAP7_75t_R
set tap_delay_buffer BUFx4_ASAP7_75t_R
# Delay cells of the partitions' clock pins and of the AXI clock divider
set partition_delay_buffer BUFx2_ASAP7_75t_R
set divider_delay_buffer BUFx4_ASAP7_75t_R
# Takes the clk registers that read the AXI clock divider off its clock network
set divider_data_buffer BUFx2_ASAP7_75t_R
# Hold at SS is repaired with a little in hand for the fast corner, and setup with some in
# hand for sign-off's own extraction
set hold_margin 10
set setup_margin 10
# The ECO times each mode and corner as sign-off does, so it keeps less in hand.
set eco_hold_margin 5
set eco_setup_margin 5
set eco_setup_margin_grade 20
# Partition clock pins are held back as far as their sense inputs meet hold with this
# margin; repair pads what routing takes away, in the edge strips.
set sense_hold_margin 0
