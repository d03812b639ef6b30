# Floorplan of the unconstrained endpoint case

source flow/settings/kit.tcl
set out_dir $::env(OUT_DIR)

# Read the views and the netlist
puts "floorplan: reading the case's netlist"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog tests/cases/unconstrained_endpoint/netlist.v
link_design unconstrained_endpoint

# Make rows, tracks and pins
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Write the checkpoint that place.tcl reads
write_db $out_dir/2_5_scan.odb
puts "floorplan: wrote $out_dir/2_5_scan.odb"
