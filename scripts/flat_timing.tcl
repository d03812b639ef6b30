# Flat timing of both levels
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set out_dir $::env(OUT_DIR)/$mode/$corner
set partition u_mig
file mkdir $out_dir
puts "flat_timing: $mode at $corner, constraints $sdc"

# Stop at the first error with a nonzero exit, so that a session that could
# not read or time the design never counts as a pass
proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Read one level's parasitics. The extraction names the divider '|', but
# the flat netlists keep '/' inside escaped names, which the timer matches
# only when it reads the file with '/'.
proc read_parasitics {file args} {
  if {![file readable $file]} { fail "no parasitics $file" }
  read_spef {*}$args $file
}

# Copy a sequential view without the condition on the clock gates' falling
# arc. With that condition, OpenSTA passes no rising edge through a gate
# whose ENA or SE is held at 1, so the registers behind every gate would go
# untimed in shift mode, where test_mode holds SE.
proc ungated_copy {lib folder} {
  file mkdir $folder
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$count == 0} { fail "no clock gate arc to free in $lib" }
  set copy $folder/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "flat_timing: $count clock gate arcs freed in $copy"
  return $copy
}

# Measure a register's clock arrival, midway between early and late, from
# the rising edge at the source
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock times} $found {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set arrivals $clock [expr {([dict get $times min] + [dict get $times max]) / 2 * 1e12}]
    }
  }
  return $arrivals
}

if {[catch {

  # Read the kit's views of one corner
  source flow/settings/kit.tcl
  suppress_msg 1212
  foreach lib [concat [kit_libs $corner {LVT RVT SLVT}] $sram_libs] {
    if {[string match *_SEQ_* $lib]} { set lib [ungated_copy $lib $out_dir/liberty] }
    read_liberty $lib
  }

  # Link the top with the partition's netlist in place of its abstract
  foreach netlist [list $::env(MIG_NETLIST) $::env(TOP_NETLIST)] {
    if {![file readable $netlist]} { fail "no netlist $netlist" }
    puts "flat_timing: reading $netlist"
    read_verilog $netlist
  }
  link_design lmp_port
  if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] is_hierarchical] != 1} {
    fail "$partition is not linked to the partition's netlist"
  }

  # Read both levels' parasitics, the partition's under its instance
  puts "flat_timing: reading $::env(TOP_SPEF) and $::env(MIG_SPEF)"
  read_parasitics $::env(TOP_SPEF)
  read_parasitics $::env(MIG_SPEF) -path $partition

  # Read the mode's constraints on the built trees
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Count the drivers that the extraction left out, on nets that reach a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unread line in the annotation report: $name"
    }
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] driven nets have no parasitics, e.g. [lrange $unannotated 0 4]"
  }
  puts "flat_timing: every driven net is annotated"
} error]} {
  fail $error
}

if {[catch {

  # Slack of the whole design
  set endpoints [sta::endpoint_count]
  if {$endpoints == 0} { fail "no timing endpoint" }
  set summary {}
  set verdict met
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set state [expr {$worst >= 0 ? "met" : "VIOLATED"}]
    if {$state ne "met"} { set verdict VIOLATED }
    lappend summary [format "flat: %s %s %s wns %.3f ns tns %.3f ns %s" $mode $corner $check $worst $total $state]
    puts [lindex $summary end]
  }

  # Report the worst paths of the whole design
  report_checks -path_delay max -format full_clock_expanded -digits 3 > $out_dir/paths.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 3 >> $out_dir/paths.rpt

  # Report the worst paths across the partition boundary, in each direction
  set crossings [dict create \
    into [get_pins -filter "direction == input" $partition/*] \
    "out of" [get_pins -filter "direction == output" $partition/*]]
  set boundary $out_dir/boundary.rpt
  close [open $boundary w]
  dict for {direction pins} $crossings {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend summary [format "flat: %s %s boundary %s %s %s none" $mode $corner $direction $partition $check]
      } else {
        set path [lindex $paths 0]
        lappend summary [format "flat: %s %s boundary %s %s %s %.3f ns from %s to %s" $mode $corner \
          $direction $partition $check [expr {[$path slack] * 1e9}] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      puts [lindex $summary end]
      report_checks -through $pins -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 3 >> $boundary
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 >> $boundary
    }
  }

  # Mark the flops on port paths. Clocks and the asynchronous inputs, which
  # their crossings bound without the clock trees, are left out.
  set asynchronous {rst_n ring_rst_n mig_pwr_good}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $asynchronous} { lappend inputs $port }
  }
  set port_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ni {"" NULL}} { dict set port_pins [get_full_name $pin] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_register_clock]} { dict set port_pins [get_full_name $pin] 1 }
  }

  # Record every flop's clock arrival
  set registers [open $out_dir/registers.tsv.part w]
  puts $registers "mode\tcorner\tclock\tperiod_ps\tpin\tlevel\tport\tarrival_ps"
  set flops 0
  set held 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    set name [get_full_name $pin]
    set level [expr {[string match $partition/* $name] ? "lmp_mig" : "lmp_port"}]
    set port [expr {[dict exists $port_pins $name] ? 1 : 0}]
    set arrivals [clock_arrival $pin]
    if {![dict size $arrivals]} {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held } else { lappend unclocked $name }
    }
    dict for {clock arrival} $arrivals {
      set period [expr {[[sta::find_clock $clock] period] * 1e12}]
      puts $registers [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%d\t%.2f" $mode $corner $clock $period $name $level $port $arrival]
      incr flops
    }
  }
  close $registers
  if {$flops == 0} { fail "no flop has a propagated clock" }

  # Fail on a flop that sees no rising clock edge unless case analysis holds its clock pin
  set state [expr {[llength $unclocked] ? "VIOLATED" : "met"}]
  if {$state ne "met"} { set verdict VIOLATED }
  lappend summary [format "flat: %s %s clocks %d arrivals, %d flops held, %d flops unclocked %s" \
    $mode $corner $flops $held [llength $unclocked] $state]
  puts [lindex $summary end]
  if {[llength $unclocked]} { puts "flat_timing: unclocked flops, e.g. [lrange $unclocked 0 4]" }
  file rename -force $out_dir/registers.tsv.part $out_dir/registers.tsv
  puts "flat_timing: [dict size $port_pins] flops on port paths, $flops clock arrivals in $out_dir/registers.tsv"

  # Write the summary last, so that only a whole session leaves one
  set handle [open $out_dir/summary.txt w]
  puts $handle [join $summary \n]
  close $handle
} error]} {
  fail $error
}
puts "flat_timing: $mode at $corner $verdict, $endpoints endpoints"
