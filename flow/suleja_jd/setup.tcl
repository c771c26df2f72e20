# Suleja-JD block setup

set design suleja_jd
# FLOW_BUILD moves a trial into a folder of its own
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/suleja_jd"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 12}]

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# Every timing stage reads each corner on both revisions of the standard-cell Liberty and repairs to the worse. The
# kit ships revision 0.1.4, which a chip integrator times with, and the flow platform 0.1.3, which sign-off reads.
# Eleven cells differ in their tables, and in run F8 the routed block read -0.107 ns at slow on 0.1.4 where
# sign-off read +0.187 ns on 0.1.3.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {slow fast slow_r013 fast_r013}
set setup_corners {slow slow_r013}
set corner_names(slow) slow_1p08V_125C
set corner_names(fast) fast_1p32V_m40C
set corner_names(slow_r013) slow_1p08V_125C
set corner_names(fast_r013) fast_1p32V_m40C
set macro_corner_names(slow) slow_1p08V_125C
set macro_corner_names(fast) fast_1p32V_m55C
set macro_corner_names(slow_r013) slow_1p08V_125C
set macro_corner_names(fast_r013) fast_1p32V_m55C
set cell_lib_dir(slow) $kit_dir/sg13g2_stdcell/lib
set cell_lib_dir(fast) $kit_dir/sg13g2_stdcell/lib
set cell_lib_dir(slow_r013) $platform_lib_dir
set cell_lib_dir(fast_r013) $platform_lib_dir

# Constraints
set func_sdc constraints/suleja_jd_func.sdc

# Synthesis
set top_parameters {LANES 4}
set clock_period_ps 8700
set abc_driver sg13g2_buf_4
set abc_load_pf 0.010

# Floorplan
set utilization 0.52
# The outline that 52% gave at RTL freeze, on the synthesized netlist of the first full pass (run F1)
set frozen_core {2599.68 1629.18}
set aspect_ratio 1.6
set core_margin 10.0
set site CoreSite
set signal_layers {Metal2 Metal5}
# Channel widths
# With 150 um everywhere, global routing overflowed 3,493 times in run F3, 2,078 of them across macros, where the
# response builder filled W2 and the buses of E2 and W3 detoured over the macros. Trial G10 gave 1,372 (731 across
# macros) with these widths, in the room that the south band had left unused.
set shared_channel 190.0
set lone_channel 220.0
# E2 takes 150 um of the height that the east column left unused, since its mouth still overflowed with the macros
# closed to routing below Metal5 (237 overflows in trial G11). W3 takes all of the west column's spare height.
set wide_channel 340.0
set back_gap 20.0
set band_gap 40.0
set macro_halo 4.0
set register_strip 40.0
# W2: the length of its east end that is kept clear, and the density to which the global placer fills the rest (the
# detailed placer then treats that partial blockage as soft). Run F6 filled W2 to up to 100% of the rows, and trial
# PL1 with these values to 45 to 80%.
set w2_clear_length 170.0
set w2_density 70

# Placement
# Chains run in bands of four rows, so neighbours in a chain are neighbours on the die.
set scan_chains 8
set scan_band_height 15.12
# A dense target keeps the centre band's logic out of the macro channels. At 0.62 the placer spread it into
# them, and global routing overflowed 4,220 times over the macros, against 3,572 at 0.80.
set placement_density 0.80
# The cells' Liberty limit, which timing-driven global placement repairs to
set liberty_max_transition 2.5074

# Clock tree
# In mode shift the APB tree is delayed to end this far ahead of the mean core register at slow.
set apb_clock_lead 0.2
set apb_clock_buffer sg13g2_buf_2
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
set hold_margin 0.05
# Registers on port paths farther than this from the mean arrival at slow are moved to another level of their tree
# or delayed. A sg13g2_buf_16 with its wire adds about 0.25 ns at slow, and a sg13g2_buf_4 stage about 0.13 ns.
set port_register_spread 0.3
set port_buffer_delay 0.25
set port_delay_buffer sg13g2_buf_4
set port_delay_step 0.13
# The early SRAM branch: sg13g2_buf_16 at most 800 um apart on a path of its own for each macro. On run F4's
# placement a buffer every 600, 800 and 1,000 um brought the farthest macro to 1.37, 1.33 and 1.32 ns at slow, and
# sg13g2_buf_8 every 450 um to 1.68 ns.
set sram_clock_buffer sg13g2_buf_16
set sram_clock_step 800.0
# Signal wires as extraction reads them, at nominal: per layer in kohm and pF per um, per via cut in kohm, and per
# um of placement estimate. Fitted by least squares on run F5's routed database (38,421 nets over 20 um, 5.1 m of
# wire), extracted with the kit's rules (scripts/fit_wire_rc.py). The technology LEF gives about half this
# capacitance and no via resistance, and global-route repair timed on it: run F5 read +0.108 ns at global route on
# the LEF values, -1.606 ns on these, and -2.412 ns once routed and extracted.
set layer_rc {
    Metal2 {0.44e-3 1.467e-4}
    Metal3 {0.44e-3 1.752e-4}
    Metal4 {0.44e-3 1.669e-4}
    Metal5 {0.44e-3 1.965e-4}
}
set via_rc {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3}
set signal_wire_rc {2.05e-3 1.783e-4}
# Placement estimates follow Steiner trees, which are shorter than routes. On run F5's routed netlist, placement
# estimates read setup at slow -1.281 ns (TNS -39.0 ns) with the fitted values, -1.860 ns (-93.2 ns) with both scaled
# by 1.08, -2.152 ns (-131.5 ns) by 1.12, and extraction -2.412 ns (-103.2 ns), so they are scaled by 1.1.
set placement_wire_scale 1.1
# Sign-off scales the kit's nominal capacitance by the spread of its other rule sets, 1.12 at slow and 0.88 at fast
set wire_cap_scale {slow 1.12 fast 0.88 slow_r013 1.12 fast_r013 0.88}
# Clock wires as run F4's sign-off extraction read them, in kohm and pF per um at each corner
# The stock clock estimate suits short leaves on Metal2 and Metal3. Run F4's sign-off extraction gave the long clock
# nets, routed mostly on Metal4 and Metal5, under a third of its resistance and a third more capacitance, so the
# estimate after the tree read the SRAM lead 0.19 ns too high and hold repair stopped short of the real misses.
set clock_wire_rc {slow {1.2e-3 1.9e-4} fast {1.2e-3 1.5e-4} slow_r013 {1.2e-3 1.9e-4} fast_r013 {1.2e-3 1.5e-4}}

# Routing
# Metal3 at 0.4 and Metal5 at 0.05 give the channel mouths the horizontal room that global routing needs with the
# macros closed below Metal5. Trial G12 overflowed 51 times at the mouth of W2 with 0.5 and 0.15, and none with 0.4
# and 0.1 and 30 rounds; run F5's first attempt left two Metal5 overflows there.
set grt_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.05}
set route_iterations 12
# In run F4 one round of diodes after detailed routing left 16 of 299 nets over the ratio.
set antenna_rounds 3
set antenna_iterations 3
set antenna_margin 10
set grt_iterations 100
# Runs of rebuffer cells this long or longer are cut back after global-route repair
set rebuffer_run_length 4
set grt_allow_congestion 0

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
