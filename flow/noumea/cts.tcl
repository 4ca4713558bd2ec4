# Chip clock tree

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build [expr {[info exists ::env(NOUMEA_BUILD)] ? $::env(NOUMEA_BUILD) : "build/noumea"}]
set bank_views [expr {[info exists ::env(NOUMEA_BANK)] ? $::env(NOUMEA_BANK) : "build/model_bank/abstract"}]
set sdc [expr {[info exists ::env(NOUMEA_SDC)] ? $::env(NOUMEA_SDC) : "constraints/noumea.sdc"}]
set_thread_count 8

# Load the slow and fast corners
# Hold at the SRAM and bank pins binds at both ends, so both corners are
# repaired, each with its macros' and banks' own views.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $bank_views/model_bank_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $bank_views/model_bank_fast_1p32V_m40C.lib
read_db $build/scan.odb
read_sdc $sdc
source $platform/setRC.tcl
# Clock wires at the layer mix that routing gives them
# The platform estimates clock wires at 2.49 ohm/um, about Metal2's value.
# Release 1.0's routed clock nets lie 29% on Metal2, 43% on Metal3, 16% on
# Metal4 and 13% on Metal5, which averages 1.57 ohm/um and 0.164 fF/um. The
# subtrees are built on these estimates.
set_wire_rc -clock -resistance 1.571e-03 -capacitance 1.640e-04
set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  [get_lib_cells */sg13g2_IOPad*]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Buffer the banks' outputs at their pins
# A bank drives each output through a small buffer of its own, which met up
# to 0.7 pF of chip wiring on the read data nets, with 4.5 ns of slew at
# slow. A strong buffer beside every bank output pin now drives the chip's
# side of the net. They go in ahead of the clock structure, whose bank
# buffers and stages stand at the same pin edges, so that the stages are
# measured where they are legalized.
set output_master [[ord::get_db] findMaster sg13g2_buf_8]
set output_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "model_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [lmap load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load
    }]
    if {![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $output_master bank_output_$output_buffers]
    set branch [odb::dbNet_create $block bank_output_net_$output_buffers]
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr output_buffers
  }
}
puts "cts: $output_buffers buffers at the banks' outputs"
global_connect
detailed_placement -max_displacement {1000 700}

# Build the trees
# The clock structure (plan, Clock tree; clock_structure.tcl) lays a trunk
# from the clk pad up the spine, a root at the centre of each channel's
# registers, the BIST gate beside the trunk and a buffer at each bank's
# clock pin. The tree builder then grows a subtree below each root, below
# the BIST gate and behind each clock mux only, and leaves the trunk as
# laid. Leaf clusters of eight keep to the Liberty fanout limit, and 60 um
# leaves keep the clock-pin slew near 50 ps. Buffers stand up to 400 um
# apart in the subtrees, as on the trunk.
source flow/noumea/clock_structure.tcl
set tree_nets [clock_structure::build $block]
puts "cts: trees below [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 200 \
  -distance_between_buffers 400 -apply_ndr none

# Repair the clock nets and legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement {1000 700}
global_connect

# Balance the subtrees, then bring the banks to their aim
# A bank's registers follow its clock pin by 0.64 ns at slow, so its pin is
# aimed that far before the registers' median (plan, Clock tree). Each
# subtree's registers are brought by delay stages at its root to the
# latest subtree's median, or later if the latest bank's line needs it.
# Each bank then gets stages ahead of its buffer. Both read the global
# routes (clock_structure::route).
clock_structure::route
clock_structure::report_roots
set latest_root [tcl::mathfunc::max {*}[lmap name [dict keys $clock_structure::roots] {
  clock_structure::median [dict get $clock_structure::roots $name]
}]]
set latest_bank [tcl::mathfunc::max {*}[lmap name [dict keys $clock_structure::banks] {
  clock_structure::bank_arrival [dict get $clock_structure::banks $name]
}]]
puts [format "cts: latest subtree median %.3f ns, latest bank %.3f ns before its stages" $latest_root $latest_bank]
clock_structure::balance $block $clock_structure::roots clock_structure::median \
  [expr {max($latest_root, $latest_bank + 0.64)}] 4
clock_structure::report_roots
set median [clock_taps::measure $block balanced]
clock_structure::balance $block $clock_structure::banks clock_structure::bank_arrival [expr {$median - 0.64}] 4
clock_taps::measure $block "banks aimed"


# Count a net's loads
# Antenna diodes load a net but are not fanout.
proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }
}

# Find the tree that a clock net belongs to
# Tree nets are named clknet_LEVEL_INDEX_ROOT, clknet_leaf_INDEX_ROOT or, at
# the tree's first level, clknet_0_ROOT; the builder's clones of the root's
# gate or mux drive clonenet_INDEX_ROOT. The wire buffers that repair adds in
# between are passed upward.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[regexp {^(?:clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_|[0-9]+_[0-9]+_|0_)|clonenet_[0-9]+_)(.+)$} [$net getName] -> root]} {
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Hang each lockup latch on a leaf of its own tree
# The builder leaves the lockup latches on the upper nets of the tree where
# the scan stage joined them, up to 950 um from their driver, which gave
# 300 ps of clock-pin slew at typical. Each moves to the nearest leaf net of
# the same tree with room for one more load; a latch that the clock
# structure left on the trunk takes the nearest leaf of any channel root.
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} [$net getName] -> root]} {
    dict lappend leaves $root $net
  }
}
set moved 0
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set gate [$latch findITerm GATE_N]
  set root [clock_root [$gate getNet]]
  # A latch on the trunk takes the nearest leaf of any channel root
  set trees [expr {$root eq "" ? [lsearch -all -inline -glob [dict keys $leaves] clknet_root_*] : [list $root]}]
  set trees [lmap tree $trees {if {![dict exists $leaves $tree]} continue; set tree}]
  if {![llength $trees]} {
    puts "cts: [$latch getName] keeps its clock net [[$gate getNet] getName]"
    continue
  }
  lassign [$latch getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net [concat {*}[lmap tree $trees {dict get $leaves $tree}]] {
    if {$net eq [$gate getNet] || [llength [clock_loads $net]] > 7} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne ""} {
    $gate disconnect
    $gate connect $best
    incr moved
  }
}
puts "cts: $moved lockup latches moved onto leaf nets"

# Place each lockup latch beside its clock driver
# A latch sits where the scan stage found the next chain element, which can
# lie far from every leaf of its tree. Its clock wire is kept short, and its
# data wires take the distance, since they shift at 25 MHz.
set placed 0
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set driver ""
  foreach iterm [[[$latch findITerm GATE_N] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$latch getLocation] x y
  lassign [$driver getLocation] dx dy
  if {abs($dx - $x) + abs($dy - $y) > 100000} {
    $latch setLocation $dx $dy
    incr placed
  }
}
puts "cts: $placed lockup latches placed beside their clock drivers"

# Split clock nets over the fanout limit
# Liberty's fanout limit of 8 holds on clock nets too, and the builder left
# 16 loads on the root of the pixel clock's tree. The loads are split in
# groups of eight by position, each behind a new buffer at its centre, so
# that every load of the net gains the same stage.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [$iterm getAvgXY] 1]
  }]]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$splits]
    set branch [odb::dbNet_create $block clknet_split_$splits]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
  puts "cts: [$net getName] split from [llength $loads] loads into $groups branches"
}
global_connect
detailed_placement -max_displacement {1000 700}

# Remove the clock cells that the tree builder cloned and left without loads
# The builder can clone a clock gate or mux for one sink, a lockup latch,
# which then moves to a leaf of its own tree above. The clone is left
# driving nothing, and the balance stage would find a second BIST gate.
set dangling {}
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    lappend dangling $inst
  }
}
foreach inst $dangling {
  puts "cts: removed [$inst getName], a clone without loads"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Buffer the mode pins and long wires
# test_mode and scan_en are constant in every mode, so repair_design leaves
# them alone, and test_mode's net from its pad reached 7 ns of slew. Their
# case analysis is lifted while the design is repaired. Liberty's 2.5 ns
# slew limit lets a buffer drive 3 mm of wire, which took 2.2 ns from bank 7
# to u_update on the global routes, so wires are repeated every 1,000 um.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length 1000
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup
source flow/noumea/repair.tcl
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_rebuffer_strings $block
repair_design -max_wire_length 1000

# Repair hold at both corners, the result link aside
# With both corners loaded, the divided clk_res gets the slow latency up to
# its divider at fast as well, and hold repair strung up to 14 delay cells
# on its paths that neither corner needs alone. Its paths are cut here and
# repaired at fast alone in the next session.
set_false_path -hold -to [get_clocks {clk_res clk_res_pin}]
set_false_path -hold -from [get_clocks {clk_res clk_res_pin}]
repair_timing -hold -hold_margin 0.2 -max_buffer_percent 40
detailed_placement -max_displacement {1000 700}
optimize_mirroring
global_connect
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
report_design_area
report_cts
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Save the tree
write_db $build/cts_tree.odb
puts "cts: wrote $build/cts_tree.odb"
