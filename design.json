{
  "top": "kamakura_tsu",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_clamp.sv",
    "rtl/tsu_ram_256x64.sv",
    "rtl/tsu_ram_256x128.sv",
    "rtl/tsu_ingress.sv",
    "rtl/tsu_beat_buffer.sv",
    "rtl/tsu_parser.sv",
    "rtl/tsu_carry_save.sv",
    "rtl/tsu_end_around_adder.sv",
    "rtl/tsu_csum.sv",
    "rtl/tsu_window_delay.sv",
    "rtl/tsu_realign.sv",
    "rtl/tsu_egress.sv",
    "rtl/tsu_stat_pipe.sv",
    "rtl/tsu_apb_bridge.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu_power_ctrl.sv",
    "rtl/tsu_tel_window.sv",
    "rtl/tsu_tel_lane.sv",
    "rtl/tsu_tel_stage_queue.sv",
    "rtl/tsu_tel_record.sv",
    "rtl/tsu_tel_reader.sv",
    "rtl/tsu_tel_regs.sv",
    "rtl/tsu_telemetry.sv",
    "rtl/tsu_rec_port.sv",
    "rtl/kamakura_tsu.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamakura_tsu_tb",
    "files": [
      "tb/tsu_ref_model.sv",
      "tb/tsu_frame_gen.sv",
      "tb/tsu_scoreboard.sv",
      "tb/kamakura_tsu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=buffer",
      "+test=overload",
      "+test=clamp",
      "+test=resets",
      "+test=registers",
      "+test=lanes",
      "+test=source_pause",
      "+test=record_admission"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tsu_ref_model.sv",
  "macros": [
    "tsu_ram2p_256x64",
    "tsu_ram2p_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kamakura_tsu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
