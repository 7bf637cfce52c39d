{
  "top": "tsb_top",
  "files": [
    "rtl/tsb_pkg.sv",
    "rtl/tsb_clock_gate.sv",
    "rtl/tsb_reset_sync.sv",
    "rtl/tsb_sram_128x64.sv",
    "rtl/tsb_sram_64x256.sv",
    "rtl/tsb_xbar_column.sv",
    "rtl/tsb_lsu_port.sv",
    "rtl/tsb_bank.sv",
    "rtl/tsb_part.sv",
    "rtl/tsb_credit.sv",
    "rtl/tsb_pair_match.sv",
    "rtl/tsb_addr_gen.sv",
    "rtl/tsb_pick.sv",
    "rtl/tsb_stage_queue.sv",
    "rtl/tsb_return_path.sv",
    "rtl/tsb_seq_intake.sv",
    "rtl/tsb_desc_table.sv",
    "rtl/tsb_barrier.sv",
    "rtl/tsb_err_queue.sv",
    "rtl/tsb_pass_bus.sv",
    "rtl/tsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pass_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsb_tb",
    "files": [
      "tb/tsb_tb_pkg.sv",
      "tb/tsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=partial",
      "+test=lsu",
      "+test=tiles",
      "+test=errors",
      "+test=order",
      "+test=overtake",
      "+test=passbus",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsb_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "tsb_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsb_top/config.mk",
    "sdc": [
      "constraints/tsb_top_func.sdc",
      "constraints/tsb_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_returns_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
