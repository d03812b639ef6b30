# Partition abstract: LEF and one corner's Liberty
set stage_input $::env(ABSTRACT_FROM)
source flow/open.tcl

set views $::env(VIEWS)
file mkdir $views

# Time the ports without the SDC's input drivers. The model would otherwise
# count the clock port's driver into every arc, which hides hold at the top.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name lmp_mig_$corner -cell_name lmp_mig $views/lmp_mig_$corner.lib

# Before the partition has its clock tree, zero the model's clock tree arcs,
# so that the top times the partition's registers on an ideal clock like its
# own. The model would otherwise count the unbuffered clock net.
if {[info exists ::env(IDEAL_CLOCK)]} {
  set handle [open $views/lmp_mig_$corner.lib]
  set model [read $handle]
  close $handle
  set arcs [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} $model {\10\20\3} model]
  set handle [open $views/lmp_mig_$corner.lib w]
  puts -nonewline $handle $model
  close $handle
  puts "abstract: $arcs clock tree arcs set to zero for an ideal clock"
}
puts "abstract: $views/lmp_mig_$corner.lib written"

# Write the LEF once, with the slow corner. Every layer that the partition
# uses is obstructed whole, so the top draws no grid or wire into it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/lmp_mig.lef
  puts "abstract: $views/lmp_mig.lef written"
}
