# Clock tree and timing repair
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
# A level's own steps of this stage, as procedures that the stage calls
# where they exist: cts_before_tree, cts_after_tree and cts_before_repair
if {[file exists flow/cts_$level.tcl]} {
  source flow/cts_$level.tcl
}
proc cts_step {name} {
  if {[info procs $name] ne ""} {
    puts "cts: level step $name"
    uplevel #0 $name
  }
}
set_thread_count $::env(THREADS)

# Read the slow and fast views, so that repair sees setup and hold together.
# The typical-only SRAM views are read once for each corner, and a few arcs
# differ between the corners' cell views, which the reader reports each time.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/3_place.odb
if {[info procs level_after_read] ne ""} {
  level_after_read
}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
set ::env(LMP_SRAM_LATE_DERATE) 1.5
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

# Stitch the scan chains on the placed flops
source flow/scan_stitch.tcl

# Buffer the ports, then repair slew and load on the new chain nets
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
detailed_placement

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on a macro tree of their own, clocked well before the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {clk rclk wclk}} {
        lappend sram_clocks $pin
        $pin disconnect
      }
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Take the partition's clock gate off the tree too. Its registers sit a whole
# insertion delay behind the partition's clock pin, so the gate is hung
# higher up once the tree is built.
set partition_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lmp_mig"} {
    continue
  }
  foreach load [[[$inst findITerm clk] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set partition_gate [[$load getInst] findITerm CLK]
    }
  }
  if {$partition_gate eq ""} {
    error "cts: no clock gate drives [$inst getName]/clk"
  }
  set partition_clock_pin [$inst getName]/clk
  $partition_gate disconnect
  puts "cts: [[$partition_gate getInst] getName] held off the tree"
}

# Build the tree on M5 wire values, with LVT buffers like the flops
set_wire_rc -clock -layer M5
set tree_flags [expr {[info exists ::env(CTS_FLAGS)] ? $::env(CTS_FLAGS) : {}}]
cts_step cts_before_tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$tree_flags \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# The clock gate or port above a clock pin
proc clock_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {[$driver findITerm A] eq "NULL"} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
}

# The leaf buffers of each branch of the tree, by the clock gate or port above
set dbu [$block getDbUnitsPerMicron]
set branch_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend branch_leaves [clock_branch [$inst findITerm A]] $inst
        break
      }
    }
  }
}

# The net that feeds a clock buffer's driver, or its own input net at the root
proc feeding_net {inst levels} {
  set net [[$inst findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hang each SRAM clock pin on the ungated register tree, through a buffer
# beside the pin fed from the net two levels above the nearest leaf. The
# SRAM then sees about the registers' mean latency, where a leaf of its own
# would clock it 50 ps late and cost hold buffers on every input.
foreach pin $sram_clocks {
  lassign [centre_of [$pin getBBox]] x y
  set best ""
  foreach inst [dict get $branch_leaves clk] {
    lassign [centre_of [$inst getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of the register tree for [[$pin getInst] getName]"
  }
  set feed [feeding_net [lindex $best 1] 2]
  set sram [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set tag [string map {/ _} $sram]
  $pin connect $feed
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $sram] \
    -location [list [expr {$x - 3.0}] $y] -buffer_name clkbuf_sram_$tag -net_name clknet_sram_$tag
  puts "cts: $sram clocked from [$feed getName], beside [[lindex $best 1] getName]"
}
detailed_placement

# Read the constraints again on the built tree, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Hang the partition's clock gate where the partition's registers, behind
# their own insertion delay, meet the mean clock arrival of the top's
# registers. A buffer beside the gate takes the clock from the tree net
# whose arrival fits best.
if {$partition_gate ne ""} {
  set handle [open $mig_views/insertion_SS.txt]
  set insertion [lindex [read $handle] 0]
  close $handle

  # Take the mean over the registers of the ungated tree. A gated register's
  # arrival property also follows its clock gate's enable path.
  set arrivals {}
  foreach leaf [dict get $branch_leaves clk] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $insertion}]

  # Feed it from the delay buffers ahead of the register tree's root or from
  # that root. Try each feed in turn, with the allowance last measured, until
  # the pin lands within 10 ps of the target, because the allowance from feed
  # to pin depends on where the feed stands.
  set feeds {}
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf_|clkbuf_regs_)} [$inst getName]]} {
      continue
    }
    if {[clock_branch [$inst findITerm A]] ne "clk"} {
      continue
    }
    lappend feeds [list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] [[$inst findITerm Y] getNet]]
  }
  proc partition_arrival {} {
    global partition_clock_pin
    estimate_parasitics -placement
    set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    set reached [get_property [get_pins $partition_clock_pin] arrival_max_rise]
    unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    return $reached
  }
  set allowance 90.0
  set tried {}
  set best ""
  set gate [[$partition_gate getInst] getName]
  lassign [centre_of [[$partition_gate getInst] getBBox]] x y

  # Size the gate for its load
  # The RTL instantiates the kit's smallest RVT gate, which drives the
  # partition's clock pin and its wire with a slow edge.
  replace_cell $gate ICGx4_ASAP7_75t_L
  puts "cts: $gate sized to ICGx4_ASAP7_75t_L"
  for {set round 0} {$round < 8} {incr round} {
    set pick ""
    foreach candidate $feeds {
      lassign $candidate arrival net
      if {$net in $tried} {
        continue
      }
      set error [expr {abs($arrival + $allowance - $target)}]
      if {$pick eq "" || $error < [lindex $pick 0]} {
        set pick [list $error $arrival $net]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick - arrival net
    lappend tried $net
    if {$round == 0} {
      $partition_gate connect $net
      estimate_parasitics -placement
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $gate/CLK] \
        -location [list [expr {$x - 3.0}] $y] -buffer_name clkbuf_partition -net_name clknet_partition
      detailed_placement
      foreach iterm [[$partition_gate getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set partition_buffer [$iterm getInst]
        }
      }
    } else {
      set input [$partition_buffer findITerm A]
      $input disconnect
      $input connect $net
    }
    set reached [partition_arrival]
    set allowance [expr {$reached - $arrival}]
    puts [format "cts: partition clock from %s (%.1f ps) reaches %.1f ps, allowance %.1f ps" [$net getName] $arrival $reached $allowance]
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 0] - $target)} {
      set best [list $reached $net]
    }
    if {abs($reached - $target) <= 10.0} {
      break
    }
  }
  lassign $best reached feed
  set input [$partition_buffer findITerm A]
  $input disconnect
  $input connect $feed
  set reached [partition_arrival]
  puts [format "cts: partition clock fed from %s, at %.1f ps for a target of %.1f ps; the top's registers at %.1f ps, the partition's %.1f ps behind its pin" \
    [$feed getName] $reached $target [expr {$target + $insertion}] $insertion]
}

# Report the registers' clock arrivals on the ungated and the gated tree.
# The arrival property of a gated register also follows its clock gate's
# enable path, so that arc is cut while the arrivals are read.
proc report_arrivals {stage} {
  global block
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set branch [clock_branch [$inst findITerm CLK]]
      set kind [expr {$branch in {clk ring_clk} ? $branch : "gated"}]
      dict lappend groups $kind [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  dict for {kind values} $groups {
    set sorted [lsort -real $values]
    puts [format "cts: %s, %s registers, %d, clock arrival from %.1f to %.1f ps, mean %.1f ps" $stage $kind \
      [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
cts_step cts_after_tree
report_arrivals "tree"
if {[info exists ::env(CTS_SAVE_TREE)]} {
  write_db $out_dir/4_tree.odb
}


# Move slow registers to a near leaf
# The partition moves each register that the tree left on a distant high
# branch onto the nearest leaf of its branch within 40 um. The top skips the
# step, because moved registers overload its gated leaves.
set slowest 60.0
set moved 0
foreach inst [expr {$level eq "lmp_mig" ? [$block getInsts] : {}}] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[get_property [get_pins [$inst getName]/CLK] slew_max] <= $slowest} {
    continue
  }
  set branch [clock_branch $pin]
  lassign [centre_of [$inst getBBox]] x y
  set best ""
  foreach leaf [expr {[dict exists $branch_leaves $branch] ? [dict get $branch_leaves $branch] : {}}] {
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [[$leaf findITerm Y] getNet]]
    }
  }
  if {$best eq "" || [lindex $best 1] eq [$pin getNet] || [lindex $best 0] > 40.0} {
    continue
  }
  $pin disconnect
  $pin connect [lindex $best 1]
  puts [format "cts: %s moved to %s, %.1f um away" [$inst getName] [[lindex $best 1] getName] [lindex $best 0]]
  incr moved
}
if {$moved} {
  estimate_parasitics -placement
}
report_arrivals "moved"
report_clock_skew -digits 3
report_clock_latency -digits 3
if {[info exists ::env(CTS_STOP)]} {
  exit
}

# Free the scan enable and test mode, which the constraints hold at 0, so
# that repair also sees hold on the shift paths and buffers both nets
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair setup and hold at both corners, letting SLVT serve critical paths
cts_step cts_before_repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# Free the delay cells for hold repair where the level allows them
if {[info exists hold_cells]} {
  foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
  }
}
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
global_connect

# Report both corners and record the run
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set figures {}
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  foreach {kind side} {setup max hold min} {
    dict set figures $kind $corner [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
  }
  dict set figures tns $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  puts [format "report: %s cts %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $level $corner \
    [dict get $figures setup $corner] [dict get $figures tns $corner] [dict get $figures hold $corner]]
}
write_db $out_dir/4_cts.odb

# Record the run
if {[catch {
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "${level}_cts"}]
set handle [open [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "runs/runs.csv"}] a]
puts $handle [format "%s,%s,%s,%s,cts,%.3f,%.3f,%.3f,,,%.1f" $run [clock format [clock seconds] -format %Y-%m-%d] \
  [string trim [exec git rev-parse --short HEAD]] $level [dict get $figures setup SS] [dict get $figures tns SS] \
  [tcl::mathfunc::min [dict get $figures hold SS] [dict get $figures hold FF]] $area]
close $handle
} message]} {
  puts $::errorInfo
  error $message
}

