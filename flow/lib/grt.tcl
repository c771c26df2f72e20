# Global route stage

source flow/lib/flow.tcl

# Read the clock tree
read_views
read_db $build_dir/cts.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Derate the layers for the detailed router
# Crowding Metal2 slows detailed routing, so global routing leaves it the most room.
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the clock on default rules
# With the tree's wider rules the router spent whole rounds of iterations only to drop them where it was crowded.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route globally
# The stage fails on any overflow unless grt_allow_congestion is set.
pin_access
set congestion_flags [expr {$grt_allow_congestion ? "-allow_congestion" : ""}]
if {[catch {global_route -congestion_iterations $grt_iterations -congestion_report_file $build_dir/reports/congestion.rpt -verbose {*}$congestion_flags} message]} {
    save_stage grt_failed
    flow_fail "global route: $message"
}
estimate_parasitics -global_routing

# Bring the registers on port paths near the mean arrival on the routes
# Clock routes detour around the macros where a placement estimate runs straight. In run F9 the clock of
# u_response_builder.ring[628] read 0.117 ns after the mean at slow on placement estimates, 0.664 ns on global routes
# and 0.763 ns on the sign-off extraction, where the limit is 0.5 ns. The changed nets are routed incrementally, since
# a second full global route in one session left the pins that legalization had moved without routes (EST-0026).
global_route -start_incremental
move_port_registers grtport {
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_port.rpt {*}$congestion_flags
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_port.rpt {*}$congestion_flags
# Cells made directly in the database leave the estimator's record of changed nets set, and repair_design then stops
# on EST-0104 after a global-route estimate alone. A placement estimate first clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_stage grt_first

# Repair on global-route parasitics
# Hold stays as the clock-tree stage left it. Hold repair on global-route parasitics ran over ten minutes without
# finishing its first pass among the crowded routes of the first full pass.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt {*}$congestion_flags
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
# Rebuffering strings single-fanout buffers on the lane accumulators. The runs are cut back to their first buffer and
# setup is repaired again without new buffers.
remove_rebuffer_runs $rebuffer_run_length
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt {*}$congestion_flags
global_connect
save_stage grt

# Repair antennas on the global routes
# With the macros closed below Metal5 the incremental reroute keeps to the channels. The detailed-route stage repairs
# what its wires still break.
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_legal
global_connect
check_supplies
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

# Report global-route timing
estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/grt_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_stage grt
save_stage grt
write_guides $build_dir/route.guide
