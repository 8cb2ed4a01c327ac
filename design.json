{
  "top": "ingoda_dfe",
  "files": [
    "rtl/ingoda_dfe_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reset_view.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_wrapper.sv",
    "rtl/sram_2p_wrapper.sv",
    "rtl/sample_input.sv",
    "rtl/slot_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/nlms_unit.sv",
    "rtl/feedback_filter.sv",
    "rtl/despread_slice.sv",
    "rtl/register_port.sv",
    "rtl/ingoda_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "sample_clk",
      "period_ns": 101.725,
      "target_ns": 101.725
    },
    {
      "port": "reg_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingoda_dfe_tb",
    "files": [
      "model/ingoda_dfe_model.sv",
      "tb/ingoda_dfe_tb_pkg.sv",
      "tb/ingoda_dfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=core_reset",
      "+test=sample_reset +then=strobe_first_word",
      "+test=reg_reset",
      "+test=tap_access +then=tap_idle",
      "+test=slot_change",
      "+test=echo +then=late_path",
      "+test=pn_offsets",
      "+test=saturation +then=late_path_feedback",
      "+test=strobes +then=strobe_discard",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ingoda_dfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ingoda_dfe/setup.tcl",
    "sdc": [
      "constraints/ingoda_dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
