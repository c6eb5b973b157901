{
  "top": "dir_tracker",
  "files": ["build/eco/rtl/dir_pkg.sv", "build/eco/rtl/trk_*.sv", "build/eco/rtl/sram_64x64_2p.sv", "build/eco/rtl/clock_gate.sv", "build/eco/rtl/dir_tracker.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "aweigh_tb",
    "files": ["build/eco/rtl/bank_*.sv", "build/eco/rtl/top_*.sv", "build/eco/rtl/sram_128x64.sv", "build/eco/rtl/sync_cell.sv", "build/eco/rtl/dir_bank.sv",
              "build/eco/rtl/aweigh_dir.sv", "build/eco/tb/*.sv"],
    "inc": [],
    "instance": "dut.u_tracker",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random", "+test=directed", "+test=config",
                 "+test=core_reset", "+test=fabric_reset", "+test=fill",
                 "+test=cases_resets", "+test=cases_errors", "+test=cases_order",
                 "+test=cases_eco"]
  },
  "spec": "build/eco/doc/interface.rst",
  "model": "build/eco/tb/tb_refmodel.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dir_tracker.func.sdc", "constraints/dir_tracker.shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
