{
  "top": "pdec",
  "files": [
    "rtl/pdec_bg2_pkg.sv",
    "rtl/pdec_icg.sv",
    "rtl/pdec_sync.sv",
    "rtl/pdec_ram_app.sv",
    "rtl/pdec_ram_msg.sv",
    "rtl/pdec_ram_ref.sv",
    "rtl/pdec_seq.sv",
    "rtl/pdec_cdc.sv",
    "rtl/pdec_ring.sv",
    "rtl/pdec_pt.sv",
    "rtl/pdec_trs_desc.sv",
    "rtl/pdec_trs_corr.sv",
    "rtl/pdec_trs_ref.sv",
    "rtl/pdec_trs_angle.sv",
    "rtl/pdec_trs_loop.sv",
    "rtl/pdec_ldr.sv",
    "rtl/pdec_sched.sv",
    "rtl/pdec_shift.sv",
    "rtl/pdec_lane.sv",
    "rtl/pdec_msg.sv",
    "rtl/pdec_app.sv",
    "rtl/pdec_check.sv",
    "rtl/pdec_out.sv",
    "rtl/pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pdec_tb",
    "files": ["tb/pdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=lifts +seed=2", "+test=backpressure +seed=3",
                 "+test=iterations +seed=4", "+test=resync_short +seed=5",
                 "+test=resync_long +seed=6", "+test=abandon +seed=7", "+test=core_reset +seed=8",
                 "+test=ring_reset +seed=9", "+test=timing_loop +seed=12", "+test=reset_phase +seed=13",
                 "+test=config_hold +seed=14", "+test=one_iteration +seed=15", "+test=last_iteration +seed=16",
                 "+test=stop_burst +seed=17", "+test=stop_codeword +seed=18", "+test=start_open_burst +seed=19",
                 "+test=start_codeword +seed=20", "+test=start_first_symbol +seed=21"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pdec_model",
  "macros": ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/grade_base.sdc", "constraints/pdec_func.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TS 38.212, section 5.3.2 and Table 5.3.2-3", "TS 38.211, section 5.2.1"]}
}
