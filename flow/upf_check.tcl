# Power intent check

source flow/settings/kit.tcl
set upf_file $::env(UPF)
set netlist $::env(NETLIST)
set mig_views $::env(MIG_VIEWS)

namespace eval upf_check {
  variable failures 0
  variable top lmp_port
  variable supply_ports {}
  variable supply_nets {}
  variable supply_sets {}
  variable domains {}
  variable states {}
  variable strategies {}
  variable inst_by_name {}
}

proc upf_check::report {text} {
  puts "upf: $text"
}

proc upf_check::fault {text} {
  variable failures
  incr failures
  puts "upf: FAIL: $text"
}

# Read the top's netlist with the partition's views
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $mig_views/lmp_mig.lef]] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat [kit_libs SS {LVT RVT SLVT}] $sram_libs [list $mig_views/lmp_mig_SS.lib]] {
  read_liberty $lib
}
read_verilog $netlist
link_design -hier $upf_check::top
set upf_check::block [ord::get_db_block]
foreach inst [$upf_check::block getInsts] {
  dict set upf_check::inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
upf_check::report "$netlist linked, [dict size $upf_check::inst_by_name] instances"

# Try OpenROAD's reader on the whole file. It sources the file, so it stops at
# the first command that it lacks, before any command has taken effect.
if {[catch {read_upf -file $upf_file} message]} {
  upf_check::report "read_upf stops at its first unknown command: [lindex [split $message \n] 0]"
} else {
  upf_check::report "read_upf reads the whole file"
}

# Split a command's options, with repeated keys collected in a list
proc upf_check::options {command arguments keys flags} {
  set values [dict create]
  set names {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set values $word 1
    } elseif {$word in $keys} {
      incr index
      if {$index >= [llength $arguments]} {
        error "$command: $word has no value"
      }
      dict lappend values $word [lindex $arguments $index]
    } elseif {[string index $word 0] eq "-"} {
      error "$command: $word is not an option that this check reads"
    } else {
      lappend names $word
    }
  }
  dict set values names $names
  return $values
}

# Forward a command to OpenROAD with the options that its reader takes
proc upf_check::forward {command name values taken} {
  set arguments [list $name]
  set left {}
  dict for {key value} $values {
    if {$key eq "names"} {
      continue
    }
    if {$key in $taken} {
      if {$value eq "1" && $key in {-no_shift -update}} {
        lappend arguments $key
      } else {
        lappend arguments $key [lindex $value 0]
      }
    } else {
      lappend left $key
    }
  }
  if {[catch {::$command {*}$arguments} message]} {
    fault "OpenROAD rejects $command $name: $message"
  } elseif {$left eq ""} {
    report "$command $name: read by OpenROAD"
  } else {
    report "$command $name: read by OpenROAD without [join $left {, }], which its reader lacks"
  }
}

proc upf_check::single {values key command} {
  if {![dict exists $values $key] || [llength [dict get $values $key]] != 1} {
    error "$command needs $key once"
  }
  return [lindex [dict get $values $key] 0]
}

# Stand-ins for the commands of the power intent, evaluated in their own
# namespace so that OpenROAD's commands of the same names stay reachable
namespace eval upf_check::commands {}

proc upf_check::commands::upf_version {version} {
  upf_check::report "upf_version $version: not an OpenROAD command"
}

proc upf_check::commands::set_design_top {design} {
  if {$design ne $upf_check::top} {
    upf_check::fault "set_design_top names $design, the netlist's top is $upf_check::top"
  }
  upf_check::report "set_design_top $design: not an OpenROAD command"
}

proc upf_check::commands::create_supply_port {name args} {
  upf_check::options create_supply_port $args {-direction -domain} {}
  lappend upf_check::supply_ports $name
  upf_check::report "create_supply_port $name: not an OpenROAD command"
}

proc upf_check::commands::create_supply_net {name args} {
  upf_check::options create_supply_net $args {-domain} {-reuse -resolve}
  lappend upf_check::supply_nets $name
  upf_check::report "create_supply_net $name: not an OpenROAD command"
}

proc upf_check::commands::connect_supply_net {name args} {
  set values [upf_check::options connect_supply_net $args {-ports -pins} {}]
  if {$name ni $upf_check::supply_nets} {
    upf_check::fault "connect_supply_net: $name is not a supply net"
  }
  foreach port [lindex [dict get $values -ports] 0] {
    if {$port ni $upf_check::supply_ports} {
      upf_check::fault "connect_supply_net: $port is not a supply port"
    }
  }
  upf_check::report "connect_supply_net $name: not an OpenROAD command"
}

proc upf_check::commands::create_supply_set {name args} {
  set values [upf_check::options create_supply_set $args {-function} {-update}]
  set functions [dict create]
  foreach function [dict get $values -function] {
    lassign $function role net
    if {$role ni {power ground nwell pwell}} {
      upf_check::fault "create_supply_set $name: function $role is unknown"
    }
    if {$net ni $upf_check::supply_nets} {
      upf_check::fault "create_supply_set $name: $net is not a supply net"
    }
    dict set functions $role $net
  }
  if {![dict exists $functions power] || ![dict exists $functions ground]} {
    upf_check::fault "create_supply_set $name needs a power and a ground net"
  }
  dict set upf_check::supply_sets $name $functions
  upf_check::report "create_supply_set $name: not an OpenROAD command"
}

proc upf_check::commands::create_power_domain {name args} {
  set values [upf_check::options create_power_domain $args {-elements -supply} {-include_scope}]
  set supply {}
  foreach handle [dict get [dict merge {-supply {}} $values] -supply] {
    lassign $handle role set_name
    if {$role ne "primary" || ![dict exists $upf_check::supply_sets $set_name]} {
      upf_check::fault "create_power_domain $name: supply $handle is not a primary supply set"
    }
    set supply $set_name
  }
  if {$supply eq ""} {
    upf_check::fault "create_power_domain $name has no primary supply set"
  }
  set elements [lindex [dict get [dict merge {-elements {{}}} $values] -elements] 0]
  foreach element $elements {
    if {![dict exists $upf_check::inst_by_name $element]} {
      upf_check::fault "create_power_domain $name: $element is not an instance of the netlist"
    }
  }
  set scope [dict exists $values -include_scope]
  dict set upf_check::domains $name [dict create supply $supply elements $elements scope $scope]
  upf_check::forward create_power_domain $name $values {-elements}
}

proc upf_check::commands::add_power_state {name args} {
  set values [upf_check::options add_power_state $args {-state} {-supply -domain -update}]
  set kind [expr {[dict exists $values -domain] ? "domain" : "supply"}]
  if {$kind eq "supply" && ![dict exists $upf_check::supply_sets $name]} {
    upf_check::fault "add_power_state: $name is not a supply set"
  }
  if {$kind eq "domain" && ![dict exists $upf_check::domains $name]} {
    upf_check::fault "add_power_state: $name is not a power domain"
  }
  foreach state [dict get $values -state] {
    set state_name [lindex $state 0]
    set details [upf_check::options "add_power_state $name $state_name" [lrange $state 1 end] \
      {-supply_expr -logic_expr -simstate} {-legal -illegal}]
    if {$kind eq "supply"} {
      set expression [upf_check::single $details -supply_expr "add_power_state $name $state_name"]
      dict set upf_check::states $name $state_name $expression
    } else {
      set expression [upf_check::single $details -logic_expr "add_power_state $name $state_name"]
      foreach {match set_name set_state} [regexp -all -inline {(\w+) == (\w+)} $expression] {
        if {![dict exists $upf_check::states $set_name $set_state]} {
          upf_check::fault "add_power_state $name $state_name: $set_name has no state $set_state"
        }
      }
    }
  }
  upf_check::report "add_power_state $name: not an OpenROAD command"
}

proc upf_check::commands::set_isolation {name args} {
  set values [upf_check::options set_isolation $args \
    {-domain -applies_to -isolation_supply -isolation_signal -isolation_sense -clamp_value -location -instance} {}]
  upf_check::forward set_isolation $name $values \
    {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location}
  dict set upf_check::strategies $name $values
}

proc upf_check::commands::set_level_shifter {name args} {
  set values [upf_check::options set_level_shifter $args {-domain -applies_to} {-no_shift}]
  set domain [upf_check::single $values -domain set_level_shifter]
  if {[dict exists $values -no_shift]} {
    set volts {}
    foreach set_name [lsort -unique [lmap {other data} $upf_check::domains {dict get $data supply}]] {
      foreach {state expression} [dict get $upf_check::states $set_name] {
        foreach {match value} [regexp -all -inline {power == `\{FULL_ON, ([0-9.]+)\}} $expression] {
          lappend volts $value
        }
      }
    }
    if {[llength [lsort -unique -real $volts]] != 1} {
      upf_check::fault "set_level_shifter $name: no shifting, but the domains' supplies are at [lsort -unique -real $volts] V"
    }
  }
  upf_check::forward set_level_shifter $name $values {-domain -applies_to -no_shift}
}

# Evaluate the power intent command by command
if {[catch {namespace eval upf_check::commands [list source $upf_file]} message]} {
  upf_check::fault "$upf_file stops: $message"
}

# Nets that carry a net's value through buffers, itself included. Placement
# buffers the isolation signal to reach every clamp.
proc upf_check::buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

# Hold each isolation strategy to the clamps in the netlist
proc upf_check::flat_net {name} {
  variable block
  variable inst_by_name
  set owner [file dirname $name]
  if {[dict exists $inst_by_name $owner]} {
    set iterm [[dict get $inst_by_name $owner] findITerm [file tail $name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set name [get_full_name [get_nets -of_objects $pin]]
  }
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return ""
}

dict for {name values} $upf_check::strategies {
  set domain [upf_check::single $values -domain set_isolation]
  set elements [dict get $upf_check::domains $domain elements]
  set parent [lindex [dict keys [dict filter $upf_check::domains script {other data} {dict get $data scope}]] 0]
  set signal [upf_check::single $values -isolation_signal set_isolation]
  set sense [upf_check::single $values -isolation_sense set_isolation]
  set clamp [upf_check::single $values -clamp_value set_isolation]
  set supply [upf_check::single $values -isolation_supply set_isolation]

  if {[upf_check::single $values -applies_to set_isolation] ne "outputs"} {
    upf_check::fault "$name: only a strategy on outputs is checked"
  }
  if {[upf_check::single $values -location set_isolation] ne "parent" || $parent eq ""} {
    upf_check::fault "$name: the clamps stand in the parent, which the strategy must name"
  } elseif {$supply ne [dict get $upf_check::domains $parent supply]} {
    upf_check::fault "$name: isolation supply $supply is not $parent's primary supply"
  }

  # Clamps are AND gates, which hold 0 while the signal is low
  if {$sense ne "low"} {
    upf_check::fault "$name: isolation sense $sense, but AND clamps isolate while the signal is low"
  }
  if {$clamp ne "0"} {
    upf_check::fault "$name: clamp value $clamp, but AND clamps hold 0"
  }
  set signal_net [upf_check::flat_net $signal]
  if {$signal_net eq ""} {
    upf_check::fault "$name: isolation signal $signal is not in the netlist"
    continue
  }
  set signal_nets [upf_check::buffered $signal_net]
  foreach iterm [$signal_net getITerms] {
    if {[$iterm isOutputSignal] && [string map {\\ {}} [[$iterm getInst] getName]] in $elements} {
      upf_check::fault "$name: isolation signal $signal is driven from inside $domain"
    }
  }

  # Match each listed clamp to its partition output
  set listed [dict create]
  foreach pair [lindex [dict get [dict merge {-instance {{}}} $values] -instance] 0] {
    lassign $pair clamp_name port
    if {![dict exists $upf_check::inst_by_name $clamp_name]} {
      upf_check::fault "$name: clamp $clamp_name is not in the netlist"
      continue
    }
    set inst [dict get $upf_check::inst_by_name $clamp_name]
    set master [[$inst getMaster] getName]
    if {![string match AND2* $master]} {
      upf_check::fault "$name: clamp $clamp_name is a $master, not an AND2"
      continue
    }
    set data_net [upf_check::flat_net $port]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm getNet } else { continue }
    }]
    set gated [llength [lmap net $inputs {expr {$net in $signal_nets ? $net : [continue]}}]]
    if {!$gated || $data_net eq "" || $data_net ni $inputs} {
      upf_check::fault "$name: clamp $clamp_name does not gate $port with $signal"
    }
    dict set listed $port $clamp_name
  }

  # Every output of the domain must pass a listed clamp and nothing else. An
  # output that drives nothing needs no clamp.
  set outputs 0
  set unloaded 0
  foreach element $elements {
    set inst [dict get $upf_check::inst_by_name $element]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set port "$element/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {[incr unloaded] <= 3} {
          upf_check::report "$name: $port drives nothing and has no clamp"
        }
        continue
      }
      incr outputs
      foreach bterm [$net getBTerms] {
        upf_check::fault "$name: $port reaches port [$bterm getName] without a clamp"
      }
      if {![dict exists $listed $port]} {
        upf_check::fault "$name: $port is not listed with a clamp"
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_name [string map {\\ {}} [[$load getInst] getName]]
        if {$load_name ne $element && $load_name ne [dict get $listed $port]} {
          upf_check::fault "$name: $port also reaches $load_name/[[$load getMTerm] getName] without a clamp"
        }
      }
    }
  }
  upf_check::report "$name: [dict size $listed] clamps listed for $outputs outputs of $domain, on $signal with sense $sense"
  upf_check::report "$name: $unloaded outputs of $domain drive nothing"
}

# What OpenROAD holds after the commands it reads
foreach domain [dict keys $upf_check::domains] {
  if {[$upf_check::block findPowerDomain $domain] eq "NULL"} {
    upf_check::fault "OpenROAD holds no domain $domain"
  }
}
foreach name [dict keys $upf_check::strategies] {
  set iso [$upf_check::block findIsolation $name]
  if {$iso eq "NULL"} {
    upf_check::fault "OpenROAD holds no isolation strategy $name"
  } else {
    upf_check::report "OpenROAD holds $name: signal [$iso getIsolationSignal], sense [$iso getIsolationSense],\
      clamp [$iso getClampValue], location [$iso getLocation], on [$iso getAppliesTo]"
  }
}
if {[dict size $upf_check::strategies] == 0} {
  upf_check::fault "the power intent has no isolation strategy"
}

if {$upf_check::failures} {
  upf_check::report "$upf_check::failures failures"
  exit 1
}
upf_check::report "passed"
