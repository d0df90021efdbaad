{
  "top": "brotula_vma",
  "files": [
    "rtl/vma_pkg.sv",
    "rtl/vma_sync2.sv",
    "rtl/vma_clock_mux.sv",
    "rtl/vma_clock_buf.sv",
    "rtl/vma_sram_256x128.sv",
    "rtl/vma_sram_256x32.sv",
    "rtl/vma_sram_64x256.sv",
    "rtl/vma_clock_reset.sv",
    "rtl/vma_media_data.sv",
    "rtl/vma_media_queue.sv",
    "rtl/vma_regs.sv",
    "rtl/vma_fifo.sv",
    "rtl/vma_fifo2.sv",
    "rtl/vma_index_decoder.sv",
    "rtl/vma_entry_finder.sv",
    "rtl/vma_entry_state.sv",
    "rtl/vma_completion.sv",
    "rtl/vma_counters.sv",
    "rtl/vma_replay.sv",
    "rtl/vma_host_in.sv",
    "rtl/vma_host_out.sv",
    "rtl/vma_issue_queue.sv",
    "rtl/vma_watchdog.sv",
    "rtl/vma_write_buffer.sv",
    "rtl/vma_read_buffer.sv",
    "rtl/vma_tracker.sv",
    "rtl/vma_core.sv",
    "rtl/brotula_vma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_clkdiv_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brotula_vma_tb",
    "files": [
      "tb/vma_tb_pkg.sv",
      "tb/vma_tb_port_rules.sv",
      "tb/vma_tb_axi.sv",
      "tb/vma_tb_host.sv",
      "tb/vma_tb_media.sv",
      "tb/vma_tb_scoreboard.sv",
      "tb/brotula_vma_tb.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clkdiv",
      "+test=reset_core",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=watchdog +drs=report",
      "+test=ordering",
      "+test=registers",
      "+test=media_load",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
