# Timing on one standard-cell Liberty revision

if {![info exists ::env(FLOW_BLOCK)]} {
    set ::env(FLOW_BLOCK) suleja_jd
}
source flow/$::env(FLOW_BLOCK)/setup.tcl

proc fail {message} {
    puts "report_timing_revisions: FAIL  $message"
    exit 1
}

# Check the session's settings
foreach variable {TIMING_REVISION TIMING_CORNER TIMING_MODE FLOW_DB TIMING_SPEF_DIR TIMING_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set revision $::env(TIMING_REVISION)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set report_path $::env(TIMING_OUT)
if {$corner ni {slow typ fast}} {
    fail "TIMING_CORNER is $corner, expected slow, typ or fast"
}
if {$mode ni {func shift}} {
    fail "TIMING_MODE is $mode, expected func or shift"
}
if {![file isfile $::env(FLOW_DB)]} {
    fail "FLOW_DB names no file: $::env(FLOW_DB)"
}
set sdc constraints/${design}_$mode.sdc
if {![file isfile $sdc]} {
    fail "no constraints $sdc"
}

# Take the transition limit at slow
set transition_limit ""
if {$corner eq "slow"} {
    if {![info exists ::env(TIMING_DATA_MAX_TRANSITION)] || ![string is double -strict $::env(TIMING_DATA_MAX_TRANSITION)]
        || $::env(TIMING_DATA_MAX_TRANSITION) <= 0} {
        fail "TIMING_DATA_MAX_TRANSITION must be a positive number of ns at the slow corner"
    }
    set transition_limit $::env(TIMING_DATA_MAX_TRANSITION)
}

# Find the revision's cell Liberty
# The flow platform carries the release that the sign-off command times with, the kit the one that the flow and the
# chip integrator use. Both are named alike, so the revision line in the file decides.
set corner_names(typ) typ_1p20V_25C
set macro_corner_names(typ) typ_1p20V_25C
switch -- $revision {
    0.1.3 {
        if {![info exists ::env(FLOW_HOME)]} {
            fail "FLOW_HOME is not set, so the flow platform's Liberty cannot be found"
        }
        set liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    }
    0.1.4 {
        set liberty_dir $kit_dir/sg13g2_stdcell/lib
    }
    default {
        fail "TIMING_REVISION is $revision, expected 0.1.3 or 0.1.4"
    }
}
set liberty $liberty_dir/sg13g2_stdcell_$corner_names($corner).lib
if {![file isfile $liberty]} {
    fail "no Liberty file $liberty for revision $revision"
}

# Refuse a file of another revision
set channel [open $liberty r]
set head [read $channel 4000]
close $channel
if {![regexp {\$Revision:\s*(\S+)\s*\$} $head -> found_revision]} {
    fail "$liberty carries no \$Revision line"
}
if {$found_revision ne $revision} {
    fail "$liberty is revision $found_revision, not $revision"
}

# Find this corner's parasitics and their divider
set spef $::env(TIMING_SPEF_DIR)/$corner_names($corner).spef
if {![file isfile $spef]} {
    fail "no parasitics $spef"
}
set channel [open $spef r]
set divider ""
set spef_design ""
for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
    regexp {^\*DESIGN\s+"([^"]*)"} $text -> spef_design
}
close $channel
if {$divider eq ""} {
    fail "$spef has no *DIVIDER line in its header"
}
if {$spef_design ne $design} {
    fail "$spef is for design '$spef_design', not $design"
}

proc read_parasitics {spef divider} {
    sta::set_path_divider $divider
    set failed [catch {read_spef $spef} message]
    sta::set_path_divider /
    if {$failed} {
        fail "$spef: $message"
    }
}

# Read the views of this corner alone
puts "report_timing_revisions: revision $revision, mode $mode, $corner corner"
puts "report_timing_revisions: cells from $liberty"
read_liberty $liberty
foreach master $macro_masters {
    set macro_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner_names($corner).lib
    if {![file isfile $macro_liberty]} {
        fail "no SRAM Liberty $macro_liberty"
    }
    read_liberty $macro_liberty
}
read_db $::env(FLOW_DB)

# Annotate the wires before the constraints
# The port budgets are taken from the mean propagated clock arrival, which needs the extracted clock wires.
puts "report_timing_revisions: parasitics from $spef"
read_parasitics $spef $divider

# Read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotate the wires again
# Once the constraints have asked for a clock arrival, the timer keeps each net's reduced model from before set_load.
read_parasitics $spef $divider

# Measure setup and hold
set figures [dict create]
foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        fail "no $check path is timed"
    }
    dict set figures ${check}_wns [format %.4f $wns]
    dict set figures ${check}_tns [format %.4f [total_negative_slack -$side]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
    puts [format "report_timing_revisions: %s WNS %.4f ns, TNS %.4f ns, %d failing endpoints" $check $wns \
        [dict get $figures ${check}_tns] [dict get $figures ${check}_failing]]
}

# Measure the data transitions at slow
# Every pin outside the clock network counts, ports too. The clock tree has its own limit in sign-off.
set worst_pins {}
if {$corner eq "slow"} {
    set port_pins {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] in {input output bidirect}} {
            lappend port_pins $pin
        }
    }
    $iterator finish
    set data_pins 0
    set over 0
    foreach pin [concat [get_pins -hierarchical *] $port_pins] {
        if {[sta::is_clock $pin]} continue
        set transition [get_property $pin slew_max]
        if {![string is double -strict $transition]} {
            fail "no transition at [get_full_name $pin]"
        }
        incr data_pins
        if {$transition > $transition_limit} {
            incr over
        }
        lappend worst_pins [list $transition [get_full_name $pin]]
    }
    if {$data_pins == 0} {
        fail "no data pin found"
    }
    set worst_pins [lrange [lsort -real -decreasing -index 0 $worst_pins] 0 9]
    lassign [lindex $worst_pins 0] worst_transition worst_pin
    dict set figures data_pins $data_pins
    dict set figures data_transition_worst [format %.4f $worst_transition]
    dict set figures data_transition_pin $worst_pin
    dict set figures data_transition_limit $transition_limit
    dict set figures data_transition_over $over
    puts [format "report_timing_revisions: worst data transition %.4f ns at %s, %d of %d data pins over %s ns" \
        $worst_transition $worst_pin $over $data_pins $transition_limit]
}

# Write the figures
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "# Generated by scripts/report_timing_revisions.tcl: revision $revision, mode $mode, $corner corner"
puts $channel "revision $revision"
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "liberty $liberty"
puts $channel "database $::env(FLOW_DB)"
puts $channel "parasitics $spef"
dict for {key value} $figures {
    puts $channel "$key $value"
}
if {[llength $worst_pins] > 0} {
    puts $channel "\n# Worst data transitions (ns)"
    foreach entry $worst_pins {
        puts $channel [format "%.4f %s" {*}$entry]
    }
}
puts $channel "\n# Worst setup paths"
close $channel

# Append the worst paths
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input} -digits 4 >> $report_path
set channel [open $report_path a]
puts $channel "\n# Worst hold paths"
close $channel
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input} -digits 4 >> $report_path
puts "report_timing_revisions: done, report in $report_path"
