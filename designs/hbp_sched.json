{
  "top": "hbp_sched",
  "files": [
    "rtl/hbp_sched.sv",
    "rtl/hbp_sched_free.sv",
    "rtl/hbp_sched_notice.sv",
    "rtl/hbp_sched_write_queue.sv",
    "rtl/hbp_sched_read.sv",
    "rtl/hbp_sched_timers.sv",
    "rtl/hbp_sched_eligible.sv",
    "rtl/hbp_sched_pick.sv",
    "rtl/hbp_sched_command.sv",
    "rtl/hbp_sched_completion.sv",
    "rtl/sram_sched.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hbp_tb",
    "files": [
      "rtl/hbp_slice.sv",
      "rtl/hbp_xbar.sv",
      "rtl/hbp_regs.sv",
      "rtl/hbp_regs_axi.sv",
      "rtl/reset_sync.sv",
      "rtl/hbp_lane.sv",
      "rtl/hbp_ingress.sv",
      "rtl/hbp_packer.sv",
      "rtl/hbp_queue_table.sv",
      "rtl/hbp_slots.sv",
      "rtl/hbp_write_buffer.sv",
      "rtl/hbp_staging.sv",
      "rtl/hbp_drain.sv",
      "rtl/hbp_return_buffer.sv",
      "rtl/hbp_unpack.sv",
      "rtl/hbp_unpack_window.sv",
      "rtl/hbp_unpack_segment.sv",
      "rtl/hbp_unpack_output.sv",
      "rtl/sram_staging.sv",
      "rtl/sram_return.sv",
      "rtl/sram_residue.sv",
      "rtl/clock_gate.sv",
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
    "instance": "dut.u_sched",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbp_sched/config.mk",
    "sdc": [
      "constraints/hbp_sched.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
