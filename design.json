{
  "top": "midleton_me",
  "files": [
    "rtl/midleton_me.sv",
    "rtl/mme_above_store.sv",
    "rtl/mme_bank_scheduler.sv",
    "rtl/mme_block_sequencer.sv",
    "rtl/mme_candidate_unit.sv",
    "rtl/mme_carry_adder.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_core.sv",
    "rtl/mme_count15.sv",
    "rtl/mme_cur_store.sv",
    "rtl/mme_field_store.sv",
    "rtl/mme_lane.sv",
    "rtl/mme_line_shifter.sv",
    "rtl/mme_luma_fifo.sv",
    "rtl/mme_min_reduce.sv",
    "rtl/mme_min_tree.sv",
    "rtl/mme_occlusion.sv",
    "rtl/mme_pass_control.sv",
    "rtl/mme_plane_gen.sv",
    "rtl/mme_plane_writer.sv",
    "rtl/mme_ref_fill.sv",
    "rtl/mme_ref_path.sv",
    "rtl/mme_ref_store.sv",
    "rtl/mme_regfile.sv",
    "rtl/mme_reset_sync.sv",
    "rtl/mme_running_min.sv",
    "rtl/mme_search.sv",
    "rtl/mme_settings_cdc.sv",
    "rtl/mme_skid_buffer.sv",
    "rtl/mme_slot_address.sv",
    "rtl/mme_sram_256x128.sv",
    "rtl/mme_sram_256x64.sv",
    "rtl/mme_sync.sv",
    "rtl/mme_toggle_sync.sv",
    "rtl/mme_vector_output.sv",
    "rtl/mme_window_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "vid_clk",
      "period_ns": 3.749,
      "target_ns": 3.749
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "midleton_me_tb",
    "files": [
      "tb/midleton_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flat",
      "+test=pan",
      "+test=fastpan",
      "+test=occlusion",
      "+test=edges",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=video_reset",
      "+test=registers",
      "+test=luma"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/midleton_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Truncated Gray-Coded Bit-Plane Matching Based Motion Estimation and its Hardware Architecture",
      "Hybrid Hardware Architecture for Low Complexity Motion Estimation Algorithm"
    ]
  }
}
