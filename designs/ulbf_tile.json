{
  "top": "ulbf_tile",
  "files": [
    "rtl/ulbf_sizing_pkg.sv",
    "rtl/ulbf_clock_gate.sv",
    "rtl/ulbf_tile_input.sv",
    "rtl/ulbf_tile_control.sv",
    "rtl/ulbf_tile_weights.sv",
    "rtl/ulbf_tile_lanes.sv",
    "rtl/ulbf_tile_sum.sv",
    "rtl/ulbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulbf_tb",
    "files": [
      "rtl/ulbf_apb.sv",
      "rtl/ulbf_apb_slave.sv",
      "rtl/ulbf_booth_product.sv",
      "rtl/ulbf_bus_driver.sv",
      "rtl/ulbf_chain_receiver.sv",
      "rtl/ulbf_complex_multiplier.sv",
      "rtl/ulbf_estimate_accumulator.sv",
      "rtl/ulbf_estimate_port_mux.sv",
      "rtl/ulbf_fifo.sv",
      "rtl/ulbf_formation.sv",
      "rtl/ulbf_givens.sv",
      "rtl/ulbf_givens_params.sv",
      "rtl/ulbf_gram_feeder.sv",
      "rtl/ulbf_isolation.sv",
      "rtl/ulbf_join_tracker.sv",
      "rtl/ulbf_layer_merge.sv",
      "rtl/ulbf_mbist.sv",
      "rtl/ulbf_output_stage.sv",
      "rtl/ulbf_power_sequencer.sv",
      "rtl/ulbf_regfile_128x64.sv",
      "rtl/ulbf_registers.sv",
      "rtl/ulbf_reset_sync.sv",
      "rtl/ulbf_scheduler.sv",
      "rtl/ulbf_sequencer_override.sv",
      "rtl/ulbf_slot_control.sv",
      "rtl/ulbf_sram_256x128.sv",
      "rtl/ulbf_sync.sv",
      "rtl/ulbf_weight_former.sv",
      "rtl/ulbf_weight_loader.sv",
      "rtl/ulbf_weight_port_mux.sv",
      "rtl/ulbf.sv",
      "tb/ulbf_tb_power_manager.sv",
      "tb/ulbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile7",
    "plusargs": [
      "+test=workload",
      "+test=streams +case=data_saturation +seed=4"
    ]
  },
  "macros": [],
  "platform": "asap7",
  "spec": "doc/plan.rst",
  "model": "model/ulbf_model.py",
  "flow": {
    "config": "flow/ulbf_tile/config.mk",
    "sdc": [
      "flow/constraints/ulbf_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
