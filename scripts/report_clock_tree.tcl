# Clock tree report

if {![info exists ::env(FLOW_BLOCK)]} {
    set ::env(FLOW_BLOCK) suleja_jd
}
source flow/lib/flow.tcl

proc fail {message} {
    puts "report_clock_tree: FAIL  $message"
    exit 1
}

# Check the inputs before any session starts
foreach variable {FLOW_DB FLOW_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        fail "$variable names no file: $::env($variable)"
    }
}
set spef_path [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {$spef_path ne "" && ![file exists $spef_path]} {
    fail "FLOW_SPEF names nothing: $spef_path"
}

# Run each corner in a session of its own
# With both corners loaded, generated and propagated latencies mix the two, so every corner gets a fresh openroad.
if {![info exists ::env(FLOW_CORNER)]} {
    if {[file isfile $spef_path]} {
        fail "FLOW_SPEF names one file, which cannot serve both corners: give the parasitics folder or set FLOW_CORNER"
    }
    set failed {}
    foreach corner $corners {
        puts "report_clock_tree: starting a session for the $corner corner"
        set ::env(FLOW_CORNER) $corner
        if {[catch {exec openroad -threads $threads -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed] > 0} {
        fail "the report failed at corner [join $failed { and }]"
    }
    puts "report_clock_tree: PASS  clock trees and SRAM input hold reported at [join $corners { and }]"
    exit 0
}

set corner $::env(FLOW_CORNER)
if {$corner ni $corners} {
    fail "FLOW_CORNER is $corner, expected one of $corners"
}
set report_dir [expr {[info exists ::env(FLOW_REPORT_DIR)] ? $::env(FLOW_REPORT_DIR) : "build/checks/clock_tree"}]
file mkdir $report_dir

# Find this corner's parasitics
set spef ""
if {[file isdirectory $spef_path]} {
    foreach name [list $corner_names($corner) $corner] {
        if {[file isfile $spef_path/$name.spef]} {
            set spef $spef_path/$name.spef
            break
        }
    }
    if {$spef eq ""} {
        fail "no $corner_names($corner).spef or $corner.spef in $spef_path"
    }
} elseif {$spef_path ne ""} {
    set spef $spef_path
}

# Read this corner's views alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_names($corner).lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner_names($corner).lib
}
read_db $::env(FLOW_DB)
puts "report_clock_tree: $corner corner, database $::env(FLOW_DB)"

# Read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    fail "$::env(FLOW_SDC): $message"
}
set_propagated_clock [all_clocks]

# Annotate the wires
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "$spef: $message"
    }
    puts "report_clock_tree: parasitics from $spef"
    report_parasitic_annotation
    set parasitics $spef
} else {
    if {![info exists clock_wire_rc] || ![dict exists $clock_wire_rc $corner]} {
        fail "no FLOW_SPEF given and the block's setup has no clock_wire_rc for the $corner corner"
    }
    puts "report_clock_tree: note  no FLOW_SPEF given, so wires are estimated from placement with the clock wire RC of the block's setup"
    # Set this corner's values alone, since the session defines no named corner for set_wire_parasitics to take.
    lassign $signal_wire_rc resistance capacitance
    set_wire_rc -signal -resistance [expr {$resistance * $placement_wire_scale}] \
        -capacitance [expr {$capacitance * $placement_wire_scale * [dict get $wire_cap_scale $corner]}]
    lassign [dict get $clock_wire_rc $corner] resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set record [dict create database $::env(FLOW_DB) parasitics $parasitics]

# Classify a load pin of the clock network
# Results are kept by master and pin, since every sink of one kind answers alike.
proc pin_kind {pin} {
    global pin_kinds
    set cell [get_cells -of_objects $pin]
    set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
    if {[info exists pin_kinds($key)]} {
        return $pin_kinds($key)
    }
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} {
        set kind unknown
    } else {
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $library_cell is_inverter]} {
            set kind inverter
        } elseif {[get_property $port is_register_clock]} {
            set kind [expr {[get_property $library_cell is_memory] ? "sram" : "register"}]
        } elseif {[get_property $port is_clock]} {
            set kind gate
        } else {
            set kind logic
        }
    }
    set pin_kinds($key) $kind
    return $kind
}

# Liberty's and the SDC's fanout limit, which binds clock nets too
set fanout_limit 8

# Follow one clock from its source to every sink
# Each entry of the queue is a net and whether the clock arrives on it inverted.
proc trace_clock {clock_name} {
    set block [ord::get_db_block]
    set clock [get_clocks $clock_name]
    set source [get_full_name [get_property $clock sources]]
    set term [$block findBTerm $source]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "clock $clock_name has no port net $source"
    }
    global fanout_limit
    set tree [dict create buffer 0 inverter 0 load 0 gate 0 logic 0 unknown 0 registers {} srams {} data {} fanout 0 \
        over_limit 0 widest ""]
    set queue [list [list [get_nets [[$term getNet] getName]] 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > [dict get $tree fanout]} {
            dict set tree fanout [llength $loads]
            dict set tree widest $name
        }
        if {[llength $loads] > $fanout_limit} {
            dict incr tree over_limit
        }
        foreach pin $loads {
            set kind [pin_kind $pin]
            switch -- $kind {
                register - sram {
                    dict lappend tree ${kind}s [list $pin $inverted]
                    continue
                }
                logic {
                    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]] == 0} {
                        dict lappend tree data $pin
                        continue
                    }
                }
            }
            set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            set driven 0
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue [list $next $flip]
                    incr driven
                }
            }

            # Count the tree builder's dummy loads apart, which drive nothing
            if {$kind in {buffer inverter} && $driven == 0} {
                dict incr tree load
            } else {
                dict incr tree $kind
            }
        }
    }
    return $tree
}

# Read the insertion delay of the active edge at each sink
# The late arrival of the rising edge is taken. Behind an odd count of inverters it comes from the source's falling
# edge, whose time is taken off.
proc insertion_delays {clock_name sinks} {
    set fall_time [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
    set delays {}
    foreach sink $sinks {
        lassign $sink pin inverted
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "[get_full_name $pin] of $clock_name has no clock arrival"
        }
        lappend delays [list [get_full_name $pin] [expr {$inverted ? $arrival - $fall_time : $arrival}]]
    }
    return $delays
}

proc statistics {delays} {
    set values [lmap entry $delays {lindex $entry 1}]
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [dict create count $count min $low max $high mean $mean skew [expr {$high - $low}]]
}

# Report each clock
puts "report_clock_tree: $corner insertion delays are late arrivals of the rising edge, with the constraints' derates"
set arrivals_path $report_dir/clock_arrivals_$corner.txt
set arrivals [open $arrivals_path w]
puts $arrivals "# clock sink kind insertion_delay_ns ($corner corner, late rising edge)"
foreach clock_name {core_clk apb_clk} {
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
        fail "the constraints define no clock $clock_name"
    }
    set tree [trace_clock $clock_name]
    set registers [dict get $tree registers]
    set srams [dict get $tree srams]
    if {[llength $registers] == 0} {
        fail "$clock_name reaches no register"
    }

    # Refuse a tree that was never built
    set sinks [expr {[llength $registers] + [llength $srams]}]
    set buffers [expr {[dict get $tree buffer] + [dict get $tree inverter]}]
    if {$buffers < $sinks / 64} {
        fail "$clock_name has $buffers buffers for $sinks sinks and nets of up to [dict get $tree fanout] loads, so no tree is built"
    }

    set register_delays [insertion_delays $clock_name $registers]
    set figures [statistics $register_delays]
    puts [format "report_clock_tree: %s %-8s registers %5d  insertion min %.3f  max %.3f  mean %.3f ns  skew %.3f ns" \
        $corner $clock_name [dict get $figures count] [dict get $figures min] [dict get $figures max] \
        [dict get $figures mean] [dict get $figures skew]]
    puts [format "report_clock_tree: %s %-8s tree buffers %d, inverters %d, dummy loads %d, clock gates %d, other cells %d, largest fanout %d" \
        $corner $clock_name [dict get $tree buffer] [dict get $tree inverter] [dict get $tree load] [dict get $tree gate] \
        [dict get $tree logic] [dict get $tree fanout]]
    if {[dict get $tree over_limit] > 0} {
        puts [format "report_clock_tree: %s %-8s %d clock nets over the fanout limit of %d, widest %s with %d loads" \
            $corner $clock_name [dict get $tree over_limit] $fanout_limit [dict get $tree widest] [dict get $tree fanout]]
    }
    dict set record ${clock_name}_registers [dict get $figures count]
    foreach key {min max mean} {
        dict set record ${clock_name}_insertion_${key}_ns [format %.3f [dict get $figures $key]]
    }
    dict set record ${clock_name}_skew_ns [format %.3f [dict get $figures skew]]
    dict set record ${clock_name}_tree_buffers [expr {[dict get $tree buffer] + [dict get $tree inverter]}]
    dict set record ${clock_name}_nets_over_fanout_limit [dict get $tree over_limit]
    set inverted [llength [lsearch -all -index 1 $registers 1]]
    if {$inverted > 0} {
        puts "report_clock_tree: $corner $clock_name $inverted registers take the inverted clock"
    }
    if {[llength [dict get $tree data]] > 0} {
        puts "report_clock_tree: $corner $clock_name reaches [llength [dict get $tree data]] data pins, first [get_full_name [lindex [dict get $tree data] 0]]"
    }
    if {[dict get $tree unknown] > 0} {
        fail "$clock_name reaches [dict get $tree unknown] pins without a Liberty view"
    }
    foreach entry $register_delays {
        puts $arrivals [format "%s %s register %.4f" $clock_name {*}$entry]
    }

    # Compare the SRAM clock pins with the registers
    if {[llength $srams] == 0} {
        if {$clock_name eq "core_clk"} {
            fail "core_clk reaches no SRAM clock pin"
        }
        puts "report_clock_tree: $corner $clock_name clocks no SRAM"
        continue
    }
    set sram_delays [insertion_delays $clock_name $srams]
    set sram_figures [statistics $sram_delays]
    set lead [expr {[dict get $figures mean] - [dict get $sram_figures mean]}]
    puts [format "report_clock_tree: %s %-8s SRAM clock pins %d  insertion min %.3f  max %.3f  mean %.3f ns  lead over the registers %.3f ns" \
        $corner $clock_name [dict get $sram_figures count] [dict get $sram_figures min] [dict get $sram_figures max] \
        [dict get $sram_figures mean] $lead]
    foreach key {min max mean} {
        dict set record ${clock_name}_sram_insertion_${key}_ns [format %.3f [dict get $sram_figures $key]]
    }
    dict set record ${clock_name}_sram_lead_ns [format %.3f $lead]
    dict set record ${clock_name}_sram_least_lead_ns [format %.3f [expr {[dict get $figures mean] - [dict get $sram_figures max]}]]
    foreach entry [lsort -index 0 $sram_delays] {
        lassign $entry pin delay
        puts [format "report_clock_tree: %s %-8s   %-22s %.3f ns, %.3f ns ahead of the mean register" $corner $clock_name $pin $delay \
            [expr {[dict get $figures mean] - $delay}]]
        puts $arrivals [format "%s %s sram %.4f" $clock_name $pin $delay]
    }
}
close $arrivals
puts "report_clock_tree: every sink's insertion delay is in $arrivals_path"

# Report the registers on port paths against the mean arrival
# Sign-off takes each register midway between its early and late arrival, as the constraints' port budgets do, and
# allows a register on a port path 0.5 ns from the mean of its clock.
set port_registers [port_path_registers]
set ports_path $report_dir/port_registers_$corner.txt
set arrivals_ports [open $ports_path w]
puts $arrivals_ports "# clock register offset_from_mean_ns ($corner corner, midway between early and late)"
foreach clock_name {core_clk apb_clk} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {[dict size $means] != 1} {
        fail "$clock_name has no mean arrival at the $corner corner"
    }
    set mean [lindex [dict values $means] 0]
    set offsets {}
    dict for {pin pin_corners} $pins {
        if {![dict exists $port_registers [sta::sta_to_db_inst [$pin instance]]]} continue
        lappend offsets [list [sta::get_full_name $pin] [expr {([lindex [dict values $pin_corners] 0] - $mean) * 1e9}]]
    }
    if {[llength $offsets] == 0} {
        fail "$clock_name clocks no register on a port path"
    }
    set offsets [lsort -real -index 1 $offsets]
    lassign [lindex $offsets 0] early_pin early
    lassign [lindex $offsets end] late_pin late
    puts [format "report_clock_tree: %s %-8s registers on port paths %d, from %+.3f ns at %s to %+.3f ns at %s of the mean %.3f ns" \
        $corner $clock_name [llength $offsets] $early $early_pin $late $late_pin [expr {$mean * 1e9}]]
    dict set record ${clock_name}_port_register_early_ns [format %.3f $early]
    dict set record ${clock_name}_port_register_late_ns [format %.3f $late]
    foreach entry $offsets {
        puts $arrivals_ports [format "%s %s %.4f" $clock_name {*}$entry]
    }
}
close $arrivals_ports
puts "report_clock_tree: every register on a port path is in $ports_path"

# Report the hold slack at the SRAM inputs
# Tied pins (A_BM, A_DLY and the BIST port) carry no timed path and are counted apart.
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
    fail "the database holds no SRAM macro"
}
array unset group_worst
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        set group [regsub {\[.*$} $name ""]
        if {[pin_kind $pin] in {register sram}} continue
        set slack [get_property $pin slack_min]
        if {![info exists group_pins($group)]} {
            set group_pins($group) 0
            set group_timed($group) 0
            set group_negative($group) 0
        }
        incr group_pins($group)
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        incr group_timed($group)
        if {$slack < 0} { incr group_negative($group) }
        if {![info exists group_worst($group)] || $slack < [lindex $group_worst($group) 0]} {
            set group_worst($group) [list $slack [get_full_name $pin]]
        }
    }
}
set worst {}
foreach group [lsort [array names group_pins]] {
    if {$group_timed($group) == 0} {
        puts [format "report_clock_tree: %s SRAM input hold %-12s %4d pins, none timed" $corner $group $group_pins($group)]
        continue
    }
    lassign $group_worst($group) slack pin
    puts [format "report_clock_tree: %s SRAM input hold %-12s %4d pins, worst %7.3f ns at %s, %d below zero" \
        $corner $group $group_pins($group) $slack $pin $group_negative($group)]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
    }
}
foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
    if {![info exists group_timed($group)] || $group_timed($group) == 0} {
        fail "no $group pin of the SRAMs is timed for hold"
    }
}
puts [format "report_clock_tree: %s worst SRAM input hold slack %.3f ns at %s" $corner {*}$worst]
dict set record sram_input_hold_ns [format %.3f [lindex $worst 0]]
dict set record sram_input_hold_pin [lindex $worst 1]

# Report the clock network's power
# The activities are the tool's defaults (each clock toggles at its period, other inputs at 0.1), not the workload's,
# so the figure compares passes with each other and not with the sign-off's power.
set power [sta::design_power [sta::cmd_scene]]
set total_power [lindex $power 3]
set clock_power [lindex $power 15]
if {![string is double -strict $clock_power] || ![string is double -strict $total_power] || $total_power <= 0} {
    fail "no power figure for the $corner corner"
}
puts [format "report_clock_tree: %s clock network power %.1f mW of %.1f mW, at default activity" \
    $corner [expr {$clock_power * 1e3}] [expr {$total_power * 1e3}]]
dict set record clock_power_mw [format %.1f [expr {$clock_power * 1e3}]]
dict set record total_power_mw [format %.1f [expr {$total_power * 1e3}]]

# Write this corner's figures
set record_path $report_dir/clock_tree_$corner.txt
set channel [open $record_path w]
puts $channel "# Generated by scripts/report_clock_tree.tcl: clock-tree figures at the $corner corner"
dict for {key value} $record {
    puts $channel "$key $value"
}
close $channel
puts "report_clock_tree: figures in $record_path"
puts "report_clock_tree: PASS  $corner corner reported"
