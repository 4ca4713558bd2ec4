# Chip timing ECO on extracted parasitics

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

# Take the round's database
# The first round starts from the routed database, and the second from the
# first's, once that is extracted again. Clock moves happen in the first
# round only.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [dict get {1 route 2 eco_1 3 eco_2} $round]
set eco_output [dict get {1 eco_1 2 eco_2 3 eco} $round]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ne [dict get {1 func 2 func 3 shift} $round]} {
  error "eco: round $round runs in [dict get {1 func 2 func 3 shift} $round] mode, not $mode"
}
puts "eco: round $round in $mode mode from $build/$eco_input.odb"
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

# Drive slow clock pins from a buffer of their own
# The tree's wire repair left the macros' clock as a chain of 16x buffers,
# each driving two banks over about 1 mm, and bank 8's pin saw 1.0 ns of slew
# at fast on the release run, where the bank's view allows 0.8 ns. It also
# hung single registers on trunk nets 0.8 mm from their driver, and those
# pins reached 185 ps at typical against the 150 ps that every clock pin may
# have. A bank whose clock slew passes 0.3 ns at slow gets a 16x buffer at its
# pin. A register or tile macro past 0.16 ns at slow gets a 4x buffer at its
# pin, since one at 0.177 ns reached 150.3 ps at typical once rerouted. Both func rounds
# look, since rerouting moves the slews: on the revised floorplan a register
# under the limit in the first round ended at 150.3 ps at typical. The shift
# round adds none, because no later round repairs func hold. The tree's leaves
# are not balanced here. Lifting leaves on the extracted delays made the skew
# worse on the release run, and a moved net is timed without parasitics for
# the rest of the round, which hid bank 8's slow pin from this step.
proc buffer_clock_pin {block clock_pin master} {
  set inst [$clock_pin getInst]
  set name [string map {. _ / _ \\ {} [ _ ] _ $ _} [$inst getName]]_[[$clock_pin getMTerm] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_pin_$name]
  set branch [odb::dbNet_create $block clknet_pin_$name]
  $branch setSigType CLOCK
  set trunk [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $branch
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $branch
  lassign [$clock_pin getAvgXY] ok x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
set pin_buffers 0
foreach inst [expr {$mode eq "func" ? [$block getInsts] : {}}] {
  set master [[$inst getMaster] getName]
  if {$master eq "model_bank"} {
    set pins {clk}
    set limit 0.3
    set buffer_master sg13g2_buf_16
  } elseif {[string match RM_IHPSG13_* $master]} {
    set pins {A_CLK B_CLK}
    set limit 0.16
    set buffer_master sg13g2_buf_4
  } elseif {[regexp {^sg13g2_(sdf|df)} $master]} {
    set pins {CLK}
    set limit 0.16
    set buffer_master sg13g2_buf_4
  } else {
    continue
  }
  foreach pin_name $pins {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ||
        [string match clknet_pin_* [[$clock_pin getNet] getName]]} {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/$pin_name] slew_max]
    if {$slew <= $limit} {
      continue
    }
    buffer_clock_pin $block $clock_pin $buffer_master
    puts [format "eco: %s/%s clock pin at %.3f ns of slew gets a %s of its own" [$inst getName] $pin_name \
      $slew $buffer_master]
    incr pin_buffers
  }
}
puts "eco: $pin_buffers clock pins buffered"

# Bring the banks' clock pins to their aim on the extracted wires
# The banks' lines run up to 2.4 mm through the channels, and each global
# route put them on other layers: between the clock-tree stage's balance and
# the routing stage's global routes the pins moved by up to 0.4 ns. Each
# func round sets the stages ahead of every bank's buffer again, aimed at
# the registers' median less 0.64 ns at slow (plan, Clock tree). The lines
# and the rest of the structure stay as routed; the new stages are
# legalized and routed with the round's other edits.
if {$mode eq "func"} {
  source flow/noumea/clock_structure.tcl
  set clock_structure::eco 1
  set clock_structure::stage_tag eco${round}_
  clock_structure::find $block
  set median [clock_taps::measure $block extracted]
  clock_structure::balance $block $clock_structure::banks clock_structure::bank_arrival [expr {$median - 0.64}] 1
}

# Remove buffers that drive nothing
# Moving the lockup latches onto other leaves of the tree leaves a repair
# buffer with no load now and then (two 16x buffers on the frozen RTL),
# and no extraction annotates its empty output net.
set dead 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr dead
  }
}
puts "eco: $dead buffers without a load removed"

# Take the res_clk flop's clock one stage up the tree
# In shift mode the falling-edge res_clk flop launches half-way through the
# 40 ns scan period, and with its pad's 5 ns into the 10 pF board load the
# leaf buffer's 0.6 ns broke the 10 ns output budget by 0.5 ns at slow. Its
# clock inverter moves onto the leaf buffer's input net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
if {$round == 1} {
  set res_flop [$block findInst {u_core.u_clocks.res_clk_out$_DFF_NN0_}]
  set res_inverter [net_driver [[$res_flop findITerm CLK] getNet]]
  set res_leaf [net_driver [[$res_inverter findITerm A] getNet]]
  if {![string match sg13g2_inv_* [[$res_inverter getMaster] getName]] ||
      ![string match sg13g2_buf_* [[$res_leaf getMaster] getName]]} {
    error "eco: res_clk flop clock is not an inverter behind a tree buffer"
  }
  set res_parent [[$res_leaf findITerm A] getNet]
  [$res_inverter findITerm A] disconnect
  [$res_inverter findITerm A] connect $res_parent
  puts "eco: res_clk flop clock moved from [[[$res_leaf findITerm X] getNet] getName] to [$res_parent getName]"
}

# Upsize weak buffers on long routed wires
# repair_design reads no SPEF here (EST-0027, it falls back to wire load
# models), and it left 2x placement buffers on 0.6 to 0.9 pF of routed wire
# across the bank rows, where no repeater fits, with up to 1.9 ns of slew at
# slow. Every buffer or inverter below 16x whose output slew passes 1 ns at
# slow becomes its 16x size, which needs no new net.
set upsized 0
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
  if {$pin ne "NULL" && [get_property $pin slew_max] > 1.0} {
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
    } elseif {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
      puts "eco: $name driver [$inst getName] upsized from $master to 16x"
    } elseif {[regexp {^sg13g2_(buf|inv)_16$} $master]} {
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
mend_electrical $block $build $round

# Repair slew, capacitance and fanout
# repair_design warns that it reads no SPEF here (EST-0027), but it still
# buffered and split the long weak nets that the upsizing could not mend.
repair_design -slew_margin 10 -cap_margin 10

# Buffer the weak drivers on the worst setup paths
# Sizing cannot mend a gate that is already the kit's largest of its kind.
# On the release 1.2 layout the bank read path into u_update crossed 800 um
# of wire into a nand2_2, which drove 530 um to a nor3_2: 1.13 ns and
# 0.79 ns, with 0.82 and 0.64 ns of output slew at slow. On every path to an
# endpoint under 0.6 ns of setup slack (twice the repair's margin), a logic
# gate whose output slew passes 0.4 ns at slow hands its net to a buffer
# beside it (8x, 16x where the slew passes 0.8 ns), and a buffer or inverter
# under 16x there takes its 16x size. Both func rounds look, each on its own
# extracted routes.
proc buffer_weak_drivers {block round} {
  set seen [dict create]
  set added 0
  set upsized 0
  set ends [find_timing_paths -path_delay max -slack_max 0.6 -group_path_count 1000 -endpoint_path_count 1]
  set found {}
  foreach path $ends {
    lappend found [get_property $path slack] [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  }
  foreach {slack pins} $found {
    foreach name $pins {
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![string match *dbITerm* $iterm] || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set net [$iterm getNet]
      if {[$master isBlock] || [$master isPad] || ![string match sg13g2_* $master_name] ||
          [string match *_16 $master_name] || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
          [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= 0.4} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master_name -> kind]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
        puts [format "eco: %s (%s, %.3f ns of slew, path slack %.3f ns) upsized to 16x" $name $master_name $slew $slack]
        incr upsized
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dly|sdf|df|dl|tie|fill|antenna|decap|lgcp|slgcp)} $master_name]} {
        continue
      }
      set buffer_master [expr {$slew > 0.8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      lassign [$iterm getAvgXY] ok x y
      insert_net_buffer $block $net {} $buffer_master eco${round}_weak_$added [list $x $y]
      puts [format "eco: %s (%s, %.3f ns of slew, path slack %.3f ns) drives its net through a new %s" \
        $name $master_name $slew $slack $buffer_master]
      incr added
    }
  }
  puts "eco: [llength [dict keys $seen]] pins on [expr {[llength $found] / 2}] paths under 0.6 ns read, $added weak drivers buffered, $upsized buffers upsized"
}
if {$mode eq "func"} {
  buffer_weak_drivers $block $round
}

# Repair setup by sizing and pin swaps
# Buffer removal stays off, since it takes out hold delay cells.
# The nets that a repair touches are timed on wire-load estimates until they
# are routed again (EST-0027), which read four pin swaps 0.14 ns better than
# their routes gave on the release run. The 0.3 ns margin makes the repair go
# past that.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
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
# Legalize only the new and resized cells
# With every cell free, legalizing the 200 or so upsized buffers of a round
# pushed clock leaf buffers of the tile logic 280 um from their registers,
# and 25 clock pins reached 258 ps at typical. Cells that the round left
# alone are locked while it runs. Should that fail, the cells are freed
# again and legalized together.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
if {[catch {detailed_placement -max_displacement {1000 700}} message]} {
  puts "eco: legalization around locked cells failed ($message), legalizing every cell"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement -max_displacement {1000 700}
}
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
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

# Fill the rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Save the repaired routes
write_db $build/$eco_output.odb
puts "eco: wrote $build/$eco_output.odb"
