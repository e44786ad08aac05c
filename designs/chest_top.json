{
  "top": "chest_top",
  "files": [
    "rtl/power_float.sv",
    "rtl/fft_tables.sv",
    "rtl/clock_gate.sv",
    "rtl/link_receiver.sv",
    "rtl/buffer_ram.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/profile_ram.sv",
    "rtl/profile_unit.sv",
    "rtl/tap_threshold.sv",
    "rtl/link_transmitter.sv",
    "rtl/segment_control.sv",
    "rtl/chest_tile.sv",
    "rtl/clock_divider.sv",
    "rtl/pilot_ingress.sv",
    "rtl/gold_jump.sv",
    "rtl/gold_sequence.sv",
    "rtl/cdm_separator.sv",
    "rtl/link_dispatch.sv",
    "rtl/spine_station.sv",
    "rtl/result_collector.sv",
    "rtl/control_registers.sv",
    "rtl/chest_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/chest_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=port_order",
      "+test=lone",
      "+test=backpressure",
      "+test=malformed",
      "+test=nscid",
      "+test=snr",
      "+test=edges",
      "+test=clear",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_random +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "chest_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/chest_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
