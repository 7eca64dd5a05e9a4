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
    "rtl/scf_scan_wait.v",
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
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scf_tb",
    "files": [
      "tb/scf_ref.sv",
      "tb/scf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=race +then=burst",
      "+test=full",
      "+test=stop +then=recheck",
      "+test=reset_core +then=clear_ports",
      "+test=reset_ring +then=reset_clear",
      "+test=reset_both +seed=3 +then=init_completions",
      "+test=bist +stuck_macro=u_vbm.g_bank[5] +stuck_word=200 +stuck_bit=77",
      "+test=bist +stuck_macro=u_fold.g_chan[2] +stuck_word=37 +stuck_bit=11 +stuck_value=0",
      "+test=inv_stream +then=parked_completion",
      "+test=pool_empty +then=scan_race",
      "+test=random +seed=2 +then=scan_rechecks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/scf_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
