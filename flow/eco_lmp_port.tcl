# Top ECO steps

# Clock procedures shared with the clock step
source flow/clock_lmp_port.tcl

# Repairs on the routed top
# The repair's first move takes a buffer out and asks the global router to
# join the routes of its two nets at the buffer's pins. On a routed top that
# fails where a net has no route segment ending at that pin: in the build of
# d61fa7c the first round's setup repair stopped at its first move with
# GRT-0703 (no segment connects to the pin position), after repair_design
# had resized 2 cells and added 21 buffers in the same incremental session.
# The top's ECO repairs therefore keep every buffer (-skip_buffer_removal).
# The stage's script, which lmp_mig shares, is left as it is, since
# lmp_mig's ECO makes no repair.
#
# The second round of that build then stopped with RSZ-0074: the resizer
# builds a net's tree from its global route, and the route of
# u_qctx/net16949, a net of the first round's repair, reached 1 of its 5
# loads. It stopped the same way with repair_design left out (no limit
# failed) and after a fresh global route of the whole top. So a repair that
# stops with RSZ-0074 holds the net that it names dont_touch and runs again;
# on the first round's database of that build the second round's repair
# then passed, with u_qctx/net16949 the only net held.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  retry_untouched repair_timing_with_removal -skip_buffer_removal {*}$args
}
rename repair_design repair_design_once
proc repair_design {args} {
  retry_untouched repair_design_once {*}$args
}

# Run a repair; where it stops with RSZ-0074 on a net, hold that net
# dont_touch and run it again, at most 20 times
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
# The tree stage sets the partition's clock pin against the top registers'
# mean arrival on placement estimates. At SS those read about 55 ps above
# the extracted tree, so the partition's registers came 60 ps after the
# top's and the inputs into it missed hold in flat timing (-28 ps at
# u_mig/u_rx/beat[98]). On the extracted database the buffer beside the
# partition's clock gate therefore takes its clock again from the root net
# that brings the pin nearest its target.
# The target leads the mean by partition_lead ps, which goes to hold on the
# inputs into the partition.
set partition_tolerance 8.0
set partition_lead 10.0

# The clock port's net, timed at its earliest load
proc port_net_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Partition pin, target and feeds, on the late arrivals at SS. The target
# counts from the mean of every register on clk, as the port budgets do.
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
  # The feeds are the delay buffers and the register tree's root buffers.
  # The clock port's own net is not one: in the build of d61fa7c the first
  # round moved the partition's clock onto it, and the wire from the port
  # to the partition slowed that net's driver, and so every register of the
  # top, by about 49 ps, which left the pin 30.5 ps late where 6.9 ps had
  # been expected.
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

proc eco_needed {} {
  global partition_tolerance
  set clock [partition_clock]
  puts [format "eco: partition clock pin at %.1f ps for a target of %.1f ps (top registers at %.1f ps, partition %.1f ps behind its pin)" \
    [dict get $clock pin] [dict get $clock target] [dict get $clock mean] [dict get $clock insertion]]
  set partition_off [expr {abs([dict get $clock pin] - [dict get $clock target]) > $partition_tolerance}]
  return $partition_off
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
    # A scan flop that drives a long net goes up one size at a time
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

proc eco_edits {} {
  global partition_tolerance
  upsize_slow_drivers
  set changed 0

  # The partition's clock first, while every net still has its extracted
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
  # Port registers off the mean are only reported here. Hanging 165 of them
  # on earlier tree nets in the ECO left hold at -59 ps at FF once extracted,
  # since the repair after it saw the new clock nets without parasitics.
  ports_off

  # Repair again around the changed clock
  if {$changed} {
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 5 -verbose
  }
}

# Long nets over the slew limit
# repair_design mends a net over the slew limit with a buffer beside its
# driver. In the top's first ECO round on the build of 3b1d955's flow, the
# net of u_qctx/place17016 (35 loads over 66 um, 6_final of the build of
# 65d2dce) so got a buffer 4 um from its driver, and the wire from it to
# the far loads read 157 ps once routed, where the repair's placement
# estimate had read about 95 ps: setup at u_qctx/u_db_skid/_514_/ENA went
# from -16 to -34 ps. So each net over the slew limit whose loads span more
# than net_span um is cut into groups of at most net_group_span um, as the
# tree's long leaves are, and each group away from the driver gets a buffer
# of its own at its centre. The long wire then carries a few buffer inputs.
# A net with fewer than net_loads loads is left to repair_design: a buffer
# beside each of two far loads would leave the long wire as it was.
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
      # A group beside the driver stays on the driver's net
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

proc eco_before_repair {} {
  split_long_nets
}
