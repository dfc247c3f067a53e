{
  "top": "thp_precoder",
  "files": [
    "build/eco/src/rtl/thp_clock_gate.sv",
    "build/eco/src/rtl/thp_loop.sv",
    "build/eco/src/rtl/thp_pre_coefficients.sv",
    "build/eco/src/rtl/thp_pre_multiples.sv",
    "build/eco/src/rtl/thp_pre_table.sv",
    "build/eco/src/rtl/thp_pre_taps.sv",
    "build/eco/src/rtl/thp_sram_256x32.sv",
    "build/eco/src/rtl/thp_precoder.sv"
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
      "build/eco/src/rtl/thp_eq_bank.sv",
      "build/eco/src/rtl/thp_eq_lane.sv",
      "build/eco/src/rtl/thp_equalizer.sv",
      "build/eco/src/rtl/thp_sync.sv",
      "build/eco/src/rtl/thp_pcs_input.sv",
      "build/eco/src/rtl/thp_mapper.sv",
      "build/eco/src/rtl/thp_training_gen.sv",
      "build/eco/src/rtl/thp_symbol_counter.sv",
      "build/eco/src/rtl/thp_swap_control.sv",
      "build/eco/src/rtl/thp_msg_handler.sv",
      "build/eco/src/rtl/thp_regfile.sv",
      "build/eco/src/rtl/thp_reg_access.sv",
      "build/eco/src/rtl/thp_ring_node.sv",
      "build/eco/src/rtl/thp_dac_output.sv",
      "build/eco/src/rtl/thp_top.sv",
      "build/eco/src/tb/thp_ref_pkg.sv",
      "build/eco/src/tb/thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_precoder0",
    "plusargs": [
      "+test=cases +cases=build/eco/src/tests/cases",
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
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/thp_precoder/config.mk",
    "sdc": [
      "constraints/thp_precoder.flow.sdc"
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
