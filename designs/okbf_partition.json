{
  "top": "okbf_partition",
  "files": [
    "rtl/okbf_clock_gate.v",
    "rtl/okbf_sram_1p_256x32.v",
    "rtl/okbf_sram_2p_256x32.v",
    "rtl/okbf_complex_mult.v",
    "rtl/okbf_lane.v",
    "rtl/okbf_part_seed_queue.v",
    "rtl/okbf_squarer.v",
    "rtl/okbf_partition.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.398,
      "target_ns": 7.398
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "okbf_partition_tb",
    "files": [
      "tb/okbf_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=timing",
      "+test=banks",
      "+test=seeds",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/okbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/okbf_partition/config.mk",
    "sdc": [
      "constraints/okbf_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
