# Chip power grid

set build [expr {[info exists ::env(NOUMEA_BUILD)] ? $::env(NOUMEA_BUILD) : "build/noumea"}]
read_db $build/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size straps for current
# The BIST run draws about 200 mW at 1.2 V, so under 170 mA reaches the
# core through eight supply pairs. A 4 um TopMetal2 strap carries 64 mA and
# a 5 um TopMetal1 strap 75 mA at the technology's DC limits (16 and
# 15 mA/um), and each carries a small share of that with one strap pair
# every 100 um. The 8 um ring takes 120 mA on either layer.
define_pdn_grid -name core -voltage_domains CORE

# Build core ring
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
# them for over 50 um, so the rings stand 6 um apart and the straps stay
# 4 um wide.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 6.0 \
  -core_offsets 5.0 -connect_to_pads

# Add rails and straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 30.0 \
  -extend_to_core_ring

# Strap the corridors
# A corridor narrower than the strap pitch gets a VDD strap down its middle
# from ring to ring. Without it, pdngen's repair strap for the corridor rows
# ended on the top rail of channel B, and on the release run that Metal1 rail
# carried up to 1.3 mA/um to it from the channel's straps 26 um away.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "model_bank"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap <= 0 || $gap >= [ord::microns_to_dbu 100.0]} {
    continue
  }
  set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  set offset [ord::dbu_to_microns [expr {$centre - [$core xMin]}]]
  add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -offset $offset -number_of_straps 1 \
    -nets VDD -extend_to_core_ring
  puts [format "pdn: VDD strap in the corridor from %.2f to %.2f um" [ord::dbu_to_microns [lindex $left 1]] \
    [ord::dbu_to_microns [lindex $right 0]]]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Reach the tile macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name tile -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid tile -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid tile -layers {Metal4 Metal5}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# Join the banks from TopMetal2
# Each bank brings its grid to TopMetal1 pins, so only vias are added. An
# obstruction over each bank keeps the core's TopMetal1 straps off its pins
# whether or not its abstract obstructs that layer.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "model_bank"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
define_pdn_grid -name bank -macro -cells model_bank -voltage_domains CORE -halo 5.0
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen
puts "pdn: grid built"

# Join the supply pads
# Each supply pad that pdngen left unjoined gets a strap of its own net from
# its bus straight to its ring: on TopMetal1 with vias onto the ring where
# that lane is clear, else on TopMetal2 from the pad's TopMetal2 pin. pdngen
# straps a pad only on TopMetal2, where on the north and south edges a VSS
# strap would cross the VDD ring, and an IOPadVdd's own TopMetal2 pin stops
# its vdd strap on every edge.
# The straps are 20 um wide, under the 30 um that needs slits, where a pad's
# 25 mA needs 2 um, and keep the 5 um that wide TopMetal2 lines need from
# other metal.
set tech [ord::get_db_tech]
set strap_width 20000
set clearance 5000
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
foreach rule [$tech getViaGenerateRules] {
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    if {[[[$rule getViaLayerRule $i] getLayer] getName] eq "TopVia2"} {
      set via_rule $rule
    }
  }
}

# Define shape helpers
proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc outside_core {rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax]
        || $y1 > [$::core yMax]}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Collect metal outside the core
# Each entry is {layer net kind rect box}, kind being a wire's shape type,
# VIA or PIN.
set metal {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [box_rect $box]
      if {![outside_core $rect]} {
        continue
      }
      if {[$box isVia]} {
        foreach layer [via_layers $box] {
          lappend metal [list $layer $net VIA $rect $box]
        }
      } else {
        lappend metal [list [[$box getTechLayer] getName] $net [$box getWireShapeType] $rect $box]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![outside_core [box_rect [$inst getBBox]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      lappend metal [list [$layer getName] [$iterm getNet] PIN [box_rect $box] {}]
    }
  }
}

# Build TopVia2 arrays
proc top_via {width height} {
  set name "pad_via_${width}_${height}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  set enclosure 0
  for {set i 0} {$i < [$::via_rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$::via_rule getViaLayerRule $i]
    set layer [$layer_rule getLayer]
    if {[$layer_rule hasRect]} {
      set cut [[$layer_rule getRect] dx]
      set pitch [lindex [$layer_rule getSpacing] 0]
      $params setCutLayer $layer
    } else {
      lassign [$layer_rule getEnclosure] x_enclosure y_enclosure
      set enclosure [expr {max($enclosure, $x_enclosure, $y_enclosure)}]
      if {[$layer getName] eq "TopMetal1"} {
        $params setBottomLayer $layer
      } else {
        $params setTopLayer $layer
      }
    }
  }
  set cols [expr {($width - 2 * $enclosure + $pitch - $cut) / $pitch}]
  set rows [expr {($height - 2 * $enclosure + $pitch - $cut) / $pitch}]
  set x_enclosure [expr {($width - $cols * $pitch + $pitch - $cut) / 2}]
  set y_enclosure [expr {($height - $rows * $pitch + $pitch - $cut) / 2}]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule $::via_rule
  $via setViaParams $params
  return $via
}

# Strap one pad
# Coordinates run along the strap (a) and across it (c); dir is +1 or -1 from
# the pad towards the core, near is the edge index towards the core and far
# the one away from it.
proc join_pad {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pad [box_rect [$inst getBBox]]
  lassign $pad x0 y0 x1 y1
  if {$y1 <= [$::core yMin]} {
    lassign {1 0 1} a c dir
  } elseif {$y0 >= [$::core yMax]} {
    lassign {1 0 -1} a c dir
  } elseif {$x1 <= [$::core xMin]} {
    lassign {0 1 1} a c dir
  } else {
    lassign {0 1 -1} a c dir
  }
  set near [expr {$dir > 0 ? $a + 2 : $a}]
  set far [expr {$dir > 0 ? $a : $a + 2}]

  # Find the pad's ring
  set ring {}
  foreach entry $::metal {
    lassign $entry layer other kind rect
    if {$other ne $net || $kind ne "RING"
        || [lindex $rect $c] > [lindex $pad $c]
        || [lindex $rect [expr {$c + 2}]] < [lindex $pad [expr {$c + 2}]]
        || $dir * ([lindex $rect $far] - [lindex $pad $near]) < 0} {
      continue
    }
    if {$ring eq {} || $dir * ([lindex $rect $far] - [lindex $ring $far]) < 0} {
      set ring $rect
      set ring_layer $layer
    }
  }
  if {$ring eq {}} {
    error "pdn: no [$net getName] ring beside [$inst getName]"
  }

  # Skip pads that pdngen joined
  foreach entry $::metal {
    lassign $entry layer other kind rect
    if {$other eq $net && $kind eq "STRIPE" && [overlaps $rect $pad] && [overlaps $rect $ring]} {
      return
    }
  }

  foreach layer {TopMetal1 TopMetal2} {
    # Take the innermost pin shape
    set pin {}
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      set rect [box_rect $box]
      if {[$shape_layer getName] eq $layer
          && ($pin eq {} || $dir * ([lindex $rect $near] - [lindex $pin $near]) > 0)} {
        set pin $rect
      }
    }
    if {$pin eq {}} {
      continue
    }

    # Block positions near other metal
    # A position is the strap's lower edge across the lane. Metal of the same
    # net from the ring inwards is left out, except the vias onto the ring,
    # which the strap must cover whole or keep clear of.
    set width $::strap_width
    set lane [lrepeat 4 0]
    lset lane $c [expr {max([lindex $pin $c], [lindex $pad $c])}]
    lset lane [expr {$c + 2}] [expr {min([lindex $pin [expr {$c + 2}]], [lindex $pad [expr {$c + 2}]])}]
    lset lane $a [expr {min([lindex $pin $near], [lindex $ring $near])}]
    lset lane [expr {$a + 2}] [expr {max([lindex $pin $near], [lindex $ring $near])}]
    set halo [list [expr {[lindex $lane 0] - $::clearance}] [expr {[lindex $lane 1] - $::clearance}] \
      [expr {[lindex $lane 2] + $::clearance}] [expr {[lindex $lane 3] + $::clearance}]]
    set blocked {}
    set covered {}
    foreach entry $::metal {
      lassign $entry other_layer other kind rect box
      if {$other_layer ne $layer || ![overlaps $rect $halo] || ($other eq $net && $rect eq $pin)} {
        continue
      }
      set lo [lindex $rect $c]
      set hi [lindex $rect [expr {$c + 2}]]
      if {$other eq $net && $dir * ([lindex $rect $far] - [lindex $ring $far]) >= 0} {
        if {$kind ne "VIA" || [lsort [via_layers $box]] ne [lsort [list $layer $ring_layer]]} {
          continue
        }
        if {$hi - $lo <= $width} {
          lappend blocked [list [expr {$lo - $width - $::clearance}] [expr {$hi - $width}]]
          lappend blocked [list $lo [expr {$hi + $::clearance}]]
          lappend covered $box
          continue
        }
      }
      lappend blocked [list [expr {$lo - $width - $::clearance}] [expr {$hi + $::clearance}]]
    }

    # Centre the strap
    set target [expr {(([lindex $pad $c] + [lindex $pad [expr {$c + 2}]] - $width) / 2) / 10 * 10}]
    set start [lindex $lane $c]
    set last [expr {[lindex $lane [expr {$c + 2}]] - $width}]
    set best {}
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $last $last]]] {
      lassign $span span_lo span_hi
      set lo [expr {($start + 9) / 10 * 10}]
      set hi [expr {min($span_lo, $last) / 10 * 10}]
      set pos [expr {min(max($target, $lo), $hi)}]
      if {$lo <= $hi && ($best eq {} || abs($pos - $target) < abs($best - $target))} {
        set best $pos
      }
      set start [expr {max($start, $span_hi)}]
    }
    if {$best eq {}} {
      continue
    }

    # Add the strap and vias
    # One via array replaces pdngen's vias under the strap, whose cuts would
    # clash with it.
    set strap [lrepeat 4 0]
    lset strap $c $best
    lset strap [expr {$c + 2}] [expr {$best + $width}]
    lset strap $a [expr {min([lindex $pin $far], [lindex $ring $near])}]
    lset strap [expr {$a + 2}] [expr {max([lindex $pin $far], [lindex $ring $near])}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$strap STRIPE
    if {$layer ne $ring_layer} {
      set x0 [expr {max([lindex $strap 0], [lindex $ring 0])}]
      set y0 [expr {max([lindex $strap 1], [lindex $ring 1])}]
      set x1 [expr {min([lindex $strap 2], [lindex $ring 2])}]
      set y1 [expr {min([lindex $strap 3], [lindex $ring 3])}]
      foreach box [lsort -unique $covered] {
        if {[overlaps [box_rect $box] [list $x0 $y0 $x1 $y1]]} {
          set ::metal [lsearch -all -inline -not -exact -index 4 $::metal $box]
          odb::dbSBox_destroy $box
        }
      }
      odb::dbSBox_create $swire [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
    lappend ::metal [list $layer $net STRIPE $strap {}]
    puts "pdn: joined [$iterm getName] to the [$net getName] ring on $layer"
    return
  }
  error "pdn: no strap fits from [$iterm getName] to the [$net getName] ring"
}

# Strap every supply pad
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_pins $master]} {
    join_pad [$inst findITerm [dict get $supply_pins $master]]
  }
}

# Save the grid
write_db $build/pdn.odb
puts "pdn: wrote $build/pdn.odb"
