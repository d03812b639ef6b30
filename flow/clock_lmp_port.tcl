# Top clock procedures, shared by the clock step (flow/route_lmp_port.tcl)
# and the ECO (flow/eco_lmp_port.tcl)

# Port registers are found by the tree stage's procedures
source flow/cts_lmp_port.tcl
proc clock_branch {iterm} {
  top_clock_branch $iterm
}
proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set port_limit 45.0

proc top_clock_branch {iterm} {
  while {1} {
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
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port registers further from the mean than port_limit ps
proc ports_off {} {
  global block port_limit
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "clk"} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set off 0
  set total 0
  foreach inst [port_registers] {
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    incr total
    if {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean) > $port_limit} {
      incr off
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  puts [format "eco: %d of %d port registers more than %.0f ps from the mean of %.1f ps" $off $total $port_limit $mean]
  return $off
}

# The port registers' largest distance from the mean clock arrival, in ps,
# and the register at it
proc ports_spread {{registers {}}} {
  global block
  if {![llength $registers]} {
    set registers [port_registers]
  }
  set mean [clk_mean]
  set_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  set worst [list 0.0 ""]
  foreach inst $registers {
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set distance [expr {abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean)}]
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [$inst getName]]
    }
  }
  unset_disable_timing -from ENA -to GCLK [get_lib_cells */ICG*]
  return $worst
}
