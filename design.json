{
  "top": "lag_top",
  "files": [
    "rtl/lag_sram_sp512x64.v",
    "rtl/lag_sram_tp512x32.v",
    "rtl/lag_clk_mux.v",
    "rtl/lag_clk_dly.v",
    "rtl/lag_clk_buf.v",
    "rtl/lag_clk_gate.v",
    "rtl/lag_rst_sync.v",
    "rtl/lag_clkgen.v",
    "rtl/lag_crc7.v",
    "rtl/lag_regs.v",
    "rtl/hdr_compress.v",
    "rtl/tx_store.v",
    "rtl/link_sched.v",
    "rtl/car_gearbox.v",
    "rtl/car_deframer.v",
    "rtl/reorder_buf.v",
    "rtl/reseq.v",
    "rtl/hdr_restore.v",
    "rtl/lag_timeout_floor.v",
    "rtl/lag_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_core_n", "active": "low", "sync": true},
    {"port": "rst_cfg_n", "active": "low", "sync": true},
    {"port": "rst_car_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lag_tb",
    "files": ["tb/lag_tb_pkg.sv", "tb/lag_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/lag_checks.hex", "tests/cases/lag_frames.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=vectors", "+test=registers", "+test=resets", "+test=load",
                 "+test=skew", "+test=codes", "+test=restart", "+test=timeout", "+test=faults", "+test=gaps",
                 "+test=restart_floor"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lag_ref.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_bits_per_car_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
