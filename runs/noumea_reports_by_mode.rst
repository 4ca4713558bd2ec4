Sign-off excerpts of noumea_full and model_bank_full
====================================================

Chip run ``build/signoff/noumea_full`` (PASS), bank run ``build/signoff/model_bank_full`` (PASS), bank memory-test IR from ``build/model_bank/logs/ir.log``. Made by ``make report-excerpts``.

Timing
------

WNS is sign-off's figure for the mode and corner. Failing endpoints and TNS add up its failing items of that
kind (setup with output setup and recovery, hold with output hold and removal). Start and end are those of
the worst path in the tool's report.

=====  =======  =====  ========  ========  =======  ==========================================  =============================================
mode   corner   check  WNS (ns)  TNS (ns)  failing  start                                       end
=====  =======  =====  ========  ========  =======  ==========================================  =============================================
func   slow     setup  0.273     0.000     0        u_core.u_bank9                              u_core.u_update.above_k_sigma[0]$_DFFE_PN0P_
func   slow     hold   0.356     0.000     0        u_core.u_region.write_data[22]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
func   typical  setup  3.181     0.000     0        scan_lockup_4                               u_core.u_bank8
func   typical  hold   0.206     0.000     0        u_core.u_region.write_data[22]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
func   fast     setup  3.879     0.000     0        u_core.u_region.segment_sum[5]$_DFFE_PN0P_  scan_lockup_7
func   fast     hold   0.103     0.000     0        u_core.u_region.write_data[20]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
bist   slow     setup  0.273     0.000     0        u_core.u_bank9                              u_core.u_update.above_k_sigma[0]$_DFFE_PN0P_
bist   slow     hold   0.356     0.000     0        u_core.u_region.write_data[22]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
bist   typical  setup  3.181     0.000     0        scan_lockup_4                               u_core.u_bank8
bist   typical  hold   0.206     0.000     0        u_core.u_region.write_data[22]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
bist   fast     setup  3.879     0.000     0        u_core.u_region.segment_sum[5]$_DFFE_PN0P_  scan_lockup_7
bist   fast     hold   0.103     0.000     0        u_core.u_region.write_data[20]$_DFF_PN0_    u_core.u_region.u_tile0.u_macro
shift  slow     setup  0.501     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  slow     hold   0.330     0.000     0        scan_en                                     u_core.u_bist.u_scan_en_sync.stage1$_DFF_PN0_
shift  typical  setup  3.926     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  typical  hold   0.230     0.000     0        u_core.u_sensor.fifo_pixel[4]$_DFFE_PN0P_   u_core.u_sensor.fifo_lost$_DFFE_PN0P_
shift  fast     setup  5.725     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  fast     hold   0.124     0.000     0        u_core.u_sensor.fifo_pixel[4]$_DFFE_PN0P_   u_core.u_sensor.fifo_lost$_DFFE_PN0P_
=====  =======  =====  ========  ========  =======  ==========================================  =============================================

Port budgets
------------

Budgets are the input and output delays of sign-off's effective SDC. Slack is the worst at any port of the
link, from sign-off's timing tables.

=====  ======  =====  =====================================  ===================================  ==================================
mode   link    ports  budget                                 setup slack, slow / typ / fast (ns)  hold slack, slow / typ / fast (ns)
=====  ======  =====  =====================================  ===================================  ==================================
func   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.152 / 7.218 / 7.809                1.648 / 1.370 / 1.227
func   host    5      input 2.0 to 18.0 ns on clk_host       19.723 / 20.392 / 20.792             1.962 / 1.951 / 1.963
func   result  9      output -2.0 to 10.0 ns on clk_res_pin  5.133 / 5.627 / 5.846                3.057 / 3.003 / 3.053
bist   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.152 / 7.218 / 7.809                1.648 / 1.370 / 1.227
bist   host    5      input 2.0 to 18.0 ns on clk_host       19.723 / 20.392 / 20.792             1.962 / 1.951 / 1.963
bist   result  9      output -2.0 to 10.0 ns on clk_res_pin  5.133 / 5.627 / 5.846                3.057 / 3.003 / 3.053
shift  sensor  19     input 2.0 to 18.0 ns on clk_scan       20.815 / 21.259 / 21.509             0.625 / 1.034 / 1.269
shift  host    6      input 2.0 to 18.0 ns on clk_scan       21.058 / 21.264 / 21.407             0.487 / 0.988 / 1.284
shift  result  10     output -2.0 to 10.0 ns on clk_scan     0.501 / 3.926 / 5.725                4.970 / 2.161 / 0.792
=====  ======  =====  =====================================  ===================================  ==================================

Static IR drop
--------------

The chip's run draws every bank at the memory-test power of its sign-off configuration, so one chip figure
stands for both workloads. The bank's functional figure is its sign-off run, the memory-test figure is
``make bank-ir``.

====  ===========  =========================  ===========================  =======  ===
rail  workload     chip drop (%), power       bank drop (%), power         sum (%)  3%
====  ===========  =========================  ===========================  =======  ===
VDD   func         1.359 (at most 2), 195 mW  0.015 (at most 1), 1.58 mW   1.374    met
VDD   memory test  1.359 (at most 2), 195 mW  0.032 (at most 1), 15.70 mW  1.391    met
VSS   func         1.190 (at most 2), 195 mW  0.014 (at most 1), 1.58 mW   1.204    met
VSS   memory test  1.190 (at most 2), 195 mW  0.020 (at most 1), 15.70 mW  1.210    met
====  ===========  =========================  ===========================  =======  ===
