# Functional ECO on the released top
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Read the slow and fast views and the released database
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
puts "eco_patch: $start to $out_dir/$output"
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan: scan connections to move, then the cells to remove
set handle [open $::env(ECO_PLAN)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set connections {}
set names {}
foreach line $lines {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    connect { lappend connections [lrange $words 1 end] }
    remove { lappend names [lindex $words 1] }
    default { error "eco_patch: unparsed line in $::env(ECO_PLAN): $line" }
  }
}
set removed {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  dict set removed $name $inst
}
set flops [llength [lmap name $names {expr {[[[dict get $removed $name] getMaster] isSequential] ? $name : [continue]}}]]
puts "eco_patch: [dict size $removed] cells to remove, $flops of them flops, and [llength $connections] scan connections to move"

# Note every net that the edits touch
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
global_route -start_incremental

# Close each scan chain round its removed flops
proc terminal {words} {
  global block
  if {[lindex $words 0] eq "port"} {
    set bterm [$block findBTerm [lindex $words 1]]
    if {$bterm eq "NULL"} {
      error "eco_patch: no port [lindex $words 1]"
    }
    return [list port $bterm]
  }
  set inst [$block findInst [lindex $words 1]]
  if {$inst eq "NULL" || [$inst findITerm [lindex $words 2]] eq "NULL"} {
    error "eco_patch: no pin [lrange $words 1 2]"
  }
  return [list pin [$inst findITerm [lindex $words 2]]]
}
foreach connection $connections {
  set split [lsearch -exact $connection to]
  lassign [terminal [lrange $connection 0 [expr {$split - 1}]]] load_kind load
  lassign [terminal [lrange $connection [expr {$split + 1}] end]] source_kind source
  set net [$source getNet]
  touch [$load getNet]
  touch $net
  $load disconnect
  $load connect $net
}

# Remove the cells. The nets from the partition's outputs to their clamps
# are held from repair, so their hold is lifted first.
foreach name $names {
  set inst [dict get $removed $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      $net setDoNotTouch 0
      touch $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Drop nets left without loads. A partition output keeps its pin, unconnected.
set dropped 0
set unloaded {}
dict for {name net} $touched {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list iterm $iterm]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list bterm $bterm]
    } else {
      incr loads
    }
  }
  if {$loads && ![llength $drivers]} {
    error "eco_patch: $name has loads and no driver"
  }
  if {$loads} {
    continue
  }
  foreach {kind driver} [concat {*}$drivers] {
    if {$kind eq "iterm" && [[$driver getInst] getName] ne "u_mig"} {
      error "eco_patch: [[$driver getInst] getName] is left without loads"
    }
    if {$kind eq "iterm"} {
      lappend unloaded [[$driver getMTerm] getName]
      $driver disconnect
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr dropped
}
puts "eco_patch: $dropped nets dropped, [llength $unloaded] partition outputs left unconnected"

# Trace each chain from its scan_in to its scan_out, in the stitch log's form
proc scan_hop {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
    if {[[$iterm getInst] getName] eq "u_mig" && [[$iterm getMTerm] getName] eq "scan_in"} {
      return [list partition [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [scan_hop [$pin getNet]]]} {
          return [list cell [$iterm getInst] [$pin getNet]]
        }
      }
    }
  }
  return {}
}
set scanned 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set suffix [string range [$bterm getName] 7 end]
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set length 0.0
  set first ""
  set last ""
  set place [$bterm getBBox]
  set from [list [$place xMin] [$place yMin]]
  while 1 {
    set hop [scan_hop $net]
    if {![llength $hop]} {
      error "eco_patch: the chain from [$bterm getName] ends at [$net getName]"
    }
    lassign $hop kind object next
    if {$kind in {port partition}} {
      break
    }
    if {[string match INV* [[$object getMaster] getName]]} {
      incr inversions
    }
    if {$kind eq "cell"} {
      set net $next
      continue
    }
    incr flops
    incr inversions
    if {$first eq ""} {
      set first [$object getName]
    }
    set last [$object getName]
    set at [$object getLocation]
    set length [expr {$length + (abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])) / double($dbu)}]
    set from $at
    set net [[$object findITerm QN] getNet]
  }
  set parity [expr {$inversions % 2 ? "odd" : "even"}]
  if {$kind eq "partition"} {
    puts "eco_patch: [$bterm getName] enters the partition, whose chain is its own"
    continue
  }
  if {[$object getName] ne "scan_out$suffix"} {
    error "eco_patch: [$bterm getName] reaches [$object getName]"
  }
  puts [format "scan: scan_in%s to scan_out%s through %d flops, %.0f um, %s inversions, from %s to %s" \
    $suffix $suffix $flops $length $parity $first $last]
  incr scanned $flops
}
puts "eco_patch: $scanned flops on the chains after the ECO"

# Reroute the nets that changed
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_patch: [dict size $touched] nets rerouted"
global_route -end_incremental

# Take the tree's non-default rules off, as the ECO rounds do. A fresh router
# session checks routed clock nets against their doubled spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route in detail, with untouched nets beside a changed pin rerouted where
# the router finds no access point (DRT-1231)
proc route_in_detail {report} {
  global route_end_iter
  set flags [expr {[info exists route_end_iter] ? [list -droute_end_iter $route_end_iter] : {}}]
  detailed_route -output_drc $report -verbose 1 {*}$flags
}
for {set round 1} {[catch {tee -variable log [list route_in_detail $out_dir/${output}_drc.rpt]} message]} {incr round} {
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
  puts "eco_patch: [expr {[llength $pins] / 2}] more nets rerouted for pin access"
}
if {![design_is_routed]} {
  error "eco_patch: some nets are not routed"
}

# Fill the cells' old sites
filler_placement -prefix FILLER_ECO_ [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect

# Write the database, its DEF and its netlist without fill and taps
write_db $out_dir/$output.odb
write_def $out_dir/$output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$output.v

# Extract, and report timing on the extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$output.spef
set ::env(LMP_SRAM_LATE_DERATE) 1.5
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$output.spef
}
# Time the functional mode as sign-off does, with scan_en held low. Bridged
# chains put two runs of hold buffers between neighbours, which the shift
# mode's period covers and the functional period does not.
read_sdc $::env(SDC)
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "report: %s %s %s setup %.3f ns, hold %.3f ns" $level $output $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "report: $level $output [regexp -all {\(VIOLATED\)} $report] slew, load and fanout violations"

# Record the run
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set slack {}
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  dict set slack setup $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  dict set slack hold $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  dict set slack tns $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
}
set handle [open $out_dir/${output}_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
set handle [open [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "runs/runs.csv"}] a]
puts $handle [format "%s,%s,%s,%s,eco,%.3f,%.3f,%.3f,,%d,%.1f" lmp_port_eco_$output [clock format [clock seconds] -format %Y-%m-%d] \
  [string trim [exec git rev-parse --short HEAD]] $level [dict get $slack setup SS] [dict get $slack tns SS] \
  [tcl::mathfunc::min [dict get $slack hold SS] [dict get $slack hold FF]] $markers $area]
close $handle
