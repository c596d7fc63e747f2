{
  "top": "audio_array",
  "files": [
    "rtl/audio_pkg.sv",
    "rtl/address_generator.sv",
    "rtl/clock_gate.sv",
    "rtl/fp32_multiplier.sv",
    "rtl/fp_accumulator.sv",
    "rtl/lane_register_file.sv",
    "rtl/two_entry_queue.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane.sv",
    "rtl/tile_sequencer.sv",
    "rtl/audio_tile.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/apb_bridge.sv",
    "rtl/memory_window.sv",
    "rtl/apb_register_file.sv",
    "rtl/channel_scheduler.sv",
    "rtl/sample_router.sv",
    "rtl/mbist_controller.sv",
    "rtl/readback_chain.sv",
    "rtl/channel_column.sv",
    "rtl/audio_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "audio_array_tb",
    "files": [
      "tb/audio_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": {
      "workload": "+test=workload +sram_enables=tests/cases/workload/sram_enables.txt",
      "half": "+test=half +sram_enables=tests/cases/half/sram_enables.txt",
      "idle": "+test=idle +sram_enables=tests/cases/idle/sram_enables.txt",
      "config": "+test=config",
      "core_reset": "+test=core_reset",
      "apb_reset": "+test=apb_reset",
      "overrun": "+test=overrun +sram_enables=tests/cases/overrun/sram_enables.txt",
      "backpressure": "+test=backpressure +sram_enables=tests/cases/backpressure/sram_enables.txt",
      "shift": "+test=shift",
      "bist": "+test=bist",
      "bist_fault": "+test=bist_fault +sram_fault=u_tile_5.*lane_slot[2].u_lane.u_state_memory +sram_fault_bit=7",
      "enables": "+test=enables +sram_enables=tests/cases/enables/sram_enables.txt"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/audio_model.py",
  "macros": [
    "audio_tile",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/audio_array/config.mk",
    "sdc": [
      "constraints/audio_array/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_slots",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Charot, Le Fol, Wagner: Approche de conception du processeur video programmable MOVIE (Design approach of the MOVIE programmable video processor), Traitement du Signal, vol. 14, no. 6, 1997"
    ]
  }
}
