{
  "top": "thp_top_par",
  "files": [
    "build/eco_a1/src_rounding/rtl/thp_clock_gate.sv",
    "build/eco_a1/src_rounding/rtl/thp_loop.sv",
    "build/eco_a1/src_rounding/rtl/thp_pre_coefficients.sv",
    "build/eco_a1/src_rounding/rtl/thp_pre_multiples.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_pre_table_par.sv",
    "build/eco_a1/src_rounding/rtl/thp_pre_taps.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_sram_256x34.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_precoder_par.sv",
    "build/eco_a1/src_rounding/rtl/thp_eq_bank.sv",
    "build/eco_a1/src_rounding/rtl/thp_eq_lane.sv",
    "build/eco_a1/src_rounding/rtl/thp_equalizer.sv",
    "build/eco_a1/src_rounding/rtl/thp_sync.sv",
    "build/eco_a1/src_rounding/rtl/thp_pcs_input.sv",
    "build/eco_a1/src_rounding/rtl/thp_mapper.sv",
    "build/eco_a1/src_rounding/rtl/thp_training_gen.sv",
    "build/eco_a1/src_rounding/rtl/thp_symbol_counter.sv",
    "build/eco_a1/src_rounding/rtl/thp_swap_control.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_msg_handler_par.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_regfile_par.sv",
    "build/eco_a1/src_rounding/rtl/thp_reg_access.sv",
    "build/eco_a1/src_rounding/rtl/thp_ring_node.sv",
    "build/eco_a1/src_rounding/rtl/thp_dac_output.sv",
    "build/eco_a1/src_rounding/rtl/par/thp_top_par.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thp_par_tb",
    "files": [
      "build/eco_a1/src_rounding/tb/thp_par_ref_pkg.sv",
      "build/eco_a1/src_rounding/tb/thp_par_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/a1_rounding"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases +cases=tests/cases/a1_rounding",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swaps",
      "+test=training",
      "+test=dsp_reset +cfg_ns=9.93",
      "+test=cfg_reset",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+7 +cfg_ns=10.07",
      "+test=ring",
      "+test=parity +seed=3",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface_par.rst",
  "model": "model/thp_model.py",
  "macros": [
    "thp_precoder_par",
    "thp_equalizer",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/thp_top_par/config.mk",
    "sdc": [
      "constraints/thp_top_par.flow.sdc"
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
