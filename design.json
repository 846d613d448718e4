{
  "top": "vesoul_rf",
  "files": [
    "rtl/rf_sync.v",
    "rtl/rf_reset_sync.v",
    "rtl/rf_clock_gate.v",
    "rtl/rf_sram.v",
    "rtl/rf_bank.v",
    "rtl/rf_crossbar.v",
    "rtl/rf_collector.v",
    "rtl/rf_swizzle.v",
    "rtl/rf_mbist.v",
    "rtl/rf_apb_regs.v",
    "rtl/rf_req_queue.v",
    "rtl/rf_bank_arbiter.v",
    "rtl/rf_wb_buffer.v",
    "rtl/vesoul_rf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vesoul_rf_tb",
    "files": ["tb/vesoul_rf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed,latency",
      "+test=order",
      "+test=sustained",
      "+test=virus",
      "+test=partial",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist_apb +sram_fault=u_bank2/u_sram_hi +sram_fault_bit=77 +sram_fault_value=1 +sram_fault_addr=0 +sram_fault_from_ns=12500",
      "+test=bist_port +sram_fault=u_bank0/u_sram_lo +sram_fault_bit=200 +sram_fault_value=0 +sram_fault_from_ns=14000",
      "+test=apb",
      "+test=random +seed=1",
      "+test=write_age"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vesoul_rf_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
