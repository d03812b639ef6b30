# Live-migration port power intent
upf_version 2.1
set_design_top lmp_port

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDM -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDDM
create_supply_net VSS
connect_supply_net VDD -ports {VDD}
connect_supply_net VDDM -ports {VDDM}
connect_supply_net VSS -ports {VSS}

# Supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_MIG -function {power VDDM} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_MIG -elements {u_mig} -supply {primary SS_MIG}

# Supply states
# The board switches VDDM when mig_pwr_en asks for it and reports it on
# mig_pwr_good, so the design holds no power switch.
add_power_state SS_TOP -supply \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_MIG -supply \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# Operating states
add_power_state PD_TOP -domain \
  -state {MIG_ON -logic_expr {SS_TOP == ON && SS_MIG == ON}} \
  -state {MIG_OFF -logic_expr {SS_TOP == ON && SS_MIG == OFF}}

# Partition output clamps
# The clamps already stand in the netlist, one AND2x2_ASAP7_75t_R for each
# output bit in the lmp_clamp instance named after the port, in the parent's
# always-on rows. No cell is to be inserted for this strategy. The reserved
# bits of the interrupt word, mctx_req_wdata above bit 137, drive nothing in
# the parent and have no clamp.
set mig_outputs {
  scan_out 1
  mctx_req_valid 1
  mctx_req_op 4
  mctx_req_qid 8
  mctx_req_count 9
  mctx_req_wdata 138
  mstat_tx_state 4
  mstat_rx_state 4
  mstat_tx_done 1
  mstat_rx_done 1
  mstat_tx_error 3
  mstat_tx_error_valid 1
  mstat_rx_error 3
  mstat_rx_error_valid 1
  mstat_commit_busy 1
  mstat_tx_image 8
  mstat_rx_image 8
  mbist_done 1
  mbist_fail 1
  peer_tx_valid 1
  peer_tx_data 128
  peer_tx_last 1
  peer_rx_ready 1
}
set mig_clamps {}
foreach {port width} $mig_outputs {
  if {$width == 1} {
    lappend mig_clamps [list "u_clamp_$port/g_bit\[0\].u_and" "u_mig/$port"]
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend mig_clamps [list "u_clamp_$port/g_bit\[$bit\].u_and" "u_mig/$port\[$bit\]"]
  }
}

set_isolation iso_mig_out -domain PD_MIG \
  -applies_to outputs \
  -isolation_supply SS_TOP \
  -isolation_signal mig_pass \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent \
  -instance $mig_clamps

# Level shifters
# Both rails run at the same voltage.
set_level_shifter no_shift_mig -domain PD_MIG -applies_to both -no_shift
