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

# Hold the sensor's capture registers and FIFO write side at its pads
# Every register of a unit clocked by a link's clock is set on the rows of a
# box beside the link's pads at half density, and held there while the rest
# is placed around them. The sensor's registers go to the west end of channel
# A between banks 0 and 3, centred on pix_clk. Regions made the global placer
# diverge, so the registers are set by hand instead. The host receiver is
# not held in channel B: on trial, the host's core-side logic followed it
# across rows 2 and 3 and the placed setup estimate fell from -0.57 to
# -5.66 ns.
proc hold_registers {block clock unit west east bottom top centre axis} {
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[[$pin getNet] getName] eq $clock && [string match $unit.* [$inst getName]]} {
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    utl::error FLW 32 "place: no register of $unit is clocked by $clock"
  }
  set held [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $held]
  set width 0
  foreach inst $held {
    incr width [[$inst getMaster] getWidth]
  }

  # Take the rows inside the box, nearest the centre first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $west && [$box xMax] >= $east && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      set middle [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : $centre}]
      lappend rows [list [expr {abs($middle - $centre)}] [$box yMin] $row]
    }
  }
  set needed [expr {int(ceil(2.0 * $width / ($east - $west)))}]
  if {$needed > [llength $rows]} {
    utl::error FLW 30 "place: [llength $held] registers of $unit need $needed rows, the box has [llength $rows]"
  }
  if {$axis eq "y"} {
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$needed - 1}]]
  } else {
    set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$needed - 1}]]
  }
  set rows [lmap entry [lsort -real -index 1 $rows] {lindex $entry 2}]

  # Fill the rows from the west, one site free for each site used
  set site [[lindex $rows 0] getSpacing]
  set index 0
  foreach row $rows {
    set x $west
    set y [[$row getBBox] yMin]
    while {$index < [llength $held]} {
      set inst [lindex $held $index]
      set cell [[$inst getMaster] getWidth]
      if {$x + $cell > $east} break
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + 2 * int(ceil(double($cell) / $site)) * $site}]
      incr index
    }
  }
  if {$index < [llength $held]} {
    utl::error FLW 31 "place: [expr {[llength $held] - $index}] registers of $unit found no place"
  }
  puts [format "place: held %d registers of %s (%s) on %d rows, x %.1f to %.1f um, y %.1f to %.1f um" \
    [llength $held] $unit $clock [llength $rows] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double([[[lindex $rows 0] getBBox] yMin]) / $dbu}] [expr {double([[[lindex $rows end] getBBox] yMax]) / $dbu}]]
  return $held
}
set dbu [$block getDbUnitsPerMicron]
set upper [[$block findInst u_core.u_bank0] getBBox]
set lower [[$block findInst u_core.u_bank3] getBBox]
set pad [[$block findBTerm pix_clk] getBBox]
set held_registers [hold_registers $block u_core.clk_pix u_core.u_sensor \
  [expr {[$upper xMin] + 20 * $dbu}] [expr {[$upper xMax] - 20 * $dbu}] [$lower yMax] [$upper yMin] \
  [expr {([$pad yMin] + [$pad yMax]) / 2}] y]

# Place globally
# Logic fills only the channels, at about an eighth of their free area, so a
# modest target density keeps each unit together near its pins. The repairs
# of the timing-driven iterations are not kept: keeping them aborted the
# placer on an out-of-range index in the timer's required times
# (OpenSTA issue 398) on the revised floorplan, with one thread as with eight.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -pad_left 1 -pad_right 1
puts "place: global placement done"
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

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
