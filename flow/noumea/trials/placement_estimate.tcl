# Placement estimate of a placed chip
# Not part of the flow: reads LAYOUT (a placed database) with the slow
# corner and func-mode constraints, estimates parasitics from placement with
# ideal clocks, and prints the worst setup slack of each clock group, the
# number of failing endpoints among the 2,000 worst, the worst path through
# u_host, and where the host receiver's registers stand. Run from the
# checkout:
#   LAYOUT=build/noumea/placed.odb openroad -no_init -exit flow/noumea/trials/placement_estimate.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $::env(LAYOUT)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty build/model_bank/abstract/model_bank_slow_1p08V_125C.lib
read_sdc constraints/noumea.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

proc describe {path} {
  format "%.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach clock {clk_core clk_pix clk_host clk_res} {
  set paths [find_timing_paths -path_group $clock -path_delay max]
  if {[llength $paths]} {
    puts "estimate: $clock worst [describe [lindex $paths 0]]"
  }
}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack] {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
puts "estimate: $failing of the 2,000 worst endpoints below 0"
set paths [find_timing_paths -through [get_pins -hierarchical u_core.u_host.*] -path_delay max]
puts "estimate: through u_host worst [describe [lindex $paths 0]]"

# Where the host's registers stand, 10th to 90th percentile
set block [ord::get_db_block]
foreach pattern {data_in* packet_shift* held_packet* packet_address* *} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match u_core.u_host.$pattern [$inst getName]] || ![regexp {sg13g2_s?df} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
  }
  set count [llength $xs]
  if {!$count} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  puts [format "estimate: u_host.%-16s %3d registers, x %.0f to %.0f um, y %.0f to %.0f um" $pattern $count \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]] \
    [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
}
