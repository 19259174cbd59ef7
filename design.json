{
  "top": "griselinia_cs",
  "files": [
    "rtl/accumulator_file.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatch_stage.sv",
    "rtl/event_counter.sv",
    "rtl/gated_register.sv",
    "rtl/lane_output.sv",
    "rtl/lane_sequencer.sv",
    "rtl/order_queue.sv",
    "rtl/output_packer.sv",
    "rtl/region_lane.sv",
    "rtl/register_file.sv",
    "rtl/reset_tree.sv",
    "rtl/slice_ingest.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/stream_skid_buffer.sv",
    "rtl/update_datapath.sv",
    "rtl/weight_multiplier.sv",
    "rtl/griselinia_cs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "griselinia_cs_tb",
    "files": [
      "tb/griselinia_cs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=malformed",
      "+test=reset",
      "+test=hazard",
      "+test=idle",
      "+test=onelane",
      "+test=counters",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/griselinia_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}