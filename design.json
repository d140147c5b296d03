{
  "top": "kapuas_isq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/payload_ram.sv",
    "rtl/synchronizer.sv",
    "rtl/age_matrix.sv",
    "rtl/select_port.sv",
    "rtl/allocator.sv",
    "rtl/entry_array.sv",
    "rtl/payload_store.sv",
    "rtl/issue_pipeline.sv",
    "rtl/issue_queue.sv",
    "rtl/lockstep_compare.sv",
    "rtl/rollback_control.sv",
    "rtl/divergence_counter.sv",
    "rtl/config_registers.sv",
    "rtl/fault_report.sv",
    "rtl/kapuas_isq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fault_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fault_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kapuas_isq_tb",
    "files": [
      "sim/fakeregfile_32x46.sv",
      "model/kapuas_isq_model.sv",
      "tb/kapuas_isq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=inject_consumer",
      "+test=full_flush",
      "+test=stored",
      "+test=mask",
      "+test=resets",
      "+test=flush_offsets",
      "+test=fault",
      "+test=south_kill",
      "+test=random +seed=1",
      "+test=age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kapuas_isq_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
