# Suleja-JD block setup

set design suleja_jd
set build_dir build/suleja_jd
set threads 6

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow fast}
set corner_names(slow) slow_1p08V_125C
set corner_names(fast) fast_1p32V_m40C
set macro_corner_names(slow) slow_1p08V_125C
set macro_corner_names(fast) fast_1p32V_m55C

# Constraints
set func_sdc constraints/suleja_jd_func.sdc

# Synthesis
set top_parameters {LANES 4}
set clock_period_ps 8700
set abc_driver sg13g2_buf_4
set abc_load_pf 0.010

# Floorplan
set utilization 0.52
set aspect_ratio 1.6
set core_margin 10.0
set site CoreSite
set signal_layers {Metal2 Metal5}
set shared_channel 150.0
set lone_channel 150.0
set back_gap 20.0
set band_gap 40.0
set macro_halo 4.0

# Placement
# A dense target keeps the centre band's logic out of the macro channels. At 0.62 the placer spread it into
# them, and global routing overflowed 4,220 times over the macros, against 3,572 at 0.80.
set placement_density 0.80
