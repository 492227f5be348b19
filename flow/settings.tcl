# DESIGN
set design mld_top
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
if {$variant ni {base strip}} {
  error "FLOW_VARIANT must be base or strip, not $variant"
}
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

# GRADE
# The 1.25 GHz grade (MLD_GRADE=1250) lays release 1.1's sources out at 800 ps
# in its own build folder, in release 1.1's outline and on its pins, which are
# inputs of the grade in flow/release_1.1. The 1.125 GHz grade is the default.
set grade [expr {[info exists ::env(MLD_GRADE)] ? $::env(MLD_GRADE) : "1125"}]
if {$grade ni {1125 1250}} {
  error "MLD_GRADE must be 1125 or 1250, not $grade"
}

# SPARES
# Release 1.3 (MLD_SPARES=1) is the grade with a spare-cell pool, in a build
# folder of its own.
set spares [expr {[info exists ::env(MLD_SPARES)] && $::env(MLD_SPARES) eq "1"}]
if {$spares && $grade ne "1250"} {
  error "the spare pool is laid out at the 1.25 GHz grade only"
}
# METAL-ONLY CHANGE
# Release 1.3.1 (MLD_METAL=1) changes release 1.3's finished layouts in metal
# alone. It builds in a folder of its own and takes release 1.3's placed
# files as its own, since no cell moves.
set metal [expr {[info exists ::env(MLD_METAL)] && $::env(MLD_METAL) eq "1"}]
if {$metal && !$spares} {
  error "the metal-only change is made on the spare pool's layouts"
}

# POWER
# Release 1.4 (MLD_POWER=1) clocks each macro through a gate in its wrapper,
# which the clock-tree step hangs with the macro.
set power [expr {[info exists ::env(MLD_POWER)] && $::env(MLD_POWER) eq "1"}]
if {$power && ($metal || !$spares)} {
  error "the macro clock gates are laid out with the spare pool, in a layout of their own"
}
if {$grade eq "1250"} {
  set start_dir $build_root/spare/$variant
  set build_root $build_root/[expr {$power ? "power" : $metal ? "metal" : $spares ? "spare" : "g1250"}]
}
set build_dir $build_root/$variant
set base_dir $build_root/base
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Netlists, and the base's files that the strip reuses
set synth_netlist $base_dir/synth.v
set scan_netlist $base_dir/scan.v
set refit_netlist $base_dir/final.v
set sizing_file $base_dir/sizing.tcl
set base_pin_file $base_dir/pins.csv
set func_sdc constraints/mld_func.sdc
set shift_sdc constraints/mld_shift.sdc
if {$grade eq "1250"} {
  set func_sdc constraints/mld_1250_func.sdc
  set shift_sdc constraints/mld_1250_shift.sdc
  set fixed_sizing_file flow/release_1.1/sizing.tcl
  set fixed_pin_file flow/release_1.1/pins_$variant.csv
}

# LIBRARIES
set vt_flavors {R L SL}
set corner SS
set macro_masters {fakeram_256x128 fakeram_32x46}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set site_name asap7sc7p5t
set die_aspect 1.6                           ;# width over height
set utilization(base) 0.50
set utilization(strip) 0.55
set core_margin 0.54                         ;# two rows, on every side
set macro_halo 1.0                           ;# on every side that does not abut a macro
set macro_y_grid 0.048                       ;# M4 track pitch, so macro pins sit on tracks
set strip_share [expr {1.0 / 11}]            ;# of the base's core less macros and halos

# Row from west to east. A macro named in channel_after faces the next one
# across a channel, and the other neighbours abut back to back.
set macro_row {L0 L1 L2 L3 S0 S1 L4 L5 L6 B0 B1}
set macro_role_pattern {
  L {line_bank\[(\d+)\]}
  S {sum_bank\[(\d+)\]}
  B {line_buf\[(\d+)\]}
  K {u_lane\[(\d+)\]}
}
set macro_orient {L0 MY L1 R0 L2 MY L3 R0 S0 MY S1 R0 L4 MY L5 R0 L6 MY B0 R0 B1 MY}
set channel_after {L0 L2 S0 L4 L6}

# Channel contents per 256x128 macro, beside the registers found at its pins.
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set channel_density 0.65
set channel_density_max 0.75
set east_column_density 0.60
set mouth_depth 8.1                          ;# partial blockage at the north end of each channel
set mouth_density 40

# Pass-through first stage at the west end of the band.
set passthru_west_width 20.0

# Kernel SRAMs stand back to back above B0 and B1, lane 0 on the west.
set kernel_orient {R0 MY}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_top_clearance 2.0                    ;# below the strip's edge
set pin_side_layers {M4 M6}
set pin_row_layer M6                         ;# beside the macro row
set pin_end_layers {M5 M7}
set pin_length 0.4
set north_pin_pitch 0.48
set south_pin_pitch 0.096
set south_pin_groups {
  0 {scan_in*}
  1 {paddr* psel penable pwrite pwdata* pclk presetn}
  2 {clk rst_n scan_en}
  3 {prdata* pready pslverr}
  4 {scan_out*}
}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.30}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.06}   ;# between M6 pairs, clear of the other net
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 6.0}
# At 800 ps the drop at the kernel SRAMs passed 2% on the grid above. The
# grade's M8 straps are half as wide at half the pitch, which doubles the
# via stacks from the M5 straps and keeps each pair clear of the M6 pairs.
if {$grade eq "1250"} {
  set m8_strap {width 0.8 spacing 0.5 pitch 5.4 offset 2.06}
}
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.68
set place_seed 1

# CLOCK TREE
# The skew bound is derived in the specification, section Clock tree. The
# balance on the routed tree aims at a narrower window, for what the ECO and
# the other revision add.
set clock_skew_limit 30
set clock_balance_width 26
set clock_balance_depth 3

# ECO
# The flow's extraction reads setup a few ps worse than sign-off's. The
# grade's last repair keeps a margin on it, for its thinner paths in the
# strip's band.
set eco_setup_margin 0
if {$grade eq "1250"} {
  set eco_setup_margin 10
}

# SCAN
set scan_chains 8
set scan_balance 0.01
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_tail_clock pclk
set scan_sync_first_stage {*sync*stage1*}
set scan_bin_height 5.4
# Release 1.3 plans the scan_en tree's latency against the clock tree's
# insertion at the fast corner, with a delay stage at its root.
set scan_enable_planned $spares
set scan_enable_levels {
  BUFx4_ASAP7_75t_R   24 30
  BUFx8_ASAP7_75t_R   8  0
  BUFx12f_ASAP7_75t_R 4  0
  BUFx16f_ASAP7_75t_R 4  0
  BUFx16f_ASAP7_75t_R 4  0
  BUFx16f_ASAP7_75t_R 4  0
}
set scan_enable_driver_cell BUFx16f_ASAP7_75t_R
set scan_enable_delay_cell HB4xp67_ASAP7_75t_R
set scan_enable_delay_max 24
set scan_enable_hold_target 25.0             ;# worst hold from scan_en at FF before repair, ps
set scan_enable_slew_max 150.0               ;# ps at SS, at every pin that the enable's tree drives
# Release 1.4: a leaf of the scan_en tree whose loads read more than this
# on the placed estimate after repair steps up through these sizes. The
# routed slew came within about 10% of that estimate.
set scan_enable_leaf_slew_target 120.0
set scan_enable_leaf_sizes {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# SPARE POOL
# A cluster holds the largest late change whole (a register bit with its
# read path) and a tie of each value. The band's clusters stand on a grid
# that keeps every point of the band within spare_reach of one, and each
# channel and the east column hold one.
set spare_cluster {
  SDFHx1_ASAP7_75t_R  1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  XOR2x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   1
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_band_rows 3
set spare_band_columns 9
set spare_pclk_flops 2
set spare_area_max 60.0                      ;# with the revision field, in um2
set spare_reach 25.0                         ;# Manhattan, to the far corner of a cluster's box
set spare_second_reach 50.0
set spare_revision_reach 10.0               ;# from each revision tie to the logic it feeds

# CHECKS
set pin_counts {W 645 E 581 N 66 S 102}
set pin_sides {
  W {s_axis_* pt_in_*}
  E {m_axis_* pt_out_*}
  N {lp_*}
}
set top_layer M7
set utilization_tolerance 0.01
set utilization_growth_max 0.12
set region_density_max 0.72
set scan_enable_fanout_max 40
