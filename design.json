{
  "top": "fuxin_sd",
  "files": ["rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/sram_256x64.sv",
            "rtl/bus_tap.sv", "rtl/cov_accum.sv", "rtl/rsqrt_unit.sv", "rtl/matrix_engine.sv",
            "rtl/matrix_unit.sv", "rtl/matrix_store.sv", "rtl/re_buffer.sv", "rtl/whiten.sv",
            "rtl/kbest_children.sv", "rtl/kbest_merge.sv", "rtl/kbest_level.sv", "rtl/llr_unit.sv",
            "rtl/cfg_regs.sv", "rtl/fuxin_sd.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "clk_cfg", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "fuxin_sd_tb", "files": ["tb/fuxin_sd_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 2, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                         "+test=modes", "+test=dense", "+test=rules", "+test=overflow",
                         "+test=core_reset", "+test=cfg_reset", "+test=registers",
                         "+test=slot_reuse", "+test=carrier_switch"]},
  "spec": "doc/plan.rst",
  "model": "model/fuxin_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fuxin_sd_func.sdc"]},
  "goal": {"figure": "bench_re_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
