# Pin placement
set stage_input $::env(OUT_DIR)/2_2_macros.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $die_box die_x1 die_y1 die_x2 die_y2
set placed {}

# Pins land half their length inside the edge, which the placer reports for each
suppress_message PPL 70

# Ports matching the patterns, in pattern order and bit order within each
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Offset of a layer's tracks in this level. The partition lays its tracks on
# the top's grid (floorplan.tcl), so they are shifted by its place.
proc track_offset {offset pitch edge} {
  global origin
  if {![info exists origin]} {
    return $offset
  }
  set shift [lindex $origin [expr {$edge in {west east} ? 1 : 0}]]
  return [expr {fmod(fmod($offset - $shift, $pitch) + $pitch, $pitch)}]
}

# Spread ports evenly along one edge between two offsets, alternating layers,
# each on a routing track of its layer
proc pin_row {patterns edge from to layers} {
  global tracks die_x1 die_y1 die_x2 die_y2 placed
  set names [ports_of $patterns]
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing matches $patterns"
  }
  set step [expr {($to - $from) / double($count)}]
  foreach layer $layers {
    lassign [dict get $tracks $layer] offset pitch width
    if {$step * [llength $layers] < 2 * $pitch} {
      error "pins: $count pins of $patterns do not fit on $edge between $from and $to"
    }
  }
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set offset [track_offset $offset $pitch $edge]
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list $die_x1 $along]; set size [list 0.240 $width] }
      east  { set location [list $die_x2 $along]; set size [list 0.240 $width] }
      south { set location [list $along $die_y1]; set size [list $width 0.240] }
      north { set location [list $along $die_y2]; set size [list $width 0.240] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr i
  }
  puts [format "pins: %4d on the %-5s edge from %7.2f to %7.2f on %s: %s" $count $edge $from $to $layers $patterns]
}

if {$level eq "lmp_mig"} {
  # Context access on the west, facing the queue-context engine. The pins
  # stay in the lower two thirds, below the top's interrupt SRAM, which stands
  # beside the partition's north-west corner.
  pin_row {mctx_req_valid mctx_req_ready mctx_req_op* mctx_req_qid* mctx_req_count* mctx_req_wdata*
           mctx_rsp_valid mctx_rsp_ok mctx_rsp_data*} west 2.0 [expr {0.65 * $die_y2}] {M4 M6}

  # Configuration, status, BIST, clock, reset and test on the south, under the engine's logic
  pin_row {clk rst_n scan_en test_mode scan_in scan_out} south 12.0 16.0 {M5}
  pin_row {mcfg_*} south 2.0 12.0 {M5 M3}
  pin_row {mstat_* mbist_*} south 16.0 27.0 {M5 M3}

  # Peer stream on the north, in the order that the top's north pins take
  pin_row {peer_tx_valid peer_tx_ready peer_tx_last peer_tx_data*} north 2.0 48.0 {M5 M3}
  pin_row {peer_rx_valid peer_rx_ready peer_rx_last peer_rx_data*} north 50.0 [expr {$die_x2 - 2.0}] {M5 M3}
} else {
  # Fabric on the west: capsules and rejects south of the park buffer,
  # completions beside it, doorbells north of them beside the context row
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set park $inst
    }
  }
  set park_y [expr {[lindex [$park getLocation] 1] / double($dbu)}]
  set doorbell_y [expr {$die_y2 - 16.0}]
  pin_row {fab_sq_valid fab_sq_ready fab_sq_last fab_sq_qid* fab_sq_data*} west 3.0 [expr {$park_y - 14.0}] {M4 M6}
  pin_row {fab_rej_*} west [expr {$park_y - 14.0}] $park_y {M4 M6}
  pin_row {fab_cq_valid fab_cq_ready fab_cq_irq fab_cq_irq_only fab_cq_vector* fab_cq_data*} west \
    $park_y $doorbell_y {M4 M6}
  pin_row {fab_db_*} west $doorbell_y [expr {$die_y2 - 3.0}] {M4 M6}

  # Back end on the east, south of the partition
  pin_row {be_sq_valid be_sq_ready be_sq_last be_sq_qid* be_sq_data*} east 3.0 [expr {$mig_y - 14.0}] {M4 M6}
  pin_row {be_cq_*} east [expr {$mig_y - 14.0}] [expr {$mig_y - 1.0}] {M4 M6}

  # Peer stream on the north over the partition, lined up with its pins
  pin_row {peer_tx_valid peer_tx_ready peer_tx_last peer_tx_data*} north \
    [expr {$mig_x + 2.0}] [expr {$mig_x + 48.0}] {M5 M3}
  pin_row {peer_rx_valid peer_rx_ready peer_rx_last peer_rx_data*} north \
    [expr {$mig_x + 50.0}] [expr {$mig_x + $mig_width - 2.0}] {M5 M3}

  # Register ring on the north, west of the partition above the ring node
  pin_row {ring_clk ring_rst_n ring_in_* ring_out_*} north 4.0 16.0 {M5 M3}

  # Clock, reset, test and rail control on the south
  set middle [expr {$die_x2 / 2.0}]
  pin_row {clk} south [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5}
  pin_row {rst_n scan_en test_mode scan_in* scan_out*} south [expr {$middle + 2.0}] [expr {$middle + 12.0}] {M5 M3}
  pin_row {mig_pwr_*} south [expr {$middle + 14.0}] [expr {$middle + 16.0}] {M5}
}

# Every signal port has a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: [$bterm getName] has no place"
  }
}

write_db $out_dir/2_3_pins.odb
