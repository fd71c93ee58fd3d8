{
  "top": "bewick_cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/bewick_cre.sv",
    "rtl/cre_accumulate.sv",
    "rtl/cre_apb.sv",
    "rtl/cre_bank.sv",
    "rtl/cre_builder.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_gather.sv",
    "rtl/cre_header_decode.sv",
    "rtl/cre_id_cell.sv",
    "rtl/cre_ingress.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_master_ram.sv",
    "rtl/cre_output_queue.sv",
    "rtl/cre_reduce.sv",
    "rtl/cre_reset.sv",
    "rtl/cre_rotator.sv",
    "rtl/cre_scan_path.sv",
    "rtl/cre_scanner.sv",
    "rtl/cre_size_table.sv",
    "rtl/cre_status_crossing.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_tables.sv",
    "rtl/cre_write_guard.sv",
    "rtl/cre_write_side.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "bewick_cre_tb",
    "files": [
      "tb/bewick_cre_tb_pkg.sv",
      "tb/bewick_cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=snapshots",
      "+test=invalid",
      "+test=extremes",
      "+test=hold_rule",
      "+test=reset_mark +reset_delay=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bewick_cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_32x32",
    "claimed": 231
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}