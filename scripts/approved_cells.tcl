#!/usr/bin/env tclsh
# Approved cell list

if {[llength $argv] ni {1 2}} {
    puts stderr "usage: approved_cells.tcl OUTPUT_DIR ?BLOCK_DONT_USE?"
    exit 2
}
set output_dir [lindex $argv 0]
set block_file [lindex $argv 1]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "approved_cells: PDK_ROOT is not set"
    exit 1
}
set lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Read one Liberty file into a dict of cells
proc read_liberty {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set cells {}
    set stack {}
    set cell ""
    set pin ""
    set take_values 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$take_values} {
            if {[regexp {^index_2\s*\(\s*"([^"]*)"} $line -> loads]} {
                set loads [split [string map {" " ""} $loads] ,]
            } elseif {[regexp {^"([^"]*)"} $line -> row]} {
                set row [split [string map {" " ""} $row] ,]
                set slope [expr {([lindex $row end] - [lindex $row 0]) / ([lindex $loads end] - [lindex $loads 0])}]
                dict set cells $cell pins $pin delay [lindex $row 0]
                dict set cells $cell pins $pin resistance $slope
                set take_values 0
            }
        }
        set group_line [regexp {^(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{} $line -> group argument]
        if {$group_line} {
            lappend stack $group
            switch -- $group {
                cell {
                    set cell $argument
                    dict set cells $cell area 0
                    dict set cells $cell pins {}
                    dict set cells $cell storage {}
                    dict set cells $cell clock_gate ""
                    dict set cells $cell test_pin ""
                }
                pin {
                    if {[llength $stack] == 3} {
                        set pin $argument
                        dict set cells $cell pins $pin {direction "" function "" max_capacitance 0 delay "" resistance ""}
                    }
                }
                ff - latch - statetable {
                    dict lappend cells $cell storage $group
                }
                cell_rise {
                    if {$pin ne "" && [dict get $cells $cell pins $pin delay] eq ""} {
                        set take_values 1
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            set depth [llength $stack]
            if {$depth == 2 && $cell ne ""} {
                switch -- $key {
                    area { dict set cells $cell area $value }
                    clock_gating_integrated_cell { dict set cells $cell clock_gate $value }
                }
            } elseif {$depth == 3 && [lindex $stack end] eq "pin" && $pin ne ""} {
                switch -- $key {
                    direction - function - max_capacitance {
                        dict set cells $cell pins $pin $key [string trim $value]
                    }
                    clock_gate_test_pin { dict set cells $cell test_pin $pin }
                }
            }
        }
        set opening [expr {[regexp -all {\{} $line] - ($group_line ? 1 : 0)}]
        for {set index 0} {$index < $opening} {incr index} {
            lappend stack other
        }
        for {set index 0} {$index < [regexp -all {\}} $line]} {incr index} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "cell"} { set cell "" }
            if {$group eq "pin" && [llength $stack] == 2} { set pin "" }
        }
    }
    if {[llength $stack] != 0} {
        error "$path: unbalanced braces at the end of the file"
    }
    return $cells
}

# Turn a Liberty function into a Tcl expression
proc function_expression {function inputs} {
    if {[regexp {'} $function]} {
        error "postfix negation is not handled: $function"
    }
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\s+} $function]
    if {[join $tokens ""] ne $function} {
        error "function holds a character that is not handled: $function"
    }
    set expression ""
    foreach token $tokens {
        switch -regexp -- $token {
            {^\s+$} { append expression " " }
            {^[*&]$} { append expression " && " }
            {^[+|]$} { append expression " || " }
            {^[!^()01]$} { append expression $token }
            default {
                if {$token ni $inputs} {
                    error "function names an unknown pin $token: $function"
                }
                append expression "\$value($token)"
            }
        }
    }
    return $expression
}

# Build the truth table, row index bit k is input k
proc truth_table {function inputs} {
    set expression [function_expression $function $inputs]
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set bit 0
        foreach input $inputs {
            set value($input) [expr {($row >> $bit) & 1}]
            incr bit
        }
        lappend table [expr "($expression) ? 1 : 0"]
    }
    return $table
}

# Test unateness of every input
proc all_negative_unate {table count} {
    for {set bit 0} {$bit < $count} {incr bit} {
        for {set row 0} {$row < (1 << $count)} {incr row} {
            if {($row >> $bit) & 1} continue
            if {[lindex $table $row] < [lindex $table [expr {$row | (1 << $bit)}]]} { return 0 }
        }
    }
    return 1
}

# Find a 4:1 select: two pins that each pass one distinct data pin
proc is_mux4 {table inputs} {
    if {[llength $inputs] != 6} { return 0 }
    foreach first {0 1 2 3 4 5} {
        foreach second {0 1 2 3 4 5} {
            if {$second <= $first} continue
            set data [lsearch -all -inline -not -exact {0 1 2 3 4 5} $first]
            set data [lsearch -all -inline -not -exact $data $second]
            set passed {}
            foreach select {0 1 2 3} {
                set found ""
                foreach candidate $data {
                    set follows 1
                    for {set row 0} {$row < 64} {incr row} {
                        if {(($row >> $first) & 1) != ($select & 1)} continue
                        if {(($row >> $second) & 1) != ($select >> 1)} continue
                        if {[lindex $table $row] != (($row >> $candidate) & 1)} { set follows 0; break }
                    }
                    if {$follows} { set found $candidate; break }
                }
                if {$found eq ""} break
                lappend passed $found
            }
            if {[llength [lsort -unique $passed]] == 4} { return 1 }
        }
    }
    return 0
}

# Describe one cell from its Liberty content
proc describe {name cell} {
    set inputs {}
    set outputs {}
    dict for {pin fields} [dict get $cell pins] {
        switch -- [dict get $fields direction] {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
        }
    }
    set storage [dict get $cell storage]
    set result [dict create name $name kind other inputs [llength $inputs] function "" table {} resistance "" delay ""]
    if {[dict get $cell clock_gate] ne ""} {
        dict set result kind clock_gate
        dict set result test_pin [dict get $cell test_pin]
        return $result
    }
    if {"latch" in $storage} {
        dict set result kind latch
        return $result
    }
    if {"ff" in $storage || "statetable" in $storage} {
        dict set result kind flop
        return $result
    }
    if {[llength $outputs] != 1} { return $result }
    set output [lindex $outputs 0]
    set function [dict get $cell pins $output function]
    if {$function eq "" || [llength $inputs] == 0} { return $result }
    set table [truth_table $function $inputs]
    dict set result function $function
    dict set result table $table
    dict set result resistance [dict get $cell pins $output resistance]
    dict set result delay [dict get $cell pins $output delay]
    set count [llength $inputs]
    set ones [llength [lsearch -all $table 1]]
    set zeros [llength [lsearch -all $table 0]]
    if {$count == 1} {
        dict set result kind [expr {$table eq {0 1} ? "buffer" : "inverter"}]
    } elseif {$ones == 1 || $zeros == 1} {
        dict set result kind single_term
    } elseif {[all_negative_unate $table $count]} {
        dict set result kind inverting_complex
    } elseif {[is_mux4 $table $inputs]} {
        dict set result kind mux4
    } else {
        dict set result kind combinational
    }
    dict set result key "[lsort $inputs] $table"
    return $result
}

# Read every corner
set described {}
foreach corner $corners {
    set path $lib_dir/sg13g2_stdcell_$corner.lib
    puts "approved_cells: reading $path"
    if {[catch {read_liberty $path} cells]} {
        puts stderr "approved_cells: $path: $cells"
        exit 1
    }
    if {[dict size $cells] == 0} {
        puts stderr "approved_cells: $path holds no cell"
        exit 1
    }
    dict for {name cell} $cells {
        if {[catch {describe $name $cell} description]} {
            puts stderr "approved_cells: $corner $name: $description"
            exit 1
        }
        dict set described $corner $name $description
    }
    puts "approved_cells: $corner has [dict size $cells] cells"
}

# Compare the corners
set reference [lindex $corners 0]
set names [lsort [dict keys [dict get $described $reference]]]
foreach corner [lrange $corners 1 end] {
    if {[lsort [dict keys [dict get $described $corner]]] ne $names} {
        puts stderr "approved_cells: $corner and $reference hold different cells"
        exit 1
    }
    foreach name $names {
        foreach field {kind inputs table} {
            if {[dict get $described $corner $name $field] ne [dict get $described $reference $name $field]} {
                puts stderr "approved_cells: $name differs in $field between $corner and $reference"
                exit 1
            }
        }
    }
}
set cells [dict get $described $reference]

# Find the fastest plain buffer
set fastest_buffer ""
foreach name $names {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "buffer" || [dict get $cell delay] eq ""} continue
    if {$fastest_buffer eq "" || [dict get $cell delay] < $fastest_buffer} {
        set fastest_buffer [dict get $cell delay]
    }
}
if {$fastest_buffer eq ""} {
    puts stderr "approved_cells: no buffer with a delay table found"
    exit 1
}

# Apply the removal rules
set removed {}
foreach name $names {
    set cell [dict get $cells $name]
    set kind [dict get $cell kind]
    set inputs [dict get $cell inputs]
    switch -- $kind {
        inverting_complex {
            if {$inputs >= 4} {
                dict set removed $name "AOI/OAI gate with $inputs inputs ([dict get $cell function])"
            }
        }
        mux4 {
            dict set removed $name "4:1 mux ([dict get $cell function])"
        }
        buffer {
            if {[dict get $cell delay] > 2.0 * $fastest_buffer} {
                set ratio [format %.1f [expr {[dict get $cell delay] / $fastest_buffer}]]
                dict set removed $name "delay cell, $ratio times the intrinsic delay of the fastest buffer"
            }
        }
        latch {
            dict set removed $name "latch"
        }
    }
}

# Remove the smallest drive of each NAND, NOR, AND and OR family
set families {}
foreach name $names {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] eq "single_term"} {
        dict lappend families [dict get $cell key] $name
    }
}
dict for {key members} $families {
    if {[llength $members] < 2} continue
    set ranked {}
    foreach member $members {
        lappend ranked [list $member [dict get $cells $member resistance]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    lassign [lindex $ranked 0] smallest weakest
    lassign [lindex $ranked 1] next stronger
    if {$stronger < 0.9 * $weakest} {
        set weakest [format %.1f $weakest]
        set stronger [format %.1f $stronger]
        dict set removed $smallest "smallest drive of [join $members {, }] ([dict get $cells $smallest function], $weakest against $stronger kohm)"
    }
}

# Report and write the lists
set approved {}
foreach name $names {
    if {[dict exists $removed $name]} {
        puts [format "removed  %-22s %s" $name [dict get $removed $name]]
    } else {
        lappend approved $name
    }
}
foreach name $approved {
    if {[dict get $cells $name kind] eq "clock_gate"} {
        set test_pin [dict get $cells $name test_pin]
        puts [format "kept     %-22s clock gate, %s" $name [expr {$test_pin eq "" ? "no test enable" : "test enable $test_pin"}]]
    }
}
if {[llength $approved] == 0} {
    puts stderr "approved_cells: the approved list is empty"
    exit 1
}

# Add the block's own unused cells
# They stay on the approved list, which is the qualification's, and only the block's tools leave them alone.
set dont_use [dict keys $removed]
if {$block_file ne ""} {
    if {[catch {open $block_file r} channel]} {
        puts stderr "approved_cells: $channel"
        exit 1
    }
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
            puts stderr "approved_cells: $block_file: a line needs a cell and a reason: $line"
            exit 1
        }
        if {$name ni $approved} {
            puts stderr "approved_cells: $block_file: $name is not on the approved list"
            exit 1
        }
        puts [format "unused   %-22s %s" $name $reason]
        lappend dont_use $name
    }
    close $channel
}
set dont_use [lsort -unique $dont_use]

file mkdir $output_dir
set channel [open $output_dir/approved_cells.txt w]
puts $channel [join $approved "\n"]
close $channel
set channel [open $output_dir/dont_use.txt w]
puts $channel [join $dont_use "\n"]
close $channel
puts "approved_cells: [llength $names] kit cells, [dict size $removed] removed, [llength $approved] approved, [expr {[llength $dont_use] - [dict size $removed]}] of them left unused by the block"
puts "approved_cells: wrote $output_dir/approved_cells.txt and $output_dir/dont_use.txt"
