{
  "top": "aida_mvu",
  "files": [
    "build/eco/rtl/aida_pkg.sv",
    "build/eco/rtl/common/aida_clock_gate.sv",
    "build/eco/rtl/common/aida_sram_256x64.sv",
    "build/eco/rtl/common/aida_reset_sync.sv",
    "build/eco/rtl/common/aida_sync2.sv",
    "build/eco/rtl/fe/mem/aida_fe_axi_pkg.sv",
    "build/eco/rtl/fe/aida_fe.sv",
    "build/eco/rtl/fe/core/aida_fe_alu.sv",
    "build/eco/rtl/fe/core/aida_fe_core.sv",
    "build/eco/rtl/fe/core/aida_fe_csr.sv",
    "build/eco/rtl/fe/core/aida_fe_decode.sv",
    "build/eco/rtl/fe/core/aida_fe_div.sv",
    "build/eco/rtl/fe/core/aida_fe_issue.sv",
    "build/eco/rtl/fe/core/aida_fe_mqueue.sv",
    "build/eco/rtl/fe/core/aida_fe_mul.sv",
    "build/eco/rtl/fe/core/aida_fe_regfile.sv",
    "build/eco/rtl/fe/mem/aida_fe_axi.sv",
    "build/eco/rtl/fe/mem/aida_fe_axi_read.sv",
    "build/eco/rtl/fe/mem/aida_fe_axi_write.sv",
    "build/eco/rtl/fe/mem/aida_fe_imem.sv",
    "build/eco/rtl/fe/mem/aida_fe_lsu.sv",
    "build/eco/rtl/fe/mem/aida_fe_lsu_load.sv",
    "build/eco/rtl/fe/mem/aida_fe_lsu_store.sv",
    "build/eco/rtl/fe/mem/aida_fe_mem.sv",
    "build/eco/rtl/fe/mem/aida_fe_row_align.sv",
    "build/eco/rtl/fe/mem/aida_fe_spad.sv",
    "build/eco/rtl/lane/aida_lane.sv",
    "build/eco/rtl/lane/aida_lane_alu.sv",
    "build/eco/rtl/lane/aida_lane_control.sv",
    "build/eco/rtl/lane/aida_lane_mul16.sv",
    "build/eco/rtl/lane/aida_lane_slot.sv",
    "build/eco/rtl/lane/aida_rf_bank.sv",
    "build/eco/rtl/top/aida_accumulator.sv",
    "build/eco/rtl/top/aida_ahb_slave.sv",
    "build/eco/rtl/top/aida_csr.sv",
    "build/eco/rtl/top/aida_pass_through.sv",
    "build/eco/rtl/top/aida_perf_counters.sv",
    "build/eco/rtl/top/aida_reduce_pair.sv",
    "build/eco/rtl/aida_mvu.sv"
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
      "build/eco/tb/aida_ahb_master.sv",
      "build/eco/tb/aida_axi_master.sv",
      "build/eco/tb/aida_irq_monitor.sv",
      "build/eco/tb/aida_pass_checker.sv",
      "build/eco/tb/aida_reset_model.sv",
      "build/eco/tb/aida_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=rv32 +rowmask",
      "+test=matrix +rowmask",
      "+test=strided +rowmask",
      "+test=dma +rowmask",
      "+test=csr_irq +rowmask",
      "+test=reset_core +rowmask",
      "+test=reset_all +rowmask",
      "+test=workload +rowmask",
      "+test=random +seed=1 +rowmask",
      "+test=rowmask +rowmask",
      "+test=case +case=rowmask_rows +rowmask"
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
      "model": "build/eco/rtl/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/eco/rtl/models/fakeram_256x64.sv"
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
