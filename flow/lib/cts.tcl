# Clock tree stage

source flow/lib/flow.tcl

# Read the placement
read_views
read_db $build_dir/place.odb
apply_dont_use
read_constraints $func_sdc
set_wire_parasitics

unset_case_analysis [get_ports {scan_en test_mode}]

# Take the SRAM clock pins off the register tree
# They join an early branch of their own after the register tree is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        flow_fail "[$inst getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}
puts "flow: [llength $sram_clock_pins] SRAM clock pins held out of the register tree"

# Build the register trees
# Liberty's fanout limit of 8 binds the tree too, so leaves cluster by eight at most. The tree builder is
# obstruction-aware by default, and then kept every branch point of the register trees in the centre band: in run F2,
# 192 clock nets ran over 400 um from driver to sink, up to 1.8 mm to the port registers in the west channels, with
# 1.2 ns of wire delay at the fast corner and 1.48 ns of skew. Without it the branch points follow the sinks into the
# channels (18 nets over 400 um, skew 1.13 ns in trial C4), and legalization moves those over a macro to its edge.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -no_obstruction_aware

# Split clock nets over the fanout limit
# The tree builder buffers an H-tree level only where its branches are longer than the buffer distance, so the
# short trees below some clock gates drove every leaf buffer from their root: up to 32 loads in run F4. Buffers at
# every branch point (-branching_point_buffers_distance 50) cost 990 more buffers and 0.74 ns of insertion delay in
# trial C10, so each net over the limit gets one buffer for every group of at most eight loads, taken in order along
# its longer side.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster $cts_root_buffer]
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] <= 8} break
        set box [$net getTermBBox]
        set loads [lsort -integer -index [expr {[$box dx] >= [$box dy] ? 1 : 2}] $loads]
        set groups [expr {int(ceil([llength $loads] / 8.0))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set name "clkfan_$split_buffers"
            set inst [odb::dbInst_create $block $split_master $name]
            set group_net [odb::dbNet_create $block "${name}_clk"]
            $group_net setSigType CLOCK
            set x_sum 0
            set y_sum 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr x_sum $x
                incr y_sum $y
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $group_net
            $inst setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr split_buffers
        }
    }
}
puts "flow: $split_buffers buffers hold the clock nets within the fanout limit of 8"

# Buffer registers far from their clock driver
# The tree builder can leave a register on an upper level of the tree. In run F7, u_gen1.read_capture hung on a
# level-six net 760 um from its driver, and its clock pin slewed 273 ps at typical against the limit of 150 ps. Each
# register clock pin farther than this from its driver gets a buffer half way, driving that pin alone.
set register_reach 500.0
set reach_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $register_reach * $dbu} continue
        set name "clkreach_$reach_buffers"
        set inst [odb::dbInst_create $block $split_master $name]
        set reach_net [odb::dbNet_create $block "${name}_clk"]
        $reach_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $reach_net
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $reach_net
        $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        $inst setPlacementStatus PLACED
        puts "flow: $name drives [[$iterm getInst] getName], [expr {round((abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}] um from [[$driver getInst] getName]"
        incr reach_buffers
    }
}
puts "flow: $reach_buffers registers over $register_reach um from their clock driver buffered"

set_propagated_clock [all_clocks]
save_stage cts_tree

# Build the early SRAM branch from the clock pin
source flow/$design/clock.tcl

global_connect

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
# The SDC measures the mean clock arrival at the registers once the tree is marked as built.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
time_crossing_hold $func_sdc
set_propagated_clock [all_clocks]
report_clock_skew

# Bring the registers on port paths near the mean arrival
# Sign-off holds them within 0.5 ns of the mean clock arrival at every corner. The global-route stage repeats the step
# on its routes, which see the detours that these placement estimates miss.
move_port_registers clkport {estimate_parasitics -placement}
report_stage tree

# Repair timing on the built tree
# Setup first, then hold at the fast corner with a margin, since later stages only read worse hold.
repair_design
source flow/lib/channels.tcl
split_channel_nets sg13g2_buf_4 cts_channel [expr {$band_gap + 5.0}]
# Buffering is left to the global-route stage. Here it strung 40 buffers in series on one lane path in trial G12, and
# setup fell from -1.1 to -2.5 ns.
repair_timing -setup -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $hold_margin

global_connect
detailed_placement
check_legal
check_supplies
estimate_parasitics -placement

# Report the tree's timing
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_stage cts
save_stage cts
