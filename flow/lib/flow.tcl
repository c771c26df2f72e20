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
