{
  "top": "rdu_part",
  "files": [
    "rtl/rdu_pkg.sv",
    "rtl/rdu_clock_gate.sv",
    "rtl/rdu_column_map_ram.sv",
    "rtl/rdu_burst_ram.sv",
    "rtl/rdu_waiter_ram.sv",
    "rtl/rdu_free_list.sv",
    "rtl/rdu_part_decode.sv",
    "rtl/rdu_open_row_table.sv",
    "rtl/rdu_column_map.sv",
    "rtl/rdu_attach.sv",
    "rtl/rdu_burst_list.sv",
    "rtl/rdu_waiter_list.sv",
    "rtl/rdu_issue_arbiter.sv",
    "rtl/rdu_mc_link.sv",
    "rtl/rdu_fanout.sv",
    "rtl/rdu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iris_rdu_tb",
    "files": [
      "rtl/rdu_pkg.sv",
      "rtl/rdu_sync.sv",
      "rtl/rdu_reset_sync.sv",
      "rtl/rdu_skid_buffer.sv",
      "rtl/rdu_round_robin.sv",
      "rtl/rdu_reorder_ram.sv",
      "rtl/rdu_ingress.sv",
      "rtl/rdu_request_switch.sv",
      "rtl/rdu_return_crossbar.sv",
      "rtl/rdu_reorder_buffer.sv",
      "rtl/rdu_event_counters.sv",
      "rtl/rdu_reg_port.sv",
      "rtl/iris_rdu.sv",
      "tb/rdu_tb_pkg.sv",
      "tb/rdu_reference_model.sv",
      "tb/rdu_axi_client.sv",
      "tb/rdu_mc_model.sv",
      "tb/rdu_mc_link_checker.sv",
      "tb/rdu_reg_host.sv",
      "tb/iris_rdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=random +seed=3",
      "+test=attach +seed=4",
      "+test=slots +seed=5",
      "+test=credits +seed=6",
      "+test=backpressure +seed=7",
      "+test=registers +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2",
      "+test=linkerr +seed=11",
      "+test=records +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdu_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdu_part/config.mk",
    "sdc": [
      "constraints/rdu_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "read_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
