{
  "top": "mor_top",
  "files": [
    "rtl/mor_cfg_core.sv",
    "rtl/mor_cfg_port.sv",
    "rtl/mor_clock_gate.sv",
    "rtl/mor_frame.sv",
    "rtl/mor_lookup.sv",
    "rtl/mor_popcount.sv",
    "rtl/mor_rank.sv",
    "rtl/mor_reset_sync.sv",
    "rtl/mor_result.sv",
    "rtl/mor_schedule.sv",
    "rtl/mor_sector.sv",
    "rtl/mor_sector_chain.sv",
    "rtl/mor_sector_duplicate.sv",
    "rtl/mor_sector_lanes.sv",
    "rtl/mor_sector_pairs.sv",
    "rtl/mor_sector_reassign.sv",
    "rtl/mor_sector_slot.sv",
    "rtl/mor_sort.sv",
    "rtl/mor_sort_merge.sv",
    "rtl/mor_sort_sector.sv",
    "rtl/mor_sram.sv",
    "rtl/mor_sync.sv",
    "rtl/mor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mor_top",
    "files": [
      "tb/tb_mor_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=pairs",
      "+test=regport",
      "+test=framing",
      "+test=resets +part=traffic",
      "+test=resets +part=transfer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mor_model.py",
  "macros": [
    "mor_sector",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mor_top/config.mk",
    "sdc": [
      "constraints/mor_top.func.sdc"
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
