# Placement stage

source flow/lib/flow.tcl

# Read the floorplan
read_views
read_db $build_dir/floorplan.odb
apply_dont_use
read_constraints $func_sdc
check_constraints
set_wire_parasitics

# Leave the test controls free
# With scan_en and test_mode unset, repair sees their fanout and the shift paths too. Sign-off holds each mode by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports
buffer_ports

# Place globally, driven by timing
# The placer's own repair works to Liberty's transition limit, and the constraints' data limit comes back after it.
# With the data limit the repair of the first timing-driven iteration, on cells still piled in the core's middle, had
# not finished one pass over the nets after 20 minutes.
set_max_transition $liberty_max_transition [current_design]
global_placement -timing_driven -density $placement_density
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Hand the partial blockages over to legalization as soft
# The global placer fills them to their density; the detailed placer would treat them as full and fail (DPL-0036).
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
        puts "flow: partial blockage at [$blockage getMaxDensity]% made soft after global placement"
    }
}

# Pull spilled logic back to its loads
source flow/lib/channels.tcl
pull_into_load_channels

# Stitch the scan chains by location
source flow/lib/scan.tcl
stitch_scan_chains $scan_chains $scan_band_height sg13g2_buf_2 $build_dir/reports/scan_chains.txt
estimate_parasitics -placement
report_stage global_place

# Repair slew, capacitance and fanout
repair_design

# Branch nets at the channel mouths
split_channel_nets sg13g2_buf_4 place_channel [expr {$band_gap + 5.0}]

# Repair setup by sizing and pin swaps
# Buffer moves strung dozens of buffers along one side path here, so they are left out until the tree is built.
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_legal
check_supplies
estimate_parasitics -placement

# Report placed timing at slow on both revisions
foreach corner $setup_corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/place_setup_$corner.rpt
}
report_checks -path_delay max -group_path_count 1
report_tns -digits 3
report_worst_slack -max -digits 3
report_stage place
save_stage place
write_verilog $build_dir/place.v
