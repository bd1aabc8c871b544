{
  "top": "datca_cim",
  "files": [
    "rtl/datca_tables_pkg.sv",
    "rtl/datca_gold_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/gold_sequence.sv",
    "rtl/pilot_extractor.sv",
    "rtl/pilot_store.sv",
    "rtl/basis_gen.sv",
    "rtl/cmac_lane.sv",
    "rtl/delay_estimator.sv",
    "rtl/power_map.sv",
    "rtl/eq_buffer.sv",
    "rtl/output_queue.sv",
    "rtl/weighting.sv",
    "rtl/erased_counter.sv",
    "rtl/sequencer.sv",
    "rtl/axi_regs.sv",
    "rtl/datca_cim.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "axi_clk", "period_ns": 1.3558, "target_ns": 1.3558}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "datca_cim_tb",
    "files": ["tb/datca_cim_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=backpressure +cases=tests/cases",
      "+test=lag +cases=tests/cases",
      "+test=resets +cases=tests/cases",
      "+test=config +cases=tests/cases",
      "+test=neighbors +cases=tests/cases",
      "+test=sweep +cases=tests/cases",
      "+test=axi +cases=tests/cases",
      "+test=bypass +cases=tests/cases",
      "+test=bypass_resets +cases=tests/cases",
      "+test=segments +cases=tests/cases",
      "+test=records +cases=tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/datca/block.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
