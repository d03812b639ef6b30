# ECO on the routed database
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
# A level's own steps of this stage, as procedures that the stage calls
# where they exist: eco_needed returns 1 where the level has work for the
# ECO although timing and the electrical limits pass; eco_before_repair runs
# before the repairs; eco_edits runs after them, before legalization and
# routing
if {[file exists flow/eco_$level.tcl]} {
  source flow/eco_$level.tcl
}
set_thread_count $::env(THREADS)

# Read the slow and fast views, the constraints on the built tree and the
# extracted parasitics of each corner
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
# The routed database and its parasitics, and the name of the result: a
# level with two rounds runs the stage twice (ECO_INPUT, ECO_OUTPUT)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
puts "eco: $eco_input to $eco_output"
read_db $out_dir/$eco_input.odb
if {[info procs level_after_read] ne ""} {
  level_after_read
}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set ::env(LMP_SRAM_LATE_DERATE) 1.5
set ::clock_tree_built 1
# Read the parasitics before the constraints, as sign-off does. The port
# budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read, and on unwired delays they pick
# another one.
source $kit_dir/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$eco_input.spef
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack of both corners, and the pins over a slew, load or fanout limit
proc figures {} {
  set figures {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    dict set figures setup $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    dict set figures hold $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    dict set figures tns $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  }
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  dict set figures electrical [regexp -all {\(VIOLATED\)} $report]
  return $figures
}
set before [figures]
foreach corner {SS FF} {
  puts [format "eco: before, %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner [dict get $before setup $corner] \
    [dict get $before tns $corner] [dict get $before hold $corner]]
}
puts "eco: before, [dict get $before electrical] slew, load and fanout violations"

# Repair only what fails on the extracted parasitics
set failing [expr {min([dict get $before setup SS], [dict get $before setup FF]) < 0
  || min([dict get $before hold SS], [dict get $before hold FF]) < 0 || [dict get $before electrical] > 0}]

# Count the failing endpoints
# With more than 200 of them and a worst slack below -150 ps the cause lies in
# placement or the tree, so the database passes on unchanged. Many endpoints
# behind one shallow miss are still repaired, since they share a few nets.
set endpoints 0
foreach side {max min} {
  incr endpoints [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]]
}
set worst [expr {min([dict get $before setup SS], [dict get $before setup FF], [dict get $before hold SS], [dict get $before hold FF])}]
puts [format "eco: %d endpoints fail setup or hold, worst %.3f ns" $endpoints $worst]
if {[info procs eco_needed] ne "" && [eco_needed]} {
  puts "eco: the level's own step asks for an ECO"
  set failing 1
}
if {[info exists ::env(ECO_PASS)] && $failing} {
  puts "eco: ECO_PASS is set, the database passes on unchanged with its failures"
  set failing 0
}
if {$failing && $endpoints > 200 && $worst < -0.150} {
  puts "eco: more failing endpoints than an ECO mends, the database passes on unchanged"
  set failing 0
}
if {$failing} {
  remove_fillers

  # Note each cell's master and place, to find the nets that the repair touches
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Repair, legalize with the old cells held in place, and reroute the
  # touched nets only
  global_route -start_incremental
  # Estimate every net from placement, then read the extracted parasitics
  # again for the nets that the repair leaves alone. Without an estimate the
  # repair times new nets without wire (EST-0027), and the global routes of a
  # routed database stop repair_design with RSZ-0074.
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$eco_input.spef
  }
  set mixed [figures]
  foreach corner {SS FF} {
    puts [format "eco: on the estimate, %s setup %.3f ns, hold %.3f ns" $corner \
      [dict get $mixed setup $corner] [dict get $mixed hold $corner]]
  }
  if {[info procs eco_before_repair] ne ""} {
    puts "eco: level step eco_before_repair"
    eco_before_repair
  }
  repair_design
  repair_timing -setup -setup_margin 5 -verbose
  # Free the delay cells for hold repair where the level allows them
  if {[info exists hold_cells]} {
    foreach cell $hold_cells {
      unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
    }
  }
  repair_timing -hold -hold_margin 5 -verbose
  if {[info procs eco_edits] ne ""} {
    puts "eco: level step eco_edits"
    eco_edits
  }
  set repaired [figures]
  foreach corner {SS FF} {
    puts [format "eco: after the repair, before routing, %s setup %.3f ns, hold %.3f ns" $corner \
      [dict get $repaired setup $corner] [dict get $repaired hold $corner]]
  }
  # Hold the cells that the repair left as they were. A resized cell may grow
  # into a neighbour, so it is legalized with the new ones.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]
        && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental

  # Take the tree's non-default rules off. A fresh router session checks the
  # routed clock nets against their doubled spacing and leaves markers that it
  # cannot clear, while sign-off holds those nets to the LEF's spacing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # Route in detail. The router can find no access point on a pin of an
  # untouched net beside a changed cell (DRT-1231). Such a net then loses
  # its wires too, and the router runs again.
  proc route_in_detail {report} {
    global route_end_iter
    set flags [expr {[info exists route_end_iter] ? [list -droute_end_iter $route_end_iter] : {}}]
    detailed_route -output_drc $report -verbose 1 {*}$flags
  }
  for {set round 1} {[catch {tee -variable log [list route_in_detail $out_dir/eco_drc.rpt]} message]} {incr round} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$round > 3 || ![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [expr {[llength $pins] / 2}] more nets rerouted for pin access"
  }
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }

  # Fill again
  filler_placement -prefix FILLER_ [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
  check_placement -verbose
  global_connect
} else {
  puts "eco: no repair made, the database passes on unchanged"
}

# Write the final database, its DEF and its netlist without fill and taps
write_db $out_dir/$eco_output.odb
write_def $out_dir/$eco_output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$eco_output.v

# Extract the final parasitics after writing, and report on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$eco_output.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$eco_output.spef
}
set after [figures]
foreach corner {SS FF} {
  puts [format "report: %s final %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $level $corner \
    [dict get $after setup $corner] [dict get $after tns $corner] [dict get $after hold $corner]]
}
puts "report: $level final [dict get $after electrical] slew, load and fanout violations"

# Record the run
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "${level}_$eco_output"}]
set handle [open [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "runs/runs.csv"}] a]
puts $handle [format "%s,%s,%s,%s,final,%.3f,%.3f,%.3f,,,%.1f" $run [clock format [clock seconds] -format %Y-%m-%d] \
  [string trim [exec git rev-parse --short HEAD]] $level [dict get $after setup SS] [dict get $after tns SS] \
  [tcl::mathfunc::min [dict get $after hold SS] [dict get $after hold FF]] $area]
close $handle
