# Flat timing of the chip and its banks

set role [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/noumea.sdc"}]
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set started [clock seconds]
puts "flat_timing: mode $mode, $role corner"
if {![dict exists $corners $role]} {
  puts "FAIL unknown corner '$role'"
  exit 1
}
set corner [dict get $corners $role]

# Pick both levels' netlists and parasitics
# FLAT_CHIP_* and FLAT_BANK_* name other views of a level, such as a copy of
# its final views or the cut SPEF of the test.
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
foreach file [list $chip_netlist $chip_spef $bank_netlist $bank_spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
puts "chip: $chip_netlist, $chip_spef"
puts "bank: $bank_netlist, $bank_spef"
puts "constraints: $sdc"

# Read the corner's views
# The bank is linked as its netlist, so no timing view of it is read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]
# Read the standard cells from the flow platform's Liberty, the revision that
# sign-off and the flow's repairs time with. The kit's own copy is a later
# revision whose gates are 2 to 3% slower, and would judge another library.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $role].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib
read_verilog $bank_netlist
read_verilog $chip_netlist
link_design noumea

# Allow black boxes only for the pad ring's physical cells
set failures 0
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
set physical {}
foreach reference [dict keys $references] {
  if {$reference eq "model_bank" || [llength [get_lib_cells -quiet */$reference]]} continue
  if {[regexp {^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$} $reference]} {
    lappend physical $reference
  } else {
    puts "FAIL $reference has no timing view"
    incr failures
  }
}
puts "linked [dict size $references] cell types, [llength $physical] physical-only: [lsort $physical]"

# Annotate the chip, then each bank at its instance path
read_spef $chip_spef
set banks [get_cells -quiet -filter "ref_name==model_bank" *]
if {[llength $banks] != 10} {
  puts "FAIL [llength $banks] model_bank instances, the chip has ten"
  exit 1
}
set bank_grounded [grounded_block_spef $bank_spef build/checks/flat_spef/flat_timing_[file rootname [file tail $sdc]]_${mode}_$role.spef]
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_grounded
}
file delete $bank_grounded
puts "read the bank's parasitics at [llength $banks] instances"

# Check that every driven net carries parasitics
# Clock-tree load cells drive no net, and the nets from the ports to the
# pads are not extracted, so only those two kinds may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
set pad_nets 0
set missing 0
set summary ""
foreach line [split $annotation "\n"] {
  set line [string map {"\\\[" "\[" "\\\]" "\]"} [string trim $line]]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    append summary "$line "
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    if {$partial ne "" && $count > 0} {
      puts "FAIL $count drivers are partially annotated"
      incr failures
    }
    continue
  }
  if {$section eq "partial"} {
    if {[incr missing] <= 20} {
      puts "FAIL partially annotated: $line"
    }
    continue
  }
  if {$section eq "" || [regexp {^[\w\[\]\.$/]+$} $line] == 0} {
    puts "FAIL unparsed annotation line: $line"
    incr failures
    continue
  }
  if {[get_ports -quiet $line] ne ""} {
    set net [get_nets -quiet $line]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $line]]
  }
  if {$net eq "" || $net eq "NULL"} {
    incr floating
    continue
  }
  set outside_pad 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_name $pin] ne "pad"} {
      set outside_pad 1
    }
  }
  if {$outside_pad} {
    if {[incr missing] <= 20} {
      puts "FAIL $line drives net [get_full_name $net] without parasitics"
    }
    incr failures
  } else {
    incr pad_nets
  }
}
if {$summary eq ""} {
  puts "FAIL no annotation summary from the timer"
  incr failures
}
if {$missing > 20} {
  puts "FAIL $missing drivers or loads without parasitics, the first 20 listed"
}
puts "annotation: ${summary}($floating drive no net, $pad_nets are port-to-pad nets)"

# Time the mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst path of each group for setup and hold
# Recovery and removal count with setup and hold.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}
file mkdir build/checks
set report_file build/checks/flat_timing_[file rootname [file tail $sdc]]_${mode}_$role.rpt
file delete $report_file
foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FAIL no $check path is timed"
    incr failures
    continue
  }

  # Read the worst ends out before the next search frees them
  set slack ""
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    puts [format "  %s %8.3f ns %s -> %s (%s to %s)" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    if {$slack eq "" || [get_property $end slack] < $slack} {
      set slack [get_property $end slack]
      set worst_endpoint $endpoint
    }
  }

  # Sum the failing endpoints
  set total 0.0
  set violators [find_timing_paths -path_delay $min_max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
  foreach end $violators {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "%s slack %.3f ns at %s, TNS %.3f ns over %d endpoints (%s %s)" $check $slack [get_full_name $worst_endpoint] \
    $total [llength $violators] $mode $role]
  if {$slack < 0.0} {
    puts "FAIL negative $check slack"
    report_checks -path_delay $min_max -to $worst_endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay $min_max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 3 >> $report_file
    incr failures
  }
}
if {[file exists $report_file]} {
  puts "failing endpoints: $report_file"
}
puts "flat_timing: $failures failures in [expr {[clock seconds] - $started}] s"
exit [expr {$failures == 0 ? 0 : 1}]
