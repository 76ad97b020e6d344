{
  "top": "wds_pc",
  "files": [
    "build/g23/src/rtl/wds_pkg.sv",
    "build/g23/src/rtl/wds_icg.sv",
    "build/g23/src/rtl/wds_and_keep.sv",
    "build/g23/src/rtl/wds_sync2.sv",
    "build/g23/src/rtl/wds_rst_sync.sv",
    "build/g23/src/rtl/wds_host_fifo.sv",
    "build/g23/src/rtl/wds_ingress.sv",
    "build/g23/src/rtl/wds_sched.sv",
    "build/g23/src/rtl/wds_secded_enc.sv",
    "build/g23/src/rtl/wds_repair_shift.sv",
    "build/g23/src/rtl/wds_egress.sv",
    "build/g23/src/rtl/wds_pc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_core", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "ck_wr", "period_ns": 0.800, "target_ns": 0.800}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_wr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wds_tb",
    "files": [
      "build/g23/src/rtl/wds_sram_64x256.sv",
      "build/g23/src/rtl/wds_sid_buf.sv",
      "build/g23/src/rtl/wds_slot_timer.sv",
      "build/g23/src/rtl/wds_cmd_in.sv",
      "build/g23/src/rtl/wds_ring_pc.sv",
      "build/g23/src/rtl/wds_ring_blk.sv",
      "build/g23/src/rtl/wds_cfg_xfer.sv",
      "build/g23/src/rtl/wds_sts_xfer.sv",
      "build/g23/src/rtl/wds_top.sv",
      "tb/wds_ref_pkg.sv",
      "tb/wds_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_pc0",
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
    {"name": "fakeram7_64x256", "model": "model/fakeram7_64x256.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wds_pc_10g_23/settings.tcl",
    "sdc": ["constraints/wds_pc_10g.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
