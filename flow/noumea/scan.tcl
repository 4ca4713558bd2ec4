# Chip scan chains

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build [expr {[info exists ::env(NOUMEA_BUILD)] ? $::env(NOUMEA_BUILD) : "build/noumea"}]
set bank_lib [expr {[info exists ::env(NOUMEA_BANK_LIB)] ? $::env(NOUMEA_BANK_LIB) : \
  "build/model_bank/abstract/model_bank_slow_1p08V_125C.lib"}]
set sdc [expr {[info exists ::env(NOUMEA_SDC)] ? $::env(NOUMEA_SDC) : "constraints/noumea.sdc"}]
set_thread_count 8

# Read the placed chip at slow
read_db $build/placed.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $bank_lib

# Read the constraints in shift mode
# In the other modes test_mode holds the scan enable at 0, and repair_design
# leaves a constant net of 4,000 loads unbuffered.
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  [get_lib_cells */sg13g2_IOPad*]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock source of a net through buffers
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Swap every flop for its scan twin
# scan_replace crashes on IHP once the grid is built, so each flop is rebuilt
# in place by odb under its own name. Synchronizer first stages stay plain
# flops and out of the chains, because crossings takes a first stage that
# drives anything but its second stage for a broken synchronizer. The
# falling-edge res_clk flop stays plain too, since it would capture scan_en
# half a shift cycle after the pin's 18 ns input delay.
set scan_enable [$block findNet u_core.scan_enable]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_([12])$} $master -> strength]} {
    continue
  }
  set name [$inst getName]
  set driver [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]
  if {[regexp {\.stage1\$} $name] || ($driver ne "" && [string match sg13g2_inv_* [[$driver getMaster] getName]])} {
    incr kept
    continue
  }
  set pins {}
  foreach pin {D CLK RESET_B Q} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$strength] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  lappend flops $twin
}
puts "scan: [llength $flops] scan flops, $kept synchronizer first stages and falling-edge flops kept plain"

# Sort chain elements into clock groups
# A group is the net at the clock source, a tree is a group or one bank,
# since each bank has its own tree.
set elements {}
foreach flop $flops {
  set net [lindex [clock_source [[$flop findITerm CLK] getNet]] 0]
  lassign [$flop getLocation] x y
  lappend elements [dict create inst $flop kind flop group [$net getName] tree [$net getName] \
    weight 1 x $x y $y clock [[$flop findITerm CLK] getNet]]
}
set bank_flops 164
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "model_bank"} {
    continue
  }
  set clock [[$inst findITerm clk] getNet]
  lassign [[$inst findITerm scan_in] getAvgXY] ok x y
  lappend elements [dict create inst $inst kind bank group [[lindex [clock_source $clock] 0] getName] \
    tree [$inst getName] weight $bank_flops x [expr {int($x)}] y [expr {int($y)}] clock $clock]
}
set groups [dict create]
foreach element $elements {
  dict lappend groups [dict get $element group] $element
}

# Order each group in bands
# A snake through 200 um bands keeps each link short.
set band [ord::microns_to_dbu 200.0]
proc snake {members band} {
  set keyed {}
  foreach member $members {
    set row [expr {[dict get $member y] / $band}]
    set x [dict get $member x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $member]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the pad nets on the core side
proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [[$pad findITerm $pin] getNet]
    }
  }
  utl::error FLW 20 "no pad on port $port"
}

# Find the group that captures host_data
# Each chain starts on a flop of that group, so that the scan input is
# timed against its own clock in every mode. The host receiver's framing
# logic takes the pin directly, so the search walks through gates, nearest
# first, to the first flop.
set pending [list [pad_net $block "host_data\[0\]" p2c]]
set visited [dict create]
set head_group ""
while {$head_group eq "" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      set head_group [[lindex [clock_source [[$inst findITerm CLK] getNet]] 0] getName]
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$head_group eq ""} {
  utl::error FLW 22 "host_data\[0\] reaches no flop"
}

# Order the groups
# Each link between groups must join clocks that the constraints relate or
# bound in every mode. clk_host and clk_pix are bounded only against
# clk_core, so the host group leads, the groups on clk_core and clk_res
# follow, and the sensor group comes last.
set group_order {u_core.clk_host u_core.clk_bist u_core.clk_res clk_in u_core.clk_pix}
foreach group [dict keys $groups] {
  if {$group ni $group_order} {
    utl::error FLW 23 "clock group $group has no place in the chain order"
  }
}
if {$head_group ne [lindex $group_order 0]} {
  utl::error FLW 24 "host_data is captured in $head_group, not [lindex $group_order 0]"
}
set order {}
foreach group $group_order {
  if {![dict exists $groups $group]} {
    continue
  }
  dict set groups $group [snake [dict get $groups $group] $band]
  puts "scan: group $group with [llength [dict get $groups $group]] elements"
  lappend order {*}[dict get $groups $group]
}
set heads [lrange [dict get $groups $head_group] 0 3]
set order [lmap element $order {expr {$element in $heads ? [continue] : $element}}]
puts "scan: chains start in group $head_group"

# Cut the order into four chains of equal length
set chains 4
set max_length 1700
set total 0
foreach element [concat $heads $order] {
  incr total [dict get $element weight]
}
set chain_members [lmap head $heads {list $head}]
set length $chains
set index 0
foreach element $order {
  if {$index < $chains - 1 && $length >= ($index + 1) * $total / double($chains)} {
    incr index
  }
  lset chain_members $index [concat [lindex $chain_members $index] [list $element]]
  incr length [dict get $element weight]
}

set test_mode [pad_net $block test_mode p2c]

# Free the banks' scan inputs from their tie
set tie_nets {}
foreach element $elements {
  if {[dict get $element kind] eq "bank"} {
    set iterm [[dict get $element inst] findITerm scan_in]
    lappend tie_nets [$iterm getNet]
    $iterm disconnect
  }
}
foreach net [lsort -unique $tie_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Place a new cell at a point
proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Stitch each chain
# A lockup latch, open while its launching clock is low, sits wherever the
# chain passes from one tree to another. It holds the data for half a cycle
# against the skew between the trees.
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [pad_net $block "host_data\[$chain\]" p2c]
  set previous_tree ""
  set previous_clock ""
  set links 0
  foreach element [lindex $chain_members $chain] {
    set inst [dict get $element inst]
    set tree [dict get $element tree]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$latches]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$latches]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_q_$latches]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      place_at $latch [dict get $element x] [dict get $element y]
      place_at $tie [dict get $element x] [dict get $element y]
      set previous $latch_net
      incr latches
    }
    if {[dict get $element kind] eq "flop"} {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    } else {
      [$inst findITerm scan_in] connect $previous
      set previous [[$inst findITerm scan_out] getNet]
    }
    set previous_tree $tree
    set previous_clock [dict get $element clock]
    incr links [dict get $element weight]
  }
  if {$links > $max_length} {
    utl::error FLW 21 "chain $chain has $links flops, over $max_length"
  }

  # Select the chain tail at the result pad in test mode
  # Every pin of the pad's net but the pad's own moves to the functional
  # side of the mux, scan inputs that follow the output flop included, so
  # the mux drives the pad alone.
  set pad_input [pad_net $block "res_data\[$chain\]" c2p]
  set function [odb::dbNet_create $block scan_res_data_function_$chain]
  foreach iterm [$pad_input getITerms] {
    if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $function
    }
  }
  if {$previous eq $pad_input} {
    set previous $function
  }
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_2] scan_out_mux_$chain]
  [$mux findITerm A0] connect $function
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $pad_input
  set core [$block getCoreArea]
  foreach iterm [$pad_input getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
    }
  }
  place_at $mux [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 20000)}]
  puts "scan: chain $chain of $links flops from host_data\[$chain\] to res_data\[$chain\]"
}
puts "scan: $latches lockup latches"

# Split the tie nets
# Synthesis ties every flop without a reset to one tie-high cell, a net of
# over 1,000 pins across the core.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Legalize the swapped flops and new cells
global_connect
detailed_placement -max_displacement {1000 700}

# Repair the scan enable and chain wires
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 700}
optimize_mirroring
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Check every supply pin
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "scan: $unconnected supply pins are unconnected"
}

# Save the scan database
write_db $build/scan.odb
puts "scan: wrote $build/scan.odb"
