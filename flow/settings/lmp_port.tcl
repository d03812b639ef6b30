# Top level settings
source flow/settings/floorplan.tcl

# synthesis
set synth_flavours {LVT RVT}
set synth_parameters {}
if {[info exists ::env(ORDER_WINDOW)] && $::env(ORDER_WINDOW) ne ""} {
  lappend synth_parameters ORDER_WINDOW $::env(ORDER_WINDOW)
}
set synth_blackboxes {lmp_mig}
set synth_period_ps 1111
set gate_min_registers 16

# views of the partition
set mig_views [expr {[info exists ::env(MIG_VIEWS)] ? $::env(MIG_VIEWS) : "build/lmp_mig/abstract"}]
set block_lefs [list $mig_views/lmp_mig.lef]
set block_libs [dict create SS $mig_views/lmp_mig_SS.lib FF $mig_views/lmp_mig_FF.lib TT {}]

# floorplan
set die_box [list 0 0 $die_width $die_height]
set margin $core_margin
set origin {0 0}

# placement
set place_density 0.60

# routing: global-route capacity held back on each layer. M2 and M3 keep the
# most free, since detailed routing reaches the cells' pins there.
set route_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.20 M7 0.20}

# hold repair: the kit's delay cells, which the general list keeps out. Most
# hold endpoints are scan inputs, where one delay cell does the work of
# several buffers.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# detailed routing passes: later passes clear no more markers and take up to
# four minutes each
set route_end_iter 10

# Keep repair off the partition outputs
# Every net from an output pin of u_mig to its clamp is held. A buffer or
# delay cell there would stand in the always-on domain with its input from
# the switched one, ahead of the isolation, so hold delay goes after the clamp.
proc level_after_read {} {
  set block [ord::get_db_block]
  set mig [$block findInst u_mig]
  if {$mig eq "NULL"} {
    error "settings: no instance u_mig"
  }
  set kept 0
  set other 0
  foreach iterm [$mig getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
    foreach load [$net getITerms] {
      # Repair names its cells after the hierarchy of the pin that it
      # drives, so a cell inside u_clamp_* is not yet a clamp
      set inst [$load getInst]
      if {$inst ne $mig && !([string match u_clamp_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]])} {
        incr other
        if {$other <= 5} {
          puts "settings: [$net getName] from the partition also reaches [[$load getInst] getName]"
        }
      }
    }
  }
  puts "settings: $kept nets from the partition's outputs to their clamps kept from repair, $other other loads"
  if {$other} {
    error "settings: $other cells stand between the partition's outputs and their clamps"
  }
}
