{
  "top": "hbp_slice",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbp_tb",
    "files": [
      "tb/hbp_tb_settings.sv",
      "tb/hbp_tb_reference.sv",
      "tb/hbp_tb_scoreboard.sv",
      "tb/hbp_tb_axi_master.sv",
      "tb/hbp_tb_controller.sv",
      "tb/hbp_tb_queue_manager.sv",
      "tb/hbp_tb_cache_bound.sv",
      "tb/hbp_tb_read_wait.sv",
      "tb/hbp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=one_channel",
      "+test=returns",
      "+test=egress_block +then=egress_held_short",
      "+test=status_clear",
      "+test=registers +then=ingress_round_robin",
      "+test=slot_reuse +then=ingress_round_robin_ends",
      "+test=protocol",
      "+test=pick +pick_lanes=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hbp_model.py",
  "macros": [
    "hbp_lane",
    "hbp_sched",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbp_slice/config.mk",
    "sdc": [
      "constraints/hbp_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
