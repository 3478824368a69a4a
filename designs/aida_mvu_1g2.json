{
  "top": "aida_mvu",
  "files": [
    "rtl/aida_pkg.sv",
    "rtl/common/aida_clock_gate.sv",
    "rtl/common/aida_sram_256x64.sv",
    "rtl/common/aida_reset_sync.sv",
    "rtl/common/aida_sync2.sv",
    "rtl/fe/mem/aida_fe_axi_pkg.sv",
    "rtl/fe/aida_fe.sv",
    "rtl/fe/core/aida_fe_alu.sv",
    "rtl/fe/core/aida_fe_core.sv",
    "rtl/fe/core/aida_fe_csr.sv",
    "rtl/fe/core/aida_fe_decode.sv",
    "rtl/fe/core/aida_fe_div.sv",
    "rtl/fe/core/aida_fe_issue.sv",
    "rtl/fe/core/aida_fe_mqueue.sv",
    "rtl/fe/core/aida_fe_mul.sv",
    "rtl/fe/core/aida_fe_regfile.sv",
    "rtl/fe/mem/aida_fe_axi.sv",
    "rtl/fe/mem/aida_fe_axi_read.sv",
    "rtl/fe/mem/aida_fe_axi_write.sv",
    "rtl/fe/mem/aida_fe_imem.sv",
    "rtl/fe/mem/aida_fe_lsu.sv",
    "rtl/fe/mem/aida_fe_lsu_load.sv",
    "rtl/fe/mem/aida_fe_lsu_store.sv",
    "rtl/fe/mem/aida_fe_mem.sv",
    "rtl/fe/mem/aida_fe_row_align.sv",
    "rtl/fe/mem/aida_fe_spad.sv",
    "rtl/lane/aida_lane.sv",
    "rtl/lane/aida_lane_alu.sv",
    "rtl/lane/aida_lane_control.sv",
    "rtl/lane/aida_lane_mul16.sv",
    "rtl/lane/aida_lane_slot.sv",
    "rtl/lane/aida_rf_bank.sv",
    "rtl/top/aida_accumulator.sv",
    "rtl/top/aida_ahb_slave.sv",
    "rtl/top/aida_csr.sv",
    "rtl/top/aida_pass_through.sv",
    "rtl/top/aida_perf_counters.sv",
    "rtl/top/aida_reduce_pair.sv",
    "rtl/aida_mvu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_pass",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pass_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aida_tb",
    "files": [
      "tb/aida_ahb_master.sv",
      "tb/aida_axi_master.sv",
      "tb/aida_irq_monitor.sv",
      "tb/aida_pass_checker.sv",
      "tb/aida_reset_model.sv",
      "tb/aida_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rv32",
      "+test=matrix",
      "+test=strided",
      "+test=dma",
      "+test=csr_irq",
      "+test=store_rate",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_pass",
      "+test=reset_all",
      "+test=workload",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aida_model.py",
  "macros": [
    {
      "name": "aida_fe"
    },
    {
      "name": "aida_lane"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aida_mvu_1g2/setup.tcl",
    "sdc": [
      "flow/constraints/aida_mvu_1g2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dot_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
