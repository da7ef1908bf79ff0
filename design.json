{
  "top": "zlbp",
  "files": [
    "rtl/zlbp.v",
    "rtl/zlbp_booth_mult.v",
    "rtl/zlbp_cal.v",
    "rtl/zlbp_clock_gate.v",
    "rtl/zlbp_cmult.v",
    "rtl/zlbp_core_handshake.v",
    "rtl/zlbp_fft.v",
    "rtl/zlbp_fft_booth.v",
    "rtl/zlbp_fft_butterfly.v",
    "rtl/zlbp_fft_compress.v",
    "rtl/zlbp_fft_delay_ram.v",
    "rtl/zlbp_fft_delay_rf.v",
    "rtl/zlbp_fft_delay_rf_pair.v",
    "rtl/zlbp_fft_delay_shift.v",
    "rtl/zlbp_fft_folded_rom.v",
    "rtl/zlbp_fft_octant0.v",
    "rtl/zlbp_fft_octant1.v",
    "rtl/zlbp_fft_rom2.v",
    "rtl/zlbp_fft_rotate3.v",
    "rtl/zlbp_fft_stage.v",
    "rtl/zlbp_fft_tag.v",
    "rtl/zlbp_fft_twiddle.v",
    "rtl/zlbp_ghost.v",
    "rtl/zlbp_ghost_compare.v",
    "rtl/zlbp_ghost_decay.v",
    "rtl/zlbp_ghost_encode.v",
    "rtl/zlbp_ghost_judge.v",
    "rtl/zlbp_ghost_own.v",
    "rtl/zlbp_ghost_pass.v",
    "rtl/zlbp_ghost_source.v",
    "rtl/zlbp_ingest.v",
    "rtl/zlbp_lane.v",
    "rtl/zlbp_lane_control.v",
    "rtl/zlbp_mag.v",
    "rtl/zlbp_nbr_link.v",
    "rtl/zlbp_nco.v",
    "rtl/zlbp_param_queue.v",
    "rtl/zlbp_peak.v",
    "rtl/zlbp_ram_128x64.v",
    "rtl/zlbp_ram_256x128.v",
    "rtl/zlbp_ram_256x32.v",
    "rtl/zlbp_ram_256x64.v",
    "rtl/zlbp_regs.v",
    "rtl/zlbp_reset_sync.v",
    "rtl/zlbp_rf_64x64.v",
    "rtl/zlbp_ring.v",
    "rtl/zlbp_ring_handshake.v",
    "rtl/zlbp_rotator.v",
    "rtl/zlbp_sine_table.v",
    "rtl/zlbp_specbuf.v",
    "rtl/zlbp_square.v",
    "rtl/zlbp_stitch.v",
    "rtl/zlbp_sync2.v",
    "rtl/zlbp_window.v",
    "rtl/zlbp_wintable.v"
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
      "+test=corners",
      "+test=floor_min"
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
