{
  "top": "hubnerite",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/hub_sync.sv",
    "rtl/hub_reset_sync.sv",
    "rtl/hub_clock_gate.sv",
    "rtl/hub_sram_window.sv",
    "rtl/hub_sram_map.sv",
    "rtl/hub_sram_sums.sv",
    "rtl/hub_regs.sv",
    "rtl/hub_ctrl.sv",
    "rtl/hub_stream_in.sv",
    "rtl/hub_window.sv",
    "rtl/hub_lane.sv",
    "rtl/hub_best.sv",
    "rtl/hub_intra.sv",
    "rtl/hub_search.sv",
    "rtl/hub_propagate_queue.sv",
    "rtl/hub_divider.sv",
    "rtl/hub_weight.sv",
    "rtl/hub_propagate.sv",
    "rtl/hub_decide.sv",
    "rtl/hub_stream_out.sv",
    "rtl/hubnerite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hub_tb",
    "files": [
      "tb/hub_tb_register_master.sv",
      "tb/hub_tb_fetch_dma.sv",
      "tb/hub_tb_write_dma.sv",
      "tb/hub_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=stalls +seed=1",
      "+case=stalls +seed=2",
      "+case=core_reset",
      "+case=reg_reset",
      "+case=protocol",
      "+case=registers",
      "+case=saturate",
      "+case=ties",
      "+case=narrow",
      "+case=slot_reuse",
      "+case=map_saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hub_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_ref_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Abridged Addressing: A Low Power Memory Addressing Strategy"
    ]
  }
}
