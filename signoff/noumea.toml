include = "signoff/noumea.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/noumea/synth.v"
odb = "build/noumea/final.odb"
gds = "build/noumea/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/noumea.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/noumea.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noumea.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "model_bank"
lef = "build/model_bank/abstract/model_bank.lef"
gds = "build/model_bank/final.gds"
lib = { slow = "build/model_bank/abstract/model_bank_slow_1p08V_125C.lib", typical = "build/model_bank/abstract/model_bank_typ_1p20V_25C.lib", fast = "build/model_bank/abstract/model_bank_fast_1p32V_m40C.lib" }

# The drop is judged with every bank at its memory-test power, the SRAM's
# 14 mW and about 2 mW of the bank's logic, which is above its functional
# share, so the functional drop lies within the same figure. The core is fed
# from its eight supply pad pairs, at the point of the core ring facing each
# pad (TopMetal2 on the north and south sides, TopMetal1 on east and west).
# The points are written by make chip-ir-sources from the chip's DEF, and
# make chip-check-ir-sources fails where they and the layout disagree.
[power]
macro_mw.model_bank = 16.0
sources.VDD = [["TopMetal2", 2075.0, 347.44], ["TopMetal2", 3307.0, 347.44],
               ["TopMetal2", 535.0, 3519.5], ["TopMetal2", 3410.0, 3519.5],
               ["TopMetal1", 4008.92, 697.0], ["TopMetal1", 4008.92, 3237.0],
               ["TopMetal1", 347.08, 858.0], ["TopMetal1", 347.08, 3324.0]]
sources.VSS = [["TopMetal2", 2281.0, 361.44], ["TopMetal2", 3513.0, 361.44],
               ["TopMetal2", 946.0, 3505.5], ["TopMetal2", 3821.0, 3505.5],
               ["TopMetal1", 3994.92, 1430.0], ["TopMetal1", 3994.92, 3437.0],
               ["TopMetal1", 361.08, 1069.0], ["TopMetal1", 361.08, 3466.0]]

[[timing.macro_pin]]
name = ["u_pad_res_*.u_pad/pad", "u_pad_bist_*.u_pad/pad", "u_pad_alarm.u_pad/pad"]
reason = "the 10 pF board load is above the output pads' Liberty capacitance limit but inside their delay tables"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor.write_gray*", "u_core.u_sensor.read_gray*"]
reason = "Gray-coded pointers of the sensor FIFO between pix_clk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor.read_binary[5]", "u_core.u_sensor.write_binary[5]"]
reason = "top bits of the sensor FIFO pointers, which synthesis shares between the binary and Gray counts"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sensor.storage*"]
reason = "sensor FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.held_toggle"]
reason = "host packet toggle from host_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.held_packet*", "u_core.u_host.held_error"]
reason = "whole host packet held stable while its toggle crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clocks.command_hold*"]
modes = ["func", "bist"]
reason = "chip and command resets assert at once and release through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan every reset synchronizer is bypassed and rst_n drives the clears directly"

# The flow swaps every flop but the synchronizers' first stages and the
# falling-edge res_clk flop for a scan flop and stitches four chains by
# location. Each chain enters at a host_data
# pad and leaves through a test-mode mux ahead of a res_data pad.
[[inserted]]
hold = { scan_en = 0, "model_bank/scan_in" = 0 }
ports = ["host_data[0]", "host_data[1]", "host_data[2]", "host_data[3]", "res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]"]
stage = "layout"
reason = "scan chains are stitched after placement, with the banks' own chains as segments and test_mode selecting each chain's tail at its result pad; a bank's scan_in, tied low in the RTL, is read only while its scan_enable is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
