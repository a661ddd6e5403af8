{
  "top": "ulbf",
  "files": [
    "rtl/ulbf_sizing_pkg.sv",
    "rtl/ulbf_sync.sv",
    "rtl/ulbf_apb_slave.sv",
    "rtl/ulbf_registers.sv",
    "rtl/ulbf_apb.sv",
    "rtl/ulbf_bus_driver.sv",
    "rtl/ulbf_fifo.sv",
    "rtl/ulbf_layer_merge.sv",
    "rtl/ulbf_chain_receiver.sv",
    "rtl/ulbf_clock_gate.sv",
    "rtl/ulbf_estimate_accumulator.sv",
    "rtl/ulbf_estimate_port_mux.sv",
    "rtl/ulbf_booth_product.sv",
    "rtl/ulbf_complex_multiplier.sv",
    "rtl/ulbf_givens_params.sv",
    "rtl/ulbf_givens.sv",
    "rtl/ulbf_weight_former.sv",
    "rtl/ulbf_formation.sv",
    "rtl/ulbf_gram_feeder.sv",
    "rtl/ulbf_isolation.sv",
    "rtl/ulbf_mbist.sv",
    "rtl/ulbf_output_stage.sv",
    "rtl/ulbf_sequencer_override.sv",
    "rtl/ulbf_power_sequencer.sv",
    "rtl/ulbf_regfile_128x64.sv",
    "rtl/ulbf_reset_sync.sv",
    "rtl/ulbf_reset_stage.sv",
    "rtl/ulbf_join_tracker.sv",
    "rtl/ulbf_scheduler.sv",
    "rtl/ulbf_slot_control.sv",
    "rtl/ulbf_sram_256x128.sv",
    "rtl/ulbf_tile_control.sv",
    "rtl/ulbf_tile_input.sv",
    "rtl/ulbf_tile_lanes.sv",
    "rtl/ulbf_tile_sum.sv",
    "rtl/ulbf_tile_weights.sv",
    "rtl/ulbf_tile.sv",
    "rtl/ulbf_weight_loader.sv",
    "rtl/ulbf_weight_port_mux.sv",
    "rtl/ulbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulbf_tb",
    "files": [
      "tb/ulbf_tb_power_manager.sv",
      "tb/ulbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gram_gaps",
      "+test=streams +seed=1",
      "+test=streams +case=data_saturation +seed=4",
      "+test=formation +case=formation_flat,formation_2sb,formation_fullscale",
      "+test=formation +case=formation_1sb,formation_singular,formation_mask16",
      "+test=enable_pause",
      "+test=mute +seed=2",
      "+test=resets +seed=3",
      "+test=apb",
      "+test=bist",
      "+test=scan_reset +seed=5"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ulbf_tile"
  ],
  "platform": "asap7",
  "spec": "doc/plan.rst",
  "model": "model/ulbf_model.py",
  "flow": {
    "config": "flow/common/ulbf_config.mk",
    "sdc": [
      "flow/constraints/ulbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
