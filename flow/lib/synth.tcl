# Synthesis

yosys -import
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out_dir $::env(BUILD_DIR)
set slow_libs [corner_libs $slow_corner]

# Read cell and macro views as black boxes
read_liberty -lib -overwrite -setattr liberty_cell {*}$slow_libs {*}$macro_libs

# Elaborate with every instance as a module of its own
read_slang --keep-hierarchy --top $design -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $design
setattr -unset init

# Keep the units and flatten what lies below them
foreach unit $kept_units {
  setattr -mod -set keep_hierarchy 1 "*$design.$unit"
}
flatten
opt_clean -purge
tee -q -o $out_dir/reports/synth_modules.txt ls

# Map operators, keeping the units
synth -top $design -run :fine -booth
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name flip-flops after the registers they hold
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Map flip-flops and logic, each unit for delay
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap -liberty [lindex [lsearch -all -inline $slow_libs *SEQ_LVT*] 0] {*}$dont_use_args
opt -fast -purge

# ABC sizes for a buffer driving every input and about four buffer inputs on every net (3.9 fF).
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.9"
close $channel
# Units free of failing classes map for area, the others for delay.
if {[llength $area_units] > 0} {
  foreach unit $area_units {
    select -assert-mod-count 1 "*$design.$unit"
  }
  select -set area_modules {*}[lmap unit $area_units {string cat "*$design." $unit}]
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period @area_modules
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period * @area_modules %d
} else {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period
}
opt_clean -purge

# Give every cell a short public name, so that flattening keeps its path
set private_cells {}
foreach line [split [string trim [tee -q -s result.string select -list "c:\$*"]] "\n"] {
  set slash [string first / $line]
  dict lappend private_cells [string range $line 0 [expr {$slash - 1}]] [string range $line [expr {$slash + 1}] end]
}
dict for {module names} $private_cells {
  yosys cd $module
  set count 0
  foreach name $names {
    yosys rename $name _[incr count]_
  }
  yosys cd
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
splitnets
opt_clean -purge
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Count cells and flip-flops by unit
set cells [split [string trim [tee -q -s result.string select -list $design/c:*]] "\n"]
set flops [split [string trim [tee -q -s result.string select -list $design/t:DFF*]] "\n"]
set report [open $out_dir/reports/synth_units.txt w]
puts $report [format "%-20s %8s %8s" unit cells flops]
set counted 0
set counted_flops 0
foreach unit [concat $units top] {
  set pattern [expr {$unit eq "top" ? "$design/*" : "$design/$unit.*"}]
  set cell_count [llength [lsearch -all -glob $cells $pattern]]
  set flop_count [llength [lsearch -all -glob $flops $pattern]]
  if {$unit eq "top"} {
    set cell_count [expr {$cell_count - $counted}]
    set flop_count [expr {$flop_count - $counted_flops}]
  }
  incr counted $cell_count
  incr counted_flops $flop_count
  puts $report [format "%-20s %8d %8d" $unit $cell_count $flop_count]
}
puts $report [format "%-20s %8d %8d" total [llength $cells] [llength $flops]]
close $report
puts [exec cat $out_dir/reports/synth_units.txt]
