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

# Route the patch's nets globally
# The patch stage took the wires off every net whose pins changed, and the
# global router routes only those, the release's detailed routes counting as
# usage. The database keeps the routing stage's layer adjustments (0.65 on
# Metal2, 0.5 on Metal3), which on top of that usage left the patch's region
# almost no capacity: with them the patch's nets were still overflowing
# after 45 passes of a minute each. With 0.15 on every layer they routed
# without overflow in 21 passes (1 min 4 s), but the detailed router then
# found Metal2 crowded at the patch's centre: 8,443 of 10,401 violations
# after its second pass were on Metal2, most of them shorts between two
# nets routed here. 0.4 on Metal2 and 0.3 on Metal3 routed without overflow
# in 16 passes (1 min 30 s) and keep room there for the new cells' pins.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build/patch_congestion.rpt -verbose

# Route, save, then repair antennas on the detailed routes
# Trial L routed clean (0 violations after 13 passes), then repaired 51
# antenna nets with diodes and routed again: that second route stood at two
# shorts of a patch net with VSS on Metal2 after 15 passes, and the session
# ended without a word in the 16th. Repairing antennas on the global routes
# first, as release 1.1's routing stage does, put diodes where five pins
# then had no access point, and the detailed router stopped (DRT-1231). The
# routed database is saved before the antenna rounds.
detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/patch_routed.odb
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
