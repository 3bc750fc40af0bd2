{
  "top": "port_pair",
  "files": [
    "rtl/ramie_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/section_control.sv",
    "rtl/wake_fifo.sv",
    "rtl/side_ports.sv",
    "rtl/table_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/ring_node.sv",
    "rtl/rx_front.sv",
    "rtl/queue_manager.sv",
    "rtl/egress_stage.sv",
    "rtl/pair_registers.sv",
    "rtl/port_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ramie_tb",
    "instance": "dut.u_pair0",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/pair_interface.sv",
      "rtl/path_state.sv",
      "rtl/head_select.sv",
      "rtl/allocator.sv",
      "rtl/crossbar_slice.sv",
      "rtl/destination_queue.sv",
      "rtl/egress_buffer.sv",
      "rtl/top_registers.sv",
      "rtl/ramie_xsw.sv",
      "tb/ramie_tb_pkg.sv",
      "tb/ramie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle +then=full_memory",
      "+test=resets",
      "+test=bank_phase",
      "+test=framing",
      "+test=short_streams",
      "+test=one_credit +then=credit_resync",
      "+test=ring_burst +then=ring_resets",
      "+test=path_moves +then=table_race",
      "+test=random +then=table_spacing",
      "+test=every_slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ramie_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/settings.tcl",
    "sdc": [
      "constraints/port_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
