{
  "top": "wds_top",
  "files": [
    "build/g24/src/rtl/wds_pkg.sv",
    "build/g24/src/rtl/wds_icg.sv",
    "build/g24/src/rtl/wds_and_keep.sv",
    "build/g24/src/rtl/wds_sync2.sv",
    "build/g24/src/rtl/wds_rst_sync.sv",
    "build/g24/src/rtl/wds_host_fifo.sv",
    "build/g24/src/rtl/wds_ingress.sv",
    "build/g24/src/rtl/wds_sched.sv",
    "build/g24/src/rtl/wds_secded_enc.sv",
    "build/g24/src/rtl/wds_repair_shift.sv",
    "build/g24/src/rtl/wds_egress.sv",
    "build/g24/src/rtl/wds_pc.sv",
    "build/g24/src/rtl/wds_sram_64x256.sv",
    "build/g24/src/rtl/wds_sid_buf.sv",
    "build/g24/src/rtl/wds_slot_timer.sv",
    "build/g24/src/rtl/wds_cmd_in.sv",
    "build/g24/src/rtl/wds_ring_pc.sv",
    "build/g24/src/rtl/wds_ring_blk.sv",
    "build/g24/src/rtl/wds_cfg_xfer.sv",
    "build/g24/src/rtl/wds_sts_xfer.sv",
    "build/g24/src/rtl/wds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_core", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_wr0", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_wr1", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_wr2", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_wr3", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_wr0_n", "active": "low", "sync": false},
    {"port": "rst_wr1_n", "active": "low", "sync": false},
    {"port": "rst_wr2_n", "active": "low", "sync": false},
    {"port": "rst_wr3_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wds_tb",
    "files": [
      "tb/wds_ref_pkg.sv",
      "tb/wds_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=trains",
      "+test=poison",
      "+test=hold",
      "+test=rst_core",
      "+test=rst_wr_tail",
      "+test=rst_ring",
      "+test=repair",
      "+test=reserve",
      "+test=sched",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wds_ref_pkg.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "model/fakeram7_64x256.sv"},
    {"name": "wds_pc", "design": "designs/wds_pc_10g_23.json"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wds_top_10g_24/settings.tcl",
    "sdc": ["constraints/wds_top_10g.sdc"]
  },
  "goal": {"figure": "bench_block_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
