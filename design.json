{
  "top": "dbf_cluster",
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
    "rtl/sram_1r1w_64x64.sv",
    "rtl/eng_block_store.sv",
    "rtl/dbf_engine.sv",
    "rtl/dbf_clock_gate.sv",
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
    "rtl/top_status_stage.sv",
    "rtl/top_pair_stage.sv",
    "rtl/top_above_store.sv",
    "rtl/top_picture_barrier.sv",
    "rtl/dbf_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6803,
      "target_ns": 0.6803
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_cluster_tb",
    "files": [
      "tb/dbf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    "fakeregfile_64x64",
    "fakeram_256x128",
    "dbf_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dbf_cluster_func.sdc"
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
