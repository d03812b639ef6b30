# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance or port pin in um
proc centre_of {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set iterm [$driver findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      error "scan: [$driver getName] on a clock path has no CLK or A pin"
    }
  }
  error "scan: clock path of too many stages"
}

# The flop that a flop's output alone feeds, directly or through one inverter
# or buffer, as a synchronizer's first stage feeds its second
proc follower {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 2} {incr step} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# Order flops by a sweep around the chain's pins: sectors by angle, taken
# alternately outward and inward, an even number of them, so the chain starts
# and ends near its pins
proc sweep {flops x0 y0 outward reverse} {
  global location
  set pi [expr {acos(-1)}]
  set keyed {}
  set reach 0.0
  foreach flop $flops {
    lassign [dict get $location $flop] x y
    set radius [expr {hypot($x - $x0, $y - $y0)}]
    set angle [expr {fmod(atan2($y - $y0, $x - $x0) - $outward + 4 * $pi, 2 * $pi)}]
    if {$reverse} {
      set angle [expr {2 * $pi - $angle}]
    }
    lappend keyed [list $flop $angle $radius]
    set reach [expr {max($reach, $radius)}]
  }
  if {![llength $keyed]} {
    return {}
  }
  set keyed [lsort -real -index 1 $keyed]
  set first [lindex $keyed 0 1]
  set span [expr {[lindex $keyed end 1] - $first + 1e-9}]

  # Keep each sector about 12 um wide at the far end
  set sectors [expr {max(2, 2 * int(ceil($reach * $span / 24.0)))}]
  set ordered {}
  for {set sector 0} {$sector < $sectors} {incr sector} {
    set members {}
    foreach entry $keyed {
      set index [expr {min($sectors - 1, int(($sectors * ([lindex $entry 1] - $first)) / $span))}]
      if {$index == $sector} {
        lappend members $entry
      }
    }
    set direction [expr {$sector % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $direction -index 2 $members] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Put each flop's follower in the same chain right behind it, so that a
# synchronizer's first stage feeds only its second stage and no chain ends on
# it. A follower met in the sweep first waits for its leader.
proc keep_followers {ordered} {
  set members {}
  set leaders {}
  foreach flop $ordered {
    dict set members $flop 1
  }
  foreach flop $ordered {
    set next [follower $flop]
    if {$next ne "" && [dict exists $members $next]} {
      dict set leaders $next $flop
    }
  }
  set placed {}
  set chain {}
  foreach flop $ordered {
    set seen {}
    while {[dict exists $leaders $flop] && ![dict exists $placed [dict get $leaders $flop]]
           && ![dict exists $seen $flop]} {
      dict set seen $flop 1
      set flop [dict get $leaders $flop]
    }
    while {[dict exists $members $flop] && ![dict exists $placed $flop]} {
      dict set placed $flop 1
      lappend chain $flop
      set flop [follower $flop]
    }
  }
  return $chain
}

# The clock gate or port that clocks a flop, through buffers and inverters
proc clock_source {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set iterm [$driver findITerm A]
  }
  error "scan: clock path of too many stages"
}

# Keep the flops of each clock gate together in the order, each group where
# its flops lie on average. The top's gated branches reach their registers
# up to 150 ps apart, and a chain that alternates between them needs a hold
# buffer on almost every link.
proc group_by_gate {ordered} {
  set groups {}
  set index 0
  foreach flop $ordered {
    dict lappend groups [clock_source $flop] [list $flop $index]
    incr index
  }
  set keyed {}
  dict for {source members} $groups {
    set total 0.0
    foreach member $members {
      set total [expr {$total + [lindex $member 1]}]
    }
    lappend keyed [list [expr {$total / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set grouped {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend grouped {*}[lindex $entry 1]
  }
  return $grouped
}

# Centre, outward direction and sweep sense of a chain's pins
proc pin_frame {in_name out_name} {
  global block dbu
  set pi [expr {acos(-1)}]
  lassign [centre_of [[lindex [[$block findBTerm $in_name] getBPins] 0] getBBox]] in_x in_y
  lassign [centre_of [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]] out_x out_y
  set x0 [expr {($in_x + $out_x) / 2}]
  set y0 [expr {($in_y + $out_y) / 2}]
  set die [$block getDieArea]
  set sides [list \
    [list [expr {-$pi / 2}] [expr {$y0 - [$die yMin] / double($dbu)}]] \
    [list [expr {$pi / 2}] [expr {[$die yMax] / double($dbu) - $y0}]] \
    [list $pi [expr {$x0 - [$die xMin] / double($dbu)}]] \
    [list 0.0 [expr {[$die xMax] / double($dbu) - $x0}]]]
  set outward [lindex [lsort -real -index 1 $sides] 0 0]
  set in_angle [expr {fmod(atan2($in_y - $y0, $in_x - $x0) - $outward + 4 * $pi, 2 * $pi)}]
  set out_angle [expr {fmod(atan2($out_y - $y0, $out_x - $x0) - $outward + 4 * $pi, 2 * $pi)}]
  return [list $x0 $y0 $outward [expr {$in_angle > $out_angle}] $in_x $in_y $out_x $out_y]
}

# Collect the scan flops with their places and clock ports
set location {}
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "scan: [$inst getName] ($master) is not a rising-edge scan flop, and chains have no lockup latches"
  }
  dict set location $inst [centre_of [$inst getBBox]]
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: the clock of [$inst getName] reaches no port"
  }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] scan flops on $port"
}

# Chains by domain: one chain 7 in the partition; at the top, chains 0 to 5
# share the clk domain by angle around their pins, and chain 6 takes the ring
if {$level eq "lmp_mig"} {
  if {[dict keys $domains] ne "clk"} {
    error "scan: the partition has flops on [dict keys $domains], expected clk alone"
  }
  set chains [list {scan_in scan_out} [dict get $domains clk]]
} else {
  if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    error "scan: the top has flops on [dict keys $domains], expected clk and ring_clk"
  }
  set chains {}
  set core_flops [dict get $domains clk]
  set by_angle [sweep $core_flops {*}[lrange [pin_frame {scan_in[0]} {scan_out[5]}] 0 3]]
  set share [expr {int(ceil([llength $by_angle] / 6.0))}]
  for {set chain 0} {$chain < 6} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [lrange $by_angle [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  }
  lappend chains {{scan_in[6]} {scan_out[6]}} [dict get $domains ring_clk]
}

# Stitch each chain from its scan input to its scan output. SDFH has only QN,
# so every stage inverts what it shifts on.
set tie_nets {}
foreach {ports flops} $chains {
  lassign $ports in_name out_name
  set scan_in [$block findBTerm $in_name]
  set scan_out [$block findBTerm $out_name]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port $in_name or $out_name"
  }

  # Order by location, sweeping away from the scan input and back to the output
  lassign [pin_frame $in_name $out_name] x0 y0 outward reverse in_x in_y out_x out_y
  set chain [sweep $flops $x0 $y0 $outward $reverse]
  if {$level eq "lmp_port"} {
    set chain [group_by_gate $chain]
  }
  set chain [keep_followers $chain]
  set next [follower [lindex $chain end]]
  if {$next ne "" && [lsearch -exact $flops $next] >= 0} {
    error "scan: chain $in_name would end on [[lindex $chain end] getName], a synchronizer's first stage"
  }

  # Connect scan input, each QN to the next SI, and the last QN to scan output
  set previous [$scan_in getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
    }
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }

  # Free scan output from its tie, which other scan outputs may share, and
  # join it to the last stage
  set old [$scan_out getNet]
  foreach iterm [expr {$old eq "NULL" ? {} : [$old getITerms]}] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "scan: $out_name is driven by [[$iterm getInst] getName], not by a tie cell"
    }
  }
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous

  # Check the chain as connected
  set first [lindex $chain 0]
  set last [lindex $chain end]
  if {[[[$first findITerm SI] getNet] getName] ne [[$scan_in getNet] getName]
      || [[[$last findITerm QN] getNet] getName] ne [[$scan_out getNet] getName]} {
    error "scan: chain $in_name to $out_name is not connected end to end"
  }
  set length 0.0
  set points [concat [list [list $in_x $in_y]] [lmap flop $chain {dict get $location $flop}] [list [list $out_x $out_y]]]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  puts [format "scan: %s to %s through %d flops, %.0f um, %s inversions, from %s to %s" $in_name $out_name \
    [llength $chain] $length [expr {[llength $chain] % 2 ? "odd" : "even"}] [$first getName] [$last getName]]
  if {[llength $chain] != [llength $flops]} {
    error "scan: chain $in_name holds [llength $chain] of [llength $flops] flops"
  }
}

# Remove the ties that held the scan inputs
set removed 0
dict for {name net} $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed tie cells removed from the scan inputs"
