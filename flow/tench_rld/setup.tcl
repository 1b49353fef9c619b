# Block settings for tench_rld, shared by the Yosys and OpenROAD stages

# Block
set design tench_rld
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_config $platform_dir/config.mk
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# The first flavour gives the flops, the clock gates and the tie cells
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_128x64}

# Corners: SS for setup, FF for hold, by the platform's Liberty lists
set corners {slow fast}
set corner_lists {slow WC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T}

# Cells the tools must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis: ABC aims at 750 ps of the 1 ns cycle, because a 1 ns target left 5 ps for the wires,
# setup time, uncertainty and derates at about the same area
set abc_delay_ps 750
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan: outline in um, fixed at RTL freeze at the sizes that 54% starting utilisation gave
set core_area {2.160 2.160 142.614 178.740}
set die_area {0.000 0.000 144.774 180.900}
set core_utilisation 0.54
set core_aspect 1.25
set die_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Macros: 2.16 um is the smallest step that keeps rows and M4 pin tracks aligned
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_spacing 14.0
set macro_halo 2.0
set corr_column_fraction 0.40

# Pins: east and west on M4, north and south on M5, as the tech LEF directions allow
set pin_layer_side M4
set pin_layer_end M5
set pin_pitch_side 0.192
set pin_pitch_end 0.384
set pin_size_side {0.240 0.024}
set pin_size_end {0.024 0.240}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit_um 30

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.224
set m7_pitch 10.8
set macro_m5_pitch 2.16
set m6_m7_cut_pitch {0.34 0.08}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chain_count 8
set shift_period_cycles 10

# Placement
set place_density 0.60
set place_pad 1
set setup_margin_ps 0
