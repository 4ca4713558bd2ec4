# ECO func repair on extracted parasitics
#
# Release 1.1's timing ECO stage, flow/noumea/eco.tcl, repairs func mode in
# two rounds that also re-aim the banks' clock stages under names of their
# round; run again on release 1.1's database, whose rounds already used
# those names, its second round stopped with DRT-0073 on a re-aimed stage.
# This round repairs func mode on the patched database as those rounds do,
# without the clock moves, and the stage's shift round follows it.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build [expr {[info exists ::env(NOUMEA_BUILD)] ? $::env(NOUMEA_BUILD) : "build/noumea"}]
set bank_views [expr {[info exists ::env(NOUMEA_BANK)] ? $::env(NOUMEA_BANK) : "build/model_bank/abstract"}]
set sdc [expr {[info exists ::env(NOUMEA_SDC)] ? $::env(NOUMEA_SDC) : "constraints/noumea.sdc"}]
set_thread_count 8

# Load the slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $bank_views/model_bank_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $sram_root/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $bank_views/model_bank_fast_1p32V_m40C.lib

# Take the patched database
# The stage runs two func rounds. The first repairs the routed patch, whose
# new nets it times on their extracted routes; the nets that its own repairs
# touch are timed on estimates until routed. On run R, with wire-load
# estimates (EST-0027), it reported +0.11 ns of setup, and its routed result
# read -0.34 ns at slow: 2x and 1x fanout buffers that its repair_design had
# put on nets of 0.11 pF, and a nand3_1 (the library's only size) driving
# seven loads with 1.26 ns of delay. The second round repairs the first
# round's routed result on its extracted routes, and may buffer.
set eco_input [expr {[info exists ::env(ECO_REPAIR_INPUT)] ? $::env(ECO_REPAIR_INPUT) : "eco_1"}]
set eco_output [expr {[info exists ::env(ECO_REPAIR_OUTPUT)] ? $::env(ECO_REPAIR_OUTPUT) : "eco_2"}]
set round [expr {[info exists ::env(ECO_REPAIR_ROUND)] ? $::env(ECO_REPAIR_ROUND) : "func"}]
if {$round ni {func func2 func3}} {
  error "eco: repair round $round is not func, func2 or func3"
}
set mode func
set ::env(SIGNOFF_MODE) func
puts "eco: $round repair of the patch from $build/$eco_input.odb"
read_db $build/$eco_input.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  [get_lib_cells */sg13g2_IOPad*]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Read the routed wires' parasitics, each corner its own
read_spef -corner slow $build/${eco_input}_slow.spef
read_spef -corner fast $build/${eco_input}_fast.spef

# Estimate each net that a repair changes from its placement
# Without a source of estimates the resizer times a changed net on a
# wire-load model (EST-0027), with no wire: run R's first round read
# +0.11 ns after its repairs, and -0.34 ns once they were routed.
# estimate_parasitics -placement ahead of read_spef stopped repair_design
# with EST-0104 (inconsistent parasitics state). Naming placement as the
# source keeps the routes' parasitics on every net that is not changed, and
# times a changed one on its Steiner tree with the layers' RC.
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each net's pins
# A resized cell keeps its place but not its pin shapes, so the master
# counts too.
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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Track the nets that the repairs change
global_route -start_incremental

# Note release 1.1's cells
# None of them may move. On a trial that legalized them freely, 16 of the 21
# that the repairs resized moved. The Tcl upsizing below leaves them alone,
# and a resize by the resizer is kept only where the new size fits at the
# cell's place (see the legalization).
set stream [open $build/start_instances.txt]
set start_cells [dict create]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict set start_cells [lindex [split $line " "] 0] 1
  }
}
close $stream
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend start_insts $inst
  }
}
puts "eco: [llength $start_insts] cells of release 1.1 are not resized"

# Upsize weak buffers on long routed wires
# repair_design reads no SPEF here (EST-0027, it falls back to wire load
# models), and it left 2x placement buffers on 0.6 to 0.9 pF of routed wire
# across the bank rows, where no repeater fits, with up to 1.9 ns of slew at
# slow. Every buffer or inverter below 16x whose output slew passes 1 ns at
# slow becomes its 16x size, which needs no new net.
# A release 1.1 buffer or inverter is not upsized but relieved: a new 16x
# buffer at its output takes its loads. The shift round upsizes any past
# 1 ns, which would move it, so these are taken from 0.8 ns.
set upsized 0
set weak_start {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind]} {
    continue
  }
  set output [expr {$kind eq "buf" ? "X" : "Y"}]
  if {[[$inst findITerm $output] getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/$output]
  if {$pin eq "NULL"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {[dict exists $start_cells [$inst getName]]} {
    if {$slew > 0.8} {
      lappend weak_start [$inst findITerm $output]
    }
  } elseif {$slew > 1.0} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
    incr upsized
  }
}
puts "eco: $upsized buffers and inverters upsized to 16x"

# Mend the electrical misses that the routes show
# repair_design times the nets on wire-load models here (EST-0027), so a
# net that the router took round a macro looks short to it. On the two-round
# ECO database an o21ai_1 drove 280 um that routed as a detour at 3.17 ns of
# slew, a tile macro's A_DOUT drove 76 fF against 64, and a wire buffer drove
# nine reset pins. Each net that the extracted routes still show over a limit
# is mended here: a buffer or inverter under 16x takes its 16x size, another
# driver gets a 16x buffer at its output pin, and a fanout over 8 hands its
# farther half to a new 8x buffer among them. Slew counts against 2.2 ns,
# below Liberty's 2.507 ns at slow, since the new routes differ.
proc parse_violators {file} {
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-+.0-9e]+\s+[-+.0-9e]+} $line -> pin]} {
      close $channel
      error "eco: cannot read violator line '$line'"
    }
    lappend pins $pin
  }
  close $channel
  return $pins
}
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc insert_net_buffer {block net loads master name location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  if {$loads eq ""} {
    set driver [net_driver_iterm $net]
    $driver disconnect
    $driver connect $branch
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
  } else {
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  lassign $location x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
proc mend_electrical {block build round} {
  global start_cells
  set report $build/eco_${round}_electrical.rpt
  set_max_transition 2.2 [current_design]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $report
  set fanout_report $build/eco_${round}_fanout.rpt
  report_check_types -max_fanout -violators -no_line_splits > $fanout_report
  set fanout_pins [parse_violators $fanout_report]
  set nets [dict create]
  foreach name [parse_violators $report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: violator $name is not a pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm* $iterm] || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set kind [expr {$name in $fanout_pins ? "fanout" : "load"}]
    if {![dict exists $nets [$net getName]] || $kind eq "fanout"} {
      dict set nets [$net getName] $kind
    }
  }
  set count 0
  dict for {name kind} $nets {
    set net [$block findNet $name]
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {$kind eq "fanout"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
      }
      set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
      set x 0
      set y 0
      foreach load $far {
        set x [expr {$x + [lindex $load 2] / double([llength $far])}]
        set y [expr {$y + [lindex $load 3] / double([llength $far])}]
      }
      insert_net_buffer $block $net [lmap load $far {lindex $load 0}] sg13g2_buf_8 eco${round}_fanout_$count [list $x $y]
      puts "eco: $name ($master) hands [llength $far] loads to a new 8x buffer"
    } elseif {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind] && ![dict exists $start_cells [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
      puts "eco: $name driver [$inst getName] upsized from $master to 16x"
    } elseif {[regexp {^sg13g2_(buf|inv)_16$} $master] && ![dict exists $start_cells [$inst getName]]} {
      set x 0
      set y 0
      set loads [expr {[llength [$net getITerms]] - 1}]
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lassign [$iterm getAvgXY] ok load_x load_y
          set x [expr {$x + $load_x / double($loads)}]
          set y [expr {$y + $load_y / double($loads)}]
        }
      }
      set location [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
      insert_net_buffer $block $net {} sg13g2_buf_16 eco${round}_repeat_$count $location
      puts "eco: $name driver [$inst getName] ($master) gets a 16x repeater half-way to its loads"
    } else {
      insert_net_buffer $block $net {} sg13g2_buf_16 eco${round}_drive_$count [list $driver_x $driver_y]
      puts "eco: $name driver [$inst getName] ($master) gets a 16x buffer at its output"
    }
    incr count
  }
  puts "eco: $count nets over an electrical limit mended"
}
set relieved 0
foreach driver $weak_start {
  lassign [$driver getAvgXY] ok x y
  insert_net_buffer $block [$driver getNet] {} sg13g2_buf_16 eco${round}_relieve_$relieved [list $x $y]
  puts "eco: [[$driver getInst] getName] of release 1.1 relieved by a 16x buffer at its output"
  incr relieved
}
mend_electrical $block $build $round

# Repair slew, capacitance and fanout
# repair_design warns that it reads no SPEF here (EST-0027), but it still
# buffered and split the long weak nets that the upsizing could not mend.
repair_design -slew_margin 10 -cap_margin 10

# Leave clk_res out of the setup repair
# The divided clk_res carries the slow corner's latency at fast, and the
# fast one's at slow, in a session with both corners. Its output ports then
# read +0.11 ns of setup here where slow alone reads +5.13 ns (trial T),
# and a third round (trial V) stopped on them with RSZ-0074 while it
# rebuffered res_data_out. Their paths are release 1.1's, which the ECO
# does not change, so the repair leaves them out, for setup as for hold
# below. This holds in this session only: the SDC is not changed.
if {$mode eq "func"} {
  set_false_path -setup -to [get_clocks {clk_res clk_res_pin}]
  set_false_path -setup -from [get_clocks {clk_res clk_res_pin}]
}

# Repair setup by sizing and pin swaps
# Buffer removal stays off, since it takes out hold delay cells.
# The nets that a repair touches are timed on placement estimates until they
# are routed again. On wire-load estimates (EST-0027), four pin swaps read
# 0.14 ns better than their routes gave on the release run. The 0.3 ns margin
# makes the repair go past that.
# The second round may also buffer, since it times the nets that it changes
# on placement estimates, and it aims at 0.5 ns: on the first round's routed
# result of run R (trial T), a second round at 0.3 ns ended at +0.26 ns once
# routed, short of release 1.1's +0.273 ns at slow. With both rounds as they
# stand (trial W), the second round's routed result read +0.38 ns at slow.
# On run Z5 it read +0.51 ns on its estimates and +0.24 ns at sign-off, so
# a third round, as the second, repairs the second one's extracted routes.
if {$round eq "func"} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
} else {
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
}

# Repair hold with the result link aside
# Both corners are loaded, so the divided clk_res would carry the slow
# latency at fast too. Its paths were repaired at fast alone before routing.
# The shift round mends scan_en, whose pin-to-SCE paths the first rounds do
# not see (scan_en is held low in func), and which the clock moves left
# 0.130 ns short at slow on the two-round ECO database.
if {$mode eq "func"} {
  set_false_path -hold -to [get_clocks {clk_res clk_res_pin}]
  set_false_path -hold -from [get_clocks {clk_res clk_res_pin}]
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# Keep each resized cell of release 1.1 at its place
# A resized release 1.1 cell keeps its new size where, at its old origin,
# it overlaps no other cell of its row; elsewhere it takes its old size
# back, so that no release 1.1 cell has to move.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set kept_sizes 0
set reverted 0
foreach inst $start_insts {
  set name [$inst getName]
  if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set overlap 0
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      set overlap 1
    }
  }
  if {$overlap} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
    incr reverted
  } else {
    incr kept_sizes
  }
}
puts "eco: $kept_sizes resized release 1.1 cells keep their size in place, $reverted take their old size back"
report_worst_slack -max
report_worst_slack -min

# Legalize only the new cells
# With every cell free, legalizing the 200 or so upsized buffers of a round
# of release 1.1 pushed clock leaf buffers of the tile logic 280 um from
# their registers. Here every release 1.1 cell is locked, and so is every
# new cell that the round left alone.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $start_cells $name] ||
      ([dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]))} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement -max_displacement {1000 700}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Reroute every net whose pins changed or moved
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to reroute"

# Route with the clock tree's wires held
# Run Z4's first round moved clock nets that it did not change, one of them
# a tree net that grew by 311 um, and its register skew at slow rose from
# 0.454 to 0.559 ns (see clock_wires.tcl). The wires of the tree's nets are
# held FIXED through the round's routes, and released before the database
# is written. The global router takes the wires off some of them, which
# are written back before the detailed route.
source flow/noumea_eco/clock_wires.tcl
clock_wires::hold $block
global_route -end_incremental
clock_wires::restore $block
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
clock_wires::report_violations $build/eco_drc.rpt
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  clock_wires::report_violations $build/eco_drc.rpt
}
check_antennas
clock_wires::release $block

# Fill the rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Save the repaired routes
write_db $build/$eco_output.odb
puts "eco: wrote $build/$eco_output.odb"
