# Top clock step on the first global route (flow/clock.tcl), between the
# tree and routing

# Port registers are found by the tree stage's procedures, and the reading
# of branches and places that the ECO shares
source flow/clock_lmp_port.tcl

# Late port registers behind a long clock wire
# On placement estimates the tree stage cannot see how slow a long clock wire
# is: the wire's delay grows with the square of its length, and the buffer
# at its end switches on a slow edge. In the build of cc92bfe the tree stage
# predicted u_cq_path/east_data[83] and [93], in the strip north of the
# partition, within 49 ps of the mean; on global-route parasitics they were
# 83.5 ps late, behind a buffer 138 um from its driver (51 ps of wire and 51
# ps in the buffer). Moved to the middle between its driver and its sinks,
# which halves each wire and sharpens its input edge, the buffer brought
# them to 62.6 ps, still over the limit. So each clock buffer that drives a
# port register more than port_limit ps late and stands more than
# port_wire_limit um from its own driver is tried on its driver's net and on
# the nets up to port_feed_levels levels above it, each time in the middle
# between that feed and its sinks and timed on a new global route. The
# buffer stays where the port registers' largest distance from the mean is
# smallest. The routing stage then starts afresh from the step's database,
# and its repairs time the moved nets on their routes.
set port_wire_limit 40.0
set port_feed_levels 2

# Hang a buffer on a feed net, in the middle between the feed's driver and
# the buffer's sinks, route again and return the port registers' spread
proc try_feed {buffer feed_net registers} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre_of [[net_driver $feed_net] getBBox]] feed_x feed_y
  set points {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [centre_of [[$iterm getInst] getBBox]]
    }
  }
  set x [expr {($feed_x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]) / 2}]
  set y [expr {($feed_y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]) / 2}]
  global_route -start_incremental
  set input [$buffer findITerm A]
  if {[$input getNet] ne $feed_net} {
    $input disconnect
    $input connect $feed_net
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set spread [ports_spread $registers]
  puts [format "clock: %s on %s at (%.1f, %.1f): port registers within %.1f ps of the mean (%s)" \
    [$buffer getName] [$feed_net getName] $x $y {*}$spread]
  return [lindex $spread 0]
}

proc route_after_global {} {
  global block port_limit port_wire_limit port_feed_levels
  set block [ord::get_db_block]
  set registers [port_registers]
  set mean [clk_mean]
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set buffers {}
  set late 0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {[clock_root $clock_pin] ne "clk"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival - $mean <= $port_limit} {
      continue
    }
    incr late
    set buffer [net_driver [$clock_pin getNet]]
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL" || [dict exists $buffers [$buffer getName]]} {
      continue
    }
    set feed [net_driver [[$buffer findITerm A] getNet]]
    if {$feed eq ""} {
      continue
    }
    lassign [centre_of [$feed getBBox]] feed_x feed_y
    lassign [centre_of [$buffer getBBox]] x y
    set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
    if {$distance > $port_wire_limit} {
      dict set buffers [$buffer getName] [list $buffer $distance $arrival]
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  puts [format "clock: %d port registers more than %.0f ps after the mean of %.1f ps, %d clock buffers more than %.0f um from their driver" \
    $late $port_limit $mean [dict size $buffers] $port_wire_limit]
  if {![dict size $buffers]} {
    return 0
  }

  dict for {name item} $buffers {
    lassign $item buffer distance arrival
    set spread [ports_spread $registers]
    puts [format "clock: %s, %.1f um from its driver, its register at %.1f ps; port registers within %.1f ps of the mean (%s)" \
      $name $distance $arrival {*}$spread]
    # The feeds: the buffer's own input net and the nets above it, through
    # buffers only, so that no clock gate is passed
    set feeds {}
    set net [[$buffer findITerm A] getNet]
    for {set level 0} {$level <= $port_feed_levels} {incr level} {
      lappend feeds $net
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set best [list [lindex $spread 0] [[$buffer findITerm A] getNet] [$buffer getLocation]]
    foreach feed $feeds {
      set result [try_feed $buffer $feed $registers]
      if {$result < [lindex $best 0]} {
        set best [list $result $feed [$buffer getLocation]]
      }
    }
    # Put the buffer back on the best feed and place
    lassign $best result feed location
    global_route -start_incremental
    set input [$buffer findITerm A]
    if {[$input getNet] ne $feed} {
      $input disconnect
      $input connect $feed
    }
    $buffer setLocation {*}$location
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "clock: %s kept on %s: port registers within %.1f ps of the mean (%s)" $name [$feed getName] {*}[ports_spread $registers]]
  }
  ports_off
  return [dict size $buffers]
}
