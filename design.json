{
  "top": "scf",
  "files": [
    "rtl/scf_sync.v",
    "rtl/scf_reset_sync.v",
    "rtl/scf_clock_gate.v",
    "rtl/scf_bist_collar.v",
    "rtl/scf_sram_256x128.v",
    "rtl/scf_sram_128x64.v",
    "rtl/scf_sram_rf128x64.v",
    "rtl/scf_sram_rf64x64.v",
    "rtl/scf_alloc.v",
    "rtl/scf_progq.v",
    "rtl/scf_vbm_bank.v",
    "rtl/scf_vbm.v",
    "rtl/scf_age.v",
    "rtl/scf_gather.v",
    "rtl/scf_fold_chan.v",
    "rtl/scf_fold.v",
    "rtl/scf_mapq.v",
    "rtl/scf_ring.v",
    "rtl/scf_regs.v",
    "rtl/scf_bist.v",
    "rtl/scf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
