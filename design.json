{
  "top": "sheetra_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/set_reset_flop.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/sequencer.sv",
    "rtl/capture.sv",
    "rtl/mbist.sv",
    "rtl/sample_store.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_gen.sv",
    "rtl/mixer_bank.sv",
    "rtl/canceller.sv",
    "rtl/correlator_lane.sv",
    "rtl/detector.sv",
    "rtl/peak_unit.sv",
    "rtl/pass_datapath.sv",
    "rtl/sheetra_core.sv",
    "rtl/sheetra_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fe_clk",
      "period_ns": 244.38,
      "target_ns": 244.38
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sheetra_tb",
    "files": [
      "tb/memory_faults_pkg.sv",
      "tb/sheetra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=jobs",
      "+test=cancel",
      "+test=edges",
      "+test=spi",
      "+test=resets",
      "+test=watchdog",
      "+test=refusals",
      "+test=results",
      "+test=mbist",
      "+test=jobfull",
      "+test=mbist_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sheetra_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sheetra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
