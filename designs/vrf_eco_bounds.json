{
  "top": "vrf",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/macro_models/fakeregfile_32x46.sv",
    "build/eco/src/rtl/lib/vrf_sram.sv",
    "build/eco/src/rtl/lane_bank/lane_gated_register.sv",
    "build/eco/src/rtl/lane_bank/lane_port_register.sv",
    "build/eco/src/rtl/lane_bank/lane_request_queue.sv",
    "build/eco/src/rtl/lane_bank/lane_parity_gen.sv",
    "build/eco/src/rtl/lane_bank/lane_parity_check.sv",
    "build/eco/src/rtl/lane_bank/lane_parity_inject.sv",
    "build/eco/src/rtl/lane_bank/lane_array_init.sv",
    "build/eco/src/rtl/lane_bank/lane_byte_shuffle.sv",
    "build/eco/src/rtl/lane_bank/lane_operand_crossbar.sv",
    "build/eco/src/rtl/lane_bank/lane_read_address.sv",
    "build/eco/src/rtl/lane_bank/lane_read_arbiter.sv",
    "build/eco/src/rtl/lane_bank/lane_read_pipe.sv",
    "build/eco/src/rtl/lane_bank/lane_sub_bank.sv",
    "build/eco/src/rtl/lane_bank/lane_write_steering.sv",
    "build/eco/src/rtl/lane_bank/lane_bank.sv",
    "build/eco/src/rtl/top/vrf_apb_regs.sv",
    "build/eco/src/rtl/top/vrf_cfg_receive.sv",
    "build/eco/src/rtl/top/vrf_cfg_send.sv",
    "build/eco/src/rtl/top/vrf_err_combine.sv",
    "build/eco/src/rtl/top/vrf_err_receive.sv",
    "build/eco/src/rtl/top/vrf_err_send.sv",
    "build/eco/src/rtl/top/vrf_fill_pipe.sv",
    "build/eco/src/rtl/top/vrf_permute.sv",
    "build/eco/src/rtl/top/vrf_reset.sv",
    "build/eco/src/rtl/top/vrf_sched_port.sv",
    "build/eco/src/rtl/top/vrf_stall.sv",
    "build/eco/src/rtl/top/vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "vrf_tb",
    "files": [
      "build/eco/src/model/vrf_ref_model.sv",
      "build/eco/src/tb/vrf_tb.sv",
      "build/eco/src/tb/vrf_tb_bounds.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict +seed=1",
      "+test=conflict +seed=2",
      "+test=starve",
      "+test=shuffle",
      "+test=parity",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2",
      "+test=overwrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vrf_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "lane_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
