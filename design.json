{
  "top": "medaka_pgc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_env_bank.sv",
    "rtl/sram_table.sv",
    "rtl/write_fifo.sv",
    "rtl/apb_slave.sv",
    "rtl/write_port.sv",
    "rtl/pulse_table.sv",
    "rtl/time_base.sv",
    "rtl/timed_queue.sv",
    "rtl/fire_unit.sv",
    "rtl/envelope_reader.sv",
    "rtl/cordic.sv",
    "rtl/complex_multiplier.sv",
    "rtl/carrier.sv",
    "rtl/mixer.sv",
    "rtl/output_stage.sv",
    "rtl/ddr_out.sv",
    "rtl/datapath_activity.sv",
    "rtl/medaka_pgc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "medaka_pgc_tb",
    "files": ["tb/medaka_pgc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ramp", "+test=leads", "+test=sync", "+test=random", "+test=reset_core", "+test=reset_apb", "+test=reset_both", "+test=queue_full", "+test=apb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pgc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
