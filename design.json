{
  "top": "noumea",
  "files": [
    "rtl/noumea_pkg.sv",
    "rtl/sync_2flop.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output_fast.sv",
    "rtl/pad_output_status.sv",
    "rtl/pad_core_supply_vdd.sv",
    "rtl/pad_core_supply_vss.sv",
    "rtl/pad_io_supply_vdd.sv",
    "rtl/pad_io_supply_vss.sv",
    "rtl/clocks_resets.sv",
    "rtl/sensor_input.sv",
    "rtl/drift_tracker.sv",
    "rtl/model_bank.sv",
    "rtl/model_update.sv",
    "rtl/clutter_classifier.sv",
    "rtl/tile_memory_test.sv",
    "rtl/region_threshold.sv",
    "rtl/host_link.sv",
    "rtl/result_link.sv",
    "rtl/memory_test.sv",
    "rtl/noumea_core.sv",
    "rtl/noumea.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "pix_clk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "host_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "noumea_tb",
    "files": ["tb/noumea_tb_pkg.sv", "tb/noumea_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bist_packet +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=bist_pins +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets_engine +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets_sweep +seed=6",
      "+test=host_errors +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sensor_limits +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=burst +seed=9 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bist_faults +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=overflow_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=drift_recovery +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/noumea_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "model_bank"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/noumea/config.mk", "sdc": ["constraints/noumea.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
