# Synthesis

yosys -import
source flow/$::env(FLOW_BLOCK)/setup.tcl
set started [clock seconds]
set rtl_files $::env(RTL_FILES)
if {[llength $rtl_files] == 0} {
    error "synth: RTL_FILES is empty"
}

# Read the approved list
proc read_list {path} {
    set channel [open $path r]
    set names [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    if {[llength $names] == 0} {
        error "synth: $path is empty"
    }
    return $names
}
set dont_use {}
foreach cell [read_list $build_dir/dont_use.txt] {
    lappend dont_use -dont_use $cell
}
set approved [read_list $build_dir/approved_cells.txt]

# Read cells and macros as black boxes
set slow_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_names(slow).lib
read_liberty -lib $slow_lib
foreach master $macro_masters {
    read_liberty -lib $kit_dir/sg13g2_sram/lib/${master}_$macro_corner_names(slow).lib
}

# Elaborate the RTL
set parameters {}
foreach {name value} $top_parameters {
    lappend parameters -G $name=$value
}
# Every unpacked array stays registers. The memories are the SRAM macros, and yosys cannot map an array whose
# elements are written under different gated clocks.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design {*}$parameters {*}$rtl_files
hierarchy -check -top $design

# Flatten the job tables into the lane array
# Half of the registered table fields are zero in every entry, and only a flat view shows synthesis that their
# registers are constant.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy jd_job_table*
flatten
setattr -mod -unset keep_hierarchy *

# Map to generic gates, hierarchy kept
# These are the steps of synth, with -keepdc on every opt so that opt_merge never merges two registers.
# A merged register leaves the rtl check of sign-off an RTL register that no netlist register follows.
hierarchy -check -top $design
yosys proc
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc

# Remove registers that never leave their reset value
foreach pass {1 2 3} {
    opt_dff -nodffe -nosdff
    opt -nodffe -nosdff -keepdc
}
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
# Leave the prefix adders out of the generic ABC pass
# That pass rewrites a parallel-prefix carry network into a ripple of nand2b cells, 42 in a row on the lane
# accumulators (run F8: -0.10 ns after routing). The liberty mapping below still maps and sizes them.
abc =* {jd_feedback_adder$*} %d
opt -fast -keepdc
hierarchy -check
check
opt_clean -purge

# Name registers after their outputs
yosys rename -wire {t:$*DFF*}

# Map registers and logic to the approved cells
dfflibmap -liberty $slow_lib {*}$dont_use
opt -purge
setundef -zero
set constraints_file $build_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_pf"
close $channel
# The script maps and sizes without buffering. The floorplan stage removed ABC's buffers (4,966 on commit a6c9779),
# and counting them put the synthesized netlist at 53.1% of the frozen core.
abc -script flow/lib/abc.script -liberty $slow_lib {*}$dont_use -constr $constraints_file -D $clock_period_ps
opt_clean -purge

# Count cells per unit
# Slang names each elaborated module after its instance path, so the path's first part is the unit.
tee -q -o $build_dir/reports/synth_modules.txt stat -liberty $slow_lib
set channel [open $build_dir/reports/synth_modules.txt r]
set module ""
array set unit_cells {}
array set unit_area {}
array set kind_cells {}
array set kind_count {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^=== design hierarchy ===$} $line]} break
    if {[regexp {^=== (\S+) ===$} $line -> module]} {
        set unit top
        regexp "\\\$$design\\.(\[^.\]+)" $module -> unit
        set kind [lindex [split [string trimleft $module \\] \$] 0]
        incr kind_count($kind)
        continue
    }
    if {[regexp {^\s+(\d+)\s+([0-9.eE+]+)\s+(sg13g2_\w+)$} $line -> count area cell]} {
        set unit_cells($unit) [expr {[info exists unit_cells($unit)] ? $unit_cells($unit) + $count : $count}]
        set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
        set kind_cells($kind) [expr {[info exists kind_cells($kind)] ? $kind_cells($kind) + $count : $count}]
    }
}
close $channel
set channel [open $build_dir/reports/synth_units.txt w]
set total 0
foreach unit [lsort -dictionary [array names unit_cells]] {
    set line [format "%-24s %8d cells %12.0f um2" $unit $unit_cells($unit) $unit_area($unit)]
    puts $channel $line
    puts "synth: $line"
    incr total $unit_cells($unit)
}
puts $channel [format "%-24s %8d cells" total $total]
puts "synth: [format "%-24s %8d cells" total $total]"
foreach kind [lsort [array names kind_cells]] {
    set line [format "%-24s %3d instances %8d cells" $kind $kind_count($kind) $kind_cells($kind)]
    puts $channel $line
    puts "synth: $line"
}
close $channel

# Flatten and tie constants
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $slow_lib

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
puts "synth: done in [expr {[clock seconds] - $started}] s"
