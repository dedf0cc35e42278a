{
  "top": "iqmc",
  "files": [
    "rtl/cells/iqmc_clock_gate.sv",
    "rtl/cells/iqmc_full_adder_cell.sv",
    "rtl/cells/iqmc_clock_mux.sv",
    "rtl/cells/iqmc_sram_gate.sv",
    "rtl/cells/iqmc_sync_bit.sv",
    "rtl/mem/iqmc_sram_256x32.sv",
    "rtl/mem/iqmc_sram_256x64.sv",
    "rtl/mem/iqmc_sram_64x256.sv",
    "rtl/iqmc_capture.sv",
    "rtl/iqmc_channelizer.sv",
    "rtl/iqmc_channelizer_sine.sv",
    "rtl/iqmc_channelizer_stream.sv",
    "rtl/iqmc_clkgen.sv",
    "rtl/iqmc_correlator.sv",
    "rtl/iqmc_filter.sv",
    "rtl/iqmc_filter_adder.sv",
    "rtl/iqmc_filter_full_adder.sv",
    "rtl/iqmc_filter_half_adder.sv",
    "rtl/iqmc_filter_tree.sv",
    "rtl/iqmc_gearbox.sv",
    "rtl/iqmc_merge.sv",
    "rtl/iqmc_product_sum.sv",
    "rtl/iqmc_regs.sv",
    "rtl/iqmc_ring_node.sv",
    "rtl/iqmc_rstgen.sv",
    "rtl/iqmc_sequencer.sv",
    "rtl/iqmc_tap_ctrl.sv",
    "rtl/iqmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqmc_tb",
    "files": [
      "tb/iqmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=resets",
      "+test=ring",
      "+test=capture",
      "+test=reconfig",
      "+test=estimate_short",
      "+test=estimate_full",
      "+test=closed_loop",
      "+test=settle",
      "+test=start_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/estimator.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqmc_func.sdc",
      "constraints/iqmc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GALOP: A Generalized VLSI Architecture for Ultrafast Carry Originate-Propagate Adders",
      "On-Line Error Detecting Constant Delay Adder",
      "Design of a Sixteen Bit Pipelined Adder Using CMOS Bulk P-Well Technology"
    ]
  }
}
