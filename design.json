{
  "top": "thirsk_mcs",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_sched_pkg.sv",
    "rtl/mcs_async_fifo.sv",
    "rtl/mcs_bank_state.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_clock_mux.sv",
    "rtl/mcs_clock_reset.sv",
    "rtl/mcs_dfi.sv",
    "rtl/mcs_host.sv",
    "rtl/mcs_picker.sv",
    "rtl/mcs_pm_tracker.sv",
    "rtl/mcs_queue.sv",
    "rtl/mcs_read_buffer.sv",
    "rtl/mcs_regs.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_ring.sv",
    "rtl/mcs_scheduler.sv",
    "rtl/mcs_sram_128x64.sv",
    "rtl/mcs_sram_64x64.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_write_buffer.sv",
    "rtl/thirsk_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_ctl",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ck_mesh",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ck_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ctl_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thirsk_mcs_tb",
    "files": [
      "tb/mcs_tb_pkg.sv",
      "model/mcs_reference_model.sv",
      "tb/mcs_cfg_driver.sv",
      "tb/mcs_host_source.sv",
      "tb/mcs_host_sink.sv",
      "tb/mcs_scoreboard.sv",
      "tb/mcs_rdimm_model.sv",
      "tb/mcs_nvdimm_model.sv",
      "tb/mcs_phy_model.sv",
      "tb/mcs_ddr5_checker.sv",
      "tb/thirsk_mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=onegroup",
      "+test=persistent",
      "+test=mixed",
      "+test=ordering",
      "+test=aging",
      "+test=channel_reset",
      "+test=reset_sweep",
      "+test=host_reset",
      "+test=config",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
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
    "figure": "bench_rowhit_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
