{
  "top": "narthex_seq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_ring.sv",
    "rtl/sram_context.sv",
    "rtl/sram_list.sv",
    "rtl/timebase_sync.sv",
    "rtl/llr_feedthrough.sv",
    "rtl/cfg_ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/desc_ingress.sv",
    "rtl/ring_manager.sv",
    "rtl/scoreboard.sv",
    "rtl/release_engine.sv",
    "rtl/context_buffer.sv",
    "rtl/ready_window.sv",
    "rtl/issue_port.sv",
    "rtl/deadline_monitors.sv",
    "rtl/completion_queue.sv",
    "rtl/narthex_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "narthex_seq_tb",
    "files": ["model/narthex_model.sv", "tb/narthex_stimulus.sv", "tb/narthex_seq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=llr", "+test=core_reset", "+test=ring_reset",
                 "+test=full_window", "+test=deep_graph", "+test=aborts", "+test=errors", "+test=registers",
                 "+test=hazards", "+test=random +seed=7"]
  },
  "spec": "doc/plan.rst",
  "model": "model/narthex_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func_950.sdc"]},
  "goal": {"figure": "bench_jobs_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
