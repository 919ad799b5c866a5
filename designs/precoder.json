{
  "top": "precoder",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/ring_node.v",
    "rtl/sram_256x64.v",
    "rtl/channel_store.v",
    "rtl/channel_buffer.v",
    "rtl/energy_bank.v",
    "rtl/gram_partial.v",
    "rtl/zf_former.v",
    "rtl/update_writer.v",
    "rtl/mac_lane.v",
    "rtl/sample_output.v",
    "rtl/antenna_partition.v",
    "rtl/reset_sync.v",
    "rtl/bus_station.v",
    "rtl/control_registers.v",
    "rtl/cu_port.v",
    "rtl/channel_distributor.v",
    "rtl/symbol_scaler.v",
    "rtl/rsqrt_table.v",
    "rtl/reduce_invert.v",
    "rtl/precoder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "precoder_tb",
    "files": [
      "tb/precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=update_pause",
      "+test=update_edges",
      "+test=update_restart",
      "+test=gains",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=update_series",
      "+test=write_wait",
      "+test=eta_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram_256x64",
    "antenna_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/precoder/setup.tcl",
    "sdc": [
      "constraints/precoder/func.sdc"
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
