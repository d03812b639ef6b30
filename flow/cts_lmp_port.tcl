# Top clock tree steps

# Split long leaves
# The tree builder gives some gated leaves sinks spread over up to 125 um
# (u_cord's ordering window, whose registers sit beside their readers), and
# their clock pins then reach 143 ps of slew at TT against 60 ps. Each leaf
# whose sinks span more than leaf_span um is cut into groups of at most
# group_span um, each with a buffer of its own at its centre, so that the
# long leaf net drives buffers only. Some leaf buffers stand far from all
# their sinks, so the leaf's span counts the buffer too.
set leaf_span 45.0
set group_span 25.0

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

proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Cut points into groups by halving the longer side until each group fits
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
    # The leaf buffer counts too: some stand far from all their sinks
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
# Sign-off holds every register on a port path within 55.6 ps of the mean
# clock arrival. The tree left the ungated registers between 464 and 576 ps
# on its own estimates, and the east side's port registers (u_cq_path)
# up to 95 ps late after extraction. Port registers more than port_window ps
# from the mean are grouped by place and hung, each group behind a buffer
# of its own, on the nearest tree net of their branch whose arrival brings
# them to the mean.
set port_window 25.0
set port_group_span 20.0
set port_feed_reach 60.0

# The clock port behind a clock pin, through buffers and clock gates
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

# Mean clock arrival of the clk registers, gated ones read with the gate's
# enable arc cut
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

# One pass: port registers more than window ps from the mean, grouped by
# place, each group hung behind a new buffer of the given master on the tree
# net of its branch within reach um whose arrival brings it nearest the mean.
# A buffer and its short wire add about buffer_delay ps, and each um of wire
# to the feed about 0.15 ps. With routed = 1 (the ECO), the extracted
# parasitics stand and the wires of every net that changes are removed for
# routing. Returns the number of registers hung.
proc hang_port_registers {mean window reach master_name buffer_delay tag routed} {
  global block port_group_span

  # Feeds: every tree net with its driver's arrival, by branch
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set feeds {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
      lassign [centre_of [$inst getBBox]] x y
      dict lappend feeds [clock_branch [$inst findITerm A]] \
        [list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y [[$inst findITerm Y] getNet]]
    }
  }

  # Port registers off the window, by branch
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
      # The buffer is made in the database, since the placement parasitics
      # are already estimated and insert_buffer then stops (EST-0104)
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

# Balance the port registers. The first pass takes near feeds and small
# buffers. In the final build of ef1dad8 it left u_cq_path/east_data[93] and
# [83], in the strip north of the partition at x 233 um, 68 ps late on
# placement estimates with no feed within 60 um early enough; sign-off read
# those two 62 ps late. The second pass takes the registers still more than
# port_late_window ps off and reaches up to port_far_reach um for a feed,
# behind a buffer strong enough for the longer wire.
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
