Sign-off excerpts of noumea_full and model_bank_full
====================================================

Chip run ``build/signoff/noumea_full`` (PASS), bank run ``build/signoff/model_bank_full`` (PASS), bank memory-test IR from ``build/model_bank/logs/ir.log``. Made by ``make report-excerpts``.

Timing
------

WNS is sign-off's figure for the mode and corner. Failing endpoints and TNS add up its failing items of that
kind (setup with output setup and recovery, hold with output hold and removal). Start and end are those of
the worst path in the tool's report.

=====  =======  =====  ========  ========  =======  ==========================================  ==============================================
mode   corner   check  WNS (ns)  TNS (ns)  failing  start                                       end
=====  =======  =====  ========  ========  =======  ==========================================  ==============================================
func   slow     setup  0.483     0.000     0        u_core.u_bank9                              u_core.u_update.above_threshold[2]$_DFFE_PN0P_
func   slow     hold   0.349     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
func   typical  setup  3.377     0.000     0        u_core.u_bist.wait_count[1]$_DFFE_PN0P_     scan_lockup_3
func   typical  hold   0.193     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
func   fast     setup  3.874     0.000     0        u_core.u_bist.wait_count[1]$_DFFE_PN0P_     scan_lockup_3
func   fast     hold   0.100     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
bist   slow     setup  0.483     0.000     0        u_core.u_bank9                              u_core.u_update.above_threshold[2]$_DFFE_PN0P_
bist   slow     hold   0.349     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
bist   typical  setup  3.377     0.000     0        u_core.u_bist.wait_count[1]$_DFFE_PN0P_     scan_lockup_3
bist   typical  hold   0.193     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
bist   fast     setup  3.874     0.000     0        u_core.u_bist.wait_count[1]$_DFFE_PN0P_     scan_lockup_3
bist   fast     hold   0.100     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
shift  slow     setup  1.043     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  slow     hold   0.349     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
shift  typical  setup  4.260     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  typical  hold   0.193     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
shift  fast     setup  5.933     0.000     0        u_core.u_clocks.res_clk_out$_DFF_NN0_       res_clk
shift  fast     hold   0.100     0.000     0        u_core.u_region.port_a_data[0][50]$_DFF_P_  u_core.u_region.port_b_data[0][51]$_DFF_P_
=====  =======  =====  ========  ========  =======  ==========================================  ==============================================

Port budgets
------------

Budgets are the input and output delays of sign-off's effective SDC. Slack is the worst at any port of the
link, from sign-off's timing tables.

=====  ======  =====  =====================================  ===================================  ==================================
mode   link    ports  budget                                 setup slack, slow / typ / fast (ns)  hold slack, slow / typ / fast (ns)
=====  ======  =====  =====================================  ===================================  ==================================
func   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.820 / 7.632 / 8.082                1.060 / 0.981 / 0.955
func   host    5      input 2.0 to 18.0 ns on clk_host       19.054 / 19.938 / 20.470             2.013 / 1.964 / 1.961
func   result  9      output -2.0 to 10.0 ns on clk_res_pin  4.911 / 5.483 / 5.761                3.055 / 3.006 / 3.048
bist   sensor  18     input 1.0 to 7.5 ns on clk_pix         6.820 / 7.632 / 8.082                1.060 / 0.981 / 0.955
bist   host    5      input 2.0 to 18.0 ns on clk_host       19.054 / 19.938 / 20.470             2.013 / 1.964 / 1.961
bist   result  9      output -2.0 to 10.0 ns on clk_res_pin  4.911 / 5.483 / 5.761                3.055 / 3.006 / 3.048
shift  sensor  19     input 2.0 to 18.0 ns on clk_scan       20.955 / 21.353 / 21.567             0.620 / 0.999 / 1.235
shift  host    6      input 2.0 to 18.0 ns on clk_scan       20.199 / 20.740 / 21.065             0.747 / 1.077 / 1.303
shift  result  10     output -2.0 to 10.0 ns on clk_scan     1.043 / 4.260 / 5.933                4.835 / 2.137 / 0.764
=====  ======  =====  =====================================  ===================================  ==================================

Static IR drop
--------------

The chip's run draws every bank at the memory-test power of its sign-off configuration, so one chip figure
stands for both workloads. The bank's functional figure is its sign-off run, the memory-test figure is
``make bank-ir``.

====  ===========  =========================  ===========================  =======  ===
rail  workload     chip drop (%), power       bank drop (%), power         sum (%)  3%
====  ===========  =========================  ===========================  =======  ===
VDD   func         1.372 (at most 2), 197 mW  0.015 (at most 1), 1.58 mW   1.387    met
VDD   memory test  1.372 (at most 2), 197 mW  0.032 (at most 1), 15.70 mW  1.404    met
VSS   func         1.215 (at most 2), 197 mW  0.014 (at most 1), 1.58 mW   1.229    met
VSS   memory test  1.215 (at most 2), 197 mW  0.020 (at most 1), 15.70 mW  1.235    met
====  ===========  =========================  ===========================  =======  ===
