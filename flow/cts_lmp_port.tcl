# Top clock tree steps

# Split long leaves
# Cut each leaf whose sinks span more than leaf_span um into groups, each
# behind a buffer at its centre. The tree builder spreads some gated leaves,
# such as the ordering window's, so wide that their far clock pins are slow.
set leaf_span 45.0
set group_span 25.0

# Scan flop clock pins on a net
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Manhattan span of points
proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halve groups until each fits
proc cut_groups {items limit} {
  set points [lmap item $items {lindex $item 1}]
  if {[llength $items] < 2 || [span_of $points] <= $limit} {
    return [list $items]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cut_groups [lrange $sorted $half end] $limit]]
}

# Steps after the tree
proc cts_after_tree {} {
  global block leaf_span group_span
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [leaf_sinks $net]]} {
      lappend leaves $inst
    }
  }
  set added 0
  set split 0
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    set items {}
    foreach iterm [leaf_sinks $net] {
      lappend items [list "[[$iterm getInst] getName]/CLK" [centre_of [[$iterm getInst] getBBox]]]
    }
    # Count the buffer too, since some stand far from their sinks
    if {[span_of [concat [lmap item $items {lindex $item 1}] [list [centre_of [$leaf getBBox]]]]] <= $leaf_span} {
      continue
    }
    set index 0
    foreach group [cut_groups $items $group_span] {
      set points [lmap item $group {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name clkbuf_split_$added -net_name clknet_split_$added
      incr index
      incr added
    }
    if {$index} {
      incr split
    }
  }
  puts "cts: $split long leaves split, $added buffers added"
  detailed_placement
  cts_balance_ports
}

# Port registers to the mean arrival
# Hang port registers more than port_window ps from the mean, grouped by
# place, on the tree net of their branch whose arrival brings them to the
# mean. The tree alone leaves them further apart than the port skew limit.
set port_window 25.0
set port_group_span 20.0
set port_feed_reach 60.0

# Trace a clock pin to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [$load getIoType] eq "OUTPUT"} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers on port paths
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs $port
    }
  }
  set pins [concat \
    [lmap path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}] \
    [lmap path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {get_property $path startpoint}]]
  set registers {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Mean arrival on clk
# Gated registers are read with the gate's enable arc disabled, since their
# arrival otherwise follows the enable path.
proc clk_mean {} {
  global block
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "clk"} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  return [expr {$sum / $count}]
}

# Hang port registers off the window
# Each group goes behind a new buffer on the tree net within reach um whose
# predicted arrival comes nearest the mean. With routed set, every changed
# net loses its wires for rerouting.
proc hang_port_registers {mean window reach master_name buffer_delay tag routed} {
  global block port_group_span

  # Collect tree feeds by branch
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set feeds {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
      lassign [centre_of [$inst getBBox]] x y
      dict lappend feeds [clock_branch [$inst findITerm A]] \
        [list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y [[$inst findITerm Y] getNet]]
    }
  }

  # Collect late and early port registers by branch
  set off {}
  set total 0
  foreach inst [port_registers] {
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set branch [clock_branch [$inst findITerm CLK]]
    incr total
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {abs($arrival - $mean) > $window} {
      dict lappend off $branch [list "[$inst getName]/CLK" [centre_of [$inst getBBox]] $arrival]
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set moving [tcl::mathop::+ 0 {*}[lmap {branch list} $off {llength $list}]]
  puts [format "cts: %s, %d of %d port registers more than %.0f ps from the mean of %.1f ps" $tag $moving $total $window $mean]

  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set hung 0
  dict for {branch list} $off {
    if {![dict exists $feeds $branch]} {
      continue
    }
    foreach group [cut_groups [lmap item $list {lrange $item 0 1}] $port_group_span] {
      set points [lmap item $group {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set best ""
      foreach feed [dict get $feeds $branch] {
        lassign $feed arrival feed_x feed_y net
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        if {$distance > $reach} {
          continue
        }
        set error [expr {abs($arrival + $buffer_delay + $distance * 0.15 - $mean)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $distance]
        }
      }
      if {$best eq "" || [lindex $best 0] > $window} {
        continue
      }
      # Make the buffer in the database. insert_buffer stops with EST-0104
      # once placement parasitics are estimated.
      set feed [lindex $best 1]
      set buffer [odb::dbInst_create $block $master clkbuf_port_${tag}_$index]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_port_${tag}_$index]
      $net setSigType [$feed getSigType]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [$block findITerm [lindex $item 0]]
        set old [$iterm getNet]
        if {$routed && [$old getWire] ne "NULL"} {
          odb::dbWire_destroy [$old getWire]
        }
        $iterm disconnect
        $iterm connect $net
      }
      if {$routed && [$feed getWire] ne "NULL"} {
        odb::dbWire_destroy [$feed getWire]
      }
      incr index
      incr hung [llength $group]
    }
  }
  puts "cts: $tag, $hung port registers hung behind $index buffers"
  return $hung
}

# Balance the port registers
# The first pass takes near feeds and small buffers. The second takes those
# still more than port_late_window ps off to feeds up to port_far_reach um
# away behind a larger buffer, since some have no early enough feed nearby.
set port_late_window 40.0
set port_far_reach 150.0

proc cts_balance_ports {{routed 0}} {
  global port_window port_feed_reach port_late_window port_far_reach
  if {!$routed} {
    estimate_parasitics -placement
  }
  set mean [clk_mean]
  if {$routed} {
    return [hang_port_registers $mean $port_window $port_feed_reach BUFx4_ASAP7_75t_L 22.0 $routed $routed]
  }
  hang_port_registers $mean $port_window $port_feed_reach BUFx4_ASAP7_75t_L 22.0 0 0
  detailed_placement
  estimate_parasitics -placement
  hang_port_registers $mean $port_late_window $port_far_reach BUFx12_ASAP7_75t_L 25.0 far 0
  detailed_placement
  estimate_parasitics -placement

  # Report the port registers' spread again
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set arrivals {}
  foreach inst [port_registers] {
    set branch [clock_branch [$inst findITerm CLK]]
    if {[clock_root [$inst findITerm CLK]] eq "clk"} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      lappend arrivals $arrival
      if {abs($arrival - $mean) > 55.6} {
        puts [format "cts: port register %s at %.1f ps, on %s" [$inst getName] $arrival $branch]
      }
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set sorted [lsort -real $arrivals]
  set over [llength [lmap arrival $arrivals {expr {abs($arrival - $mean) > 55.6 ? $arrival : [continue]}}]]
  puts [format "cts: port registers from %.1f to %.1f ps about a mean of %.1f ps, %d more than 55.6 ps away" \
    [lindex $sorted 0] [lindex $sorted end] $mean $over]
}
