# Clock insertion delay of a routed level
set stage_input $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
source flow/open.tcl
read_spef $out_dir/final.spef

# Collect each register's clock arrival on its extracted tree
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "insertion: no register clock pins found"
}

# Write the mean, earliest and latest arrival in ps
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set text [format "%.4f %.4f %.4f" $mean [lindex $sorted 0] [lindex $sorted end]]
set handle [open $out_dir/abstract/insertion_$corner.txt w]
puts $handle $text
close $handle
puts "insertion: $level $corner [llength $arrivals] registers, mean, earliest and latest arrival $text ps"
