{
  "top": "rbf_antenna",
  "files": [
    "rtl/common/rbf_pkg.sv",
    "rtl/common/rbf_clock_gate.sv",
    "rtl/common/rbf_sram.sv",
    "rtl/common/rbf_sync.sv",
    "rtl/antenna/rbf_antenna.sv",
    "rtl/antenna/rbf_bist_fanout.sv",
    "rtl/antenna/rbf_coefficient_broadcast.sv",
    "rtl/antenna/rbf_coefficient_table.sv",
    "rtl/antenna/rbf_config.sv",
    "rtl/antenna/rbf_group_lane.sv",
    "rtl/antenna/rbf_group_store.sv",
    "rtl/antenna/rbf_multiplier.sv",
    "rtl/antenna/rbf_output_sum.sv",
    "rtl/antenna/rbf_reset_tree.sv",
    "rtl/antenna/rbf_sincos_table.sv",
    "rtl/antenna/rbf_slot_sequencer.sv",
    "rtl/antenna/rbf_sum_queue.sv",
    "rtl/antenna/rbf_wideband_delay.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rbf_tx_tb",
    "files": [
      "rtl/top/rbf_bist_controller.sv",
      "rtl/top/rbf_config_forwarder.sv",
      "rtl/top/rbf_core_reset_tree.sv",
      "rtl/top/rbf_deframer.sv",
      "rtl/top/rbf_group_dispatch.sv",
      "rtl/top/rbf_output_align.sv",
      "rtl/top/rbf_register_block.sv",
      "rtl/top/rbf_tap.sv",
      "rtl/top/rbf_test_reset_sync.sv",
      "rtl/top/rbf_tx.sv",
      "rtl/top/rbf_wideband_ingress.sv",
      "tb/rbf_tb_model.sv",
      "tb/rbf_tx_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_antenna0",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=resets +seed=3",
      "+test=delays",
      "+test=bursts",
      "+test=registers",
      "+test=groups",
      "+test=bist",
      "+test=bist_fault",
      "+test=vectors",
      "+test=align_write,withdrawn_access,full_scale,disable_load,bist_capture,bist_slow_tck"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbf_antenna/config.mk",
    "sdc": [
      "flow/sdc/rbf_antenna.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
