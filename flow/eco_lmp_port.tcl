# Top ECO steps

# Clock procedures shared with the clock step
source flow/clock_lmp_port.tcl

# Wrap the repairs for the routed top
# Keep every buffer, since taking one out makes the global router join two
# routes at a pin where a routed net may have no segment (GRT-0703). Where a
# repair stops with RSZ-0074, hold the named net dont_touch and run again,
# because the resizer cannot build a tree from a route that misses loads.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  retry_untouched repair_timing_with_removal -skip_buffer_removal {*}$args
}
rename repair_design repair_design_once
proc repair_design {args} {
  retry_untouched repair_design_once {*}$args
}

# Repair, holding nets after RSZ-0074
proc retry_untouched {args} {
  for {set round 0} {[catch {tee -variable log $args} message]} {incr round} {
    if {$round >= 20 || ![regexp {RSZ-0074\].*and net '([^']+)'} $log -> net]} {
      error $message
    }
    puts "eco: $net held dont_touch after RSZ-0074, [lindex $args 0] run again"
    set_dont_touch [get_nets $net]
  }
}

# Partition clock
# Refeed the buffer beside the partition's clock gate from the tree net that
# brings the pin nearest its target on the extracted parasitics. The tree
# stage picks the feed on placement estimates, which read the clock late.
# The target leads the mean by partition_lead ps as hold margin on the
# inputs into the partition.
set partition_tolerance 8.0
set partition_lead 10.0

# Time a net at its earliest load
proc port_net_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Read partition pin, target and feeds
# Late arrivals at SS are read, and the target counts from the mean of every
# register on clk, as the port budgets do.
proc partition_clock {} {
  global block mig_views partition_lead
  set partition ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lmp_mig"} {
      set partition $inst
    }
  }
  set gate [net_driver [[$partition findITerm clk] getNet]]
  set buffer [net_driver [[$gate findITerm CLK] getNet]]
  set handle [open $mig_views/insertion_SS.txt]
  set insertion [lindex [read $handle] 0]
  close $handle

  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "clk"} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  # Offer delay buffers and register tree roots as feeds
  # The clock port's own net is left out, since a wire from the port to the
  # partition would slow that net's driver and every register of the top.
  set root [$block findNet clk]
  set feeds {}
  foreach inst [$block getInsts] {
    if {[regexp {^(delaybuf_|clkbuf_regs_)} [$inst getName]] && [top_clock_branch [$inst findITerm A]] eq "clk"} {
      lappend feeds [list [get_property [get_pins [$inst getName]/Y] arrival_max_rise] [[$inst findITerm Y] getNet]]
    }
  }
  set feed [[$buffer findITerm A] getNet]
  set feed_arrival [expr {$feed eq $root ? [port_net_arrival $root]
    : [get_property [get_pins [[net_driver $feed] getName]/Y] arrival_max_rise]}]
  set pin [get_property [get_pins [$partition getName]/clk] arrival_max_rise]
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]

  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [dict create buffer $buffer feed $feed feed_arrival $feed_arrival pin $pin \
    target [expr {$mean - $insertion - $partition_lead}] mean $mean insertion $insertion feeds $feeds]
}

# Late port registers after extraction
# Move the topmost clock-step buffer above each group of late port registers
# to a nearer tree net, up to port_eco_levels above its feed. The clock step
# judges its tries on global-route parasitics, and a long repeater wire can
# read much slower once extracted.
set port_eco_window 50.0
set port_eco_margin 5.0
set port_eco_levels 2
set port_eco_wire 0.15

# Group late port registers by chain head
proc late_port_groups {} {
  global block port_eco_window
  set mean [clk_mean]
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set groups {}
  foreach inst [port_registers] {
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set offset [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean}]
    if {abs($offset) <= $port_eco_window} {
      continue
    }
    set head ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match clkbuf_port_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
        break
      }
      set head $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$offset < 0 || $head eq ""} {
      puts [format "eco: port register %s %.1f ps from the mean, not behind a late clock-step buffer, left as it is" [$inst getName] $offset]
      continue
    }
    dict lappend groups [$head getName] $offset
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  return $groups
}

# Refeed the head of each late group
proc refeed_late_ports {} {
  global block port_eco_window port_eco_margin port_eco_levels port_eco_wire
  set moved 0
  dict for {name offsets} [late_port_groups] {
    set head [$block findInst $name]
    set worst [tcl::mathfunc::max {*}$offsets]
    set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    set head_arrival [get_property [get_pins $name/A] arrival_max_rise]
    set home [centre_of [$head getBBox]]
    set feed [[$head findITerm A] getNet]
    set pick ""
    set net $feed
    for {set level 1} {$level <= $port_eco_levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set upper [net_driver $net]
      if {$upper eq "" || [$upper findITerm Y] eq "NULL"} {
        break
      }
      set distance [span_of [list $home [centre_of [$upper getBBox]]]]
      set shift [expr {[get_property [get_pins [$upper getName]/Y] arrival_max_rise] + $port_eco_wire * $distance - $head_arrival}]
      set predicted [expr {max(abs($worst + $shift), abs([tcl::mathfunc::min {*}$offsets] + $shift))}]
      puts [format "eco: %s (%d late port registers, worst %.1f ps) on %s, %.1f um away, predicts %.1f ps" \
        $name [llength $offsets] $worst [$net getName] $distance $predicted]
      if {$pick eq "" || $predicted < [lindex $pick 0]} {
        set pick [list $predicted $net]
      }
      # Keep the nearest level that serves. A long stub on a net higher up
      # delays every register below it.
      if {$predicted <= $port_eco_window - $port_eco_margin} {
        break
      }
    }
    unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    if {$pick eq "" || [lindex $pick 0] > $port_eco_window - $port_eco_margin} {
      puts "eco: $name left on [$feed getName]"
      continue
    }
    set net [lindex $pick 1]
    set input [$head findITerm A]
    $input disconnect
    $input connect $net
    foreach changed_net [list $feed $net] {
      if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
      }
    }
    puts [format "eco: %s moved from %s to %s, its registers expected within %.1f ps of the mean" \
      $name [$feed getName] [$net getName] [lindex $pick 0]]
    incr moved
  }
  return $moved
}

# Clock gates late on their enable
# Move the clock input of each clock gate whose enable misses setup to a later
# tree net within gate_eco_reach um. A gate sits above its registers in the
# tree, so its clock arrives well before theirs, and the repair cannot
# shorten an enable that comes from a port or a long path. The gate's
# registers move with it, so the shift stays within the setup slack of the
# paths they launch and, for port registers, the port window. The hold
# repair after the edits mends the paths they capture.
set gate_eco_margin 5.0
set gate_eco_reach 40.0

# Registers below a clock gate, through buffers and nested gates
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend registers $inst
        continue
      }
      foreach output {Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $registers
}

# Worst slack of one corner side at a register's pins
proc pin_slack {inst pins side} {
  set worst ""
  foreach name $pins {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {![llength $pin]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Refeed each gate whose enable fails
proc refeed_late_gates {} {
  global block gate_eco_margin gate_eco_reach port_eco_window port_eco_wire
  set failing {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]] || [get_full_name $pin] ne "[$inst getName]/ENA"} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set cut [string last / $start]
    dict set failing [$inst getName] [list [get_property $path slack] [expr {$cut < 0 ? $start : [string range $start 0 [expr {$cut - 1}]]}]]
  }
  if {![dict size $failing]} {
    puts "eco: no clock gate misses setup on its enable"
    return 0
  }
  set ports {}
  foreach inst [port_registers] {
    dict set ports [$inst getName] 1
  }
  set mean [clk_mean]
  set moved 0
  dict for {name entry} $failing {
    lassign $entry slack start
    set gate [$block findInst $name]
    set need [expr {-$slack + $gate_eco_margin}]
    set registers [gated_registers $gate]
    if {$start in [lmap inst $registers {string map {\\ {}} [$inst getName]}]} {
      puts [format "eco: clock gate %s misses %.1f ps from its own register %s, left as it is" $name $slack $start]
      continue
    }

    # Room left by the gate's registers
    set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    set room ""
    set limit ""
    foreach inst $registers {
      set launch [pin_slack $inst {QN Q} max]
      set offset [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean}]
      set window [expr {[dict exists $ports [$inst getName]] ? $port_eco_window - $offset : ""}]
      foreach {value what} [list $launch "setup from" $window "port window at"] {
        if {$value ne "" && ($room eq "" || $value < $room)} {
          set room $value
          set limit "$what [$inst getName]"
        }
      }
    }
    set room [expr {$room eq "" ? 0.0 : $room - $gate_eco_margin}]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set home [centre_of [$gate getBBox]]
    set feed [[$gate findITerm CLK] getNet]

    # Later tree nets of clk within reach, the smallest shift that serves
    set pick ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $feed} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(clkbuf_|delaybuf_)} [$driver getName]] || [$driver findITerm A] eq "NULL"
          || [top_clock_branch [$driver findITerm A]] ne "clk"} {
        continue
      }
      set distance [span_of [list $home [centre_of [$driver getBBox]]]]
      if {$distance > $gate_eco_reach} {
        continue
      }
      set shift [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $port_eco_wire * $distance - $arrival}]
      if {$shift >= $need && $shift <= $room && ($pick eq "" || $shift < [lindex $pick 0])} {
        set pick [list $shift $net $distance]
      }
    }
    unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
    puts [format "eco: clock gate %s misses %.1f ps on its enable from %s; %d registers, room %.1f ps (%s)" \
      $name $slack $start [llength $registers] $room $limit]
    if {$pick eq ""} {
      puts [format "eco: clock gate %s has no tree net within %.0f um that delays it by %.1f to %.1f ps, left on %s" \
        $name $gate_eco_reach $need $room [$feed getName]]
      continue
    }
    lassign $pick shift net distance
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
    foreach changed_net [list $feed $net] {
      if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
      }
    }
    puts [format "eco: clock gate %s moved from %s to %s, %.1f um away, its clock expected %.1f ps later" \
      $name [$feed getName] [$net getName] $distance $shift]
    incr moved
  }
  return $moved
}

# Ask for a round on open clock work
proc eco_needed {} {
  global partition_tolerance
  set clock [partition_clock]
  puts [format "eco: partition clock pin at %.1f ps for a target of %.1f ps (top registers at %.1f ps, partition %.1f ps behind its pin)" \
    [dict get $clock pin] [dict get $clock target] [dict get $clock mean] [dict get $clock insertion]]
  set partition_off [expr {abs([dict get $clock pin] - [dict get $clock target]) > $partition_tolerance}]
  set slow [llength [dict keys [slow_clock_nets]]]
  set late [dict size [late_port_groups]]
  return [expr {$partition_off || $slow > 0 || $late > 0}]
}

# Upsize the driver of each pin left over the slew limit
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc upsize_slow_drivers {} {
  global block buffer_sizes
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set done {}
  foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [dict exists $done [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    # Step scan flops up one size
    if {[regexp {^SDFHx([1-3])_ASAP7_75t_(\S+)$} $master -> size flavour]} {
      set bigger SDFHx[expr {$size + 1}]_ASAP7_75t_$flavour
    } elseif {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size flavour]} {
      set index [lsearch $buffer_sizes $size]
      if {$index < 0 || $index + 2 >= [llength $buffer_sizes]} {
        continue
      }
      set bigger [lindex $buffer_sizes [expr {$index + 2}]]_ASAP7_75t_$flavour
    } else {
      puts "eco: slew at $pin behind $master, which is neither a buffer nor a scan flop, left as it is"
      continue
    }
    replace_cell [$driver getName] $bigger
    dict set done [$driver getName] $bigger
    puts "eco: [$driver getName] from $master to $bigger for the slew at $pin"
  }
}

# Edits after the repair
proc eco_edits {} {
  global partition_tolerance
  upsize_slow_drivers
  set changed 0

  # Refeed the partition clock first, while every net keeps its extracted
  # parasitics
  set clock [partition_clock]
  set allowance [expr {[dict get $clock pin] - [dict get $clock feed_arrival]}]
  set target [dict get $clock target]
  set pick ""
  foreach candidate [dict get $clock feeds] {
    lassign $candidate arrival net
    set error [expr {abs($arrival + $allowance - $target)}]
    if {$pick eq "" || $error < [lindex $pick 0]} {
      set pick [list $error $arrival $net]
    }
  }
  lassign $pick error arrival net
  set old [dict get $clock feed]
  puts [format "eco: partition clock on %s (%.1f ps), pin %.1f ps, target %.1f ps; best feed %s (%.1f ps) predicts %.1f ps off" \
    [$old getName] [dict get $clock feed_arrival] [dict get $clock pin] $target [$net getName] $arrival $error]
  if {$net eq $old || $error > abs([dict get $clock pin] - $target) - $partition_tolerance / 2} {
    puts "eco: partition clock left on [$old getName]"
  } else {
    set input [[dict get $clock buffer] findITerm A]
    $input disconnect
    $input connect $net
    foreach net_changed [list $old $net] {
      if {[$net_changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$net_changed getWire]
      }
    }
    puts [format "eco: partition clock moved from %s to %s (%.1f ps), pin expected at %.1f ps for %.1f ps" \
      [$old getName] [$net getName] $arrival [expr {$arrival + $allowance}] $target]
    incr changed
  }
  # Refeed late port groups and report the rest
  # Other port registers are not hung again here, since the repair after it
  # would time the new clock nets without parasitics and miss hold.
  incr changed [refeed_late_ports]
  incr changed [refeed_late_gates]
  ports_off

  # Repair again around the changed clock
  if {$changed} {
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 5 -verbose
  }
}

# Split long nets over the slew limit
# Cut each such net whose loads span more than net_span um into groups, each
# away from the driver behind a buffer at its centre. repair_design puts its
# buffer beside the driver, and the long wire after it reads far slower once
# routed than its placement estimate.
set net_span 40.0
set net_loads 8
set net_group_span 25.0
set net_buffer BUFx6f_ASAP7_75t_SL

proc split_long_nets {} {
  global block net_span net_loads net_group_span net_buffer eco_output
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set nets {}
  foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![llength [$net getBTerms]]} {
      dict set nets [$net getName] $net
    }
  }
  set added 0
  set split 0
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set home [centre_of [$driver getBBox]]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [centre_of [[$iterm getInst] getBBox]]]
      }
    }
    if {[llength $items] < $net_loads || [span_of [concat [lmap item $items {lindex $item 1}] [list $home]]] <= $net_span} {
      continue
    }
    set groups {}
    foreach group [cut_groups $items $net_group_span] {
      set points [lmap item $group {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      # Leave groups beside the driver
      if {[span_of [list $home [list $x $y]]] > $net_group_span / 2} {
        lappend groups [list $group $x $y]
      }
    }
    if {![llength $groups]} {
      continue
    }
    foreach entry $groups {
      lassign $entry group x y
      insert_buffer -buffer_cell $net_buffer -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name split_${eco_output}_$added -net_name split_${eco_output}_$added
      incr added
    }
    incr split
    puts [format "eco: net %s of %s (%d loads) split, %d groups buffered" $name [$driver getName] [llength $items] [llength $groups]]
  }
  puts "eco: $split long nets over the slew limit split, $added buffers added"
}

# Split slow clock leaves
# Put the far loads of each net with a register clock pin over
# clock_slew_target ps at SS behind buffers of their own. A leaf net is routed
# on the signal layers and can detour, and then the wire sets the slew, which
# a larger driver does not mend.
set clock_slew_target 55.0
set clock_near_distance 12.5
set clock_split_buffer BUFx4_ASAP7_75t_L

# Find clock nets over the target
proc slow_clock_nets {} {
  global block clock_slew_target
  set nets {}
  # Read slew at SS, the slower corner
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF" || $slew <= $clock_slew_target} {
      continue
    }
    # Leave macro clock pins, which the tree stage and the partition clock
    # step place on purpose
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      puts [format "eco: macro clock pin %s at %.1f ps at SS, left as it is" [get_full_name $pin] $slew]
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || $net eq ""} {
      error "eco: no net found at the clock pin [get_full_name $pin]"
    }
    set name [$net getName]
    if {![dict exists $nets $name] || $slew > [lindex [dict get $nets $name] 1]} {
      dict set nets $name [list [get_full_name $pin] $slew]
    }
  }
  dict for {name worst} $nets {
    puts [format "eco: clock net %s over the slew target of %.1f ps at SS: %.1f ps at %s" $name $clock_slew_target \
      [lindex $worst 1] [lindex $worst 0]]
  }
  return $nets
}

# Split slow clock nets in the database
proc split_slow_clock_nets {} {
  global block dbu group_span clock_near_distance clock_split_buffer eco_input eco_output out_dir
  set master [[ord::get_db] findMaster $clock_split_buffer]
  set added 0
  dict for {name worst} [slow_clock_nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      puts "eco: clock net $name has no driving cell, left as it is"
      continue
    }
    set home [centre_of [$driver getBBox]]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        set point [centre_of [[$iterm getInst] getBBox]]
        if {[span_of [list $home $point]] > $clock_near_distance} {
          lappend items [list $iterm $point]
        }
      }
    }
    if {![llength $items]} {
      puts "eco: clock net $name has no load more than $clock_near_distance um from its driver, left as it is"
      continue
    }
    set groups [cut_groups $items $group_span]
    foreach group $groups {
      set points [lmap item $group {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set buffer [odb::dbInst_create $block $master clkbuf_slew_${eco_output}_$added]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set new [odb::dbNet_create $block clknet_slew_${eco_output}_$added]
      $new setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $new
      }
      incr added
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "eco: clock net %s of %s split: %d loads more than %.1f um from the driver behind %d buffers" \
      $name [$driver getName] [llength $items] $clock_near_distance [llength $groups]]
  }
  puts "eco: $added clock buffers added for clock pin slew"
  # Estimate from placement and read the extracted parasitics again. The
  # repair stops with EST-0104 on nets changed outside the estimator.
  if {$added} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
      read_spef -corner $corner $out_dir/$eco_input.spef
    }
  }
}

# Splits before the repair
proc eco_before_repair {} {
  split_slow_clock_nets
  split_long_nets
}
