# ECO stage

source flow/lib/flow.tcl
source flow/$design/eco.tcl

# Extract a written database at every corner
# extract_parasitics rewrites the wires that it reads and drops the router's patches, so it runs in a session of its
# own and this session reads back only the SPEF.
proc extract_corners {odb name} {
    global build_dir threads corners eco_rc_rules eco_rc_scale
    set script $build_dir/${name}_extract.tcl
    set channel [open $script w]
    puts $channel "read_db $odb"
    puts $channel "define_process_corner -ext_model_index 0 nominal"
    puts $channel "extract_parasitics -ext_model_file $eco_rc_rules"
    # adjust_rc scales the extracted values, not those of its last call
    foreach corner $corners {
        puts $channel "adjust_rc -cc_factor $eco_rc_scale($corner) -gndc_factor $eco_rc_scale($corner)"
        puts $channel "write_spef $build_dir/${name}_$corner.spef"
    }
    close $channel
    if {[catch {exec openroad -threads $threads -no_init -exit $script > $build_dir/${name}_extract.log 2>@1}]} {
        flow_fail "extraction of $odb stopped, see $build_dir/${name}_extract.log"
    }
    foreach corner $corners {
        set spef $build_dir/${name}_$corner.spef
        if {[catch {exec grep -q -m1 {^\*D_NET} $spef}]} {
            flow_fail "$spef holds no extracted net"
        }
        read_spef -corner $corner $spef
    }
    puts "flow: read the extracted wires of $odb at [join $corners { and }]"
}

# List the violating pins by check in a report of check types
proc violators {report} {
    set pins [dict create slew {} capacitance {} fanout {}]
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
        if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
            dict lappend pins $check $pin
        }
    }
    close $channel
    return $pins
}

# Print a step's run time, cells, and timing and electrical figures at every corner
proc report_eco_step {step {timing 1}} {
    global build_dir corners step_started
    set figures [design_figures]
    puts [format "eco: %-14s cells %6d  time %5d s" $step [dict get $figures cells] [expr {[clock seconds] - $step_started}]]
    if {$timing} {
        foreach corner $corners {
            set setup_ends [sta::find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
            set hold_ends [sta::find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
            set report $build_dir/reports/eco_electrical_$corner.rpt
            report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $report
            set misses [violators $report]
            puts [format "eco: %-14s %-4s setup %7.3f ns TNS %8.2f ns (%d ends)  hold %7.3f ns (%d ends)  slew %d  cap %d  fanout %d" \
                $step $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [llength $setup_ends] \
                [worst_slack -corner $corner -min] [llength $hold_ends] \
                [llength [dict get $misses slew]] [llength [dict get $misses capacitance]] [llength [dict get $misses fanout]]]
        }
    }
    set step_started [clock seconds]
}

# Record every cell's master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Record the pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Buffer every data driver whose net breaks its slew or capacitance limit at slow on either revision
# insert_buffer crashes unless it is given base names for the new cell and net, and the two must differ, since
# write_spef maps cells and nets in one name space and a reader then finds no pins on the net.
proc buffer_drivers {} {
    global build_dir eco_driver_buffer setup_corners
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set drivers [dict create]
    foreach corner $setup_corners {
        set report $build_dir/reports/eco_drivers_$corner.rpt
        report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
        set misses [violators $report]
        foreach pin [concat [dict get $misses slew] [dict get $misses capacitance]] {
            set net [get_nets -of_objects [get_pins $pin]]
            set driver [[sta::sta_to_db_net $net] getFirstOutput]
            if {$driver eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
            dict set drivers $driver $net
        }
    }
    foreach {driver net} $drivers {
        lassign [$driver getAvgXY] found x y
        insert_buffer -net $net -buffer_cell $eco_driver_buffer -buffer_name eco_driver -net_name eco_driver_net \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    puts "flow: buffered [dict size $drivers] drivers with $eco_driver_buffer"
}

# List the register clock pins that slew more than the clock limit at slow
# Pin slews and the limit are in the timer's time unit, ns.
proc slow_clock_pins {limit} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            lappend pins [list $pin $slew]
        }
    }
    return $pins
}

# Give each slow register clock pin a buffer half way from its driver
# The tree builder can hang a register on an upper level of the tree, on a wire that the router then lengthens. In
# release run R1, u_sample_writer.wr_wdata[62] hung 312 um from a level-six buffer and slewed 190 ps at typical
# against the limit of 150 ps on the sign-off extraction.
proc buffer_clock_pins {limit} {
    global eco_clock_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $eco_clock_buffer]
    set count 0
    set pins [slow_clock_pins $limit]
    if {[llength $pins] > 100} {
        flow_fail "[llength $pins] register clock pins slew over $limit ns at slow, more than a tree repair should leave"
    }
    # Names go on from those of earlier rounds: release run R2 stopped in its second round, where the first name was
    # taken and odb::dbInst_create returned NULL.
    set index 0
    foreach entry $pins {
        lassign $entry pin slew
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            # A net driven from a port has no driving cell to take a buffer half way from
            puts [format "flow: note  %s slews %.0f ps at slow on a net without a driving cell, left unbuffered" \
                [get_full_name $pin] [expr {$slew * 1e3}]]
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        while {[$block findInst eco_clock_$index] ne "NULL" || [$block findNet eco_clock_${index}_clk] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master eco_clock_$index]
        set branch [odb::dbNet_create $block eco_clock_${index}_clk]
        if {$inst eq "NULL" || $branch eq "NULL"} {
            flow_fail "cannot create eco_clock_$index for [get_full_name $pin]"
        }
        $branch setSigType CLOCK
        $iterm disconnect
        $iterm connect $branch
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $branch
        $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        $inst setPlacementStatus PLACED
        puts [format "flow: eco_clock_%d drives %s, %.0f ps at slow, from %s" $index [[$iterm getInst] getName] [expr {$slew * 1e3}] [$net getName]]
        incr count
    }
    puts "flow: buffered $count register clock pins over [expr {round($limit * 1e3)}] ps at slow"
}

# Read each macro output bus's capacitance limit from the macros' Liberty, by master, corner and bus
# The SRAMs give max_capacitance on the bus A_DOUT, not on its bits, and the timer applies no limit to the bits, so
# repair_design leaves the outputs alone. Sign-off applies it: release runs R1 and R4 failed electrical on one
# A_DOUT bit each (64.57 and 64.32 fF against 64 fF at slow), which the stage's own checks did not report.
proc macro_output_limits {} {
    global kit_dir macro_masters macro_corner_names setup_corners
    set limits [dict create]
    foreach master $macro_masters {
        foreach corner $setup_corners {
            set lib $kit_dir/sg13g2_sram/lib/${master}_$macro_corner_names($corner).lib
            set channel [open $lib r]
            set text [read $channel]
            close $channel
            foreach {all bus body} [regexp -all -inline {bus\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)} $text] {
                if {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $body -> limit]} {
                    dict set limits $master $corner $bus $limit
                }
            }
        }
        if {![dict exists $limits $master]} {
            flow_fail "no bus capacitance limit in the Liberty of $master"
        }
    }
    return $limits
}

# The largest total capacitance of a net at a corner, in pF, from the timer's net report
proc net_capacitance_max {name corner} {
    global build_dir
    set report $build_dir/reports/eco_net.rpt
    report_net -corner $corner -digits 5 $name > $report
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {![regexp {Total capacitance:\s*([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
        flow_fail "cannot read the capacitance of net $name at $corner"
    }
    return [expr {max($low, $high)}]
}

# List the macro output pins whose nets load them over their bus limit less margin percent at slow on either revision
proc macro_outputs_over {margin} {
    global setup_corners
    set limits [macro_output_limits]
    set over {}
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
            foreach corner $setup_corners {
                if {![dict exists $limits $master $corner $bus]} continue
                incr checked
                set limit [expr {[dict get $limits $master $corner $bus] * (1.0 - $margin / 100.0)}]
                set load [net_capacitance_max [[$iterm getNet] getName] $corner]
                if {$load > $limit} {
                    lappend over [list $iterm $load $limit $corner]
                    break
                }
            }
        }
    }
    if {$checked == 0} {
        flow_fail "no macro output was checked against its bus capacitance limit"
    }
    return $over
}

# Give each macro output over its limit a buffer beside its pin, so that the macro drives only the stub to it
proc buffer_macro_outputs {margin} {
    global eco_driver_buffer
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set over [macro_outputs_over $margin]
    foreach entry $over {
        lassign $entry iterm load limit corner
        set net [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        puts [format "flow: %s/%s loads %.2f fF at %s over %.2f fF, buffered beside the pin" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$load * 1e3}] $corner [expr {$limit * 1e3}]]
        insert_buffer -net [get_nets $net] -buffer_cell $eco_driver_buffer -buffer_name eco_macro_out \
            -net_name eco_macro_out_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    puts "flow: buffered [llength $over] macro outputs over their bus capacitance limit less $margin%"
}

# Read the routed design
read_views
read_db $build_dir/route.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
# Leave the test controls free, as the earlier stages do, so that repair sees the shift paths too. Run F6 met hold in
# func and missed it in shift at fast (-0.093 ns, APB scramble registers) with the ECO stage timing func alone.
unset_case_analysis [get_ports {scan_en test_mode}]
# Run F7 still missed hold in shift at fast (-0.012 ns) on the APB set-up transfer, whose hold func declares false.
time_crossing_hold $func_sdc
set step_started [clock seconds]

# Read the extracted wires
extract_corners $build_dir/route.odb route
report_eco_step extracted

# Estimate the nets that the repair changes
# Changed nets get placement estimates. With the routed wires as source, repair_design builds its buffer trees from
# global routes, which a routed database does not hold (RSZ-0074), and with no source it times them without wire.
est::set_parasitics_src placement
set block [ord::get_db_block]

# Shorten the chains of rebuffer cells that earlier repair left
# Global-route repair strings single-fanout buffers on critical paths (up to 45 buf_1 on one lane accumulator in run
# F4). Every buffer of such a run but the first is removed here, ahead of the incremental global route, which cannot
# merge the routes of routed nets (GRT-0703). The nets that they joined are rerouted with the other changed nets.
set places_before [cell_places]
set pins_before [net_pins]
remove_rebuffer_runs $eco_chain_length
report_eco_step chains

# Whether any corner misses setup, hold, slew, capacitance or fanout on the wires read last
# Run F9 ended its one round with setup and hold met and 5 slew, 2 capacitance and 1 fanout misses.
proc limits_missed {} {
    global build_dir corners eco_clock_slew eco_cap_margin
    if {[llength [slow_clock_pins $eco_clock_slew]] > 0} {
        return 1
    }
    if {[llength [macro_outputs_over $eco_cap_margin]] > 0} {
        return 1
    }
    foreach corner $corners {
        if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
            return 1
        }
        set report $build_dir/reports/eco_limits_$corner.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $report
        dict for {check pins} [violators $report] {
            if {[llength $pins] > 0} {
                return 1
            }
        }
    }
    return 0
}

# Repair rounds
# Each round repairs on the extracted wires, reroutes the nets that it changed and extracts again. Run F5 had one
# round: its repair read -0.330 ns with the changed nets on placement estimates and -1.890 ns once they were routed
# and extracted, so a further round starts from the wires that the router really laid, while any limit is missed.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        if {![limits_missed]} break
        set places_before [cell_places]
        set pins_before [net_pins]
    }
    puts "flow: ECO round $round"
    remove_fillers

    # Open an incremental global route
    # Congestion is allowed whatever the global-route stage did. Without it the incremental router rips up the routed
    # wires of every net through an overflowed gcell and stops when overflow remains (GRT-0232).
    foreach {layer adjustment} $grt_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental -allow_congestion
    report_eco_step incremental 0

    # Buffer the register clock pins that slew too much
    buffer_clock_pins $eco_clock_slew
    report_eco_step clock_buffers

    # Buffer the drivers of the nets that break their limits
    # Their routes detour around the macros, which a Steiner tree does not see. A repeater that repair_design plans
    # part way along one leaves the weak driver on a segment that the router lengthens again (7.4 ns of slew on an
    # o21ai_1 in the first ECO run on F4), so the driver gets a strong buffer beside it first.
    buffer_drivers
    report_eco_step driver_buffers
    buffer_macro_outputs $eco_cap_margin
    report_eco_step macro_outputs

    # Repair slew, capacitance and fanout
    repair_design -max_utilization $eco_max_utilization -cap_margin $eco_cap_margin -verbose
    report_eco_step repair_design

    # Buffer the drivers again where repair_design left a net over its limits
    buffer_drivers
    report_eco_step driver_buffers

    # Repair setup at slow on both revisions
    # Rebuffering strung 43 buf_1 in a row on one accumulator path and left it 0.8 ns short, so setup is repaired by
    # sizing, pin swaps, cloning and load splitting. Buffer removal would merge nets, which the incremental global
    # route cannot do for routed nets.
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization -skip_last_gasp \
        -skip_buffering -skip_buffer_removal -verbose
    set longest [lindex [buffer_runs rebuffer*] 0]
    puts "flow: longest run of rebuffer cells [llength $longest], from [lindex $longest 0]"
    report_eco_step repair_setup

    # Repair hold at slow and fast
    # The SRAM data and address inputs miss hold at slow as well, so hold is repaired at both corners together.
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        -max_buffer_percent $eco_max_buffer_percent -max_utilization $eco_max_utilization -verbose
    report_eco_step repair_hold

    # Lock every cell that the repair left alone
    set changed [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} {
            dict incr changed "new [regsub {_?[0-9]+$} $name {}]"
        } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
            dict incr changed resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "flow: changed cells: [join [lmap {kind count} $changed {string cat "$count $kind"}] {, }]"

    # Legalize the new and resized cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal
    report_eco_step placement 0

    # Drop the wires of nets whose pins changed or moved
    set places_after [cell_places]
    set moved [dict create]
    dict for {name place} $places_after {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    set pins_after [net_pins]
    set dropped 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {$touched} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    puts "flow: [dict size $moved] cells new, resized or moved, $dropped nets rerouted"

    # Route the changed nets
    global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt -allow_congestion
    report_eco_step global_route 0
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    report_eco_step detailed_route 0

    # Repair antennas the router left
    for {set antenna_round 0} {$antenna_round < $antenna_rounds && [check_antennas]} {incr antenna_round} {
        repair_antennas $eco_diode -iterations 1 -allow_congestion
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
    check_antennas -report_file $build_dir/reports/eco_antennas.rpt
    global_connect
    check_supplies
    report_eco_step antennas 0
    save_stage eco_route

    # Time the extracted wires
    extract_corners $build_dir/eco_route.odb eco
    report_eco_step final
}

# Report the repaired timing
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_stage eco
save_stage eco
