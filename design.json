{
  "top": "bergamot_mde",
  "files": [
    "rtl/mde_pkg.sv",
    "rtl/mde_array_pkg.sv",
    "rtl/bergamot_mde.sv",
    "rtl/mde_array.sv",
    "rtl/mde_array_equalizer.sv",
    "rtl/mde_array_inverse.sv",
    "rtl/mde_array_recip.sv",
    "rtl/mde_back.sv",
    "rtl/mde_chest.sv",
    "rtl/mde_clock_gate.sv",
    "rtl/mde_egress.sv",
    "rtl/mde_evm.sv",
    "rtl/mde_fft.sv",
    "rtl/mde_fft_bf2i.sv",
    "rtl/mde_fft_bf2ii.sv",
    "rtl/mde_fft_delay.sv",
    "rtl/mde_fft_twiddle.sv",
    "rtl/mde_fft_twiddle16.sv",
    "rtl/mde_ingest.sv",
    "rtl/mde_lane.sv",
    "rtl/mde_phase.sv",
    "rtl/mde_phase_cordic.sv",
    "rtl/mde_phase_divider.sv",
    "rtl/mde_regs.sv",
    "rtl/mde_reorder.sv",
    "rtl/mde_reset_sync.sv",
    "rtl/mde_revision.sv",
    "rtl/mde_rotator.sv",
    "rtl/mde_sram_256x32.sv",
    "rtl/mde_sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "cfg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bergamot_mde_tb",
    "files": ["tb/bergamot_mde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=stream +cases=single,training_user,training_last,restart,training_cuts +stalls=10 +seed=1",
      "+test=stream +cases=back_to_back +gaps=20 +stalls=30 +cfg_poke +seed=2",
      "+test=stream +cases=contexts,channels,real_axis +stall_after=184 +stall_cycles=6000 +gaps=5 +stalls=10 +seed=3",
      "+test=stream +cases=malformed +gaps=10 +stalls=20 +seed=4",
      "+test=core_reset +cases=workload,single +reset_at=30 +pulses=0,4,3,1 +seed=5",
      "+test=cfg_reset +cases=single,skip +resets=2 +pulses=0,4,3,1 +seed=6",
      "+test=stream +cases=workload +long_stalls +stalls=5 +seed=7",
      "+test=registers +cases=single,back_to_back +seed=8",
      "+test=stream +cases=contexts,fullscale,skip +stall_after=300 +stall_cycles=6000 +gaps=15 +stalls=15 +seed=9",
      "+test=stream +cases=back_to_back,malformed,channels,restart,training_user,training_cuts +gaps=40 +stalls=50 +cfg_poke +seed=11",
      "+test=core_reset +cases=back_to_back,malformed +reset_at=70 +resets=4 +test_mode +hold +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frame.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
