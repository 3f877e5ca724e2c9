{
  "top": "cru_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1024x32.sv",
    "rtl/modem_if.sv",
    "rtl/deframer.sv",
    "rtl/es_ctrl.sv",
    "rtl/es_bank.sv",
    "rtl/dpll.sv",
    "rtl/nco_slice.sv",
    "rtl/spi_slave.sv",
    "rtl/rev_id.sv",
    "rtl/reg_file.sv",
    "rtl/bist_ctrl.sv",
    "rtl/cru_core.sv",
    "rtl/cru_chip.sv"
  ],
  "inc": [],
  "defines": ["CRU_ECO_REHEARSAL"],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "modem_clk", "period_ns": 40, "target_ns": 40},
    {"port": "spi_sclk", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cru_tb",
    "files": ["tb/trib_checker.sv", "tb/cru_tb.sv"],
    "inc": [],
    "defines": ["CRU_ECO_REHEARSAL"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ppm_plus", "+test=ppm_minus", "+test=bist", "+test=resets",
                 "+test=lof", "+test=slips", "+test=spi", "+test=just", "+test=modem", "+test=meeting",
                 "+test=clamp"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cru_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cru_chip_func.sdc"]},
  "goal": {"figure": "bench_modem_bytes_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
