# Chip placement

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build [expr {[info exists ::env(NOUMEA_BUILD)] ? $::env(NOUMEA_BUILD) : "build/noumea"}]
set bank_lib [expr {[info exists ::env(NOUMEA_BANK_LIB)] ? $::env(NOUMEA_BANK_LIB) : \
  "build/model_bank/abstract/model_bank_slow_1p08V_125C.lib"}]
set sdc [expr {[info exists ::env(NOUMEA_SDC)] ? $::env(NOUMEA_SDC) : "constraints/noumea.sdc"}]
set_thread_count 8

# Read the slow corner
read_db $build/pdn.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $bank_lib
read_sdc $sdc
source $platform/setRC.tcl
puts "place: read $build/pdn.odb and $sdc in mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]"

# Limit cells and layers
set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  [get_lib_cells */sg13g2_IOPad*]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Hold the pad nets
# A chip port joins only its pad, so the wire between them is never buffered.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Place globally
# Logic fills only the channels, at about an eighth of their free area, so a
# modest target density keeps each unit together near its pins. The repairs
# of the timing-driven iterations are not kept: keeping them aborted the
# placer on an out-of-range index in the timer's required times
# (OpenSTA issue 398) on the revised floorplan, with one thread as with eight.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -pad_left 1 -pad_right 1
puts "place: global placement done"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# Legalize
# Repair buffers on long nets land over the banks, up to half the stack of
# rows 2 and 3 (685 um) from the nearest row, so the search reaches that far.
detailed_placement -max_displacement {1000 700}
optimize_mirroring
check_placement -verbose
report_design_area

# Check every supply pin and both grids
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: every supply pin connected, VDD and VSS grids in one piece"

# Save the placement
write_db $build/placed.odb
puts "place: wrote $build/placed.odb"
