{
  "top": "frb_top",
  "files": [
    "rtl/frb_pkg.sv",
    "rtl/frb_secded_pkg.sv",
    "rtl/frb_ahb_slave.sv",
    "rtl/frb_capture.sv",
    "rtl/frb_clock_gate.sv",
    "rtl/frb_core_regs.sv",
    "rtl/frb_dedup_table.sv",
    "rtl/frb_east_column.sv",
    "rtl/frb_ecc_count.sv",
    "rtl/frb_fabric_regs.sv",
    "rtl/frb_fault_table.sv",
    "rtl/frb_find_first.sv",
    "rtl/frb_free_map.sv",
    "rtl/frb_handshake_core.sv",
    "rtl/frb_handshake_fabric.sv",
    "rtl/frb_hold_buffers.sv",
    "rtl/frb_lane.sv",
    "rtl/frb_lane_decode.sv",
    "rtl/frb_q_group.sv",
    "rtl/frb_q_pages.sv",
    "rtl/frb_quarter.sv",
    "rtl/frb_regroup_link.sv",
    "rtl/frb_release_queue.sv",
    "rtl/frb_replay.sv",
    "rtl/frb_report_engine.sv",
    "rtl/frb_reset_pipe.sv",
    "rtl/frb_ring.sv",
    "rtl/frb_secded_check.sv",
    "rtl/frb_secded_correct.sv",
    "rtl/frb_secded_encode.sv",
    "rtl/frb_sequencer.sv",
    "rtl/frb_slot_masks.sv",
    "rtl/frb_slot_request.sv",
    "rtl/frb_south_regs.sv",
    "rtl/frb_sram_128x64.sv",
    "rtl/frb_sram_256x128.sv",
    "rtl/frb_sram_256x32.sv",
    "rtl/frb_sync.sv",
    "rtl/frb_top.sv",
    "rtl/frb_wave_lists.sv",
    "rtl/frb_west_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "frb_tb",
    "files": [
      "tb/frb_tb_page_table.sv",
      "tb/frb_ref_model.sv",
      "tb/frb_ref_registers.sv",
      "tb/frb_tb_traffic.sv",
      "tb/frb_tb_ahb_master.sv",
      "tb/frb_tb_coalescer.sv",
      "tb/frb_tb_handler.sv",
      "tb/frb_tb_scheduler.sv",
      "tb/frb_tb_scoreboard.sv",
      "tb/frb_tb.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=pages",
      "+test=append",
      "+test=dedup",
      "+test=full",
      "+test=ecc",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=reset_faults",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/frb_ref_model.sv",
  "macros": [
    "frb_quarter",
    "frb_replay",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/frb_top.tcl",
    "sdc": [
      "constraints/frb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
