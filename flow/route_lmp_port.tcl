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
# buffer stays where the port registers' summed excess over port_limit is
# smallest. The routing stage then starts afresh from the step's
# database, and its repairs time the moved nets on their routes.
#
# In the trial of the fixed RTL (after 9a04aa8) the step judged each try by
# the largest distance over all port registers. That figure stayed on the
# worst buffer's registers (u_cq_path/east_data[87], 88 to 99 ps), so every
# try of the six buffers behind clknet_6_61__f_clk_regs tied and was thrown
# away, and they stayed 64 to 70 ps late: that net runs from (201, 47) up to
# three leaf buffers at y 157 um and reaches them with 106 to 123 ps of slew,
# so each BUFx4 on it took 50 to 55 ps. Each try is now judged by the
# summed excess over port_limit of all port registers, which counts every
# register that a move helps or harms.
#
# A buffer more than port_chain_limit um from its feed (clkbuf_port_far_1
# and _2, 88 and 150 um, whose registers in the strip north of the partition
# ended 73 and 74 ps late) is also tried behind a repeater, a BUFx12, on
# each of its feeds. In the same trial, clkbuf_port_far_2 moved to the middle
# between clknet_3_7_0_clk_regs and its registers brought them to 1.8 ps of
# the mean, but the 100 um of wire on that net took every other register
# below it to 116 ps. So the repeater is tried beside the feed's driver, where
# the feed net sees one short stub, and in the middle, where it halves the
# long wire.
set port_wire_limit 40.0
set port_feed_levels 2
set port_chain_limit 80.0
set port_chain_shares {0.05 0.5}

# A try stands only if the clock pins that its buffers drive keep their
# slew under port_slew_limit ps at SS, or under what it was. In the build of
# 2a1c321 the step kept clkbuf_port_far_0 in the middle between its feed and
# its three registers in the strip north of the partition, and sign-off
# read 216 ps of slew at u_cq_path/east_data[87]/CLK at TT, against 60 ps.
# Clock pins on the tree read up to 57 ps at TT in Release 1.0.
# In the build of 5546a40 the step then moved clkbuf_port_far_0 from its
# three registers at y 156 um towards the middle of its feed, inside the
# partition, and the legaliser put it on the partition's east edge at
# (252.9, 98.3). Its 3 registers read 68.3 ps of slew at SS on global-route
# parasitics, within the limit of 75, and sign-off read 66.9 ps at SS and
# 63.3 ps at TT on the extracted top, against 60 at TT. A slew that a long
# wire sets is nearly the same at SS and TT, so the limit at SS is 50 ps.
set port_slew_limit 50.0

# The largest distance from the mean of the port registers that a buffer
# drives, the summed excess over port_limit of all port registers, and the
# largest slew at the clock pins that the buffer drives
proc own_spread {buffer registers} {
  return [spread_of_nets [list [[$buffer findITerm Y] getNet]] $registers]
}

# Legalise only the given instances. In the trial of the fixed RTL each try
# placed its buffer or repeater on occupied sites, the legaliser moved
# neighbours (up to 45 um, clock buffers among them), and undoing the try
# left them there: the other port registers' excess over the limit rose
# from 421 to 1110 ps over three tries that were all undone. Every other
# placed instance is held LOCKED while the legaliser runs, and PLACED again
# after it.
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

# Hang a buffer on a feed net, in the middle between the feed's driver and
# the buffer's sinks (place middle) or at its sinks' centre (place sinks),
# route again and return the port registers' spread. Where the middle lies
# over the partition or an SRAM, the legaliser puts the buffer at the
# block's edge, and the buffer's own wire to its sinks grows long: the
# buffer is then also tried at its sinks, where only its input wire is long.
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

# Hang a buffer behind a new repeater on a feed net, the repeater at the
# given share of the way from the feed's driver to the buffer, route again
# and return the spreads as try_feed does. The repeater and its net stay; undo_chain
# takes them out.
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

# Late port buffers, grouped by the net that feeds them, behind one repeater
# each. In the trial of the fixed RTL six BUFx4 on clknet_6_61__f_clk_regs
# at x 249 to 256 um, y 42 to 49 um, took 50 to 55 ps each on the 117 to 123
# ps of slew that the net's 110 um of wire gives, and their registers ended
# 64 to 70 ps late; clkbuf_port_far_1 and _2, on clknet_6_60__leaf_clk_regs,
# left theirs 73 and 74 ps late. Moving one buffer at a time either left the
# feed's slew as it was or, on a feed higher up, loaded that net with a long
# wire and took every register below it later. So the late buffers that
# share a feed are moved together behind one BUFx12 beside the feed's
# driver, which gives them a sharp edge and leaves the feed one short stub.
# The repeater's input is tried on the feed and on the nets up to
# port_feed_levels levels above it, and kept where those buffers' registers
# take most off the port registers' summed excess over port_limit, and only
# if that is more than 1 ps. A first version kept a try only if it left the
# other registers' excess within 1 ps of what it was: it threw away the
# repeater on clknet_5_30_0_clk_regs that brought the six buffers'
# registers from 66.1 to 20.3 ps, since it took the others' excess from
# 403.2 to 409.8 ps.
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
  # The largest slew at the clock pins that the nets drive, port registers
  # or not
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

proc move_inputs {buffers net} {
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
}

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
    # A try stands only if it takes more than 1 ps off the port registers'
    # summed excess over the limit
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

    # A far buffer is also tried behind a repeater on each feed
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
