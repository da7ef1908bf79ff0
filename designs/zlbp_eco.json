{
  "top": "zlbp",
  "files": [
    "build/eco/rtl/zlbp.v",
    "build/eco/rtl/zlbp_booth_mult.v",
    "build/eco/rtl/zlbp_cal.v",
    "build/eco/rtl/zlbp_clock_gate.v",
    "build/eco/rtl/zlbp_cmult.v",
    "build/eco/rtl/zlbp_core_handshake.v",
    "build/eco/rtl/zlbp_fft.v",
    "build/eco/rtl/zlbp_fft_booth.v",
    "build/eco/rtl/zlbp_fft_butterfly.v",
    "build/eco/rtl/zlbp_fft_compress.v",
    "build/eco/rtl/zlbp_fft_delay_ram.v",
    "build/eco/rtl/zlbp_fft_delay_rf.v",
    "build/eco/rtl/zlbp_fft_delay_rf_pair.v",
    "build/eco/rtl/zlbp_fft_delay_shift.v",
    "build/eco/rtl/zlbp_fft_folded_rom.v",
    "build/eco/rtl/zlbp_fft_octant0.v",
    "build/eco/rtl/zlbp_fft_octant1.v",
    "build/eco/rtl/zlbp_fft_rom2.v",
    "build/eco/rtl/zlbp_fft_rotate3.v",
    "build/eco/rtl/zlbp_fft_stage.v",
    "build/eco/rtl/zlbp_fft_tag.v",
    "build/eco/rtl/zlbp_fft_twiddle.v",
    "build/eco/rtl/zlbp_ghost.v",
    "build/eco/rtl/zlbp_ghost_compare.v",
    "build/eco/rtl/zlbp_ghost_decay.v",
    "build/eco/rtl/zlbp_ghost_encode.v",
    "build/eco/rtl/zlbp_ghost_judge.v",
    "build/eco/rtl/zlbp_ghost_own.v",
    "build/eco/rtl/zlbp_ghost_pass.v",
    "build/eco/rtl/zlbp_ghost_source.v",
    "build/eco/rtl/zlbp_ingest.v",
    "build/eco/rtl/zlbp_lane.v",
    "build/eco/rtl/zlbp_lane_control.v",
    "build/eco/rtl/zlbp_mag.v",
    "build/eco/rtl/zlbp_nbr_link.v",
    "build/eco/rtl/zlbp_nco.v",
    "build/eco/rtl/zlbp_param_queue.v",
    "build/eco/rtl/zlbp_peak.v",
    "build/eco/rtl/zlbp_ram_128x64.v",
    "build/eco/rtl/zlbp_ram_256x128.v",
    "build/eco/rtl/zlbp_ram_256x32.v",
    "build/eco/rtl/zlbp_ram_256x64.v",
    "build/eco/rtl/zlbp_regs.v",
    "build/eco/rtl/zlbp_reset_sync.v",
    "build/eco/rtl/zlbp_rf_64x64.v",
    "build/eco/rtl/zlbp_ring.v",
    "build/eco/rtl/zlbp_ring_handshake.v",
    "build/eco/rtl/zlbp_rotator.v",
    "build/eco/rtl/zlbp_sine_table.v",
    "build/eco/rtl/zlbp_specbuf.v",
    "build/eco/rtl/zlbp_square.v",
    "build/eco/rtl/zlbp_stitch.v",
    "build/eco/rtl/zlbp_sync2.v",
    "build/eco/rtl/zlbp_window.v",
    "build/eco/rtl/zlbp_wintable.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zlbp_tb",
    "files": [
      "tb/zlbp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ghost_floor",
      "+test=offsets_near",
      "+test=offsets_far",
      "+test=params",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=tables",
      "+test=ring_race",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zlbp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zlbp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
