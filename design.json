{
  "top": "btc_top",
  "files": [
    "rtl/common/btc_clock_gate.v",
    "rtl/common/btc_sync2.v",
    "rtl/engine/btc_alpha_thresholds.v",
    "rtl/engine/btc_bch_decoder.v",
    "rtl/engine/btc_candidate_metric.v",
    "rtl/engine/btc_competitor.v",
    "rtl/engine/btc_competitor_minima.v",
    "rtl/engine/btc_config.v",
    "rtl/engine/btc_corner_turn_array.v",
    "rtl/engine/btc_decision_port.v",
    "rtl/engine/btc_engine.v",
    "rtl/engine/btc_gf64_cube.v",
    "rtl/engine/btc_group_best.v",
    "rtl/engine/btc_hard_syndrome.v",
    "rtl/engine/btc_input_corner_turn.v",
    "rtl/engine/btc_least_merge.v",
    "rtl/engine/btc_least_reliable.v",
    "rtl/engine/btc_loader.v",
    "rtl/engine/btc_memory_control.v",
    "rtl/engine/btc_or_reduce.v",
    "rtl/engine/btc_output_corner_turn.v",
    "rtl/engine/btc_pattern_syndrome.v",
    "rtl/engine/btc_regfile_64x64.v",
    "rtl/engine/btc_reliability_lookup.v",
    "rtl/engine/btc_reset_retime.v",
    "rtl/engine/btc_sequencer.v",
    "rtl/engine/btc_siso.v",
    "rtl/engine/btc_siso_hold.v",
    "rtl/engine/btc_soft_output.v",
    "rtl/engine/btc_sram_64x256.v",
    "rtl/engine/btc_summary_competitors.v",
    "rtl/engine/btc_summary_merge.v",
    "rtl/top/btc_ahb_slave.v",
    "rtl/top/btc_assembler.v",
    "rtl/top/btc_bit_port.v",
    "rtl/top/btc_config_link.v",
    "rtl/top/btc_control.v",
    "rtl/top/btc_core_counters.v",
    "rtl/top/btc_credit_counter.v",
    "rtl/top/btc_decision_link.v",
    "rtl/top/btc_demapper.v",
    "rtl/top/btc_frame_store.v",
    "rtl/top/btc_level1_soft.v",
    "rtl/top/btc_level2_soft.v",
    "rtl/top/btc_link_fifo.v",
    "rtl/top/btc_load_link.v",
    "rtl/top/btc_packer.v",
    "rtl/top/btc_port_and.v",
    "rtl/top/btc_ready_gate.v",
    "rtl/top/btc_register_file.v",
    "rtl/top/btc_sample_port.v",
    "rtl/top/btc_scheduler.v",
    "rtl/top/btc_slicer.v",
    "rtl/top/btc_sram_256x256.v",
    "rtl/top/btc_status_receiver.v",
    "rtl/top/btc_status_sender.v",
    "rtl/top/btc_table_controller.v",
    "rtl/top/btc_table_entry.v",
    "rtl/top/btc_table_sender.v",
    "rtl/top/btc_top.v",
    "rtl/top/btc_upper_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btc_top_tb",
    "files": [
      "tb/btc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=core_reset_traffic,counter_copy_reset +seed=2",
      "+test=core_reset_output,status_fabric_reset +seed=3",
      "+test=status_power_on,fabric_reset +seed=4",
      "+test=first_access +seed=5",
      "+test=commit +seed=6",
      "+test=ahb_in_core_reset +seed=7",
      "+test=backpressure +seed=8",
      "+test=status_core_first,sof +seed=9",
      "+test=ahb_protocol +seed=10",
      "+test=commit_twice +seed=11",
      "+test=fabric_reset_commit +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btc/frame.py",
  "macros": [
    "btc_engine",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btc_top/config.mk",
    "sdc": [
      "constraints/btc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
