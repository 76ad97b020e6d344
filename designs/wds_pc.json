{
  "top": "wds_pc",
  "files": [
    "rtl/wds_pkg.sv",
    "rtl/wds_icg.sv",
    "rtl/wds_and_keep.sv",
    "rtl/wds_sync2.sv",
    "rtl/wds_rst_sync.sv",
    "rtl/wds_host_fifo.sv",
    "rtl/wds_ingress.sv",
    "rtl/wds_sched.sv",
    "rtl/wds_secded_enc.sv",
    "rtl/wds_repair_shift.sv",
    "rtl/wds_egress.sv",
    "rtl/wds_pc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ck_wr", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_wr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wds_tb",
    "files": [
      "rtl/wds_sram_64x256.sv",
      "rtl/wds_sid_buf.sv",
      "rtl/wds_slot_timer.sv",
      "rtl/wds_cmd_in.sv",
      "rtl/wds_ring_pc.sv",
      "rtl/wds_ring_blk.sv",
      "rtl/wds_cfg_xfer.sv",
      "rtl/wds_sts_xfer.sv",
      "rtl/wds_top.sv",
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
      "+test=rst_wr",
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
    "config": "flow/wds_pc/settings.tcl",
    "sdc": ["constraints/wds_pc.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
