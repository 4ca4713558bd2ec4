# Chip functional ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(NOUMEA_BUILD)
set start $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set_thread_count 8
set fanout_limit 8
# A new leaf buffer takes a parent net of the tree with room under the
# fanout limit whose driver lies within this reach of its flops' centre.
# Elsewhere it hangs on a new parent (see eco_parent). Run X hung its new
# leaves on parents with room up to 1.2 mm away (the other leaves sit about
# 60 um from theirs): those leaves came 0.1 ns late, and clk_core's register
# skew at slow was 0.516 ns against the plan's 0.5. Run Z5 let a parent net
# take up to ten loads: its register skew was 0.443 ns, but sign-off failed
# the fanout of the ten tree buffers so loaded (Liberty's limit of 8).
set parent_reach 150000

# Read release 1.1's routed database and the patch
read_db $start
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file
puts "patch: [llength $patch_gates] gates, [llength $patch_flops] flops, [llength $patch_sinks] changed pins from $patch_file"

# Note each net's pins, as the timing ECO does
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}
remove_fillers
set before [net_pins $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# The patch's nets are routed by the routing stage
# Each net whose pins change loses its wires at the end of this stage, and
# the routing stage's global route, which routes only nets without wires,
# takes them. The global router's incremental mode in this session
# (global_route -start_incremental before the edits, -end_incremental
# after) ran single-threaded for over 4 minutes on the patch's nets without
# ending, where the same nets routed in a session of their own in 1 min 4 s.

# Create the patch's nets and resolve its references
# The database keeps bus bits in names escaped, as u_core.u_drift.offset\[3\].
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc reference_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "patch: instance $name of a reference is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "patch: $name/$pin of a reference has no net"
      }
      return [$iterm getNet]
    }
    const {
      return [list const $name]
    }
    default {
      error "patch: cannot resolve reference $reference"
    }
  }
}
set ties 0
proc connect_reference {block iterm reference} {
  global ties db
  set net [reference_net $block $reference]
  if {[lindex $net 0] eq "const"} {
    set master [expr {[lindex $net 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {[lindex $net 1] ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] eco_drift_tie_$ties]
    set net [odb::dbNet_create $block eco_drift_tie_net_$ties]
    [$tie findITerm $pin] connect $net
    incr ties
  }
  $iterm connect $net
}

# Build the new gates
set new_cells {}
foreach gate $patch_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "patch: cannot create $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin reference} $connections {
    connect_reference $block [$inst findITerm $pin] $reference
  }
}

# Build the new flops as scan flops
set new_flops {}
set siblings [dict create]
foreach flop $patch_flops {
  lassign $flop name master connections flop_siblings
  if {![regexp {^sg13g2_dfrbpq_([12])$} $master -> strength]} {
    error "patch: new flop $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$strength] [db_name $name]]
  lappend new_cells $inst
  lappend new_flops $inst
  dict set siblings $inst $flop_siblings
  foreach {pin reference} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    connect_reference $block [$inst findITerm $pin] $reference
  }
}

# Move the changed pins onto their new logic
set orphans {}
foreach sink $patch_sinks {
  lassign $sink name pin reference
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: changed pin's instance $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend orphans [$old getName]
  }
  connect_reference $block $iterm $reference
}
puts "patch: [llength $new_cells] cells created, $ties tie cells, [llength $patch_sinks] pins moved"

# Remove the logic that drives nothing now
# A gate, buffer or antenna diode whose output reaches no input pin and no
# port goes, and the nets behind it are looked at in turn.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_} [[$driver getMaster] getName]] ||
      [regexp {^sg13g2_(s?df|dl[lh]|IOPad|tie|s?lgcp|sighold)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend orphans [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "patch: [llength $removed] cells removed with the logic that they served"

# Place each new cell among what it connects to
# The start is the mean of the placed pins on its nets; a few rounds of
# averaging then pull chains of new gates into line between their ends.
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc mean_place {inst position wide} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net [cell_nets $inst] {
    if {!$wide && [net_loads $net] > 16} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ($wide && ![$iterm isOutputSignal])} {
        continue
      }
      if {[dict exists $position $other]} {
        if {[dict get $position $other] eq ""} {
          continue
        }
        lassign [dict get $position $other] x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set position [dict create]
foreach inst $new_cells {
  dict set position $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  set moved [dict create]
  foreach inst $new_cells {
    set place [mean_place $inst $position 0]
    if {$place ne ""} {
      dict set moved $inst $place
    }
  }
  dict for {inst xy} $moved {
    dict set position $inst $xy
  }
}

# A cell whose every net is wide takes the mean place of those nets' drivers
foreach inst $new_cells {
  if {[dict get $position $inst] eq ""} {
    dict set position $inst [mean_place $inst $position 1]
  }
}
set unplaced 0
foreach inst $new_cells {
  if {[dict get $position $inst] eq ""} {
    incr unplaced
  }
}
if {$unplaced} {
  error "patch: $unplaced new cells connect to nothing placed"
}

# Spread the new cells with the global placer
# The averaging puts the whole patch in one clump where the removed logic
# was, over 80% of the rows around u_drift, and its nets did not route
# (trial C). A greedy spread, each cell to the nearest 20 um bin under 60%
# of its row area, routed but scattered the cells of a logic chain up to
# 469 um apart: -7.59 ns at slow on placement estimates, and -0.52 ns after
# buffering and setup repair there (trial Q, scratch). The global placer,
# with every release 1.1 cell fixed and a target density of 0.7, keeps
# connected cells together while it spreads them: -5.74 ns, and +0.11 ns
# after the same buffering and repair, with 4.15 million um of wire against
# 4.58 million for the greedy spread.
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density 0.7
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach tie [$block getInsts] {
  if {![string match eco_drift_tie_* [$tie getName]] || [$tie getPlacementStatus] ne "NONE"} {
    continue
  }
  set pin [expr {[string match *tiehi* [[$tie getMaster] getName]] ? "L_HI" : "L_LO"}]
  foreach iterm [[[$tie findITerm $pin] getNet] getITerms] {
    if {[$iterm getInst] ne $tie} {
      $tie setLocation {*}[[$iterm getInst] getLocation]
      $tie setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells alone
# Every start cell is locked, so only new cells move, into free sites
# around the place that the averaging found. Each new cell keeps a site
# free on either side, so that the patch does not pack its area full and
# leaves the router room for its pins. The new gates are padded; the new
# flops, whose bus names the command cannot take, are not.
set_placement_padding -instances [lmap inst $new_cells {
  if {![string match eco_drift_* [$inst getName]]} {
    continue
  }
  $inst getName
}] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 700}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock the new flops from the leaves that clock their siblings
# The siblings are existing flops on the same clock, the same register's
# other bits first. Each new flop takes the nearest of their leaf nets that
# has room under the fanout limit and lies within 100 um. The others are
# grouped by eight around a copy of the nearest sibling leaf's buffer, which
# hangs on the nearest parent net of the tree with room under the fanout
# limit within the parent reach (free_parent), or else on a new parent
# (eco_parent).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc sibling_leaves {block names} {
  set leaves {}
  foreach name $names {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend leaves [[$inst findITerm CLK] getNet]
    }
  }
  return [lsort -unique $leaves]
}
proc distance_to {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc drives_registers {inst} {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find a net of the same tree that has room for another leaf
# The new leaf hangs on the nearest net of the same tree, by the place of
# its driver, that drives leaf buffers alone and has room under the parent
# limit. It then sits at the depth of the tree's other leaves, never below
# a leaf or on a trunk, line or bank delay chain. Hanging it on the parent
# of the nearest sibling leaf instead put new leaves up to 0.7 mm from
# their parent's driver, since the new flops lie far from their siblings.
proc free_parent {block leaf x y {limit ""}} {
  global fanout_limit
  if {$limit eq ""} {
    set limit $fanout_limit
  }
  set root [tree_root $leaf]
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] - 1 >= $limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    set leaves 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[drives_registers [$iterm getInst]]} {
        incr leaves
      } else {
        incr others
      }
    }
    if {$leaves == 0 || $others > 0 || [tree_root $net] ne $root} {
      continue
    }
    set distance [distance_to $driver $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Make a parent net for new leaves where the tree's parents are full
# The nearest parent net of the tree, full or not, names the place: its
# driver (the parent buffer) and that buffer's driver (the branch buffer),
# whose input net is two levels above the parent. A new parent buffer, a
# copy of the parent buffer at its place, drives the new leaves; it hangs on
# a new branch buffer, a copy of the branch buffer at its place, on the same
# input net. The new leaves then sit at the depth of the tree's other
# leaves, under buffers of the same sizes at the same places, and no net of
# the tree takes more loads than the fanout limit. A new parent serves, while
# it has room, the new leaves whose nearest parent net lies within the reach
# of its place; a branch buffer serves up to the limit of new parents.
set eco_parents {}
set eco_branches [dict create]
proc eco_parent {block leaf x y} {
  global fanout_limit parent_reach eco_parents eco_branches new_cells
  set full [lindex [free_parent $block $leaf $x $y 1000000] 0]
  if {$full eq ""} {
    error "patch: the tree of [$leaf getName] has no parent net"
  }
  # A new parent with room at that place, or within the reach of it, serves
  foreach net [linsert $eco_parents 0 $full] {
    if {$net in $eco_parents && [llength [$net getITerms]] - 1 < $fanout_limit &&
        [distance_to [net_driver $net] {*}[[net_driver $full] getLocation]] <= $parent_reach} {
      return $net
    }
  }
  set parent_buffer [net_driver $full]
  set branch_net [[$parent_buffer findITerm A] getNet]
  set branch_buffer [net_driver $branch_net]
  if {$branch_buffer eq "" || ![regexp {^sg13g2_buf_} [[$branch_buffer getMaster] getName]]} {
    error "patch: the parent buffer [$parent_buffer getName] is not driven by a tree buffer"
  }
  set input_net [[$branch_buffer findITerm A] getNet]
  set key [$input_net getName]
  set branch ""
  if {[dict exists $eco_branches $key]} {
    set candidate [dict get $eco_branches $key]
    if {[llength [$candidate getITerms]] - 1 < $fanout_limit} {
      set branch $candidate
    }
  }
  if {$branch eq ""} {
    if {[llength [$input_net getITerms]] - 1 >= $fanout_limit} {
      error "patch: net $key above [$branch_buffer getName] has no room for a new branch buffer"
    }
    set index [dict size $eco_branches]
    set buffer [odb::dbInst_create $block [$branch_buffer getMaster] clkbuf_eco_drift_branch_$index]
    set branch [odb::dbNet_create $block clknet_eco_drift_branch_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$branch_buffer getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set eco_branches $key $branch
    puts "patch: branch buffer [$buffer getName], a [[$branch_buffer getMaster] getName] as [$branch_buffer getName], on $key"
  }
  set index [llength $eco_parents]
  set buffer [odb::dbInst_create $block [$parent_buffer getMaster] clkbuf_eco_drift_parent_$index]
  set parent [odb::dbNet_create $block clknet_eco_drift_parent_$index]
  $parent setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $parent
  $buffer setLocation {*}[$parent_buffer getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend eco_parents $parent
  puts "patch: parent buffer [$buffer getName], a [[$parent_buffer getMaster] getName] as [$parent_buffer getName], on [$branch getName]"
  return $parent
}

set new_leaves 0
set hooked 0
set waiting {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach net [sibling_leaves $block [dict get $siblings $flop]] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    set distance [distance_to $driver $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "" && $best_distance <= 100000} {
    [$flop findITerm CLK] connect $best
    incr hooked
  } else {
    lappend waiting $flop
  }
}
while {[llength $waiting]} {
  set first [lindex $waiting 0]
  set leaves [sibling_leaves $block [dict get $siblings $first]]
  lassign [$first getLocation] x y
  set group {}
  foreach entry [lsort -real -index 1 [lmap flop $waiting {
    if {[sibling_leaves $block [dict get $siblings $flop]] ne $leaves} {
      continue
    }
    list $flop [distance_to $flop $x $y]
  }]] {
    if {[llength $group] < $fanout_limit} {
      lappend group [lindex $entry 0]
    }
  }
  set center_x 0
  set center_y 0
  foreach flop $group {
    lassign [$flop getLocation] flop_x flop_y
    set center_x [expr {$center_x + $flop_x / [llength $group]}]
    set center_y [expr {$center_y + $flop_y / [llength $group]}]
  }
  set template ""
  set best_distance 1e18
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set distance [distance_to $driver $center_x $center_y]
    if {$distance < $best_distance} {
      set template $driver
      set best_distance $distance
    }
  }
  if {$template eq ""} {
    error "patch: no sibling leaf of [$first getName] has a buffer to copy"
  }
  lassign [free_parent $block [lindex $leaves 0] $center_x $center_y] parent parent_distance
  if {$parent eq "" || $parent_distance > $parent_reach} {
    set parent [eco_parent $block [lindex $leaves 0] $center_x $center_y]
  }
  set buffer [odb::dbInst_create $block [$template getMaster] clkbuf_eco_drift_leaf_$new_leaves]
  set leaf [odb::dbNet_create $block clknet_eco_drift_leaf_$new_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  # The buffer sits by its parent's driver, as the tree's other leaves sit
  # by theirs, and drives the way to its flops itself: the parent net, which
  # its other leaves share, stays short. Placed at its flops' centre, it
  # stretched that net by up to 400 um a leaf, and the shared nets' extra
  # wire made every leaf on them late (the latest register 83 ps later than
  # run X's on the patch's own extraction).
  lassign [[net_driver $parent] getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf
  }
  puts "patch: leaf buffer [$buffer getName], a [[$template getMaster] getName] as [$template getName], on [$parent getName] for [llength $group] flops"
  set waiting [lmap flop $waiting {
    if {$flop in $group} {
      continue
    }
    set flop
  }]
  incr new_leaves
}
puts "patch: $hooked new flops on existing leaves, $new_leaves new leaf buffers, [llength $eco_parents] new parent buffers, [dict size $eco_branches] new branch buffers"

# Trace the scan chains from their input pads
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || $pin eq "scan_in" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "patch: no pad on $port"
}
proc trace_chain {block chain} {
  set links {}
  set net [pad_net $block "host_data\[$chain\]" p2c]
  while {1} {
    set iterm [chain_next $net]
    if {$iterm eq ""} {
      error "patch: chain $chain ends at net [$net getName]"
    }
    set inst [$iterm getInst]
    if {[string match scan_out_mux_* [$inst getName]]} {
      return $links
    }
    lappend links $iterm
    set output [expr {[[$iterm getMTerm] getName] eq "scan_in" ? "scan_out" : "Q"}]
    set net [[$inst findITerm $output] getNet]
  }
}

# Stitch the new flops in, one run for each clock tree
# A run goes between two flops of the same tree, in a chain that stays
# within 1,700 flops with it, where that chain passes
# closest to the run's flops, in nearest-neighbour order from the first of
# the two, so that no lockup latch is needed. Each flop takes the scan
# enable of the flop that follows the run.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc chain_length {links} {
  set length 0
  foreach iterm $links {
    incr length [expr {[[$iterm getMTerm] getName] eq "scan_in" ? 164 : [[$iterm getMTerm] getName] eq "SCD" ? 1 : 0}]
  }
  return $length
}
set chain_limit 1700
set runs [dict create]
foreach flop $new_flops {
  dict lappend runs [clock_tree $flop] $flop
}
dict for {tree members} $runs {
  set center_x 0
  set center_y 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    set center_x [expr {$center_x + $x / [llength $members]}]
    set center_y [expr {$center_y + $y / [llength $members]}]
  }
  set best ""
  set best_distance 1e18
  for {set chain 0} {$chain < 4} {incr chain} {
    set links [trace_chain $block $chain]
    if {[chain_length $links] + [llength $members] > $chain_limit} {
      continue
    }
    for {set index 1} {$index < [llength $links]} {incr index} {
      set iterm [lindex $links $index]
      set previous_iterm [lindex $links [expr {$index - 1}]]
      if {[[$iterm getMTerm] getName] ne "SCD" || [[$previous_iterm getMTerm] getName] ne "SCD"} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_tree $inst] ne $tree || [clock_tree [$previous_iterm getInst]] ne $tree} {
        continue
      }
      set distance [distance_to $inst $center_x $center_y]
      if {$distance < $best_distance} {
        set best [list $chain $previous_iterm $iterm]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "patch: no chain link between two flops of clock tree $tree"
  }
  lassign $best chain previous_iterm next_iterm
  set previous_inst [$previous_iterm getInst]
  set next_inst [$next_iterm getInst]
  set scan_enable [[$next_inst findITerm SCE] getNet]
  set order {}
  set remaining $members
  lassign [$previous_inst getLocation] x y
  while {[llength $remaining]} {
    set nearest [lindex [lsort -real -index 1 [lmap flop $remaining {
      list $flop [distance_to $flop $x $y]
    }]] 0 0]
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    lassign [$nearest getLocation] x y
  }
  set old_scan [$next_iterm getNet]
  $next_iterm disconnect
  lappend orphans [$old_scan getName]
  set previous [[$previous_inst findITerm Q] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
  }
  $next_iterm connect $previous
  puts "patch: [llength $order] new flops of tree $tree stitched into chain $chain between [$previous_inst getName] and [$next_inst getName]"
}

# Remove the scan path that the new run replaced, if it was buffered
set swept 0
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf_|dlygate)} [[$driver getMaster] getName]]} {
    continue
  }
  lappend orphans [[[$driver findITerm A] getNet] getName]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
puts "patch: $swept scan path buffers removed"

# Tap each input from the nearest buffered copy of its signal
# A new cell that reads a signal which repair has buffered into a tree is
# moved to the tree's nearest net that has room under the fanout limit of 8.
# A net of the frozen design then gains no dozens of loads, and no long
# net, such as a pad's, is routed again for a load far from its driver.
proc buffer_tree {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}
set retapped 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [string match eco_drift_* [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach candidate [buffer_tree $net] {
      set point [net_point $candidate]
      set loads [expr {[net_loads $candidate] - ($candidate eq $net ? 1 : 0)}]
      if {$point eq "" || $loads >= $fanout_limit} {
        continue
      }
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "patch: $retapped inputs moved to a nearer buffered copy of their signal"

# Report the chains in the scan stage's words
for {set chain 0} {$chain < 4} {incr chain} {
  set length [chain_length [trace_chain $block $chain]]
  puts "scan: chain $chain of $length flops from host_data\[$chain\] to res_data\[$chain\]"
  if {$length > $chain_limit} {
    error "patch: chain $chain has $length flops, over $chain_limit"
  }
}

# Legalize the new clock buffers, then fill the rows again
set locked {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_eco_drift_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {1000 700}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Mark the nets whose pins changed for routing
# Their wires go now, and the routing stage routes them again. The nets and
# the cells removed are written out for it and for the record.
set after [net_pins $block]
set stream [open $build/patch_nets.txt w]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $stream $name
    incr touched
  }
}

# Release 1.1's other wires stay
# Its routes over the new cells stay as they are: the detailed router finds
# the new pins between them and moves what it must. An earlier form of this
# stage also took the wires off every release net with a shape on Metal1 to
# Metal3 over a new cell (2,564 nets in run X), from trials that routed the
# patch with the routing stage's layer adjustments, where freeing them
# lowered the first passes by a fifth and no more. With the adjustments of
# patch_route.tcl the patch routes clean without them (trial Y3: 0
# violations after its fifth pass), and those nets were a quarter of the
# ECO's rerouted nets. See the record, section Nets rerouted.
close $stream
puts "patch: $touched nets to route, listed in $build/patch_nets.txt"

# Count the change
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
  }
}
set stream [open $build/patch_removed.txt w]
foreach name $removed {
  puts $stream $name
}
close $stream
puts "patch: $added cells added, [llength $removed] removed (listed in $build/patch_removed.txt), $touched nets to route"
write_db $build/patch.odb
puts "patch: wrote $build/patch.odb"
