# Cells by kind

set block_name suleja_jd
source flow/$block_name/setup.tcl

proc fail {message} {
    puts "report_cells_by_kind: FAIL  $message"
    exit 1
}

# Find the database or netlist
if {![info exists ::env(FLOW_DB)] || $::env(FLOW_DB) eq ""} {
    fail "FLOW_DB is not set"
}
set source_path $::env(FLOW_DB)
if {![file isfile $source_path]} {
    fail "no file $source_path"
}

# Read it
# A synthesized netlist is linked against the kit's LEF alone, since only masters and names are needed.
if {[string match *.v $source_path]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    if {[catch {read_verilog $source_path} message] || [catch {link_design $block_name} message]} {
        fail "$source_path: $message"
    }
} elseif {[catch {read_db $source_path} message]} {
    fail "$source_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$source_path holds no design"
}
puts "report_cells_by_kind: reading [llength [$block getInsts]] instances of $source_path"

# Name the masters by function
# The patterns cover the kit's families. A master outside them stops the report.
set master_rules {
    macro     {^RM_IHPSG13_}
    buffer    {^sg13g2_buf_[0-9]+$}
    inverter  {^sg13g2_inv_[0-9]+$}
    tie       {^sg13g2_tie(hi|lo)$}
    scan_flop {^sg13g2_sdf}
    flop      {^sg13g2_df}
    gate      {^sg13g2_(slgcp|lgcp)_[0-9]+$}
    latch     {^sg13g2_dl[hl]}
    antenna   {^sg13g2_antenna}
    fill      {^sg13g2_fill_[0-9]+$}
    decap     {^sg13g2_decap_[0-9]+$}
    logic     {^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|o21ai|or[234]|xor2|xnor2|mux[24])_[0-9]+$}
}
proc master_function {name} {
    foreach {function pattern} $::master_rules {
        if {[regexp $pattern $name]} {
            return $function
        }
    }
    return ""
}

# Name the flow steps by the instance names they give
# Each entry is a kind, the instance name pattern of the step that adds it, and the master functions it may have.
# The tie cells that repair_tie_fanout adds take their load's name and a number.
set name_rules {
    antenna     {^ANTENNA_[0-9]+$}                               {antenna}
    filler      {^FILLER_}                                       {fill decap}
    port        {^(input|output)[0-9]+$}                         {buffer}
    placement   {^place[0-9]+$}                                  {buffer}
    repair      {^(wire|load_slew|fanout|max_cap)[0-9]+$}        {buffer}
    setup       {^(rebuffer|split)[0-9]+$}                       {buffer}
    channel     {^(place|cts)_channel_[0-9]+$}                   {buffer}
    scan        {^scan_(in|out)_buffer_[0-9]+$|^scan_retime_inverter$} {buffer inverter}
    flop        {^scan_retime_flop$}                             {flop}
    tie         {^scan_retime_tie$}                              {tie}
    tree        {^clkbuf_|^delaybuf_[0-9]+_}                     {buffer inverter}
    dummy       {^clkload[0-9]+$}                                {buffer inverter}
    own_clock   {^(clkfan|clkreach|clkport|clkportdelay|grtport|grtportdelay)_[0-9]+$|^sram_clock_|^core_clk_tree_(feed|delay_[0-9]+)$|^apb_clock_delay_[0-9]+$} {buffer}
    hold        {^hold[0-9]+$}                                   {buffer}
    eco         {^eco_(driver|macro_out)[0-9]+$|^eco_clock_[0-9]+$} {buffer}
    tie         {_[0-9]+$}                                       {tie}
}
# A tie cell on an output port takes the block's name.
lappend name_rules tie "^$block_name\$" {tie}

# Names that synthesis gives: its own cells, its flip-flops by register name, and the wrappers' cells
set synthesis_names {(^|\.)_[0-9]+_$|\$_[A-Z]+_[A-Z0-9]+_$|(^|\.)u_(cell|macro)$}

# Rows of the table, in order, with whether the flow's cell count includes them
set rows {
    logic       "Logic from synthesis"                      1
    buffer      "Buffers from synthesis"                    1
    scan_flop   "Flip-flops, scan"                          1
    flop        "Flip-flops, plain"                         1
    gate        "Clock gates"                               1
    latch       "Latches"                                   1
    tie         "Tie cells"                                 1
    port        "Port buffers"                              1
    placement   "Buffers from timing-driven placement"      1
    repair      "Buffers from electrical repair"            1
    setup       "Buffers from setup repair"                 1
    channel     "Channel mouth buffers"                     1
    scan        "Scan port buffers and retiming inverter"   1
    tree        "Clock tree buffers"                        1
    dummy       "Clock tree dummy loads"                    1
    own_clock   "Clock buffers of the flow's own steps"     1
    hold        "Hold buffers"                              1
    antenna     "Antenna diodes"                            1
    eco         "ECO stage cells"                           1
    filler      "Fill cells"                                0
    decap       "Decap and tap cells"                       0
    macro       "SRAM macros"                               0
}

# Classify every instance
set counts [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set function [master_function $master_name]
    if {$function eq ""} {
        fail "$name is a $master_name, a master of no known function"
    }

    set kind ""
    foreach {rule pattern functions} $name_rules {
        if {[regexp $pattern $name]} {
            if {$function ni $functions} {
                fail "$name is named like a $rule cell but is a $master_name"
            }
            set kind $rule
            break
        }
    }
    if {$kind eq ""} {
        if {![regexp $synthesis_names $name]} {
            fail "$name is a $master_name with a name that neither synthesis nor a step of the flow gives"
        }
        switch -- $function {
            logic - inverter { set kind logic }
            buffer - scan_flop - flop - gate - latch - tie - macro { set kind $function }
            default {
                fail "$name is a $master_name ($function) with a name that no step of the flow gives"
            }
        }
    }
    if {$kind eq "filler" && $function eq "decap"} {
        set kind decap
    }
    dict incr counts $kind

    # Sort the tie cells by what they hold
    if {$kind eq "tie"} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            dict incr tie_loads "unconnected"
            continue
        }
        foreach bterm [$net getBTerms] {
            dict incr tie_loads "output port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load_master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            set load_function [master_function [$load_master getName]]
            if {$load_function eq "macro"} {
                regsub {\[[0-9]+\]$} $pin "" pin
                dict incr tie_loads "SRAM $pin"
            } elseif {$load_function in {scan_flop flop}} {
                dict incr tie_loads "flip-flop $pin"
            } else {
                dict incr tie_loads "$load_function pin"
            }
        }
    }
}

# Check that every instance found a row
set listed 0
set counted 0
foreach {kind label included} $rows {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    incr listed $count
    if {$included} {
        incr counted $count
    }
}
set total [llength [$block getInsts]]
if {$listed != $total} {
    fail "$listed instances in the table against $total in the design"
}

# Count as the flow's stage report does
# The flow counts every instance but the macros and the cells that LEF marks as spacers.
set flow_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        incr flow_count
    }
}
if {$flow_count != $counted} {
    fail "the counted rows give $counted cells, the flow's own count $flow_count"
}

# Print the table
puts [format "%-44s %8s  %s" "Kind" "Cells" "In the cell count"]
foreach {kind label included} $rows {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "%-44s %8d  %s" $label $count [expr {$included ? "yes" : "no"}]]
}
puts [format "%-44s %8d" "Cell count" $counted]
puts [format "%-44s %8d" "All instances" $total]

# Print the tie cells' loads
if {[dict size $tie_loads] > 0} {
    puts "report_cells_by_kind: tie cells hold these pins"
    foreach load [lsort [dict keys $tie_loads]] {
        puts [format "report_cells_by_kind:   %-30s %6d" $load [dict get $tie_loads $load]]
    }
}
puts "report_cells_by_kind: PASS  $source_path, $counted cells"
