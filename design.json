{
  "top": "btb",
  "files": [
    "rtl/btb_clock_gate.v",
    "rtl/btb_sram_desc.v",
    "rtl/btb_sram_target.v",
    "rtl/btb_hash.v",
    "rtl/btb_merge.v",
    "rtl/btb_bank.v",
    "rtl/btb_way_select.v",
    "rtl/btb_slot_select.v",
    "rtl/btb_response_buffer.v",
    "rtl/btb_lookup_port.v",
    "rtl/btb_crossbar.v",
    "rtl/btb_update_queue.v",
    "rtl/btb_config.v",
    "rtl/btb.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.90909, "target_ns": 0.90909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "btb_tb",
    "files": ["model/btb_model.sv", "tb/btb_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=rules",
      "+test=split",
      "+test=conflict",
      "+test=config",
      "+test=flush",
      "+test=reset",
      "+test=coalesce",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=parity +fakeram_256x64_fault=91:3:2:u_way[0] +fakeram_256x128_fault=37:7:2:u_target"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btb_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/btb_func.sdc", "constraints/btb_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
