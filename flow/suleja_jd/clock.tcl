# Suleja-JD early SRAM clock branch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_dbu [expr {([$core xMin] + [$core xMax]) / 2}]
set middle [expr {$middle_dbu / double($dbu)}]
set core_clk_net [$block findNet core_clk]

# Place one clock buffer
proc clock_buffer {name master_name x y input} {
    global block dbu
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Find the point at a distance along a path of corners
proc path_point {corners distance} {
    set travelled 0.0
    lassign [lindex $corners 0] x y
    foreach corner [lrange $corners 1 end] {
        lassign $corner next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$travelled + $length >= $distance && $length > 0} {
            set fraction [expr {($distance - $travelled) / $length}]
            return [list [expr {$x + ($next_x - $x) * $fraction}] [expr {$y + ($next_y - $y) * $fraction}]]
        }
        set travelled [expr {$travelled + $length}]
        set x $next_x
        set y $next_y
    }
    return [list $x $y]
}

# Find the macros' clock pins and the column edges
set sram_pins {}
set west_edge 0
set east_edge 1e9
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set inst [$pin getInst]
    # A channel entry sits 10 um off the pin edge, on the channel side
    set y [expr {$y / double($dbu)}]
    set entry_y [expr {[$inst getOrient] eq "MX" ? $y + 10.0 : $y - 10.0}]
    lappend sram_pins [list $pin [expr {$x / double($dbu)}] $entry_y]
    set box [$inst getBBox]
    if {$x < $middle_dbu} {
        set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
    }
}
set trunk_x(west) [expr {$west_edge + $band_gap + 10.0}]
set trunk_x(east) [expr {$east_edge - $band_gap - 10.0}]

# Feed the register trees through a buffer at the clock pin
# The tree builder puts the trees' roots near the centre of their sinks, over 1 mm from the pin. On that port net
# the branch's root, 5 um from the pin, read 0.10 ns later in run F4's extraction than on estimated wires, and the
# far end 0.05 ns earlier, since the routed net on Metal4 and Metal5 has under a third of the estimated resistance.
# With a buffer of its own at the pin, the long wire hangs behind the registers' side only.
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$pin_box xMin] / double($dbu)}]
set root_y [expr {[$core yMin] / double($dbu) + 5.0}]
set tree_loads [$core_clk_net getITerms]
set tree_net [clock_buffer core_clk_tree_feed $cts_root_buffer $root_x $root_y $core_clk_net]
foreach load $tree_loads {
    $load disconnect
    $load connect $tree_net
}
puts "flow: core_clk_tree_feed at the pin drives the [llength $tree_loads] roots of the register trees"

# Build one buffer path for each macro
# A path runs from the clock pin along the south band to 10 um inside the centre band next to its column, up to the
# macro's channel and along the channel to the pin, with evenly spaced buffers at most sram_clock_step um apart. Each
# column has its own root at the clock pin, which keeps the fanout within the limit.
foreach side {west east} {
    set column_pins {}
    foreach entry $sram_pins {
        if {([lindex $entry 1] < $middle) == ($side eq "west")} {
            lappend column_pins $entry
        }
    }
    if {[llength $column_pins] == 0} continue
    if {[llength $column_pins] > 8} {
        flow_fail "the $side column has [llength $column_pins] SRAMs, more than one root can drive"
    }
    set column_root [clock_buffer "sram_clock_${side}_root" $sram_clock_buffer $root_x $root_y $core_clk_net]
    foreach entry $column_pins {
        lassign $entry pin pin_x entry_y
        set name [string map {.u_macro {}} [[$pin getInst] getName]]
        set bends [list [list $root_x $root_y] [list $trunk_x($side) $root_y] [list $trunk_x($side) $entry_y] [list $pin_x $entry_y]]
        set length [expr {abs($trunk_x($side) - $root_x) + abs($entry_y - $root_y) + abs($pin_x - $trunk_x($side))}]
        set stages [expr {max(1, int(ceil($length / $sram_clock_step)))}]
        set net $column_root
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set point [path_point $bends [expr {$length * $stage / $stages}]]
            set net [clock_buffer "sram_clock_${name}_$stage" $sram_clock_buffer {*}$point $net]
        }
        $pin connect $net
        puts [format "flow: %s/A_CLK on %d stages, %.0f um from the clock pin" [[$pin getInst] getName] $stages $length]
    }
}

# Check the branch's fanout
foreach net [$block getNets] {
    if {![string match sram_clock* [$net getName]] && [$net getName] ne "core_clk"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 8} {
        flow_fail "[$net getName] drives $loads loads, more than the fanout limit of 8"
    }
}

# Delay the register trees until the SRAM inputs hold
# The far macros of the east column lead their own wrapper registers least, since the clock pin is 2.8 mm away and
# the wrapper trees are shallower than the mean. Each stage of sg13g2_buf_4 between the pin and the trees' feed adds
# about 0.05 ns at fast and 0.13 ns at slow to every register, and stages are added until the worst SRAM input hold
# reaches the hold margin. Without them the flow's hold repair put 931 buffers on the inputs of u_fb0 to u_fb3.
set sram_input_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[regexp {^A_(DIN|ADDR|WEN|MEN|REN)} [get_property $pin lib_pin_name]]} {
        lappend sram_input_pins $pin
    }
}
proc worst_sram_hold {} {
    global sram_input_pins
    estimate_parasitics -placement
    set worst 1e9
    foreach pin $sram_input_pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}
set feed_input [[$block findInst core_clk_tree_feed] findITerm A]
set delay_stages 0
set worst [worst_sram_hold]
while {$worst < $hold_margin && $delay_stages < 6} {
    incr delay_stages
    set delay_net [clock_buffer core_clk_tree_delay_$delay_stages sg13g2_buf_4 $root_x $root_y $core_clk_net]
    $feed_input disconnect
    $feed_input connect $delay_net
    set feed_input [[$block findInst core_clk_tree_delay_$delay_stages] findITerm A]
    set worst [worst_sram_hold]
}
puts [format "flow: %d delay stages ahead of the register trees, worst SRAM input hold %.3f ns" $delay_stages $worst]

# Delay the APB tree to the core tree
# In mode shift one tester clock drives both clock pins, so the paths between the domains are timed across the two
# trees. Buffers at the APB root bring its registers to within apb_clock_lead of the mean core register at slow.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk slow]
set apb_arrival [mean_clock_arrival apb_clk slow]
set apb_port [$block findBTerm apb_clk]
set apb_root [$apb_port getNet]
set apb_location [$apb_port getBBox]
set apb_stages 0
while {$core_arrival - $apb_arrival > $apb_clock_lead + 0.05 && $apb_stages < 40} {
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $apb_clock_buffer] apb_clock_delay_$apb_stages]
    set stage_net [odb::dbNet_create $block apb_clock_delay_${apb_stages}_net]
    $stage_net setSigType CLOCK
    foreach iterm [$apb_root getITerms] {
        $iterm disconnect
        $iterm connect $stage_net
    }
    [$stage findITerm A] connect $apb_root
    [$stage findITerm X] connect $stage_net
    $stage setLocation [$apb_location xMin] [expr {[$apb_location yMin] - 20000}]
    $stage setPlacementStatus PLACED
    incr apb_stages
    estimate_parasitics -placement
    set apb_arrival [mean_clock_arrival apb_clk slow]
}
puts [format "flow: %d buffers delay apb_clk to %.3f ns at slow, core_clk registers at %.3f ns" $apb_stages $apb_arrival $core_arrival]
