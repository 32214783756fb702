{
  "top": "okotoks_bf",
  "files": [
    "rtl/okbf_clock_gate.v",
    "rtl/okbf_sync_bit.v",
    "rtl/okbf_reset_sync.v",
    "rtl/okbf_sram_1p_256x32.v",
    "rtl/okbf_sram_2p_256x32.v",
    "rtl/okbf_sram_1p_64x64.v",
    "rtl/okbf_sram_1p_256x64.v",
    "rtl/okbf_hann_rom.v",
    "rtl/okbf_twiddle_rom.v",
    "rtl/okbf_cis_rom.v",
    "rtl/okbf_complex_mult.v",
    "rtl/okbf_lane.v",
    "rtl/okbf_part_seed_queue.v",
    "rtl/okbf_squarer.v",
    "rtl/okbf_partition.v",
    "rtl/okbf_frame_input.v",
    "rtl/okbf_window.v",
    "rtl/okbf_butterfly.v",
    "rtl/okbf_fft.v",
    "rtl/okbf_bin_writer.v",
    "rtl/okbf_front_end.v",
    "rtl/okbf_reg_port.v",
    "rtl/okbf_reg_core.v",
    "rtl/okbf_seed_generator.v",
    "rtl/okbf_coord_arbiter.v",
    "rtl/okbf_sequencer.v",
    "rtl/okbf_partition_feed.v",
    "rtl/okbf_combiner.v",
    "rtl/okbf_map_integrator.v",
    "rtl/okbf_pixel_output.v",
    "rtl/okotoks_bf.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.398,
      "target_ns": 7.398
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "okbf_tb",
    "files": [
      "tb/okbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=stall +seed=3",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/okbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "okbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/okotoks_bf/config.mk",
    "sdc": [
      "constraints/okotoks_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
