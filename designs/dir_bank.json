{
  "top": "dir_bank",
  "files": ["rtl/dir_pkg.sv", "rtl/bank_*.sv", "rtl/sram_128x64.sv", "rtl/clock_gate.sv", "rtl/dir_bank.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "aweigh_tb",
    "files": ["rtl/trk_*.sv", "rtl/top_*.sv", "rtl/sram_64x64_2p.sv", "rtl/sync_cell.sv", "rtl/dir_tracker.sv",
              "rtl/aweigh_dir.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random", "+test=directed", "+test=config",
                 "+test=core_reset", "+test=fabric_reset", "+test=fill",
                 "+test=cases_resets", "+test=cases_errors", "+test=cases_order"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tb_refmodel.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dir_bank.func.sdc", "constraints/dir_bank.shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
