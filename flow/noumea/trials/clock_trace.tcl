# Clock path trace on the chip's final layout
# Not part of the flow: a reading aid for the clock tree. Prints every pin
# on the clock path from the clk pad to each pin named in TRACE_PINS, with
# the latest rise arrival and slew at slow in func mode, on sign-off's
# extraction where it is of the current final database (else final.spef).
# Run from the checkout:
#   TRACE_PINS="u_core.u_bank7/clk ..." sta -no_init -exit flow/noumea/trials/clock_trace.tcl
source scripts/parasitics.tcl
set corner slow_1p08V_125C
lassign [level_parasitics noumea $corner] netlist spef
puts "clock_trace: netlist $netlist, parasitics $spef"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty build/model_bank/abstract/model_bank_$corner.lib
read_verilog $netlist
link_design noumea
set ::clock_tree_built 1
read_sdc constraints/noumea.sdc
set_propagated_clock [all_clocks]
read_spef $spef
# Arrivals are read only once the timing is up to date
report_worst_slack -max

foreach pin_name $::env(TRACE_PINS) {
  set pin [get_pins $pin_name]
  set lines {}
  for {set step 0} {$step < 40} {incr step} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend lines [format "  %-64s %-22s arrival %.3f slew %.3f" [get_full_name $pin] $cell \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    lappend lines [format "  %-64s %-22s arrival %.3f" [get_full_name $driver] [get_property $inst ref_name] \
      [get_property $driver arrival_max_rise]]
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A A1 CLK GATE_N pad}} {
        set next $input
        break
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  puts "clock_trace: $pin_name"
  foreach line [lreverse $lines] {
    puts $line
  }
}
