{
  "top": "dab_branch",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/twiddle_rom.sv",
    "rtl/branch/bank_arbiter.sv",
    "rtl/branch/branch_control.sv",
    "rtl/branch/branch_pins.sv",
    "rtl/branch/carrier_readout.sv",
    "rtl/branch/dab_branch.sv",
    "rtl/branch/fft_butterfly.sv",
    "rtl/branch/fft_engine.sv",
    "rtl/branch/freq_rotator.sv",
    "rtl/branch/null_detector.sv",
    "rtl/branch/prs_reference_rom.sv",
    "rtl/branch/prs_unit.sv",
    "rtl/branch/symbol_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.566,
      "target_ns": 8.566
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "dab_sync_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_512x32.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/alignment.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/clip_counts.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/combiner.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/cordic.sv",
      "rtl/top/dab_sync.sv",
      "rtl/top/demodulator.sv",
      "rtl/top/fourth_power.sv",
      "rtl/top/frame_control.sv",
      "rtl/top/freq_loop.sv",
      "rtl/top/output_stage.sv",
      "rtl/top/sample_ports.sv",
      "rtl/top/shared_peak.sv",
      "rtl/top/status_regs.sv",
      "rtl/top/timebase.sv",
      "tb/dab_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=sink +seed=3",
      "+test=axi_regs",
      "+test=readout_limit",
      "+test=gi_acq",
      "+test=first_path"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dab_branch/config.mk",
    "sdc": [
      "constraints/dab_branch.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prs_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
