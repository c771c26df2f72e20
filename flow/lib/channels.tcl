# Channel-aware net splitting

# Find the macro columns and the channel slots between their macros
# A column is a set of macros that overlap in x. Slot k of a column lies below its k-th macro from the south, and the
# last slot lies above the top macro.
proc channel_columns {} {
    set block [ord::get_db_block]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set placed 0
        for {set index 0} {$index < [llength $columns]} {incr index} {
            lassign [lindex $columns $index] left right macros
            if {[$box xMin] < $right && [$box xMax] > $left} {
                lappend macros [list [$box yMin] [$box yMax]]
                lset columns $index [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] $macros]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend columns [list [$box xMin] [$box xMax] [list [list [$box yMin] [$box yMax]]]]
        }
    }
    set sorted {}
    foreach column $columns {
        lassign $column left right macros
        lappend sorted [list $left $right [lsort -integer -index 0 $macros]]
    }
    return $sorted
}

# Name the column and slot of a point, or return an empty string in the centre band
proc channel_slot {columns x y} {
    for {set index 0} {$index < [llength $columns]} {incr index} {
        lassign [lindex $columns $index] left right macros
        if {$x < $left || $x > $right} continue
        set slot 0
        foreach macro $macros {
            lassign $macro bottom top
            if {$y <= $bottom} break
            if {$y < $top} {
                # A macro pin on an edge belongs to the channel that the edge faces
                if {$y - $bottom > $top - $y} {
                    incr slot
                }
                break
            }
            incr slot
        }
        return "$index/$slot"
    }
    return ""
}

# Give each channel its own branch of a net that reaches several channels of one column
# The placer and the buffering put a broadcast bit's loads under one another in several channels, since every
# macro has the same pin order, and the net then crosses the macros between them, where no vertical layer is free.
# Each channel's loads get a buffer in the centre band at the channel's mouth instead, mouth_offset um from the
# column, so the net runs up and down the centre band.
proc split_channel_nets {buffer_name prefix mouth_offset} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set offset [expr {round($mouth_offset * $dbu)}]
    set master [[ord::get_db] findMaster $buffer_name]
    if {$master eq "NULL"} {
        flow_fail "no master $buffer_name"
    }
    set columns [channel_columns]
    set split_nets 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

        # Leave clock nets to the tree
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clock 1
                break
            }
        }
        if {$clock} continue

        # Sort the net's pins by channel
        set driver_slot ""
        set groups {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set slot [channel_slot $columns $x $y]
            if {[$iterm isOutputSignal]} {
                set driver_slot $slot
            } elseif {$slot ne ""} {
                dict lappend groups $slot [list $iterm $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set slot [channel_slot $columns [$box xMin] [$box yMin]]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_slot $slot
            }
        }
        set column_slots {}
        foreach slot [concat [dict keys $groups] [list $driver_slot]] {
            if {$slot eq ""} continue
            dict lappend column_slots [lindex [split $slot /] 0] $slot
        }
        set crossing 0
        dict for {column slots} $column_slots {
            if {[llength [lsort -unique $slots]] > 1} {
                set crossing 1
            }
        }
        if {!$crossing} continue

        incr split_nets
        set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

        # Branch each other channel's loads at its mouth
        dict for {slot loads} $groups {
            if {$slot eq $driver_slot} continue
            lassign [split $slot /] column
            if {[llength [lsort -unique [dict get $column_slots $column]]] < 2} continue
            lassign [lindex $columns $column] left right
            set mouth [expr {$left < $centre ? $right + $offset : $left - $offset}]
            set total_y 0
            foreach load $loads {
                set total_y [expr {$total_y + [lindex $load 2]}]
            }
            set name "${prefix}_$buffers"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation $mouth [expr {$total_y / [llength $loads]}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    puts "flow: $split_nets nets reached several channels of one column, $buffers channel buffers added"
}

# Move logic across a macro into the channel of its loads
# The global placer spills logic out of a full channel into the next one of the column, on the far side of a macro
# from its loads (run F8: 19 of the response bank's 64 write-data selects in W1, under their registers in W2), and
# the net then runs out to the centre band and back. A cell whose loads all lie in another channel of its column moves
# to their centre, together with the cells of its own channel that feed only it. The group moves only when every
# other input comes from the centre band, from the loads' channel or from a buffer of a broadcast net in any channel,
# so that no other input is pulled across a macro.
proc pull_into_load_channels {} {
    set block [ord::get_db_block]
    set columns [channel_columns]
    set slots [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        dict set slots $inst [channel_slot $columns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set groups 0
    set moved 0
    dict for {inst slot} $slots {
        if {$slot eq ""} continue

        # Find the one channel of the loads
        set load_slots {}
        set load_x 0.0
        set load_y 0.0
        set loads 0
        set usable 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                set usable 0
                break
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                lassign [$load getAvgXY] found x y
                lappend load_slots [channel_slot $columns $x $y]
                set load_x [expr {$load_x + $x}]
                set load_y [expr {$load_y + $y}]
                incr loads
            }
        }
        set load_slots [lsort -unique $load_slots]
        if {!$usable || $loads == 0 || [llength $load_slots] != 1} continue
        set target [lindex $load_slots 0]
        if {$target eq "" || $target eq $slot || [lindex [split $target /] 0] ne [lindex [split $slot /] 0]} continue

        # Gather the cells of this channel that feed only the group
        set group [list $inst]
        set inputs {}
        for {set index 0} {$index < [llength $group]} {incr index} {
            foreach iterm [[lindex $group $index] getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} {
                    set usable 0
                    break
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                if {[lsearch -exact $group $source] >= 0} continue
                set feeds_group 1
                foreach load [$net getITerms] {
                    if {$load ne $driver && [lsearch -exact $group [$load getInst]] < 0} {
                        set feeds_group 0
                    }
                }
                if {$feeds_group && [dict exists $slots $source] && [dict get $slots $source] eq $slot} {
                    lappend group $source
                } else {
                    lappend inputs $source
                }
            }
            if {!$usable} break
        }
        if {!$usable} continue
        foreach source $inputs {
            if {[[$source getMaster] isBlock]} continue
            set source_slot [expr {[dict exists $slots $source] ? [dict get $slots $source] : "fixed"}]
            if {$source_slot in [list "" $target]} continue
            # A buffer of a broadcast net may stay where it is, in any channel, since its net is branched at the
            # channel mouths below. Run R1 kept buffers only in the group's own channel, and a buffer that the
            # placer's timing repair had put in a third channel held the response bank's worst select in W1.
            if {[string match sg13g2_buf_* [[$source getMaster] getName]] \
                    && [llength [[[$source findITerm A] getNet] getBTerms]] == 0} continue
            set usable 0
            break
        }
        if {!$usable} continue

        # Move the group to the loads' centre
        set x [expr {round($load_x / $loads)}]
        set y [expr {round($load_y / $loads)}]
        foreach member $group {
            $member setLocation $x $y
            dict set slots $member $target
            incr moved
        }
        incr groups
    }
    puts "flow: moved $groups groups of $moved cells into the channel of their loads"
}
