{
  "top": "ccl_top",
  "files": [
    "rtl/ccl_pkg.sv",
    "rtl/ccl_admission.sv",
    "rtl/ccl_back.sv",
    "rtl/ccl_bist.sv",
    "rtl/ccl_bit_count.sv",
    "rtl/ccl_broadcast.sv",
    "rtl/ccl_carry_stage.sv",
    "rtl/ccl_clock_gate.sv",
    "rtl/ccl_config_link.sv",
    "rtl/ccl_egress.sv",
    "rtl/ccl_event_compactor.sv",
    "rtl/ccl_fold_queue.sv",
    "rtl/ccl_front.sv",
    "rtl/ccl_ingress.sv",
    "rtl/ccl_label_table.sv",
    "rtl/ccl_line_memory.sv",
    "rtl/ccl_line_ram.sv",
    "rtl/ccl_march.sv",
    "rtl/ccl_merge_queue.sv",
    "rtl/ccl_pe.sv",
    "rtl/ccl_pe_row.sv",
    "rtl/ccl_reset_sync.sv",
    "rtl/ccl_resolve.sv",
    "rtl/ccl_ring_node.sv",
    "rtl/ccl_segment_pairs.sv",
    "rtl/ccl_segmented_bus.sv",
    "rtl/ccl_stats_merge.sv",
    "rtl/ccl_status_link.sv",
    "rtl/ccl_sync.sv",
    "rtl/ccl_table_bank.sv",
    "rtl/ccl_table_port.sv",
    "rtl/ccl_table_ram.sv",
    "rtl/ccl_top.sv",
    "rtl/ccl_union_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccl_tb",
    "files": [
      "tb/ccl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=bist",
      "+test=core_reset,core_reset_edge",
      "+test=ring_reset",
      "+test=registers,geometry,commit_overlap",
      "+test=errors,overflow",
      "+test=fences",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=registers,commit_overlap +ring_period_ns=3.478",
      "+test=registers,commit_overlap +ring_period_ns=11.108"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccl/config.mk",
    "sdc": [
      "constraints/ccl_func.sdc"
    ]
  },
  "goal": {
    "figure": "words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
