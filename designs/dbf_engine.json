{
  "top": "dbf_engine",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/eng_fifo.sv",
    "rtl/eng_input.sv",
    "rtl/eng_above_client.sv",
    "rtl/eng_scoreboard.sv",
    "rtl/eng_output.sv",
    "rtl/eng_bank_ports.sv",
    "rtl/eng_read_xbar.sv",
    "rtl/eng_write_xbar.sv",
    "rtl/dbf_filter_unit.sv",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/dbf_clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/eng_block_store.sv",
    "rtl/dbf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6803,
      "target_ns": 0.6803
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dbf_cluster_tb",
    "files": [
      "rtl/dbf_sync2.sv",
      "rtl/macros/fakeram_256x128.v",
      "rtl/sram_1rw_256x128.sv",
      "rtl/top_reset.sv",
      "rtl/top_reg_slice.sv",
      "rtl/top_bist_seq.sv",
      "rtl/top_bist_ctrl.sv",
      "rtl/top_tap.sv",
      "rtl/top_ahb_regs.sv",
      "rtl/top_clk_regs.sv",
      "rtl/top_arbiter.sv",
      "rtl/top_head_queue.sv",
      "rtl/top_above_store.sv",
      "rtl/top_picture_barrier.sv",
      "rtl/dbf_cluster.sv",
      "tb/dbf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=tall",
      "+test=pictures",
      "+test=edges",
      "+test=slice",
      "+test=rst_core",
      "+test=rst_ahb",
      "+test=rst_tap +status_step_tck=1.75",
      "+test=ahb",
      "+test=bist",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dbf_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dbf_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, clause 8.7, deblocking filter process",
      "A High-Throughput HEVC Deblocking Filter VLSI Architecture for 8kx4k Application, Sections III.B and III.D"
    ]
  }
}
