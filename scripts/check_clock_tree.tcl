# Clock tree check

set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "model_bank"}]
set role [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$level.sdc"}]
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set failures 0
puts "check_clock_tree: $level, mode $mode, $role corner"
if {![dict exists $corners $role] || $level ni {model_bank noumea}} {
  puts "FAIL unknown level '$level' or corner '$role'"
  exit 1
}
set corner [dict get $corners $role]

# Pick the netlist, parasitics and the bank's timing view
# CLOCK_NETLIST, CLOCK_SPEF and CLOCK_BANK_ABSTRACT name other views of a
# level, such as a copy of its final views.
source scripts/parasitics.tcl
if {[info exists ::env(CLOCK_NETLIST)]} {
  set netlist $::env(CLOCK_NETLIST)
  set spef $::env(CLOCK_SPEF)
} else {
  lassign [level_parasitics $level $corner] netlist spef
}
set bank_abstract [expr {[info exists ::env(CLOCK_BANK_ABSTRACT)] ? $::env(CLOCK_BANK_ABSTRACT) : "build/model_bank/abstract"}]
set views [list $netlist $spef $sdc]
if {$level eq "noumea"} {
  lappend views $bank_abstract/model_bank_$corner.lib
}
foreach file $views {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
puts "netlist $netlist, parasitics $spef, constraints $sdc"
if {$level eq "noumea"} {
  puts "bank timing view $bank_abstract/model_bank_$corner.lib"
}

# Read the corner's views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]
# Read the standard cells from the flow platform's Liberty, the revision that
# sign-off and the flow's repairs time with. The kit's own copy is a later
# revision whose gates are 2 to 3% slower, and would judge another library.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
if {$level eq "model_bank"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib
} else {
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $role].lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
  read_liberty $bank_abstract/model_bank_$corner.lib
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Find the SDC's clock-path slew limits
# The timer does not hold clock pins to set_max_transition -clock_path, so
# the limit is read back from the constraints as written.
set written [file tempfile sdc_file .sdc]
close $written
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set clock_path_limit {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_max_transition\s+(?:-rise\s+|-fall\s+)?-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      if {![dict exists $clock_path_limit $clock] || $value < [dict get $clock_path_limit $clock]} {
        dict set clock_path_limit $clock $value
      }
    }
  } elseif {[string match "*set_max_transition*-clock_path*" $line]} {
    puts "FAIL unparsed clock-path limit: $line"
    incr failures
  }
}
close $stream
file delete $sdc_file
if {[dict size $clock_path_limit] == 0} {
  puts "SDC sets no clock-path slew limit, so only Liberty's limits apply"
}

# Set the skew budgets
# Register skew and the spread of the banks' clock pins, in ns.
set budgets {
  noumea {clk_core {0.5 0.25}}
  model_bank {clk_core {0.1 {}}}
}

# Write every tree pin to a report beside the figures
file mkdir build/checks
set report_file build/checks/clock_tree_[file rootname [file tail $sdc]]_${mode}_$role.rpt
set report [open $report_file w]
puts $report "pin clock slew_ns"

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  puts "FAIL the SDC defines no clock in mode $mode"
  exit 1
}
foreach clock $clocks {
  set name [get_name $clock]

  # Walk the tree from the clock's sources through every cell that passes it
  # Each pin keeps the sense of its path from the source (0 when the source's
  # rising edge reaches it as a rise), so that an inverted branch is measured
  # from the source's falling edge.
  set tree {}
  set nets {}
  set sense {}
  set queue [get_property $clock sources]
  foreach source $queue {
    dict set sense [get_full_name $source] 0
  }
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver_sense [dict get $sense [get_full_name $driver]]
    set driven [get_nets -quiet -of_objects $driver]
    if {$driven eq "" || $driven eq "NULL"} {
      set driven [get_nets -quiet [get_full_name $driver]]
    }
    foreach net $driven {
      if {[dict exists $nets [get_full_name $net]]} continue
      dict set nets [get_full_name $net] $net
      foreach pin [get_pins -quiet -of_objects $net] {
        if {$name ni [lmap on [get_property $pin clocks] {get_name $on}]} continue
        dict set tree [get_full_name $pin] $pin
        if {[get_property $pin direction] ne "input"} continue
        dict set sense [get_full_name $pin] $driver_sense
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
          if {$name in [lmap on [get_property $output clocks] {get_name $on}] && ![dict exists $tree [get_full_name $output]]} {
            set unateness [lsort -unique [lmap edge [get_timing_edges -from $pin -to $output] {get_property $edge sense}]]
            if {$unateness eq "positive_unate"} {
              dict set sense [get_full_name $output] $driver_sense
            } elseif {$unateness eq "negative_unate"} {
              dict set sense [get_full_name $output] [expr {1 - $driver_sense}]
            } else {
              puts "FAIL clock $name passes [get_full_name $pin] to [get_full_name $output] with sense '$unateness'"
              incr failures
              continue
            }
            dict set tree [get_full_name $output] $output
            lappend queue $output
          }
        }
      }
    }
  }

  # Measure insertion delay and skew at the register and macro clock pins
  # Macros are kept apart, because the bank's SRAM is clocked early on purpose.
  # Every register and macro here is clocked by the rise at its pin.
  set edges [lmap edge [lrange [$clock waveform] 0 1] {expr {$edge * 1e9}}]
  set sinks 0
  set earliest ""
  set latest ""
  set macro_pins {}
  set apart {}
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach {pin_name pin} $tree {
    set slew [get_property $pin slew_max]
    puts $report [format "%s %s %.4f" $pin_name $name $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    if {[dict exists $clock_path_limit $name] && $slew > [dict get $clock_path_limit $name]} {
      if {$over < 20} {
        puts [format "FAIL %s slew %.3f ns over the SDC's clock-path limit %.3f ns" $pin_name $slew [dict get $clock_path_limit $name]]
      }
      incr over
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      set arrival [expr {[get_property $pin arrival_max_rise] - [lindex $edges [dict get $sense $pin_name]]}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(RM_IHPSG13_|model_bank$)} $cell]} {
        lappend macro_pins [format "%s %.3f" $pin_name $arrival]
        continue
      }
      # Keep the lockup latches and the res_clk flop out of the skew
      # The latches time only scan shift, and the res_clk flop is clocked
      # on purpose apart from the rest (design review R2).
      if {[string match scan_lockup_* $pin_name] || [string match *res_clk_out* $pin_name]} {
        lappend apart [format "%s %.3f" $pin_name $arrival]
        continue
      }
      incr sinks
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $pin_name]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin_name]
      }
    }
  }

  # Hold each tree net to the timer's limits, which are Liberty's here
  set liberty_over 0
  foreach {net_name net} $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -net $net
    set text [sta::redirect_string_end]
    set parsed 0
    foreach {-> pin limit slew} [regexp -all -line -inline {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
      incr parsed
      # Leave the forwarded clock's pad pin to sign-off
      # It faces the 10 pF board load, above the pad's Liberty limit by
      # design (design review R14), and sign-off holds it to the pad's
      # delay tables instead.
      if {[string match *.u_pad/pad $pin]} {
        puts "note: $pin faces the board, slew $slew ns, judged by sign-off against the pad's tables"
        continue
      }
      if {$liberty_over < 20} {
        puts "FAIL $pin slew $slew ns over the limit $limit ns"
      }
      incr liberty_over
    }
    if {[string match "*VIOLATED*" $text] && $parsed == 0} {
      puts "FAIL unparsed slew report on $net_name: $text"
      incr liberty_over
    }
  }
  if {$over + $liberty_over > 40} {
    puts "FAIL clock $name: $over pins over the SDC's limit and $liberty_over over Liberty's, the first 20 of each listed"
  }
  incr failures [expr {$over + $liberty_over}]

  # Report the clock
  # A forwarded clock, defined on its output port, has no registers.
  if {$sinks == 0} {
    set forwarded [expr {[llength [get_property $clock sources]] > 0}]
    foreach source [get_property $clock sources] {
      if {[get_property $source direction] ne "output"} {
        set forwarded 0
      }
    }
    if {$forwarded} {
      puts "clock $name: forwarded at its output port, no registers"
    } else {
      puts "FAIL clock $name reaches no register"
      incr failures
    }
    continue
  }
  puts [format "clock %s: %d tree pins on %d nets, %d register clock pins, %d macro clock pins" $name \
    [dict size $tree] [dict size $nets] $sinks [llength $macro_pins]]
  puts [format "  register insertion delay %.3f to %.3f ns (%s to %s)" [lindex $earliest 0] [lindex $latest 0] \
    [lindex $earliest 1] [lindex $latest 1]]
  puts [format "  register skew %.3f ns" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  if {[llength $apart]} {
    set apart [lsort -real -index 1 $apart]
    puts [format "  %d lockup latches and res_clk flops apart, %.3f to %.3f ns" [llength $apart] \
      [lindex $apart 0 1] [lindex $apart end 1]]
  }
  foreach entry [lsort -real -index 1 $macro_pins] {
    puts [format "  macro %s insertion delay %.3f ns" {*}$entry]
  }

  # Judge the clock against the plan's budget
  # The core clock's registers and the banks' clock pins each keep within a
  # spread of their own at every corner (Noumea-TBE plan, Clock tree).
  if {[dict exists $budgets $level $name]} {
    lassign [dict get $budgets $level $name] register_limit bank_limit
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$skew <= $register_limit ? "pass" : "FAIL"}]
    puts [format "%s clock %s register skew %.3f ns (at most %.3f)" $verdict $name $skew $register_limit]
    incr failures [expr {$verdict eq "FAIL"}]
    set bank_arrivals [lmap entry $macro_pins {
      expr {[string match *u_bank* [lindex $entry 0]] ? [lindex $entry 1] : [continue]}
    }]
    if {$bank_limit ne "" && [llength $bank_arrivals] != 10} {
      puts "FAIL clock $name reaches [llength $bank_arrivals] bank clock pins, not 10"
      incr failures
    } elseif {$bank_limit ne ""} {
      set bank_arrivals [lsort -real $bank_arrivals]
      set spread [expr {[lindex $bank_arrivals end] - [lindex $bank_arrivals 0]}]
      set verdict [expr {$spread <= $bank_limit ? "pass" : "FAIL"}]
      puts [format "%s clock %s bank clock pins %.3f to %.3f ns, spread %.3f ns (at most %.3f)" $verdict $name \
        [lindex $bank_arrivals 0] [lindex $bank_arrivals end] $spread $bank_limit]
      incr failures [expr {$verdict eq "FAIL"}]
    }
  }
  set limit_text [expr {[dict exists $clock_path_limit $name] ? [format "SDC %.3f ns" [dict get $clock_path_limit $name]] : "no SDC limit"}]
  puts [format "  worst slew %.3f ns at %s (%s), %d pins over a limit" $worst_slew $worst_pin $limit_text \
    [expr {$over + $liberty_over}]]
}
close $report
puts "every tree pin's slew: $report_file"
puts "check_clock_tree: $failures failures"
exit [expr {$failures == 0 ? 0 : 1}]
