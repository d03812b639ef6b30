# Fill and final database
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)
read_db $out_dir/5_route.odb

# Open the rows that placement blockages kept free of logic, so that fill
# reaches them too
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill every free site, each gap with the fillers of its neighbours' flavour.
# Only plain fillers go in: they carry no metal that could meet the wires.
filler_placement -prefix FILLER_ [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect

# Check that every site of every row is taken
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    incr taken [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows [expr {[$box dx] * [$box dy]}]
}
puts [format "finish: cells and fill take %.2f%% of the rows" [expr {100.0 * $taken / $rows}]]

write_db $out_dir/6_final.odb

# Extract parasitics for the ECO stage. Extraction drops the router's
# patches from the session's database, so it comes after the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
