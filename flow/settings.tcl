# Layout settings of tinikling_otg, by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram_32x46 fakeregfile_128x64}

set slow_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
  }
}
set fast_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*.lib*]] 0]
  }
}

# The memories have one view, which serves both corners
set memory_libs {}
foreach master $memory_masters {
  lappend memory_libs $lib_dir/$master.lib
}
lappend slow_libs {*}$memory_libs

# Files
set design tinikling_otg
set netlist build/synth/$design.v
set sdc_func constraints/func.sdc
set sdc_mbist constraints/mbist.sdc

# Cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set lockup_master DLLx1_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DFFASRHQN*}

# Outline
# Fixed at RTL freeze from the routed area (cells, taps and macros, without fillers)
# at 66% in 3:2. Clock trees, hold buffers and repairs add about 10% to the
# synthesized area, so the core is sized on the routed figure.
set core_utilization 0.66
set core_aspect 1.5
set core_width 298.08
set core_height 198.72
set core_margin 2.16

# Macros
# Pins of every memory lie on its west edge on M4, so pairs of columns face a shared
# channel: MY on the west, R0 on the east. Cells in a channel need a row of 14 um for taps.
set channel_width 14.0
set band_order {difference mask label_row features}
set memory_groups {
  difference {fakeram_256x64 u_frontend.u_diff_store.* 2}
  mask {fakeram7_256x32 u_frontend.* 2}
  label_row {fakeram_256x64 u_labeler.* 2}
  features {fakeram_256x128 u_labeler.* 1}
  records {fakeram_256x128 u_candidates.* 1}
  track {fakeregfile_128x64 u_track.* 1}
  banks {fakeram_32x46 u_assoc.* 4}
}
set records_centre 0.55

# The second lane's banks stand one bump pitch east of the first lane's, so that
# both stacks sit alike between the chip's supply bumps (50 um for each rail).
set bump_pitch 50.0

# Memories in one column stand apart by memory_gap_y, and groups side by side by
# memory_gap_x, so that no two obstructions touch at a corner and pins near a
# memory's end keep their spacing. Rows stop short of every memory by the halo,
# so that no rail ends inside one.
set memory_gap_x 1.08
set memory_gap_y 0.576
set row_halo_x 0.216
set row_halo_y 0.27

# Pins
set side_layers_horizontal {M4 M6}
set side_layers_vertical {M5}
set pin_groups {
  west {s_axis_pix_*}
  east {m_axis_vec_*}
  south_west {ahb_* irq test_mode scan_en scan_in* scan_out*}
  south_centre {clk rst_n hclk hresetn}
}

# Power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.576 0.096 5.4 0.513}
set m7_strap {0.544 0.4 5.4 2.0}
set m8_strap {2.0 1.0 6.0 1.0}
set m9_strap {2.0 1.0 6.0 1.0}

# Each small memory draws several milliwatts on 68 um2, so the memories get their
# own M5 straps at a finer pitch than the cells' grid. The cells' M6 passes over
# them, because M6 straps of their own were cut at each memory's edge and left
# vias there too close to the cells' vias.
set memory_m5_strap {0.12 0.072 1.08 0.300}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Taps
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M5-M7
set route_adjustment 0.25

# Scan
# The synchronizer flops stay out of the chains; the reset synchronizers use flops
# that have no scan twin and are left alone by their master.
set scan_chains 16
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_exclude {*_sync.meta* *_sync.q*}
set scan_buffer BUFx12f_ASAP7_75t_L

# Placement
set place_density 0.72

# Clock trees
# LVT buffers from x4 up; the wires are estimated on M5, where the trunks are routed.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_slew 50
set cts_max_skew 30
set cts_sink_cluster 24
set memory_clock_pins {clk rclk wclk}
set memory_clock_levels 2
set memory_clock_buffer BUFx4_ASAP7_75t_L
set clock_slew_limit 280

# Timing repair
set setup_margin 5
set hold_margin 3
set eco_hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Fillers
# Each gap is filled in the threshold flavour of its neighbours, so every flavour needs its own.
set filler_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}
