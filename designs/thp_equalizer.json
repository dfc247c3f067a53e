{
  "top": "thp_equalizer",
  "files": [
    "rtl/thp_clock_gate.sv",
    "rtl/thp_eq_bank.sv",
    "rtl/thp_eq_lane.sv",
    "rtl/thp_equalizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "thp_tb",
    "files": [
      "rtl/thp_loop.sv",
      "rtl/thp_pre_coefficients.sv",
      "rtl/thp_pre_multiples.sv",
      "rtl/thp_pre_table.sv",
      "rtl/thp_pre_taps.sv",
      "rtl/thp_sram_256x32.sv",
      "rtl/thp_precoder.sv",
      "rtl/thp_sync.sv",
      "rtl/thp_pcs_input.sv",
      "rtl/thp_mapper.sv",
      "rtl/thp_training_gen.sv",
      "rtl/thp_symbol_counter.sv",
      "rtl/thp_swap_control.sv",
      "rtl/thp_msg_handler.sv",
      "rtl/thp_regfile.sv",
      "rtl/thp_reg_access.sv",
      "rtl/thp_ring_node.sv",
      "rtl/thp_dac_output.sv",
      "rtl/thp_top.sv",
      "tb/thp_ref_pkg.sv",
      "tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_equalizer",
    "plusargs": [
      "+test=cases",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swaps",
      "+test=training",
      "+test=dsp_reset +cfg_ns=9.93",
      "+test=cfg_reset",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+7 +cfg_ns=10.07",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/thp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/thp_equalizer/config.mk",
    "sdc": [
      "constraints/thp_equalizer.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
