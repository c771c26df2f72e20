# Flow procedures

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
set stage_started [clock seconds]

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read the kit's views for every corner
proc read_views {} {
    global tech_lef cell_lef kit_dir macro_masters corners corner_names macro_corner_names cell_lib_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        set cell_lib $cell_lib_dir($corner)/sg13g2_stdcell_$corner_names($corner).lib
        if {![file readable $cell_lib]} {
            flow_fail "no Liberty file $cell_lib for corner $corner"
        }
        read_liberty -corner $corner $cell_lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$macro_corner_names($corner).lib
        }
    }
}

# Keep tools off the cells that the approved list removes
proc apply_dont_use {} {
    global build_dir
    set channel [open $build_dir/dont_use.txt r]
    set cells [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    if {[llength $cells] == 0} {
        flow_fail "$build_dir/dont_use.txt is empty"
    }
    set_dont_use $cells
}

# Read an SDC and fail on a name that matches nothing
proc read_constraints {path} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::flow_raw_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::flow_raw_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach command $commands {
        rename ::$command {}
        rename ::flow_raw_$command ::$command
    }
    if {$failed} {
        flow_fail "$path: $message"
    }
    puts "flow: read $path, every name matched"
}

# Time hold across the two clocks as mode shift does
# In mode shift one tester clock drives both clock pins, so the crossings between apb_clk and core_clk must meet hold
# there, while func declares their hold false. A zero minimum delay between the clocks gives them shift's same-edge
# hold check with the propagated trees. Its -reset_path also drops func's set-up bound, which is read back from the
# constraints and given again.
proc time_crossing_hold {path} {
    set channel [open $path r]
    set bounds [regexp -all -inline -line {^set_max_delay (\S+) -ignore_clock_latency -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} [read $channel]]
    close $channel
    if {[llength $bounds] != 8} {
        flow_fail "$path: expected two set-up bounds between the clocks, found [expr {[llength $bounds] / 4}]"
    }
    foreach {line delay from to} $bounds {
        set_min_delay -reset_path 0.0 -from [get_clocks $from] -to [get_clocks $to]
        set_max_delay $delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        puts "flow: hold timed from $from to $to as in mode shift, set-up bound $delay ns kept"
    }
}

# Find the registers on port paths
# Clocks, resets and test controls reach every register and are left out. The search follows the logic from each
# other port to the first registers, and back from each output to the last.
proc port_path_registers {} {
    set block [ord::get_db_block]
    set port_registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode}} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    dict set port_registers $inst 1
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return $port_registers
}

# Measure the spread of the registers on port paths at slow
proc port_register_spread {port_registers} {
    set spread 0.0
    foreach clock {core_clk apb_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set late -1e9
        set early 1e9
        dict for {pin pin_corners} $pins {
            if {![dict exists $port_registers [sta::sta_to_db_inst [$pin instance]]]} continue
            set offset [expr {([dict get $pin_corners slow] - [dict get $means slow]) * 1e9}]
            set late [expr {max($late, $offset)}]
            set early [expr {min($early, $offset)}]
        }
        puts [format "flow: %s registers on port paths from %+.3f to %+.3f ns of the mean at slow" $clock $early $late]
        set spread [expr {max($spread, $late, -$early)}]
    }
    return $spread
}

# Bring the registers on port paths near the mean arrival
# Registers later than port_register_spread at slow move to new buffers, named after the prefix, fed from the level of
# their tree that arrives nearest the mean less the buffer's delay, and an earlier register gets delay buffers in front
# of its clock pin. The refresh script brings the parasitics up to date after a change.
proc move_port_registers {prefix refresh} {
    global port_register_spread port_buffer_delay port_delay_step port_delay_buffer cts_root_buffer
    set block [ord::get_db_block]
    set split_master [[ord::get_db] findMaster $cts_root_buffer]
    set port_registers [port_path_registers]
    set spread_before [port_register_spread $port_registers]

    # Choose a new driver for each register outside the spread
    set moves [dict create]
    set delays [dict create]
    foreach clock {core_clk apb_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set mean [dict get $means slow]
        dict for {pin pin_corners} $pins {
            if {![dict exists $port_registers [sta::sta_to_db_inst [$pin instance]]]} continue
            set offset [expr {([dict get $pin_corners slow] - $mean) * 1e9}]
            set iterm [sta::sta_to_db_pin $pin]
            if {$offset < -$port_register_spread} {
                dict set delays $iterm [expr {int(ceil((-$offset - $port_register_spread / 2.0) / $port_delay_step))}]
                continue
            }
            if {$offset <= $port_register_spread} continue

            # Find the level of the tree that arrives nearest the mean less the buffer
            set best ""
            set best_error 1e9
            set net [$iterm getNet]
            while 1 {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set driver_inst [$driver getInst]
                if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
                set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$driver_inst getName]/X] vertices] 0] rise] $name slow]
                set error [expr {abs(($arrival - $mean) * 1e9 + $port_buffer_delay)}]
                if {$net ne [$iterm getNet] && [llength [$net getITerms]] < 8 && $error < $best_error} {
                    set best $net
                    set best_error $error
                }
                set net [[$driver_inst findITerm A] getNet]
                if {$net eq "NULL"} break
            }
            if {$best eq ""} {
                puts [format "flow: %s is %.3f ns late at slow and has no earlier level to take" [sta::get_full_name $pin] $offset]
            } else {
                dict lappend moves $best $iterm
            }
        }
    }

    # Give each chosen level a buffer for every eight of its registers
    set added {}
    set rewired [dict create]
    set port_buffers 0
    dict for {net iterms} $moves {
        for {set first 0} {$first < [llength $iterms]} {incr first 8} {
            set group [lrange $iterms $first [expr {$first + 7}]]
            if {[llength [$net getITerms]] > 8} {
                puts "flow: [$net getName] has no room for another load, [llength $group] registers stay"
                continue
            }
            set x_sum 0
            set y_sum 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                incr x_sum $x
                incr y_sum $y
            }
            set inst [odb::dbInst_create $block $split_master ${prefix}_$port_buffers]
            set port_net [odb::dbNet_create $block ${prefix}_${port_buffers}_clk]
            $port_net setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $port_net
            $inst setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            $inst setPlacementStatus PLACED
            foreach iterm $group {
                dict set rewired $iterm [$iterm getNet]
                $iterm disconnect
                $iterm connect $port_net
            }
            lappend added [list $inst $port_net]
            puts "flow: ${prefix}_$port_buffers takes [llength $group] registers from [$net getName]"
            incr port_buffers
        }
    }

    # Delay each early register
    set delay_buffers 0
    dict for {iterm stages} $delays {
        lassign [$iterm getAvgXY] found x y
        set net [$iterm getNet]
        dict set rewired $iterm $net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_buffer] ${prefix}delay_$delay_buffers]
            set delay_net [odb::dbNet_create $block ${prefix}delay_${delay_buffers}_clk]
            $delay_net setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $delay_net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added [list $inst $delay_net]
            set net $delay_net
            incr delay_buffers
        }
        $iterm disconnect
        $iterm connect $net
    }
    puts "flow: [dict size $port_registers] registers on port paths, $port_buffers new buffers on earlier levels, $delay_buffers delay buffers"

    # Keep the change only where it narrows the spread
    # A new branch loads its level with wire and a buffer, which slows the registers below that level as well.
    if {[dict size $rewired] > 0} {
        uplevel #0 $refresh
        set spread_after [port_register_spread $port_registers]
        if {$spread_after >= $spread_before} {
            dict for {iterm net} $rewired {
                $iterm disconnect
                $iterm connect $net
            }
            foreach pair $added {
                lassign $pair inst net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            uplevel #0 $refresh
            puts [format "flow: spread %.3f ns against %.3f ns before, port registers left on the tree as built" $spread_after $spread_before]
        } else {
            puts [format "flow: spread %.3f ns against %.3f ns before" $spread_after $spread_before]
        }
    }
}

# Estimate wires per micron at every corner as the block's setup gives them
# Global-route estimates read the per-layer and per-via values, placement estimates the per-micron ones. The clock
# tree's placement estimates read the clock values, which are given per corner as extraction reads them.
proc set_wire_parasitics {} {
    global signal_layers layer_rc via_rc signal_wire_rc placement_wire_scale wire_cap_scale clock_wire_rc
    set_routing_layers -signal [join $signal_layers -]
    foreach {corner scale} $wire_cap_scale {
        foreach {layer rc} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance [lindex $rc 0] \
                -capacitance [expr {[lindex $rc 1] * $scale}]
        }
        foreach {via resistance} $via_rc {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance [expr {[lindex $signal_wire_rc 0] * $placement_wire_scale}] \
            -capacitance [expr {[lindex $signal_wire_rc 1] * $placement_wire_scale * $scale}]
    }
    foreach {corner rc} $clock_wire_rc {
        set_wire_rc -corner $corner -clock -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
}

# List the runs of buffers whose names match a pattern, each buffer driving only the next
proc buffer_runs {pattern} {
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    set next [dict create]
    set followed [dict create]
    dict for {name inst} $members {
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] != 1} continue
        set load [[[lindex $loads 0] getInst] getName]
        if {[dict exists $members $load]} {
            dict set next $name $load
            dict set followed $load 1
        }
    }
    set runs {}
    dict for {name inst} $members {
        if {[dict exists $followed $name]} continue
        set run [list $name]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
        }
        lappend runs $run
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $runs]
}

# Remove every buffer but the first of each run of rebuffer cells at least this long
# Rebuffering strings single-fanout buffers on critical paths (29 sg13g2_buf_1 within 40 um on a lane accumulator in
# run F6's global route, 3.9 ns of the path).
proc remove_rebuffer_runs {length} {
    # remove_buffers with no names strips every buffer, the clock tree too
    if {$length < 2} {
        flow_fail "remove_rebuffer_runs needs runs of two or more"
    }
    set chains 0
    set removed 0
    foreach run [buffer_runs rebuffer*] {
        if {[llength $run] < $length} break
        remove_buffers {*}[lrange $run 1 end]
        incr chains
        incr removed [expr {[llength $run] - 1}]
    }
    puts "flow: removed $removed buffers from $chains runs of rebuffer cells"
}

# Fail on unclocked or unconstrained logic
proc check_constraints {} {
    if {![check_setup -verbose]} {
        flow_fail "check_setup found unconstrained logic"
    }
    puts "flow: check_setup is clean"
}

# Fail on an illegal placement
proc check_legal {} {
    global build_dir
    if {[catch {check_placement -verbose -report_file_name $build_dir/reports/check_placement.rpt} message]} {
        flow_fail "check_placement: $message"
    }
    puts "flow: check_placement is clean"
}

# Fail on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro [$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            flow_fail "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_fail "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "flow: [llength $macros] macros inside the core, on grid, without overlap"
}

# Fail on a supply that does not reach every pin
proc check_supplies {{stage_flags {}}} {
    global build_dir
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$floating < 10} { puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
                incr floating
            }
        }
    }
    if {$floating > 0} {
        flow_fail "$floating supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt {*}$stage_flags} message]} {
            flow_fail "check_power_grid $net: $message"
        }
    }
    puts "flow: check_power_grid is clean on VDD and VSS"
}

# Count cells, area and utilization
proc design_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0}]
    return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area utilization $utilization]
}

# Print the stage's figures
proc report_stage {stage {timing 1}} {
    global build_dir stage_started
    set figures [design_figures]
    set line [format "stage %-10s cells %6d  cell area %9.0f um2  macros %9.0f um2  utilization %5.1f%%" \
        $stage [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macro_area] \
        [expr {100.0 * [dict get $figures utilization]}]]
    if {$timing} {
        set wns [worst_slack -max]
        set tns [total_negative_slack -max]
        append line [format "  WNS %.3f ns  TNS %.2f ns" [expr {min($wns, 0.0)}] $tns]
    }
    append line [format "  time %d s" [expr {[clock seconds] - $stage_started}]]
    puts $line
    set channel [open $build_dir/reports/$stage.summary w]
    puts $channel $line
    close $channel
}

# Write the stage's database
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.tmp
    file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
    puts "flow: wrote $build_dir/$stage.odb"
}
