{
  "top": "sbuf_bank",
  "files": [
    "rtl/sbuf_clock_gate.v",
    "rtl/sbuf_ram_256x128.v",
    "rtl/sbuf_bank_request_queue.v",
    "rtl/sbuf_bank_return_queue.v",
    "rtl/sbuf_bank_arbiter.v",
    "rtl/sbuf_bank_pair_select.v",
    "rtl/sbuf_bank_half_merge.v",
    "rtl/sbuf_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbuf_tb",
    "files": [
      "rtl/sbuf_sync2.v",
      "rtl/sbuf_reset_sync.v",
      "sim/fakeregfile_32x46.v",
      "rtl/sbuf_regfile_32x46.v",
      "rtl/sbuf_aligner.v",
      "rtl/sbuf_reader_port.v",
      "rtl/sbuf_reader_issue.v",
      "rtl/sbuf_reader_order.v",
      "rtl/sbuf_reader.v",
      "rtl/sbuf_packer.v",
      "rtl/sbuf_fifo.v",
      "rtl/sbuf_desc.v",
      "rtl/sbuf_apb_core.v",
      "rtl/sbuf_apb.v",
      "rtl/sbuf_host_pipe.v",
      "rtl/sbuf.v",
      "model/sbuf_ref.sv",
      "tb/sbuf_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=align",
      "+test=follow",
      "+test=retire",
      "+test=sector",
      "+test=apb",
      "+test=short",
      "+test=host",
      "+test=reset",
      "+test=reset_min",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbuf_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbuf_bank/config.mk",
    "sdc": [
      "constraints/sbuf_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reader_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
