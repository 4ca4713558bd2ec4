Sign-off excerpts of noumea_full and model_bank_full
====================================================

Chip run ``build/signoff/noumea_full`` (PASS), bank run ``build/signoff/model_bank_full`` (PASS), bank memory-test IR from ``build/model_bank/logs/ir.log``. Made by ``make report-excerpts``.

Timing
------

WNS is sign-off's figure for the mode and corner. Failing endpoints and TNS add up its failing items of that
kind (setup with output setup and recovery, hold with output hold and removal). Start and end are those of
the worst path in the tool's report.

=====  =======  =====  ========  ========  =======  ===========================================  ==============================================
mode   corner   check  WNS (ns)  TNS (ns)  failing  start                                        end
=====  =======  =====  ========  ========  =======  ===========================================  ==============================================
func   slow     setup  0.593     0.000     0        u_core.u_bank8                               u_core.u_update.above_threshold[3]$_DFFE_PN0P_
func   slow     hold   0.418     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
func   typical  setup  2.662     0.000     0        scan_lockup_4                                u_core.u_bank8
func   typical  hold   0.239     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
func   fast     setup  3.520     0.000     0        scan_lockup_4                                u_core.u_bank8
func   fast     hold   0.129     0.000     0        u_core.u_region.read_address[11]$_DFF_PN0_   u_core.u_region.u_tile0.u_macro
bist   slow     setup  0.593     0.000     0        u_core.u_bank8                               u_core.u_update.above_threshold[3]$_DFFE_PN0P_
bist   slow     hold   0.418     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
bist   typical  setup  2.662     0.000     0        scan_lockup_4                                u_core.u_bank8
bist   typical  hold   0.239     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
bist   fast     setup  3.520     0.000     0        scan_lockup_4                                u_core.u_bank8
bist   fast     hold   0.129     0.000     0        u_core.u_region.read_address[11]$_DFF_PN0_   u_core.u_region.u_tile0.u_macro
shift  slow     setup  0.029     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_        res_clk
shift  slow     hold   0.227     0.000     0        host_data[0]                                 u_core.u_host.nibble_count[1]$_DFFE_PN0P_
shift  typical  setup  3.650     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_        res_clk
shift  typical  hold   0.239     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
shift  fast     setup  5.575     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_        res_clk
shift  fast     hold   0.131     0.000     0        u_core.u_update.slot_pixels[74]$_DFFE_PN0P_  u_core.u_drift.event_corrected[13]$_DFFE_PN0P_
=====  =======  =====  ========  ========  =======  ===========================================  ==============================================

Port budgets
------------

Budgets are the input and output delays of sign-off's effective SDC. Slack is the worst at any port of the
link, from sign-off's timing tables.

=====  ======  =====  =====================================  ===================================  ==================================
mode   link    ports  budget                                 setup slack, slow / typ / fast (ns)  hold slack, slow / typ / fast (ns)
=====  ======  =====  =====================================  ===================================  ==================================
func   sensor  18     input 1.0 to 7.5 ns on clk_pix         3.307 / 5.642 / 6.890                1.597 / 1.291 / 1.156
func   host    5      input 2.0 to 18.0 ns on clk_host       18.697 / 19.780 / 20.409             1.230 / 1.439 / 1.574
func   result  9      output -2.0 to 10.0 ns on clk_res_pin  5.316 / 5.735 / 5.892                2.731 / 2.824 / 2.962
bist   sensor  18     input 1.0 to 7.5 ns on clk_pix         3.307 / 5.642 / 6.890                1.597 / 1.291 / 1.156
bist   host    5      input 2.0 to 18.0 ns on clk_host       18.697 / 19.780 / 20.409             1.230 / 1.439 / 1.574
bist   result  9      output -2.0 to 10.0 ns on clk_res_pin  5.316 / 5.735 / 5.892                2.731 / 2.824 / 2.962
shift  sensor  19     input 2.0 to 18.0 ns on clk_scan       17.888 / 19.594 / 20.500             0.665 / 1.055 / 1.297
shift  host    6      input 2.0 to 18.0 ns on clk_scan       19.605 / 20.326 / 20.762             0.227 / 0.835 / 1.184
shift  result  10     output -2.0 to 10.0 ns on clk_scan     0.029 / 3.650 / 5.575                4.806 / 2.054 / 0.708
=====  ======  =====  =====================================  ===================================  ==================================

Static IR drop
--------------

The chip's run draws every bank at the memory-test power of its sign-off configuration, so one chip figure
stands for both workloads. The bank's functional figure is its sign-off run, the memory-test figure is
``make bank-ir``.

====  ===========  =========================  ===========================  =======  ===
rail  workload     chip drop (%), power       bank drop (%), power         sum (%)  3%
====  ===========  =========================  ===========================  =======  ===
VDD   func         1.376 (at most 2), 198 mW  0.015 (at most 1), 1.58 mW   1.391    met
VDD   memory test  1.376 (at most 2), 198 mW  0.032 (at most 1), 15.70 mW  1.408    met
VSS   func         1.222 (at most 2), 198 mW  0.014 (at most 1), 1.58 mW   1.236    met
VSS   memory test  1.222 (at most 2), 198 mW  0.020 (at most 1), 15.70 mW  1.242    met
====  ===========  =========================  ===========================  =======  ===
