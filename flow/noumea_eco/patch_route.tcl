# Route the functional ECO's nets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(NOUMEA_BUILD)
set_thread_count 8

# Read the patched database
read_db $build/patch.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Route, repair antennas and fill the rows
# The patch stage routed its changed nets globally, in the session that made
# the edits, and the database holds their guides.
detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/eco_1.odb
puts "patch_route: wrote $build/eco_1.odb"
