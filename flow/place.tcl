# Placement
set stage_input $::env(OUT_DIR)/2_5_scan.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the clamps in the always-on rows along the partition's edge, each
# beside the partition pin that it gates, and hold them there
if {$level eq "lmp_port"} {
  set partition [$block findInst u_mig]
  set box [$partition getBBox]
  set taken {}
  set clamp_insts {}
  set site [expr {round($site_width * $dbu)}]
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      for {set offset 0} {$offset < [[$inst getMaster] getWidth]} {incr offset $site} {
        dict set taken "$y [expr {$x + $offset}]" 1
      }
    }
  }
  # Rows closed by a hard placement blockage take no clamp
  set closed {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] >= 100.0} {
      set blockage_box [$blockage getBBox]
      lappend closed [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }
  }
  set clamps 0
  foreach inst [$block getInsts] {
    if {![string match *u_clamp*g_bit*u_and [$inst getName]]} {
      continue
    }
    set pin_box ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getInst] eq $partition} {
        set pin_box [$iterm getBBox]
      }
    }
    if {$pin_box eq ""} {
      error "clamps: [$inst getName] is not fed by the partition"
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set reach [expr {round(4.0 * $dbu)}]

    # The partition edge that holds the pin
    set side [lindex [lsort -real -index 1 [list \
      [list west [expr {abs($pin_x - [$box xMin])}]] \
      [list south [expr {abs($pin_y - [$box yMin])}]] \
      [list north [expr {abs($pin_y - [$box yMax])}]]]] 0 0]

    # Search the rows within reach of the pin outside the partition
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      switch $side {
        west {
          if {[$row_box xMax] > [$box xMin] || abs($row_y - $pin_y) > $reach} { continue }
          set x [expr {[$row_box xMax] - 2 * $width}]
          set step [expr {-$width}]
        }
        south {
          if {[$row_box yMax] > [$box yMin] || $pin_y - $row_y > $reach} { continue }
          set x [expr {$pin_x - $width / 2}]
          set step $width
        }
        north {
          if {$row_y < [$box yMax] || $row_y - $pin_y > $reach} { continue }
          set x [expr {$pin_x - $width / 2}]
          set step $width
        }
      }
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      set shut 0
      foreach box $closed {
        lassign $box bx1 by1 bx2 by2
        if {$row_y >= $by1 && $row_y < $by2 && $x + $width > $bx1 && $x < $bx2} {
          set shut 1
        }
      }
      if {$shut} { continue }

      # Step away from clamps already placed in this row
      while {[dict exists $taken "$row_y $x"] || [dict exists $taken "$row_y [expr {$x + $width - $site}]"]} {
        set x [expr {$x + $step}]
      }
      if {$x < [$row_box xMin] + 2 * $site || $x + $width > [$row_box xMax] - 2 * $site} { continue }
      set distance [expr {abs($x - $pin_x) + abs($row_y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "clamps: no always-on row beside the pin of [$inst getName]"
    }
    lassign $best - x y orient
    for {set offset 0} {$offset < $width} {incr offset $site} {
      dict set taken "$y [expr {$x + $offset}]" 1
    }
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
    lappend clamp_insts $inst
    incr clamps
  }
  puts "clamps: $clamps clamps placed along the partition"
}

# Keep SLVT for timing repair, and repair at the slow corner
set_dont_use [get_lib_cells *_SL]

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Drop the east strip's density limit, which only guides the global placer;
# legalization may need the strip's rows
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Free the clamps again, so that repair can size them and legalization keeps
# them in place
if {$level eq "lmp_port"} {
  foreach inst $clamp_insts {
    $inst setPlacementStatus PLACED
  }
}

# Stop here for continuous integration, once every endpoint is constrained,
# the cells are legal and every supply pin is on the grid
if {[info exists ::env(PLACE_STOP)]} {
  estimate_parasitics -placement

  # List the timer's findings by name
  tee -quiet -variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}

  # Sort each listed name under its class
  set open {}
  set class ""
  set endpoints_counted 0
  set endpoints_listed 0
  set scan_outputs 0
  foreach line [split $findings "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line - count class]} {
      if {[regexp {^unconstrained endpoints?$} $class]} {
        incr endpoints_counted $count
      } else {
        lappend open $line
      }
      continue
    }
    if {$class eq "" || ![regexp {^  (\S+)$} $line - name]} {
      lappend open "check_setup printed an unread line: [string trim $line]"
      continue
    }
    if {![regexp {^unconstrained endpoints?$} $class]} {
      continue
    }
    incr endpoints_listed

    # Scan outputs have no path until the chains are stitched after
    # placement, so they alone are let through.
    if {$name eq "scan_out" || [string match {scan_out\[*\]} $name]} {
      incr scan_outputs
      continue
    }
    lappend open "$name is unconstrained"
  }

  # Fail when check_setup names fewer endpoints than it counts, since an
  # unnamed endpoint would pass unseen
  if {$endpoints_listed != $endpoints_counted} {
    lappend open "check_setup counted $endpoints_counted unconstrained endpoints and named $endpoints_listed"
  }
  puts "place: $scan_outputs unconstrained scan outputs let through before stitching"

  # check_setup lists no input port, so look for a delay or a case value on
  # every data port in the constraints as read
  write_sdc $out_dir/constraints_as_read.sdc
  set handle [open $out_dir/constraints_as_read.sdc]
  set constraints [read $handle]
  close $handle
  set held {}
  foreach {- name} [regexp -all -inline {set_(?:input_delay|output_delay|case_analysis) [^\n]*\[get_ports \{([^\}]*)\}\]} $constraints] {
    dict set held $name 1
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ni $clock_ports && ![dict exists $held $name]} {
      lappend open "$name has no delay"
    }
  }
  if {[llength $open]} {
    puts $findings
    error "place: the constraints leave [llength $open] findings: [lrange $open 0 4]"
  }

  # Legalize, so that the keep-outs and the rails can be checked
  detailed_placement
  check_supplies
  report_worst_slack -max -digits 3
  write_db $out_dir/3_1_global.odb
  write_def $out_dir/3_1_global.def
  exit
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup, letting SLVT serve the paths that need it
unset_dont_use [get_lib_cells *_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_supplies

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
