# Macro placement
set stage_input $::env(OUT_DIR)/2_1_floorplan.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# Instances of one master, by name
proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a macro unrotated on the macro grid, so that its west-edge pins face
# the logic west of it and meet the M4 tracks
proc place_at {inst x y} {
  global dbu macro_grid_x macro_grid_y core_x1 core_y1 core_x2 core_y2
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap [expr {min(max($x, $core_x1), $core_x2 - $width) + $macro_grid_x - 1e-3}] $macro_grid_x]
  set y [snap [expr {min(max($y, $core_y1), $core_y2 - $height) + $macro_grid_y - 1e-3}] $macro_grid_y]
  if {$x + $width > $core_x2} { set x [expr {$x - $macro_grid_x}] }
  if {$y + $height > $core_y2} { set y [expr {$y - $macro_grid_y}] }
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-20s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set ctx_width 16.72
set ctx_height 84.0
set shadow_height 42.0
set rf_width 8.36
set rf_height 33.6
set pin_channel 8.64
set rf_channel 6.48

if {$level eq "lmp_mig"} {
  # Shadows in three columns on the east side, flush with the south edge, each
  # with its pin channel to the west; the engine's logic fills the west side
  # and the strip along the north edge where the peer stream leaves.
  set context [instances_of fakeram_256x128]
  set interrupt [instances_of fakeram_256x64]
  set x [expr {$core_x2 - $ctx_width}]
  foreach inst [lreverse $context] {
    place_at $inst $x $core_y1
    set x [expr {$x - $pin_channel - $ctx_width}]
  }
  set y $core_y1
  foreach inst $interrupt {
    place_at $inst $x $y
    set y [expr {$y + $shadow_height + $macro_grid_y}]
  }
} else {
  # Partition in the north-east corner, behind the always-on strips
  set partition [lindex [instances_of lmp_mig] 0]
  $partition setOrient R0
  $partition setLocation [expr {round($mig_x * $dbu)}] [expr {round($mig_y * $dbu)}]
  $partition setPlacementStatus FIRM
  puts [format "macros: %-48s %-20s at %8.3f %8.3f" [$partition getName] lmp_mig $mig_x $mig_y]

  # Park buffer at the west edge beside the completion pins, with a lane
  # between its pins and the edge for the ordering window
  set park [lindex [instances_of fakeram_256x128] 0]
  set cord_lane 17.28
  set park_x [expr {$core_x1 + $cord_lane}]
  set park_y [expr {$core_y2 - $ctx_height}]
  place_at $park $park_x $park_y

  # Context register files and the interrupt SRAM in a row along the north
  # edge, ending at the partition's west side so the migration port is short
  set irq [instances_of fakeram_256x64 *irq*]
  set partition_channel 12.96
  set x [expr {$mig_x - $partition_channel - $ctx_width}]
  place_at [lindex $irq 0] $x [expr {$core_y2 - $shadow_height}]
  foreach inst [lreverse [instances_of fakeregfile_128x64]] {
    set x [expr {$x - $rf_channel - $rf_width}]
    place_at $inst $x [expr {$core_y2 - $rf_height}]
  }
  if {$x - $rf_channel < $park_x + $ctx_width} {
    error "macros: the context row reaches the park buffer"
  }

  # Tracker banks in a row across the middle of the south half, spread between
  # the ordering lane and the partition, each with its pin channel on its west
  set banks {}
  foreach inst [instances_of fakeram_256x64] {
    if {![string match *irq* [$inst getName]]} {
      lappend banks $inst
    }
  }
  set bank_y [expr {($core_y1 + $die_height / 2.0 - $shadow_height) / 2.0}]
  set west [expr {$core_x1 + $cord_lane}]
  set east [expr {$mig_x - $pin_channel}]
  set pitch [expr {($east - $west) / [llength $banks]}]
  set x [expr {$west + $pitch - $ctx_width}]
  foreach inst $banks {
    place_at $inst $x $bank_y
    set x [expr {$x + $pitch}]
  }
  if {$bank_y + $shadow_height > $park_y} {
    error "macros: the tracker row reaches the park buffer"
  }
}

# Keep the east strip sparse. It lies under a reserved M7 stripe and between
# the partition and the edge, so logic that spills into it congests its few
# vertical tracks.
if {$level eq "lmp_port"} {
  set strip [odb::dbBlockage_create $block \
    [expr {round(($mig_x + $mig_width) * $dbu)}] [expr {round($mig_y * $dbu)}] \
    [expr {round($core_x2 * $dbu)}] [expr {round($core_y2 * $dbu)}]]
  $strip setMaxDensity 30.0

  # Keep logic out of the strip north of the partition. The partition's
  # abstract obstructs M1 to M6, so this strip is the only way east on those
  # layers, and cells placed in it stretch the nets that must pass. The rows
  # next to the partition stay open at low density for the clamps and the
  # peer port's buffers, and the rows above them are closed.
  set clamp_band 4.32
  set band_top [expr {$mig_y + $mig_height + $clamp_band}]
  set band [odb::dbBlockage_create $block \
    [expr {round($mig_x * $dbu)}] [expr {round(($mig_y + $mig_height) * $dbu)}] \
    [expr {round($core_x2 * $dbu)}] [expr {round($band_top * $dbu)}]]
  $band setMaxDensity 30.0
  odb::dbBlockage_create $block \
    [expr {round($mig_x * $dbu)}] [expr {round($band_top * $dbu)}] \
    [expr {round($core_x2 * $dbu)}] [expr {round($core_y2 * $dbu)}]
  puts [format "macros: rows from %.3f to %.3f um north of the partition closed to placement" $band_top $core_y2]
}

# Cut rows around macros and add taps and end caps
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $out_dir/2_2_macros.odb
