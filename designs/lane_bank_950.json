{
  "top": "lane_bank",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/macro_models/fakeregfile_32x46.sv",
    "rtl/lib/vrf_sram.sv",
    "rtl/lane_bank/lane_gated_register.sv",
    "rtl/lane_bank/lane_port_register.sv",
    "rtl/lane_bank/lane_request_queue.sv",
    "rtl/lane_bank/lane_parity_gen.sv",
    "rtl/lane_bank/lane_parity_check.sv",
    "rtl/lane_bank/lane_parity_inject.sv",
    "rtl/lane_bank/lane_array_init.sv",
    "rtl/lane_bank/lane_byte_shuffle.sv",
    "rtl/lane_bank/lane_operand_crossbar.sv",
    "rtl/lane_bank/lane_read_address.sv",
    "rtl/lane_bank/lane_read_arbiter.sv",
    "rtl/lane_bank/lane_read_pipe.sv",
    "rtl/lane_bank/lane_sub_bank.sv",
    "rtl/lane_bank/lane_write_steering.sv",
    "rtl/lane_bank/lane_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrf_tb",
    "files": [
      "rtl/top/vrf_apb_regs.sv",
      "rtl/top/vrf_cfg_receive.sv",
      "rtl/top/vrf_cfg_send.sv",
      "rtl/top/vrf_err_combine.sv",
      "rtl/top/vrf_err_receive.sv",
      "rtl/top/vrf_err_send.sv",
      "rtl/top/vrf_fill_pipe.sv",
      "rtl/top/vrf_permute.sv",
      "rtl/top/vrf_reset.sv",
      "rtl/top/vrf_sched_port.sv",
      "rtl/top/vrf_stall.sv",
      "rtl/top/vrf.sv",
      "model/vrf_ref_model.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
  "model": "model/vrf_ref_model.sv",
  "macros": [
    "fakeregfile_32x46"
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
