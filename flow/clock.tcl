# A level's own clock step on a first global route, between the tree and
# routing. The step edits the design outside the repairs, which leaves the
# parasitic estimator in a state that the repairs refuse (EST-0104), so it
# runs in a session of its own and the routing stage starts afresh from its
# database.
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
source flow/route_$level.tcl
set_thread_count $::env(THREADS)

suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/4_cts.odb
if {[info procs level_after_read] ne ""} {
  level_after_read
}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set ::env(LMP_SRAM_LATE_DERATE) 1.5
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
unset_case_analysis [get_ports {scan_en test_mode}]

# Route globally as the routing stage does
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left 1 -right 1
pin_access
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

set moved [route_after_global]
puts "clock: $moved clock buffers moved"
grt::clear_route_guides
write_db $out_dir/4_1_clock.odb
