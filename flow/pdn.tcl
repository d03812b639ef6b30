# Power grid
set stage_input $::env(OUT_DIR)/2_3_pins.odb
source flow/open.tcl
lassign $die_box die_x1 die_y1 die_x2 die_y2

# Supplies: the partition runs on the switched VDDM, the top on VDD, and
# both share VSS
if {$level eq "lmp_mig"} {
  set power VDDM
  set top_layer M8
} else {
  set power VDD
  set top_layer M9
}
set core_nets [list $power VSS]
add_global_connection -net $power -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
if {$level eq "lmp_port"} {
  add_global_connection -net VDDM -inst_pattern {u_mig} -pin_pattern {^VDDM$} -power
  add_global_connection -net VSS -inst_pattern {u_mig} -pin_pattern {^VSS$} -ground
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDM
} else {
  set_voltage_domain -name CORE -power VDDM -ground VSS
}
global_connect

# Rails on M1 and M2 and straps on M5 and M6, as the cells and SRAMs need
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets $core_nets
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets $core_nets
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets $core_nets
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets $core_nets

# M7 straps between the reserved stripes only; the stripes' obstructions cut
# them, so the M6 to M8 stacks land between the stripes
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 8.0 -offset 1.0 -nets $core_nets

# Mesh on M8 and M9 under the bumps, in straps of the kit's widest M8 and M9
# (2 um) at the smallest spacing, so that VDD and VSS each cover a third of
# both layers. The partition keeps its own M8 mesh and pins.
if {$top_layer eq "M9"} {
  set mesh_width 2.0
  set mesh_spacing 1.0
} else {
  set mesh_width 1.6
  set mesh_spacing 4.4
}
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -nets $core_nets

# M9 at the top: VDD and VSS west and east of the partition, and VDDM and VSS
# over its pins, all on one 3 um step
if {$top_layer eq "M9"} {
  set core_x [expr {$die_x1 + $margin}]
  set pins_west [expr {$mig_x + $mig_core_margin - $core_x - 2.0 + $mesh_width / 2}]
  set pins_east [expr {$mig_x + $mig_width - $mig_core_margin - $core_x - 2.0 - $mesh_width / 2}]
  set first [expr {int(ceil($pins_west / $mesh_pitch))}]
  set last [expr {int(floor(($pins_east - $mesh_width - $mesh_spacing) / $mesh_pitch))}]
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 \
    -number_of_straps $first -nets {VDD VSS}
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {2.0 + $first * $mesh_pitch}] -number_of_straps [expr {$last - $first + 1}] -nets {VDDM VSS}
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {2.0 + ($last + 1) * $mesh_pitch}] -nets {VDD VSS}
}

# Vias. The default arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
if {$top_layer eq "M9"} {
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAMs: their M4 supply pins join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partition: its M8 supply pins join the M9 straps that cross it
if {$level eq "lmp_port"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells lmp_mig -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# Hand the VDDM straps' length south of the partition to VDD, and join it to
# the VDD straps on M8 with the vias that pdngen used for VDD. pdngen cannot
# end a core strap at the partition, and a macro grid's straps end at its
# pins, which leaves the partition's VSS apart from the top's.
if {$level eq "lmp_port"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m9 [[ord::get_db_tech] findLayer M9]
  set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
  set vddm_wire [lindex [[$block findNet VDDM] getSWires] 0]
  set mesh_dbu [expr {round($mesh_width * $dbu)}]

  # Find the VDD straps on M8 and the via between two VDD mesh straps
  set vdd_m8 {}
  set mesh_via ""
  foreach box [$vdd_wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box getDX] == $mesh_dbu && [$box getDY] == $mesh_dbu} {
        set mesh_via $via
      }
    } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getDY] == $mesh_dbu} {
      lappend vdd_m8 [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$mesh_via eq ""} {
    error "pdn: no VDD via between M8 and M9 straps to copy"
  }

  # Split each VDDM strap at the partition's south edge and via its VDD part down to M8
  set south_edge [expr {round($mig_y * $dbu)}]
  set south_end [expr {round(($mig_y - $mesh_spacing) * $dbu)}]
  set handed 0
  foreach box [$vddm_wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMin] >= $south_edge} { continue }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbSBox_destroy $box
    odb::dbSBox_create $vddm_wire $m9 $x1 $south_edge $x2 $y2 STRIPE
    odb::dbSBox_create $vdd_wire $m9 $x1 $y1 $x2 $south_end STRIPE
    set center [expr {($x1 + $x2) / 2}]
    foreach strap $vdd_m8 {
      lassign $strap left right y
      if {$left <= $x1 && $x2 <= $right && $y1 + $mesh_dbu / 2 <= $y && $y <= $south_end - $mesh_dbu / 2} {
        odb::dbSBox_create $vdd_wire $mesh_via $center $y STRIPE
      }
    }
    incr handed
  }

  # Move the pins that pdngen put on those straps in the same way
  set vdd_port [lindex [[$block findNet VDD] getBTerms] 0]
  foreach port [[$block findNet VDDM] getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set parts [list [list $port $y1 $y2]]
        if {$layer eq $m9 && $y1 < $south_edge} {
          set parts [list [list $port $south_edge $y2] [list $vdd_port $y1 $south_end]]
        }
        foreach part $parts {
          lassign $part owner bottom top
          set new_pin [odb::dbBPin_create $owner]
          odb::dbBox_create $new_pin $layer $x1 $bottom $x2 $top
          $new_pin setPlacementStatus FIRM
        }
      }
    }
  }
  puts "pdn: $handed VDDM straps handed to VDD south of the partition"
}

# Give M8 and M9 the extraction rules' resistance for drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies
write_db $out_dir/2_4_pdn.odb
