{
  "top": "plumbline",
  "files": [
    "rtl/apb_bridge.v",
    "rtl/arith_unit.v",
    "rtl/booth_encoder.v",
    "rtl/booth_multiplier.v",
    "rtl/clock_gate.v",
    "rtl/compressor_4_2.v",
    "rtl/core_ctrl.v",
    "rtl/cov_store.v",
    "rtl/cov_update.v",
    "rtl/csa_tree.v",
    "rtl/full_adder.v",
    "rtl/ingest.v",
    "rtl/lane_sum.v",
    "rtl/mac_array.v",
    "rtl/mac_lane.v",
    "rtl/norm_file.v",
    "rtl/out_round.v",
    "rtl/out_unit.v",
    "rtl/pm_seq.v",
    "rtl/prefix_adder.v",
    "rtl/qform.v",
    "rtl/recip_table.v",
    "rtl/regfile.v",
    "rtl/rescale.v",
    "rtl/reset_bypass.v",
    "rtl/reset_sync.v",
    "rtl/row_acc.v",
    "rtl/rsqrt_table.v",
    "rtl/scalar_unit.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/start_vector.v",
    "rtl/sync_bit.v",
    "rtl/plumbline.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plumbline_tb",
    "files": [
      "tb/plumbline_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reports_sets",
      "+test=backpressure",
      "+test=malformed",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=workload",
      "+test=idle",
      "+test=balance",
      "+test=arithmetic",
      "+test=saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plumbline.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weightset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
