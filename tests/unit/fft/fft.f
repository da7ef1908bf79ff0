-f sim/macros.f
rtl/zlbp_clock_gate.v
rtl/zlbp_ram_256x64.v
rtl/zlbp_ram_128x64.v
rtl/zlbp_rf_64x64.v
rtl/zlbp_booth_mult.v
rtl/zlbp_fft_booth.v
rtl/zlbp_fft_compress.v
rtl/zlbp_fft_rotate3.v
rtl/zlbp_cmult.v
rtl/zlbp_fft_tag.v
rtl/zlbp_fft_butterfly.v
rtl/zlbp_fft_delay_shift.v
rtl/zlbp_fft_delay_ram.v
rtl/zlbp_fft_delay_rf_pair.v
rtl/zlbp_fft_delay_rf.v
rtl/zlbp_fft_stage.v
rtl/zlbp_fft_octant0.v
rtl/zlbp_fft_octant1.v
rtl/zlbp_fft_rom2.v
rtl/zlbp_fft_folded_rom.v
rtl/zlbp_fft_twiddle.v
rtl/zlbp_fft.v
tests/unit/fft/tb_fft.sv
