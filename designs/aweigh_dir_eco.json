{
  "top": "aweigh_dir",
  "files": ["build/eco/rtl/dir_pkg.sv", "build/eco/rtl/sram_*.sv", "build/eco/rtl/clock_gate.sv", "build/eco/rtl/sync_cell.sv", "build/eco/rtl/bank_*.sv", "build/eco/rtl/dir_bank.sv",
            "build/eco/rtl/trk_*.sv", "build/eco/rtl/dir_tracker.sv", "build/eco/rtl/top_*.sv", "build/eco/rtl/aweigh_dir.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
             {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "aweigh_tb",
    "files": ["build/eco/tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random", "+test=directed", "+test=config",
                 "+test=core_reset", "+test=fabric_reset", "+test=fill",
                 "+test=cases_resets", "+test=cases_errors", "+test=cases_order",
                 "+test=cases_eco"]
  },
  "spec": "build/eco/doc/interface.rst",
  "model": "build/eco/tb/tb_refmodel.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_64x64", "dir_bank", "dir_tracker"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/aweigh_dir.func.sdc", "constraints/aweigh_dir.shift.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
