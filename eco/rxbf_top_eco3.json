{
  "generated": "written by scripts/eco_design.py from design.json, do not edit",
  "top": "rxbf_top",
  "files": [
    "build/rxbf_top_eco3/src/rtl/rxbf_sram_256x32.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_clock_gate.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_mbist.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_line_buffer.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_delay_generator.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_beam_window.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_fir.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_apodization.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_channel.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_partition_sum.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_partition_control.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_partition.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_reset_sync.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_axi_slave.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_registers.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_sequencer.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_memory_banks.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_beam_sum.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_cascade.v",
    "build/rxbf_top_eco3/src/rtl/rxbf_top.v"
  ],
  "inc": [
    "build/rxbf_top_eco3/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbf_top_tb",
    "files": [
      "build/rxbf_top_eco3/src/tb/rxbf_top_tb.sv"
    ],
    "inc": [
      "build/rxbf_top_eco3/src/tb",
      "build/rxbf_top_eco3/src/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=zones",
      "+test=steered",
      "+test=lags",
      "+test=errors",
      "+test=slot",
      "+test=axi",
      "+test=bist",
      "+test=resets",
      "+test=conflicts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rxbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxbf_top/config.mk",
    "sdc": [
      "constraints/rxbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
