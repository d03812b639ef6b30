# Session setup for every OpenROAD stage

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Read the views, or the netlist on the first stage
if {[info exists stage_input]} {
  puts "open: reading $stage_input"
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
}

# Read the timing views of one corner. The kit's Liberty carries timing
# groups on output pins that the reader reports thousands of times.
suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs [dict get $block_libs $corner]] {
  read_liberty $lib
}
if {![info exists stage_input]} {
  read_verilog $out_dir/synth.v
  link_design $level
}
if {[info procs level_after_read] ne ""} {
  level_after_read
}
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}

# SRAM views are typical only: time their arcs 1.5 times slower at the slow corner
set ::env(LMP_SRAM_LATE_DERATE) [expr {$corner eq "SS" ? 1.5 : 1.1}]
puts "open: constraints $::env(SDC)"
read_sdc $::env(SDC)

# Estimate wires with the kit's layer values
source $kit_dir/setRC.tcl

# Connect every supply pin, and fail on a pin left off its net or on a grid
# shape or placed cell that the grid does not reach
proc check_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are on no net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
