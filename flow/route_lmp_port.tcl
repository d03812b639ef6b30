# Top clock step

# Procedures shared with the ECO
source flow/clock_lmp_port.tcl

# Refeed far port buffers
# Try each far clock buffer of a late port register on its feed and on the
# nets above it, and keep the place with the least summed excess over
# port_limit. Placement estimates miss the delay of a long clock wire, which
# grows with the square of its length.
set port_wire_limit 40.0
set port_feed_levels 2

# Try very far buffers behind a repeater
# The repeater stands beside the feed's driver, where the feed sees one short
# stub, or halfway, where it halves the long wire.
set port_chain_limit 80.0
set port_chain_shares {0.05 0.5}

# Hold the clock slew of each try
# Keep a try only if its buffers' clock pins stay under port_slew_limit ps at
# SS, or under their slew before it. A slew that a long wire sets is nearly
# the same at SS and TT, so this limit lies below the clock slew limit at TT.
set port_slew_limit 50.0

# Spread of one buffer's registers
proc own_spread {buffer registers} {
  return [spread_of_nets [list [[$buffer findITerm Y] getNet]] $registers]
}

# Legalise only the given instances
# Every other placed instance is held LOCKED meanwhile. The legaliser would
# otherwise move neighbours, clock buffers among them, and undoing a try
# would leave them moved.
proc place_only {insts} {
  set names [lmap inst $insts {$inst getName}]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Try a buffer on a feed net
# The buffer goes in the middle between the feed's driver and its sinks, and
# also at its sinks' centre. Where the middle lies over the partition or an
# SRAM, the legaliser moves the buffer to the block's edge, far from its sinks.
proc try_feed {buffer feed_net registers {place middle}} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre_of [[net_driver $feed_net] getBBox]] feed_x feed_y
  set points {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [centre_of [[$iterm getInst] getBBox]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {$place eq "middle"} {
    set x [expr {($feed_x + $x) / 2}]
    set y [expr {($feed_y + $y) / 2}]
  }
  global_route -start_incremental
  set input [$buffer findITerm A]
  if {[$input getNet] ne $feed_net} {
    $input disconnect
    $input connect $feed_net
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  place_only [list $buffer]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set spread [own_spread $buffer $registers]
  puts [format "clock: %s on %s at (%.1f, %.1f), %s: its registers within %.1f ps of the mean, all %.1f ps over the limit, clock slew %.1f ps" \
    [$buffer getName] [$feed_net getName] $x $y $place {*}$spread]
  return $spread
}

# Try a buffer behind a new repeater
# The repeater stands at the given share of the way from the feed's driver to
# the buffer, and stays until undo_chain takes it out.
proc try_chain {buffer feed_net registers index share} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [centre_of [[net_driver $feed_net] getBBox]] feed_x feed_y
  lassign [centre_of [$buffer getBBox]] x y
  set x [expr {$feed_x + ($x - $feed_x) * $share}]
  set y [expr {$feed_y + ($y - $feed_y) * $share}]
  global_route -start_incremental
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set repeater [odb::dbInst_create $block $master clkbuf_port_rep_$index]
  $repeater setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port_rep_$index]
  $net setSigType [$feed_net getSigType]
  [$repeater findITerm A] connect $feed_net
  [$repeater findITerm Y] connect $net
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  place_only [list $repeater]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set spread [own_spread $buffer $registers]
  puts [format "clock: %s behind clkbuf_port_rep_%s on %s at (%.1f, %.1f): its registers within %.1f ps of the mean, all %.1f ps over the limit, clock slew %.1f ps" \
    [$buffer getName] $index [$feed_net getName] $x $y {*}$spread]
  return [list $repeater $net $spread]
}

# Take the repeater out again
proc undo_chain {buffer original repeater net} {
  global_route -start_incremental
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $original
  [$repeater findITerm A] disconnect
  [$repeater findITerm Y] disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Port register spread behind a set of nets
proc spread_of_nets {nets registers} {
  global port_limit
  set mean [clk_mean]
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set own 0.0
  set excess 0.0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {[clock_root $clock_pin] ne "clk"} {
      continue
    }
    set distance [expr {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean)}]
    if {[$clock_pin getNet] in $nets} {
      set own [expr {max($own, $distance)}]
    }
    set excess [expr {$excess + max(0.0, $distance - $port_limit)}]
  }
  # Read the worst clock pin slew on the nets
  set slew 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set slew [expr {max($slew, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max_rise])}]
      }
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  return [list $own $excess $slew]
}

# Move buffer inputs to a net
proc move_inputs {buffers net} {
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
}

# Try buffers behind a repeater at their feed
proc try_repeater {buffers feed_net input_net registers index} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set driver [net_driver $feed_net]
  global_route -start_incremental
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set repeater [odb::dbInst_create $block $master clkbuf_port_iso_$index]
  set location [$driver getLocation]
  $repeater setLocation [lindex $location 0] [lindex $location 1]
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port_iso_$index]
  $net setSigType [$feed_net getSigType]
  [$repeater findITerm A] connect $input_net
  [$repeater findITerm Y] connect $net
  move_inputs $buffers $net
  place_only [list $repeater]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  set spread [spread_of_nets $nets $registers]
  puts [format "clock: %d buffers behind clkbuf_port_iso_%d on %s, beside %s: their registers within %.1f ps of the mean, all %.1f ps over the limit, clock slew %.1f ps" \
    [llength $buffers] $index [$input_net getName] [$driver getName] {*}$spread]
  return [list $repeater $net $spread]
}

# Take the shared repeater out again
proc undo_repeater {buffers feed_net repeater net} {
  global_route -start_incremental
  move_inputs $buffers $feed_net
  [$repeater findITerm A] disconnect
  [$repeater findITerm Y] disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Share one repeater per late feed
# Move the late buffers on one feed together behind a BUFx12 beside the feed's
# driver, fed from that feed or a net up to port_feed_levels above. One buffer
# moved alone either keeps the feed's slow edge or loads a higher net with a
# long wire.
proc isolate_late_buffers {registers} {
  global port_limit port_feed_levels port_slew_limit
  set mean [clk_mean]
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set groups {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {[clock_root $clock_pin] ne "clk"} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean <= $port_limit} {
      continue
    }
    set buffer [net_driver [$clock_pin getNet]]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set feed_net [[$buffer findITerm A] getNet]
    set feed [net_driver $feed_net]
    if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
      continue
    }
    if {![dict exists $groups [$feed_net getName]] || $buffer ni [dict get $groups [$feed_net getName]]} {
      dict lappend groups [$feed_net getName] $buffer
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set index 0
  dict for {feed_name buffers} $groups {
    set feed_net [[ord::get_db_block] findNet $feed_name]
    set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
    lassign [spread_of_nets $nets $registers] own excess slew
    set slew_bound [expr {max($slew, $port_slew_limit)}]
    puts [format "clock: %d late buffers on %s: their registers within %.1f ps of the mean, all %.1f ps over the limit" \
      [llength $buffers] $feed_name $own $excess]
    set inputs {}
    set net $feed_net
    for {set level 0} {$level <= $port_feed_levels} {incr level} {
      lappend inputs $net
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set best ""
    foreach input $inputs {
      lassign [try_repeater $buffers $feed_net $input $registers $index] repeater net spread
      undo_repeater $buffers $feed_net $repeater $net
      lassign $spread result result_excess result_slew
      if {$result_excess < $excess - 1.0 && $result_slew <= $slew_bound
          && ($best eq "" || $result_excess < [lindex $best 0])} {
        set best [list $result_excess $input]
      }
    }
    if {$best ne ""} {
      lassign [try_repeater $buffers $feed_net [lindex $best 1] $registers $index] repeater net spread
      puts [format "clock: clkbuf_port_iso_%d kept on %s: their registers within %.1f ps of the mean, all %.1f ps over the limit, clock slew %.1f ps" \
        $index [[lindex $best 1] getName] {*}$spread]
      incr index
    }
  }
  return $index
}

# Rebalance late port registers
proc route_after_global {} {
  global block port_limit port_wire_limit port_feed_levels port_chain_limit port_chain_shares port_slew_limit
  set block [ord::get_db_block]
  set registers [port_registers]
  set isolated [isolate_late_buffers $registers]
  puts "clock: $isolated repeaters kept"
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

  set chains 0
  dict for {name item} $buffers {
    lassign $item buffer distance arrival
    set mean [clk_mean]
    lassign [own_spread $buffer $registers] own excess slew
    set slew_bound [expr {max($slew, $port_slew_limit)}]
    puts [format "clock: %s, %.1f um from its driver, its register at %.1f ps; its registers within %.1f ps of the mean, all %.1f ps over the limit" \
      $name $distance $arrival $own $excess]
    # Collect feeds through buffers only, passing no clock gate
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

    # Keep a try only if it saves more than 1 ps
    set best [list [expr {$excess - 1.0}] [[$buffer findITerm A] getNet] [$buffer getLocation]]
    foreach feed $feeds {
      foreach place {middle sinks} {
        lassign [try_feed $buffer $feed $registers $place] result result_excess result_slew
        if {$result_excess < [lindex $best 0] && $result_slew <= $slew_bound} {
          set best [list $result_excess $feed [$buffer getLocation]]
        }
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
    place_only [list $buffer]
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [own_spread $buffer $registers] own excess slew
    set slew_bound [expr {max($slew, $port_slew_limit)}]
    puts [format "clock: %s kept on %s: its registers within %.1f ps of the mean, all %.1f ps over the limit" $name [$feed getName] $own $excess]

    # Try far buffers behind a repeater
    if {$distance <= $port_chain_limit} {
      continue
    }
    set best_chain ""
    set original [[$buffer findITerm A] getNet]
    foreach feed $feeds {
      foreach share $port_chain_shares {
        lassign [try_chain $buffer $feed $registers $chains $share] repeater net spread
        lassign $spread result result_excess result_slew
        undo_chain $buffer $original $repeater $net
        if {$result_excess < $excess - 1.0 && $result_slew <= $slew_bound
            && ($best_chain eq "" || $result_excess < [lindex $best_chain 0])} {
          set best_chain [list $result_excess $feed $share]
        }
      }
    }
    if {$best_chain ne ""} {
      lassign [try_chain $buffer [lindex $best_chain 1] $registers $chains [lindex $best_chain 2]] repeater net spread
      puts [format "clock: %s kept behind clkbuf_port_rep_%d on %s: its registers within %.1f ps of the mean, all %.1f ps over the limit, clock slew %.1f ps" \
        $name $chains [[lindex $best_chain 1] getName] {*}$spread]
      incr chains
    }
  }
  ports_off
  return [dict size $buffers]
}
