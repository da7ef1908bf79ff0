number,draw,verdict,run,change
0,all,caught,test=offsets_far,"rtl/zlbp_ghost_source.v:123: bit 0 of a constant inverted in 'age + 12'd1', in the logic of g_lane[1].u_lane.u_ghost.u_source_b.slot[0].age"
1,all,caught,test=corners,"rtl/zlbp_specbuf.v:170: g_lane[1].u_lane.u_specbuf.tag_valid[1] inverted (Yosys's $dff, pin Q, bit 1 of 3)"
2,all,survived,,"rtl/zlbp_fft_butterfly.v:43: bit 8 of a constant inverted in '(difference_i[17:16] == 2'b01) ? 16'h7fff : difference_i[16:1]', in the logic of g_lane[0].u_lane.u_fft.stage[9].u_stage.u_butterfly.half_difference_i (Yosys's $mux, pin B, bit 8 of 16)"
3,all,caught,test=reset_ring,rtl/zlbp_ring.v:110: u_ring.take_write inverted
4,all,survived,,"rtl/zlbp_ghost_compare.v:22: bit 0 of a constant inverted in 'difference == 11'd1', in the logic of g_lane[1].u_lane.u_ghost.u_judge.u_compare1.entry[6].near"
5,all,caught,test=corners,"rtl/zlbp_booth_mult.v:97: bit 6 of '{(AW+1){minus_one}} & ~a_one' stuck at 1, in the logic of g_lane[1].u_lane.u_fft.stage[3].rotation.u_twiddle.u_cmult.u_common.digit[7].product (Yosys's $and, pin Y, bit 6 of 18)"
6,all,caught,test=corners,"rtl/zlbp_regs.v:101: g_lane[0].u_lane.u_control.idle stuck at 0 in '~lane_idle', in the logic of u_regs.start_refused (Yosys's $not, pin A, bit 0 of 2)"
7,all,caught,test=reset_ring,"rtl/zlbp_ring_handshake.v:53: 'request && acknowledge_sync' stuck at 0 as the condition of 'else if (request && acknowledge_sync) begin', in the logic of u_ring_handshake.request"
8,all,caught,test=corners,"rtl/zlbp_stitch.v:302: g_lane[1].u_lane.u_stitch.send_now inverted as the condition of 'end else if (send_now) begin', in the logic of g_lane[1].u_lane.u_stitch.record_data"
9,all,caught,test=corners,"rtl/zlbp_nco.v:29: u_reset_core.u_sync.second inverted as the condition of 'tag_valid <= 3'b000;', in the logic of g_lane[0].u_lane.u_nco.tag_valid"
10,all,caught,test=corners,"rtl/zlbp_ingest.v:184: bit 11 of 'line_i[12*tap +: 12]' stuck at 0, in the logic of g_lane[0].u_lane.u_ingest.ing_i (Yosys's $shiftx, pin Y, bit 11 of 12)"
11,all,caught,test=corners,"rtl/zlbp_fft_delay_rf_pair.v:50: g_lane[1].u_lane.u_fft.stage[2].u_stage.register_file_pair.u_delay.write_address[2] inverted (Yosys's $dff, pin Q, bit 2 of 6)"
12,all,caught,test=offsets_far,"rtl/zlbp_ghost.v:90: 'judged_valid & (judged_age >= READ_FIRST - 11'd1) & (judged_age < READ_LAST)' stuck at 0, in the logic of g_lane[1].u_lane.u_ghost.read_window"
13,all,survived,,rtl/zlbp_ghost_own.v:91: g_lane[1].u_lane.u_ghost.u_own.n_valid stuck at 1
14,all,survived,,"rtl/zlbp_ghost_judge.v:210: g_lane[1].u_lane.u_ghost.u_judge.divide_index[4] inverted in 'divide_index[4] | unit0_mag[{1'b0, ~divide_index[3:0]}]', in the logic of g_lane[1].u_lane.u_ghost.u_judge.dividend_bit"
15,all,caught,test=tables,"rtl/zlbp_ghost_pass.v:159: g_lane[0].u_lane.u_ghost.u_judge.raise_code[93] inverted in '{16{match_q}} & raise_code[16*e +: 16]', in the logic of g_lane[0].u_lane.u_ghost.u_pass.bin_lane[3].candidate (Yosys's $and, pin B, bit 13 of 16)"
16,all,caught,test=offsets_far,"rtl/zlbp_peak.v:195: g_lane[1].u_lane.u_peak.insert_right[11] stuck at 1 in 'if (take_above[position]) begin', in the logic of g_lane[1].u_lane.u_peak.list[1].right (Yosys's $mux, pin A, bit 11 of 32)"
17,all,caught,test=reset_ring,"rtl/zlbp_lane_control.v:62: bit 5 of a constant inverted in 'since <= IDLE_CYCLES;', in the logic of g_lane[0].u_lane.u_control.since (Yosys's $mux, pin A, bit 5 of 13)"
18,all,caught,test=corners,"rtl/zlbp_fft_twiddle.v:38: the case match for '2'd1 : step = 2'd2;' stuck at 1, in the logic of g_lane[1].u_lane.u_fft.stage[1].rotation.u_twiddle.step"
19,all,caught,test=corners,"rtl/zlbp_fft_delay_shift.v:27: bit 31 of 'line[LENGTH-1]' stuck at 0 in '~line[LENGTH-1]', in the logic of g_lane[1].u_lane.u_fft.u_align.out_data (Yosys's $not, pin A, bit 31 of 32)"
20,all,caught,test=corners,"rtl/zlbp_rotator.v:261: g_lane[1].u_lane.u_rotator.rot_i[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 16)"
21,all,caught,test=corners,"rtl/zlbp_mag.v:82: g_lane[1].u_lane.u_mag.u_square_q.carry_q[6] stuck at 1 in 'first_sum ^ first_carry ^ square_q_carry', in the logic of g_lane[1].u_lane.u_mag.second_sum (Yosys's $xor, pin B, bit 6 of 32)"
22,all,caught,test=corners,"rtl/zlbp_fft_delay_ram.v:31: g_lane[1].u_lane.u_fft.stage[0].u_stage.sram.u_delay.pointer[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 8)"
23,all,caught,test=ghost_floor,"rtl/zlbp_ghost_decay.v:22: g_lane[0].u_lane.u_ghost.u_pass.bin_lane[0].u_decay.shift[2] inverted in 'significand >> shift', in the logic of g_lane[0].u_lane.u_ghost.u_pass.bin_lane[2].u_decay.step_shifted (Yosys's $shr, pin B, bit 2 of 4)"
24,all,caught,test=corners,rtl/zlbp_ram_256x128.v:24: g_lane[1].u_lane.u_specbuf.bank_we[1] inverted at pin we_in of g_lane[1].u_lane.u_specbuf.u_bank1.u_macro
25,all,caught,test=offsets_far,"rtl/zlbp_wintable.v:158: u_wintable.head[4] stuck at 1 in 'head[31:0] <= port_wdata;', in the logic of u_wintable.head (Yosys's $mux, pin A, bit 4 of 32)"
26,all,caught,test=gaps,"rtl/zlbp_cmult_merge.v:30: bit 7 of '(second_sum[W-2:0] & second_carry[W-2:0]) | (second_sum[W-2:0] & row_4[W-2:0])' inverted in '(second_sum[W-2:0] & second_carry[W-2:0]) | (second_sum[W-2:0] & row_4[W-2:0]) | (second_carry[W-2:0] & row_4[W-2:0])', in the logic of g_lane[0].u_lane.u_fft.stage[7].rotation.u_twiddle.u_cmult.u_imag_merge.carry (Yosys's $or, pin A, bit 7 of 32)"
27,all,caught,test=corners,"rtl/zlbp_cal.v:98: g_lane[0].u_lane.u_cal.port_en stuck at 1 in 'port_en && port_we', in the logic of g_lane[0].u_lane.u_cal.u_table.we"
28,all,caught,test=corners,"rtl/zlbp_fft_folded_rom.v:76: g_lane[0].u_lane.u_fft.stage[1].rotation.u_twiddle.folded.u_rom.table_sin[9] inverted in 'swap ? table_cos : table_sin', in the logic of g_lane[0].u_lane.u_fft.stage[1].rotation.u_twiddle.folded.u_rom.sin_magnitude (Yosys's $mux, pin A, bit 9 of 16)"
29,all,caught,test=corners,"rtl/zlbp_window.v:169: bit 26 of 'i_sum ^ i_carry' inverted, in the logic of g_lane[0].u_lane.u_window.i_merged_sum (Yosys's $xor, pin Y, bit 26 of 33)"
90,control,caught,test=reset_ring,"rtl/zlbp_core_handshake.v:54: u_core_handshake.table_active stuck at 1 in 'if (rst || refused || !table_access) begin', in the logic of u_core_handshake.table_active"
91,control,caught,test=corners,"rtl/zlbp_fft_tag.v:29: g_lane[0].u_lane.u_fft.stage[1].rotation.u_twiddle_tag.pos_q[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 10)"
92,control,caught,test=corners,"rtl/zlbp_stitch.v:262: g_lane[1].u_lane.u_stitch.send_now stuck at 0 as the condition of 'end else if (send_now) begin', in the logic of g_lane[1].u_lane.u_stitch.send_mask"
93,control,caught,test=corners,"rtl/zlbp_param_queue.v:32: 'beam_slot == entry' stuck at 1, in the logic of g_lane[0].u_lane.u_queue.decay_entry"
94,control,survived,,"rtl/zlbp_fft_tag.v:34: 'in_valid && in_pos == START' stuck at 1 as the condition of 'end else if (in_valid && in_pos == START) begin', in the logic of g_lane[0].u_lane.u_fft.stage[3].rotation.u_twiddle_tag.slot_q"
95,control,caught,test=corners,"rtl/zlbp_fft_tag.v:29: g_lane[1].u_lane.u_fft.stage[1].u_stage_tag.pos_q[8] inverted (Yosys's $dff, pin Q, bit 8 of 10)"
96,control,survived,,"rtl/zlbp_regs.v:253: 'access && table_access && !refused' inverted as the condition of 'if (access && table_access && !refused) begin', in the logic of u_regs.table_wdata"
97,control,caught,test=reset_ring,rtl/zlbp_sync2.v:14: u_reset_core.u_sync.first inverted
98,control,caught,test=corners,"rtl/zlbp_stitch.v:214: 'window_step != 4'd0' stuck at 0, in the logic of g_lane[0].u_lane.u_stitch.window_step"
99,control,caught,test=corners,rtl/zlbp_ghost_pass.v:76: g_lane[1].u_lane.u_ghost.u_pass.pass_write stuck at 1
100,control,survived,,"rtl/zlbp_ghost_source.v:203: g_lane[1].u_lane.u_ghost.u_source_a.stream_index[0] inverted (Yosys's $dff, pin Q, bit 0 of 3)"
101,control,caught,test=corners,"rtl/zlbp_peak.v:195: 'insert_peak && insert_ahead[position]' inverted as the condition of 'if (take_above[position]) begin', in the logic of g_lane[0].u_lane.u_peak.list[6].right"
102,control,equivalent,,"rtl/zlbp_specbuf.v:82: g_lane[0].u_lane.u_specbuf.read_bin[6] stuck at 0 in 'end else if (read_active) begin', in the logic of g_lane[0].u_lane.u_specbuf.read_bin (Yosys's $mux, pin A, bit 6 of 10)"
103,control,caught,test=offsets_far,"rtl/zlbp_ghost_judge.v:248: 'entry == e' stuck at 0 in 'raise_store & (entry == e)', in the logic of g_lane[0].u_lane.u_ghost.u_judge.candidate[5].raise_q"
104,control,survived,,"rtl/zlbp_cal.v:38: u_reset_core.u_sync.second stuck at 1 in 'if (rst) begin', in the logic of g_lane[0].u_lane.u_cal.read_ce"
105,control,caught,test=tables,rtl/zlbp_ingest.v:66: g_lane[0].u_lane.u_ingest.blocked stuck at 0
106,control,caught,test=workload,"rtl/zlbp_ghost_source.v:40: bit 0 of a constant inverted in 'write_slot + 2'd1', in the logic of g_lane[0].u_lane.u_ghost.u_source_b.next_slot"
107,control,caught,test=offsets_far,"rtl/zlbp_ghost_own.v:118: g_lane[0].u_lane.u_ghost.u_own.transfer inverted as the condition of 'if (transfer) begin', in the logic of g_lane[0].u_lane.u_ghost.u_own.j_slot"
108,control,survived,,"rtl/zlbp_ghost_source.v:109: g_lane[1].u_lane.u_ghost.u_source_b.slot[1].allocate stuck at 0 as the condition of 'if (allocate) begin', in the logic of g_lane[1].u_lane.u_ghost.u_source_b.slot[1].count"
109,control,caught,test=corners,"rtl/zlbp_ingest.v:89: bit 0 of the value after 'end else if (beam_start) begin' stuck at 0 in 'if (rst) begin', in the logic of g_lane[0].u_lane.u_ingest.beam_slot (Yosys's $mux, pin B, bit 0 of 3)"
110,control,caught,test=reset_ring,rtl/zlbp_ring_handshake.v:63: u_ring_handshake.request_write stuck at 1
