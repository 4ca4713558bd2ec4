# Bank ports on the abstract and flat

set view [expr {[info exists ::env(PORTS_VIEW)] ? $::env(PORTS_VIEW) : "table"}]
set folder [expr {[info exists ::env(PORTS_FOLDER)] ? $::env(PORTS_FOLDER) : "build/checks/abstract_vs_flat"}]
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set started [clock seconds]

# Port classes of model_bank
# Every bank port but clk and test_mode belongs to exactly one class. test_mode
# is held by case analysis in every mode, so it times no path.
set classes {
  write_data  input  {bank_wdata[*]}
  address     input  {bank_row[*]}
  enables     input  {bank_enable bank_write}
  bist        input  {bist_active bist_access bist_write bist_row[*] bist_data bist_check bist_clear}
  scan        input  {scan_in scan_enable}
  reset       input  {rst_n}
  read_data   output {bank_rdata[*]}
  bist_fail   output {bist_fail}
  scan_out    output {scan_out}
}
set class_names {}
set directions {}
foreach {class direction patterns} $classes {
  lappend class_names $class
  dict set directions $class $direction
}

# The abstract may be kinder than flat by this much, in ns
# Interpolation in the view's slew tables moves a check by a few
# picoseconds. Hold at the outputs is allowed more, because the view keeps
# one clock-to-output table, the late arrival that setup needs. The bank's
# flops have clock-to-Q arcs for either value of SCE and one without a
# condition, and the early arrival is up to 0.044 ns sooner at slow (0.023 ns
# at fast), as the abstract step reports; the 0.010 ns of interpolation
# comes on top. The flat side reads the bank's parasitics with their
# coupling capacitors grounded (scripts/ground_coupling.py), so the loads
# behind the bank's output buffers agree with the view's.
set tolerance 0.010
set output_hold_tolerance 0.055

# Compare the sessions' results
if {$view eq "table"} {
  set modes [expr {[info exists ::env(PORTS_MODES)] ? $::env(PORTS_MODES) : "func bist shift"}]
  set roles [expr {[info exists ::env(PORTS_CORNERS)] ? $::env(PORTS_CORNERS) : "slow fast"}]
  puts "abstract_vs_flat: modes $modes, corners $roles, from $folder"
  set failures 0
  set results {}
  foreach mode $modes {
    foreach role $roles {
      foreach side {abstract flat} {
        set file $folder/${side}_${mode}_$role.txt
        if {![file exists $file]} {
          puts "FAIL missing $file"
          incr failures
          continue
        }
        set stream [open $file]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream
        if {[lindex $lines end] ne "complete"} {
          puts "FAIL $file is incomplete, its session stopped early"
          incr failures
          continue
        }
        foreach line [lrange $lines 0 end-1] {
          if {[llength $line] != 5 || [lindex $line 0] ni $class_names || [lindex $line 1] ni {setup hold}} {
            puts "FAIL unparsed line in $file: $line"
            incr failures
            continue
          }
          lassign $line class check slack startpoint endpoint
          dict set results $mode $class $check $role $side [list $slack $startpoint $endpoint]
        }
      }
    }
  }
  if {$failures} {
    puts "abstract_vs_flat: $failures failures"
    exit 1
  }

  # Print one row for each mode and class
  # Each cell is the worst slack of the ten banks on the abstract, then flat.
  set header [format "%-6s %-11s" mode class]
  foreach role $roles {
    foreach check {setup hold} {
      append header [format " %17s" "$check $role"]
    }
  }
  puts $header
  set kinder {}
  foreach mode $modes {
    foreach class $class_names {
      set row [format "%-6s %-11s" $mode $class]
      foreach role $roles {
        foreach check {setup hold} {
          set cell {}
          foreach side {abstract flat} {
            if {[dict exists $results $mode $class $check $role $side]} {
              lappend cell [lindex [dict get $results $mode $class $check $role $side] 0]
            } else {
              lappend cell none
            }
          }
          lassign $cell abstract flat
          set text {}
          foreach value $cell {
            if {$value eq "none"} {
              lappend text -
            } else {
              lappend text [format %.3f $value]
            }
          }
          append row [format " %17s" [join $text /]]
          set allowed [expr {$check eq "hold" && [dict get $directions $class] eq "output" ? $output_hold_tolerance : $tolerance}]
          if {$abstract eq "none" && $flat eq "none"} continue
          if {$abstract eq "none" || $flat eq "none"} {
            lappend kinder "FAIL $mode $class $check $role: timed on one side only (abstract $abstract, flat $flat)"
          } elseif {$abstract - $flat > $allowed} {
            lassign [dict get $results $mode $class $check $role flat] slack startpoint endpoint
            lappend kinder [format "FAIL %s %s %s %s: abstract %.3f ns is %.3f ns kinder than flat %.3f ns (%s -> %s)" \
              $mode $class $check $role $abstract [expr {$abstract - $flat}] $flat $startpoint $endpoint]
          }
        }
      }
      puts $row
    }
  }
  foreach line $kinder {
    puts $line
  }
  set failures [llength $kinder]
  puts "abstract_vs_flat: $failures failures, tolerance $tolerance ns ($output_hold_tolerance ns for hold at the outputs)"
  exit [expr {$failures == 0 ? 0 : 1}]
}

# Time one view at one mode and corner
set role [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/noumea.sdc"}]
set bank_abstract [expr {[info exists ::env(PORTS_BANK_ABSTRACT)] ? $::env(PORTS_BANK_ABSTRACT) : "build/model_bank/abstract"}]
puts "abstract_vs_flat: $view, mode $mode, $role corner"
if {$view ni {abstract flat} || ![dict exists $corners $role]} {
  puts "FAIL unknown view '$view' or corner '$role'"
  exit 1
}
set corner [dict get $corners $role]
file mkdir $folder
set result_file $folder/${view}_${mode}_$role.txt
file delete $result_file

# Pick the netlists, parasitics and the bank's timing view
source scripts/parasitics.tcl
if {[info exists ::env(FLAT_CHIP_NETLIST)]} {
  set chip_netlist $::env(FLAT_CHIP_NETLIST)
  set chip_spef $::env(FLAT_CHIP_SPEF)
} else {
  lassign [level_parasitics noumea $corner] chip_netlist chip_spef
}
if {[info exists ::env(FLAT_BANK_NETLIST)]} {
  set bank_netlist $::env(FLAT_BANK_NETLIST)
  set bank_spef $::env(FLAT_BANK_SPEF)
} else {
  lassign [level_parasitics model_bank $corner] bank_netlist bank_spef
}
set bank_view $bank_abstract/model_bank_$corner.lib
set inputs [list $chip_netlist $chip_spef $sdc]
if {$view eq "flat"} {
  lappend inputs $bank_netlist $bank_spef
} else {
  lappend inputs $bank_view
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
puts "chip: $chip_netlist, $chip_spef"
puts [expr {$view eq "flat" ? "bank: $bank_netlist, $bank_spef" : "bank: $bank_view"}]

# Read the corner's views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $role].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib
if {$view eq "flat"} {
  read_verilog $bank_netlist
} else {
  read_liberty $bank_view
}
read_verilog $chip_netlist
link_design noumea

# Annotate the chip, and each bank at its instance path when flat
read_spef $chip_spef
set banks [get_cells -quiet -filter "ref_name==model_bank" *]
if {[llength $banks] != 10} {
  puts "FAIL [llength $banks] model_bank instances, the chip has ten"
  exit 1
}
if {$view eq "flat"} {
  set bank_grounded [grounded_block_spef $bank_spef $folder/bank_grounded_${mode}_$role.spef]
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_grounded
  }
  file delete $bank_grounded
}

# Check that no driver is partly annotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  puts "FAIL no annotation summary from the timer"
  exit 1
}
puts "annotation: $unannotated drivers unannotated, $partial partially"
if {$partial > 0} {
  puts "FAIL $partial drivers are partially annotated"
  exit 1
}

# Time the mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report each bank's clock pin
# Flat, the pin's arrival is read at the bank's first clock buffer, and the
# spread of its registers' clock arrivals shows the tree inside the bank.
set registers {}
if {$view eq "flat"} {
  foreach pin [all_registers -clock_pins] {
    regexp {^([^/]+)/} [get_full_name $pin] -> owner
    dict lappend registers $owner $pin
  }
}
foreach bank $banks {
  set name [get_full_name $bank]
  if {$view eq "flat"} {
    set pin [lindex [get_pins -quiet -of_objects [get_nets $name/clk] -filter "direction==input"] 0]
  } else {
    set pin [get_pins $name/clk]
  }
  if {$pin eq ""} {
    puts "FAIL no clock pin found for $name"
    exit 1
  }
  set arrival [get_property $pin arrival_max_rise]
  set line [format "  %s clk: arrival %.3f ns, slew %.3f ns at %s" $name $arrival [get_property $pin slew_max] [get_full_name $pin]]
  if {$view eq "flat"} {
    if {![dict exists $registers $name]} {
      puts "FAIL no register clock pins inside $name"
      exit 1
    }
    set latest 0.0
    set earliest 1e9
    foreach register [dict get $registers $name] {
      set time [get_property $register arrival_max_rise]
      set latest [expr {max($latest, $time)}]
      set earliest [expr {min($earliest, $time)}]
    }
    append line [format ", registers +%.3f to +%.3f ns" [expr {$earliest - $arrival}] [expr {$latest - $arrival}]]
  }
  puts $line
}

# Find the worst path of each class for setup and hold
# Input classes end on the abstract's check arcs at the pins, or pass the
# pins flat to the bank's input registers. Output classes pass the pins in
# both views.
set stream [open $result_file w]
foreach {class direction patterns} $classes {
  set pins {}
  foreach bank $banks {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $bank]/$pattern]
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL no pins of class $class"
    exit 1
  }
  set where [expr {$direction eq "input" && $view eq "abstract" ? "-to" : "-through"}]
  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths $where $pins -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts [format "  %-10s %-5s none" $class $check]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [get_property $worst slack]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts [format "  %-10s %-5s %8.3f ns %s -> %s" $class $check $slack $startpoint $endpoint]
    puts $stream [list $class $check [format %.4f $slack] $startpoint $endpoint]
  }
}
puts $stream complete
close $stream
puts "abstract_vs_flat: wrote $result_file in [expr {[clock seconds] - $started}] s"
