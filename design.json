{
  "top": "sakaraha_ecc",
  "files": [
    "rtl/ecc_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/ecc_apb.sv",
    "rtl/ecc_mbist.sv",
    "rtl/ecc_row_solver.sv",
    "rtl/ecc_outer_decoder.sv",
    "rtl/ecc_lane.sv",
    "rtl/ecc_syndrome_queue.sv",
    "rtl/ecc_port_gather.sv",
    "rtl/ecc_out_port.sv",
    "rtl/sakaraha_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "apb_pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sakaraha_ecc_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/bench_code_pkg.sv",
      "tb/sakaraha_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=bist",
      "+test=framing",
      "+test=bist_fault +macro_fault=u_buf_lo,u_mem1",
      "+test=bist_fault +macro_fault=u_buf_hi,u_mem0,u_mem2 +macro_fault_runs=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sakaraha_ecc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault Tolerant, Low Voltage SRAM Design"
    ]
  }
}
