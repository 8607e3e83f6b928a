{
  "top": "etowah_tdi",
  "files": [
    "rtl/etowah_clock_gate.sv",
    "rtl/etowah_sync_bit.sv",
    "rtl/etowah_reset_sync.sv",
    "rtl/etowah_ring_sram.sv",
    "rtl/etowah_pos_sram.sv",
    "rtl/etowah_input_stage.sv",
    "rtl/etowah_correction_lane.sv",
    "rtl/etowah_slip_controller.sv",
    "rtl/etowah_ring.sv",
    "rtl/etowah_reg_port.sv",
    "rtl/etowah_reg_file.sv",
    "rtl/etowah_tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_reg", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "etowah_tdi_tb",
    "files": ["tb/etowah_tdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slip",
      "+test=range",
      "+test=regs",
      "+test=whole_sets",
      "+test=reset_smp",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=review",
      "+test=random",
      "+test=single_gap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/etowah_tdi.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
