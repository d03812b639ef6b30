# Routing
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Read the slow and fast views and the constraints on the built tree
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
# A run may start again from the saved global route (ROUTE_FROM_GRT=1)
set from_grt [info exists ::env(ROUTE_FROM_GRT)]
# The tree stage's database, or the database of a level's own step after it
# (ROUTE_INPUT, without its extension)
set route_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "4_cts"}]
read_db [expr {$from_grt ? "$out_dir/5_1_grt.odb" : "$out_dir/$route_input.odb"}]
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

# Free the scan enable and test mode for repair on the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]

# Route signals on M2 to M7 and clocks on M4 to M7. M1 carries the cells'
# pins and rails; the floorplan's M7 obstructions keep the fabric's
# stripes free.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[info exists route_adjustments]} {
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}
set_placement_padding -global -left 1 -right 1

set figures {}
if {!$from_grt} {
  # Route globally
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Repair slew and load on global route parasitics
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/route_congestion_design.rpt

  # Repair setup, then hold, at both corners on global-route parasitics. The
  # partition routes the changed nets again incrementally. The top legalizes
  # the repair and routes every net again, since an incremental route of its
  # several thousand changed nets takes far longer.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  # Free the delay cells for hold repair where the level allows them
  if {[info exists hold_cells]} {
    foreach cell $hold_cells {
      unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
    }
  }
  repair_timing -hold -hold_margin 15 -verbose
  if {$level eq "lmp_mig"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/route_congestion_timing.rpt
  } else {
    detailed_placement
    grt::clear_route_guides
    global_route -congestion_iterations 100 -congestion_report_file $out_dir/route_congestion_timing.rpt -verbose
  }
  check_placement -verbose
  global_connect

  # Repair antennas on the global routes. The kit's technology LEF states no
  # antenna rules, so the check is expected to find nothing.
  set antennas [check_antennas]
  if {$antennas} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
  puts "route: $antennas nets break an antenna rule after global routing"

  # Report timing before detailed routing
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {kind side} {setup max hold min} {
      dict set figures $kind $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    }
    dict set figures tns $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    puts [format "report: %s route %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $level $corner \
      [dict get $figures setup $corner] [dict get $figures tns $corner] [dict get $figures hold $corner]]
  }

  # Save the global route with its figures, and stop here when only global
  # routing is judged
  write_db $out_dir/5_1_grt.odb
  set handle [open $out_dir/5_1_grt.figures w]
  puts $handle $figures
  close $handle
  if {[info exists ::env(ROUTE_STOP_GR)]} {
    exit
  }
}

if {$from_grt} {
  set handle [open $out_dir/5_1_grt.figures]
  set figures [read $handle]
  close $handle
}

# Route in detail, writing the markers after each pass. A level may bound
# the router's passes (route_end_iter), where later passes no longer clear
# markers.
set drt_flags {}
if {[info exists route_end_iter]} {
  lappend drt_flags -droute_end_iter $route_end_iter
}
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$drt_flags

# Repair antennas left by detailed routing, and route again
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
for {set round 0} {$antennas && $round < 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 {*}$drt_flags
  set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
}
puts "route: $antennas nets break an antenna rule after detailed routing"
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

# Record the run: timing on global route parasitics, overflow and the
# router's own violation count
set overflow 0
set congestion $out_dir/route_congestion_timing.rpt
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all {violation} [read $handle]]
  close $handle
}
set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "${level}_route"}]
set handle [open [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "runs/runs.csv"}] a]
puts $handle [format "%s,%s,%s,%s,route,%.3f,%.3f,%.3f,%d,%d,%.1f" $run [clock format [clock seconds] -format %Y-%m-%d] \
  [string trim [exec git rev-parse --short HEAD]] $level [dict get $figures setup SS] [dict get $figures tns SS] \
  [tcl::mathfunc::min [dict get $figures hold SS] [dict get $figures hold FF]] $overflow $violations $area]
close $handle
puts "report: $level route $overflow congested edges, $violations router violations"

report_design_area
write_db $out_dir/5_route.odb
