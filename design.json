{
  "top": "mullion_fde",
  "files": [
    "rtl/mullion_pkg.sv",
    "rtl/brisk_pattern_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/sram_256x256.sv",
    "rtl/linebuf_bank.sv",
    "rtl/row_guard.sv",
    "rtl/linebuf_return.sv",
    "rtl/linebuf.sv",
    "rtl/pix_in.sv",
    "rtl/pyramid.sv",
    "rtl/fast_score.sv",
    "rtl/sched.sv",
    "rtl/detect.sv",
    "rtl/cand_queue.sv",
    "rtl/nms.sv",
    "rtl/refine_divider.sv",
    "rtl/kp_queue.sv",
    "rtl/xscale.sv",
    "rtl/row_fetch.sv",
    "rtl/desc_orient.sv",
    "rtl/desc.sv",
    "rtl/kp_out.sv",
    "rtl/frame_ctrl.sv",
    "rtl/regs.sv",
    "rtl/mullion_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mullion_fde_tb",
    "files": [
      "tb/mullion_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=throughput",
      "+test=stalls +seed=1 +then=pauses",
      "+test=order",
      "+test=resets",
      "+test=malformed +then=line_errors",
      "+test=cap +then=idle_gap",
      "+test=dense +seed=2",
      "+test=row_period",
      "+test=power_full",
      "+test=power_camera",
      "+test=power_idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mullion_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mullion_fde.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area-Time Efficient Streaming Architecture for FAST and BRIEF Detector"
    ]
  }
}
