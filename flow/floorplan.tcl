# Floorplan
source flow/open.tcl

# Outline and rows
lassign $die_box die_x1 die_y1 die_x2 die_y2
initialize_floorplan -site asap7sc7p5t \
  -die_area $die_box \
  -core_area [list [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}] \
                   [expr {$die_x2 - $margin}] [expr {$die_y2 - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Lay the partition's tracks from M3 up on the top's grid. Its place in the
# top is not a multiple of the M6 and M7 pitches, so its pins would stand
# 16 nm off the top's tracks, and every top wire would jog onto them inside
# the partition's edge.
if {[info exists origin]} {
  lassign $origin origin_x origin_y
  set handle [open $kit_dir/openRoad/make_tracks.tcl]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^make_tracks (M[3-7]) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} $line \
          -> layer x_offset x_pitch y_offset y_pitch]} {
      continue
    }
    set x_offset [expr {fmod(fmod($x_offset - $origin_x, $x_pitch) + $x_pitch, $x_pitch)}]
    set y_offset [expr {fmod(fmod($y_offset - $origin_y, $y_pitch) + $y_pitch, $y_pitch)}]
    odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    make_tracks $layer -x_offset [format %.3f $x_offset] -x_pitch $x_pitch \
      -y_offset [format %.3f $y_offset] -y_pitch $y_pitch
    puts [format "floorplan: %s tracks from %.3f, %.3f on the top's grid" $layer $x_offset $y_offset]
  }
  close $handle
}

# Reserve the fabric's M7 stripes. They are set in top coordinates, so the
# partition shifts them by its place in the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
lassign $origin origin_x origin_y
set stripe_count 0
for {set left $stripe_offset} {$left < $origin_x + $die_x2} {set left [expr {$left + $stripe_pitch}]} {
  set x1 [expr {max($left - $origin_x, $die_x1)}]
  set x2 [expr {min($left + $stripe_width - $origin_x, $die_x2)}]
  if {$x2 <= $x1} { continue }
  odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] [expr {round($die_y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($die_y2 * $dbu)}]
  incr stripe_count
}
puts "floorplan: $stripe_count M7 stripes reserved"

# Keep signals to their layers; the database records them for later stages
set tech [ord::get_db_tech]
lassign $signal_layers bottom top
$block setMinRoutingLayer [[$tech findLayer $bottom] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top] getRoutingLevel]
lassign $clock_layers bottom top
$block setMinLayerForClock [[$tech findLayer $bottom] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer $top] getRoutingLevel]

# Report the outline
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

write_db $out_dir/2_1_floorplan.odb
