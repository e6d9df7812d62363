{
  "top": "hongze_caf",
  "files": [
    "rtl/caf_synchronizer.sv",
    "rtl/caf_apb_bridge.sv",
    "rtl/caf_bank_crossbar.sv",
    "rtl/caf_sine_table.sv",
    "rtl/caf_butterfly.sv",
    "rtl/caf_capture_writer.sv",
    "rtl/caf_clock_gate.sv",
    "rtl/caf_complex_multiplier.sv",
    "rtl/caf_decimator.sv",
    "rtl/caf_delay_accumulator.sv",
    "rtl/caf_farrow.sv",
    "rtl/caf_fft_sequencer.sv",
    "rtl/caf_sram_256x32.sv",
    "rtl/caf_fft_engine.sv",
    "rtl/caf_nco.sv",
    "rtl/caf_front_end.sv",
    "rtl/caf_peak_unit.sv",
    "rtl/caf_registers.sv",
    "rtl/caf_reset_synchronizer.sv",
    "rtl/caf_result_fifo.sv",
    "rtl/caf_sample_fifo.sv",
    "rtl/caf_search_controller.sv",
    "rtl/caf_sram_512x32.sv",
    "rtl/hongze_caf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_sample",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hongze_caf_tb",
    "files": [
      "tb/caf_apb_master.sv",
      "tb/caf_sample_source.sv",
      "tb/caf_result_monitor.sv",
      "tb/hongze_caf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=searches",
      "+test=arm_order",
      "+test=pairing +seed=3",
      "+test=sample_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=min_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=min_resets +seed=34 +verilator+rand+reset+2 +verilator+seed+34",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+54"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/caf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hongze_caf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hypothesis",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
