# Hold the clock tree's routed wires through an ECO round's routes
#
# An ECO round's routes also reroute nets beside the ones that it changes,
# clock nets among them. On run Z4 the first func round moved 19 clock nets
# whose pins it did not change. One of them, a third-level net of the
# register tree, grew from 736 to 1,047 um; its subtree's arrival at slow
# grew by 0.1 ns, and register skew rose from 0.454 to 0.559 ns against the
# clock-tree check's 0.5 ns. Two other tree nets grew by 1 and 4 um; the 16
# leaf nets (a leaf buffer to its registers) changed by 5 um or less, but
# for one new leaf of the patch (458 to 585 um).
#
# The detailed router does not rip up a net whose wire begins with a FIXED
# path. A wire's paths cannot be retyped in place, so each held wire is read
# with the wire decoder and written again with the same paths, points and
# vias as FIXED (or as ROUTED to release it). The decoder's Tcl wrapper does
# not return a RECT's offsets (the routes' min-area patches), so those are
# read from a DEF of the block: each held net's RECT entries there, in
# order. Written back ROUTED, a re-encoded wire gives a DEF byte-identical
# to the original's (checked on run Z4's eco_1.odb and eco_1r.odb).
#
# The global router's incremental pass (global_route -end_incremental)
# takes the wires off nets that it reroutes beside the changed ones, FIXED
# or not: on run Z4's patch, the tree net that grew and one other. Their
# wires are saved when they are held and written back after that pass.
#
# Only the tree's nets are held, those that drive a clock buffer or
# inverter; leaf nets stay free. Holding every clock net (trial F, and a
# first form of this stage on run Z4's patch) left the detailed router at 9
# Metal2 violations in its fifth pass and in every pass after, each a leaf
# net's wire against a new net of the round at a new cell's pin. The router
# reads the database once a session, so a net freed in the database after a
# detailed route stays fixed for the next route of that session: freeing
# the nets that the violations named and routing again stood at 18
# violations.

namespace eval clock_wires {
  variable held {}
  variable rects {}
  variable saved {}
}

# The decoder's operations of a wire, each as a list
proc clock_wires::wire_ops {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] NULL] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] NULL] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 { lappend ops [list rect] }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 {
        set last [lindex $ops end]
        if {[lindex $last 0] ni {path junction}} {
          error "clock_wires: [$net getName] has a rule that follows no path"
        }
        lset ops end end [$decoder getRule]
      }
      12 { break }
      default { error "clock_wires: [$net getName] has wire operation $op, which is not handled" }
    }
  }
  return $ops
}

# Write a net's wire again with every path of the given type
proc clock_wires::set_type {net type} {
  variable rects
  set name [$net getName]
  set net_rects [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]
  encode $net [$net getWire] [wire_ops $net] $net_rects $type
}

# Encode a wire from its operations and RECT offsets
proc clock_wires::encode {net wire ops net_rects type} {
  set wanted [llength [lsearch -all -exact -index 0 $ops rect]]
  if {$wanted != [llength $net_rects]} {
    error "clock_wires: [$net getName] has $wanted RECT operations and [llength $net_rects] RECT entries in the DEF"
  }
  set k 0
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        lassign $values layer rule
        if {$rule ne "NULL"} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $values junction layer rule
        if {$rule ne "NULL"} {
          $encoder newPath $junction $type $rule
        } else {
          $encoder newPath $junction $type
        }
      }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia {*}$values }
      tech_via { $encoder addTechVia {*}$values }
      rect {
        $encoder addRect {*}[lindex $net_rects $k]
        incr k
      }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
    }
  }
  $encoder end
}

# Each net's RECT offsets from a DEF of the block, in the wire's order
proc clock_wires::read_rects {def_file names} {
  set want [dict create]
  foreach name $names {
    dict set want $name 1
  }
  set found [dict create]
  set stream [open $def_file]
  set in_nets 0
  set current ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set text [string trim $line]
    if {[string match "- *" $text]} {
      set current [string map {\\ {}} [lindex [split $text " "] 1]]
    }
    if {[dict exists $want $current]} {
      foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $text] {
        dict lappend found $current [list $x1 $y1 $x2 $y2]
      }
    }
  }
  close $stream
  if {!$in_nets} {
    error "clock_wires: $def_file has no NETS section"
  }
  return $found
}

# Retype the given nets' wires, with their RECT offsets read from a DEF of
# the block as it stands: the routes may have changed a held wire (the
# antenna repair's route added a RECT to one on run Z5)
proc clock_wires::set_types {block nets type} {
  variable rects
  set def_file [file tempfile def_path .def]
  close $def_file
  write_def $def_path
  set plain [read_rects $def_path [lmap net $nets {string map {\\ {}} [$net getName]}]]
  file delete $def_path
  # The DEF names drop the escapes; key the offsets by the database's names
  set rects [dict create]
  foreach net $nets {
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $plain $name]} {
      dict set rects [$net getName] [dict get $plain $name]
    }
  }
  foreach net $nets {
    set_type $net $type
  }
}

# Whether a net drives a buffer or an inverter
proc clock_wires::drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Hold the wire of every routed clock net that drives a buffer or inverter
proc clock_wires::hold {block} {
  variable held
  variable rects
  set held {}
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[drives_buffer $net]} {
      lappend held $net
    } else {
      incr leaves
    }
  }
  set_types $block $held FIXED
  variable saved
  set saved [dict create]
  foreach net $held {
    set name [$net getName]
    dict set saved $name [list [wire_ops $net] [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]]
  }
  puts "clock_wires: [llength $held] routed clock tree nets held FIXED, $leaves leaf nets free"
  return [llength $held]
}

# Write back the held wires that the global router took off
# global_route -end_incremental reroutes some nets beside the changed ones
# and takes their wires off, held or not: on run Z4's patch, clknet_3_0_0
# (the tree net that grew by 311 um) and one other held net. Each held net
# left without a wire gets its saved wire back, FIXED.
proc clock_wires::restore {block} {
  variable held
  variable saved
  set restored {}
  foreach net $held {
    if {[$net getWire] ne "NULL"} {
      continue
    }
    lassign [dict get $saved [$net getName]] ops net_rects
    encode $net [odb::dbWire_create $net] $ops $net_rects FIXED
    lappend restored [$net getName]
  }
  puts "clock_wires: [llength $restored] held nets had lost their wires and have them back: [join $restored { }]"
  return [llength $restored]
}

# Count a detailed route's violations and the held nets that they name
proc clock_wires::report_violations {report} {
  variable held
  if {![file exists $report]} {
    error "clock_wires: no violation report $report"
  }
  set names [dict create]
  set violations 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  close $stream
  set named [lmap net $held {
    if {![dict exists $names [string map {\\ {}} [$net getName]]]} continue
    $net getName
  }]
  puts "clock_wires: $violations violations, [llength $named] held nets named in them: [join $named { }]"
  return $violations
}

# Release the nets still held
proc clock_wires::release {block} {
  variable held
  set_types $block $held ROUTED
  puts "clock_wires: [llength $held] held clock nets released"
  set held {}
}
