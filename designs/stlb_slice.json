{
  "top": "stlb_slice",
  "files": [
    "rtl/stlb_pkg.sv",
    "rtl/stlb_clock_gate.sv",
    "rtl/stlb_fifo.sv",
    "rtl/stlb_hash.sv",
    "rtl/stlb_large_page_array.sv",
    "rtl/stlb_marked_fifo.sv",
    "rtl/stlb_miss_queue.sv",
    "rtl/stlb_plru_table.sv",
    "rtl/stlb_round_robin.sv",
    "rtl/stlb_secded_correct.sv",
    "rtl/stlb_secded_encode.sv",
    "rtl/stlb_secded_syndrome.sv",
    "rtl/stlb_slice.sv",
    "rtl/stlb_slice_maintenance.sv",
    "rtl/stlb_sram_256x34.sv",
    "rtl/stlb_sram_256x64.sv",
    "rtl/stlb_sram_32x46.sv",
    "rtl/stlb_subbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/plan.rst",
  "model": "model/stlb_reference.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stlb_slice_func.sdc",
      "constraints/stlb_slice_shift.sdc",
      "constraints/stlb_slice_capture.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_32x46"
  ],
  "bench": {
    "top": "stlb_tb",
    "files": [
      "rtl/stlb_clock_divider.sv",
      "rtl/stlb_core_port.sv",
      "rtl/stlb_fill_table.sv",
      "rtl/stlb_registers.sv",
      "rtl/stlb_request_xbar.sv",
      "rtl/stlb_response_buffer.sv",
      "rtl/stlb_response_xbar.sv",
      "rtl/stlb_reverse_index.sv",
      "rtl/stlb_scan_stage.sv",
      "rtl/stlb_sequencer.sv",
      "rtl/stlb_top.sv",
      "rtl/stlb_walk_arbiter.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/stlb_tb_pkg.sv",
      "tb/stlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hashed",
      "+test=race_invalidate",
      "+test=race_block",
      "+test=race_merge",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=replacement",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  }
}
