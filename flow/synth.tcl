# Synthesis
yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
file mkdir $out_dir

# Read cells and macros as black boxes
set slow_libs [kit_libs SS $synth_flavours]
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $level -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
setattr -unset init
hierarchy -check -top $level

# Strip parameters from black-box instances. The front end turns the box's
# generate variables into parameters, which the layout tools cannot bind.
write_rtlil $out_dir/elaborated.il
set handle [open $out_dir/elaborated.il]
set elaborated [read $handle]
close $handle
foreach module $synth_blackboxes {
  if {[regexp "\nmodule \\\\$module\n(.*?)\nend\n" $elaborated -> body]} {
    foreach {- name} [regexp -all -inline {\n  parameter \\(\S+)} "\n$body"] {
      setparam -unset $name t:$module
    }
  }
}
file delete $out_dir/elaborated.il

# Map register arrays to flops, one word for each element. Left to synth,
# memory sharing widens an array with constant-index writes (the ordering
# window's entry fields) into a few wide words, so that entry_next[1][0]
# names a bit of entry 16 and the RTL comparison pairs the wrong registers.
memory_collect
memory_map

# Elaborate and optimize, keeping every module
synth -top $level -noabc -run :fine
synth -top $level -noabc -run fine:check
opt -purge

# Name each register after its RTL signal
splitnets
renames -wire -move-to-cell -suffix _reg t:\$_*DFF*

# Gate the clock of registers that share a wide enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_registers

# Drive the new gates' test enable from test_mode, punched through the hierarchy.
# A gate left with SE low would stop its registers from shifting.
set gated_modules {}
foreach path [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell n:\$* %i]] "\n"] {
  if {$path eq ""} { continue }
  dict set gated_modules [lindex [split $path /] 0] 1
}
set users [dict keys $gated_modules]
set todo $users
while {[llength $todo]} {
  set module [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach path [split [string trim [tee -q -s result.string select -list t:$module]] "\n"] {
    set parent [lindex [split $path /] 0]
    if {$parent ne "" && [lsearch $users $parent] < 0} {
      lappend users $parent
      lappend todo $parent
    }
  }
}
if {[llength $users]} {
  add -global_input test_mode 1 {*}$users
  foreach module [dict keys $gated_modules] {
    yosys cd $module
    foreach path [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell n:\$* %i]] "\n"] {
      connect -port [lindex [split $path /] 1] SE test_mode
    }
    yosys cd ..
  }
}
puts "synth: [dict size $gated_modules] modules got clock gates on test_mode"

# Map registers to flops with a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [kit_libs SS [lindex $synth_flavours 0]] end] {*}$dont_use_args
opt

# Map logic at the slow corner for the clock period
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps

# Tidy and tie off constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# Report and write
tee -o $out_dir/synth_check.txt check -mapped
tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
