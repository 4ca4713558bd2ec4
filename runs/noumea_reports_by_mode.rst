Sign-off excerpts of noumea_full and model_bank_full
====================================================

Chip run ``build/signoff/noumea_full`` (PASS), bank run ``build/signoff/model_bank_full`` (PASS), bank memory-test IR from ``build/model_bank/logs/ir.log``. Made by ``make report-excerpts``.

Timing
------

WNS is sign-off's figure for the mode and corner. Failing endpoints and TNS add up its failing items of that
kind (setup with output setup and recovery, hold with output hold and removal). Start and end are those of
the worst path in the tool's report.

=====  =======  =====  ========  ========  =======  ================================================  ==============================================
mode   corner   check  WNS (ns)  TNS (ns)  failing  start                                             end
=====  =======  =====  ========  ========  =======  ================================================  ==============================================
func   slow     setup  0.308     0.000     0        u_core.u_bank8                                    u_core.u_update.above_threshold[0]$_DFFE_PN0P_
func   slow     hold   0.411     0.000     0        u_core.u_region.segment_sum[1]$_DFFE_PN0P_        u_core.u_region.segment_sum[5]$_DFFE_PN0P_
func   typical  setup  3.357     0.000     0        scan_lockup_4                                     u_core.u_bank8
func   typical  hold   0.221     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
func   fast     setup  3.983     0.000     0        scan_lockup_4                                     u_core.u_bank8
func   fast     hold   0.104     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
bist   slow     setup  0.308     0.000     0        u_core.u_bank8                                    u_core.u_update.above_threshold[0]$_DFFE_PN0P_
bist   slow     hold   0.411     0.000     0        u_core.u_region.segment_sum[1]$_DFFE_PN0P_        u_core.u_region.segment_sum[5]$_DFFE_PN0P_
bist   typical  setup  3.357     0.000     0        scan_lockup_4                                     u_core.u_bank8
bist   typical  hold   0.221     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
bist   fast     setup  3.983     0.000     0        scan_lockup_4                                     u_core.u_bank8
bist   fast     hold   0.104     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
shift  slow     setup  0.538     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_             res_clk
shift  slow     hold   0.133     0.000     0        pix_fval                                          u_core.u_sensor.fval_in$_DFF_PN1_
shift  typical  setup  3.839     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_             res_clk
shift  typical  hold   0.221     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
shift  fast     setup  5.595     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_             res_clk
shift  fast     hold   0.104     0.000     0        u_core.u_region.segment_intruders[1]$_DFFE_PN0P_  u_core.u_region.u_tile_test1.fail$_DFFE_PN0P_
=====  =======  =====  ========  ========  =======  ================================================  ==============================================

Port budgets
------------

Budgets are the input and output delays of sign-off's effective SDC. Slack is the worst at any port of the
link, from sign-off's timing tables.

=====  ======  =====  =====================================  ===================================  ==================================
mode   link    ports  budget                                 setup slack, slow / typ / fast (ns)  hold slack, slow / typ / fast (ns)
=====  ======  =====  =====================================  ===================================  ==================================
func   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.650 / 7.532 / 8.008                0.871 / 0.864 / 0.883
func   host    5      input 2.0 to 18.0 ns on clk_host       19.056 / 19.988 / 20.527             2.228 / 2.102 / 2.040
func   result  9      output -2.0 to 10.0 ns on clk_res_pin  4.855 / 5.444 / 5.719                3.075 / 3.026 / 3.075
bist   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.650 / 7.532 / 8.008                0.871 / 0.864 / 0.883
bist   host    5      input 2.0 to 18.0 ns on clk_host       19.056 / 19.988 / 20.527             2.228 / 2.102 / 2.040
bist   result  9      output -2.0 to 10.0 ns on clk_res_pin  4.855 / 5.444 / 5.719                3.075 / 3.026 / 3.075
shift  sensor  19     input 2.0 to 18.0 ns on clk_scan       21.056 / 21.458 / 21.648             0.133 / 0.656 / 0.991
shift  host    6      input 2.0 to 18.0 ns on clk_scan       20.420 / 20.973 / 21.271             0.722 / 1.013 / 1.217
shift  result  10     output -2.0 to 10.0 ns on clk_scan     0.538 / 3.839 / 5.595                4.949 / 2.248 / 0.911
=====  ======  =====  =====================================  ===================================  ==================================

Static IR drop
--------------

The chip's run draws every bank at the memory-test power of its sign-off configuration, so one chip figure
stands for both workloads. The bank's functional figure is its sign-off run, the memory-test figure is
``make bank-ir``.

====  ===========  =========================  ===========================  =======  ===
rail  workload     chip drop (%), power       bank drop (%), power         sum (%)  3%
====  ===========  =========================  ===========================  =======  ===
VDD   func         1.371 (at most 2), 196 mW  0.015 (at most 1), 1.58 mW   1.387    met
VDD   memory test  1.371 (at most 2), 196 mW  0.032 (at most 1), 15.70 mW  1.403    met
VSS   func         1.224 (at most 2), 196 mW  0.014 (at most 1), 1.58 mW   1.237    met
VSS   memory test  1.224 (at most 2), 196 mW  0.020 (at most 1), 15.70 mW  1.244    met
====  ===========  =========================  ===========================  =======  ===
