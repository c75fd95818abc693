// ============================================================================
// sae_power_binds.sv  Register groups of the design and their enables
// ============================================================================

// Every flop of the design falls in exactly one group. register_groups.py
// holds the groups to that by the names in REGISTERS, against the
// synthesized netlist.

// ----------------------------------------------------------------------------
// Lane receive and write side
// ----------------------------------------------------------------------------

bind sae_lane_rx sae_power_group #(
    .NAME ("capture and hold words"), .REGISTERS ("beam0_capture beam1_capture beam0_hold"),
    .CLOCK ("lane_clk"), .EDGES ("both"), .WIDTH ($bits({beam0_capture, beam1_capture, beam0_hold}))
) u_power_words (
    .clock (lane_clk), .reference (lane_clk), .load (1'b1), .value ({beam0_capture, beam1_capture, beam0_hold})
);

bind sae_lane_rx sae_power_group #(
    .NAME ("marker and valid flags"),
    .REGISTERS ("marker_rise_capture marker_fall_capture marker_rise_hold marker_fall_previous started word_valid"),
    .CLOCK ("lane_clk"), .EDGES ("both"), .WIDTH (6)
) u_power_flags (
    .clock (lane_clk), .reference (lane_clk), .load (1'b1),
    .value ({marker_rise_capture, marker_fall_capture, marker_rise_hold, marker_fall_previous, started, word_valid})
);

bind sae_ring_wr sae_power_group #(
    .NAME ("write address"), .REGISTERS ("address"), .ENABLE ("word_valid"),
    .CLOCK ("lane_clk"), .EDGES ("fall"), .WIDTH ($bits(address))
) u_power_address (
    .clock (lane_clk), .reference (lane_clk), .load (word_valid), .value (address)
);

bind sae_ring_wr sae_power_group #(
    .NAME ("write port registers"), .REGISTERS ("write_row write_data even_write_enable odd_write_enable"),
    .CLOCK ("lane_clk"), .EDGES ("fall"),
    .WIDTH ($bits({write_row, write_data, even_write_enable, odd_write_enable}))
) u_power_write (
    .clock (lane_clk), .reference (lane_clk), .load (1'b1),
    .value ({write_row, write_data, even_write_enable, odd_write_enable})
);

bind sae_ring_wr sae_power_group #(
    .NAME ("Gray write pointer"), .REGISTERS ("write_pointer_gray"),
    .CLOCK ("lane_clk"), .EDGES ("rise"), .WIDTH ($bits(write_pointer_gray))
) u_power_pointer (
    .clock (lane_clk), .reference (lane_clk), .load (1'b1), .value (write_pointer_gray)
);

bind sae_ring_wr sae_power_group #(
    .NAME ("marker request and drop count"), .REGISTERS ("marker_request dropped_count"), .ENABLE ("marker_seen"),
    .CLOCK ("lane_clk"), .EDGES ("fall"), .WIDTH ($bits({marker_request, dropped_count}))
) u_power_request (
    .clock (lane_clk), .reference (lane_clk), .load (marker_seen), .value ({marker_request, dropped_count})
);

bind sae_ring_wr sae_power_group #(
    .NAME ("held marker address, lane side"), .REGISTERS ("marker_address marker_dropped"),
    .ENABLE ("marker_accepted"), .CLOCK ("lane_clk"), .EDGES ("fall"), .WIDTH ($bits({marker_address, marker_dropped}))
) u_power_marker (
    .clock (lane_clk), .reference (lane_clk), .load (marker_accepted), .value ({marker_address, marker_dropped})
);

bind sae_ring_wr sae_power_group #(
    .NAME ("lane ready"), .REGISTERS ("ready"), .CLOCK ("lane_clk"), .EDGES ("rise"), .WIDTH (1)
) u_power_ready (
    .clock (lane_clk), .reference (lane_clk), .load (1'b1), .value (ready)
);

// ----------------------------------------------------------------------------
// Synchronizers and clock gates
// ----------------------------------------------------------------------------

// The domain and the unit of these follow from where they are instantiated.
bind sae_sync sae_power_group #(
    .NAME ("synchronizer"), .REGISTERS ("stage1_reg stage2_reg"), .CLOCK ("own clock"),
    .WIDTH ($bits({stage1_reg, stage2_reg}))
) u_power_sync (
    .clock (clk), .reference (clk), .load (1'b1), .value ({stage1_reg, stage2_reg})
);

bind sae_reset_sync sae_power_group #(
    .NAME ("reset synchronizer"), .REGISTERS ("stage1_reg stage2_reg"), .CLOCK ("own clock"), .WIDTH (2)
) u_power_reset (
    .clock (clk), .reference (clk), .load (1'b1), .value ({stage1_reg, stage2_reg})
);

// A gate holds no flop. Its share is that of the edges that it passes.
bind sae_clock_gate sae_power_group #(
    .NAME ("clock gate"), .REGISTERS (""), .ENABLE ("enable"), .WIDTH (1)
) u_power_gate (
    .clock (clk), .reference (clk), .load (enable | test_enable), .value (enable)
);

// ----------------------------------------------------------------------------
// Lane slice
// ----------------------------------------------------------------------------

bind sae_lane sae_power_group #(
    .NAME ("live state and clock watch"), .REGISTERS ("armed live_state clock_wait"),
    .WIDTH ($bits({armed, live_state, clock_wait}))
) u_power_live (
    .clock (core_clk), .reference (core_clk), .load (1'b1), .value ({armed, live_state, clock_wait})
);

bind sae_lane sae_power_group #(
    .NAME ("drain counter"), .REGISTERS ("drain_count"), .ENABLE ("enable | drain_count != 0"),
    .WIDTH ($bits(drain_count))
) u_power_drain (
    .clock (core_clk), .reference (core_clk), .load (enable | (drain_count != 5'd0)), .value (drain_count)
);

bind sae_lane sae_power_group #(
    .NAME ("issue strobe copy"), .REGISTERS ("issue_copy"), .WIDTH (1)
) u_power_issue (
    .clock (core_clk), .reference (core_clk), .load (1'b1), .value (issue_copy)
);

// ----------------------------------------------------------------------------
// Ring read side
// ----------------------------------------------------------------------------

bind sae_ring_rd sae_power_group #(
    .NAME ("seek, guard and read enables"),
    .REGISTERS ({"zero_count unseeded issued issued_live seek_zero reload_first reload_second underrun overrun ",
                 "refill reload_pending reload_upper even_read_enable odd_read_enable"}),
    .WIDTH ($bits({zero_count, unseeded, issued, issued_live, seek_zero, reload_first, reload_second, underrun,
                   overrun, refill, reload_pending, reload_upper, even_read_enable, odd_read_enable}))
) u_power_control (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({zero_count, unseeded, issued, issued_live, seek_zero, reload_first, reload_second, underrun, overrun,
             refill, reload_pending, reload_upper, even_read_enable, odd_read_enable})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("previous base"), .REGISTERS ("previous_base"), .ENABLE ("issued"), .WIDTH ($bits(previous_base))
) u_power_base (
    .clock (clk), .reference (clk), .load (issued), .value (previous_base)
);

bind sae_ring_rd sae_power_group #(
    .NAME ("read address rows"), .REGISTERS ("even_read_row odd_read_row"), .ENABLE ("issued_live | reload_pending"),
    .WIDTH ($bits({even_read_row, odd_read_row}))
) u_power_rows (
    .clock (clk), .reference (clk), .load (issued_live | reload_pending), .value ({even_read_row, odd_read_row})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("set pipeline flags"),
    .REGISTERS ("issued_delayed write_stage zero_stage reload_stage tap_strobe tap_zero"),
    .WIDTH ($bits(issued_delayed) + $bits(write_stage) + $bits(zero_stage) + $bits(reload_stage) + 2)
) u_power_flags (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({issued_delayed[1], issued_delayed[2], issued_delayed[3], write_stage[2], write_stage[3], zero_stage[2],
             zero_stage[3], zero_stage[4], reload_stage[3], reload_stage[4], tap_strobe, tap_zero})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("set pipeline mu"), .REGISTERS ("mu_stage"), .WIDTH ($bits(mu_stage))
) u_power_mu (
    .clock (clk), .reference (clk), .load (1'b1), .value ({mu_stage[2], mu_stage[3], mu_stage[4]})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("set pipeline selects"), .REGISTERS ("advance_stage odd_first_stage reload_odd_first reload_upper_stage"),
    .WIDTH ($bits(advance_stage) + $bits(odd_first_stage) + $bits(reload_odd_first) + $bits(reload_upper_stage))
) u_power_selects (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({advance_stage[2], advance_stage[3], odd_first_stage[2], odd_first_stage[3], reload_odd_first[3],
             reload_odd_first[4], reload_upper_stage[3], reload_upper_stage[4]})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("window source selects"), .REGISTERS ("take_any take_even take_odd take_next"),
    .WIDTH ($bits({take_any, take_even, take_odd, take_next}))
) u_power_take (
    .clock (clk), .reference (clk), .load (1'b1), .value ({take_any, take_even, take_odd, take_next})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("read data registers"), .REGISTERS ("even_word odd_word"), .ENABLE ("every datapath_clk edge"),
    .CLOCK ("datapath_clk"), .WIDTH ($bits({even_word, odd_word}))
) u_power_read (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({even_word, odd_word})
);

bind sae_ring_rd sae_power_group #(
    .NAME ("tap window word 0"), .REGISTERS ("window[0]"), .ENABLE ("take_any[0]"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits(window[0]))
) u_power_window0 (
    .clock (gated_clk), .reference (clk), .load (take_any[0]), .value (window[0])
);

bind sae_ring_rd sae_power_group #(
    .NAME ("tap window word 1"), .REGISTERS ("window[1]"), .ENABLE ("take_any[1]"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits(window[1]))
) u_power_window1 (
    .clock (gated_clk), .reference (clk), .load (take_any[1]), .value (window[1])
);

bind sae_ring_rd sae_power_group #(
    .NAME ("tap window word 2"), .REGISTERS ("window[2]"), .ENABLE ("take_any[2]"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits(window[2]))
) u_power_window2 (
    .clock (gated_clk), .reference (clk), .load (take_any[2]), .value (window[2])
);

bind sae_ring_rd sae_power_group #(
    .NAME ("tap mu"), .REGISTERS ("tap_mu"), .ENABLE ("issued_delayed[3]"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits(tap_mu))
) u_power_tap_mu (
    .clock (gated_clk), .reference (clk), .load (issued_delayed[3]), .value (tap_mu)
);

// ----------------------------------------------------------------------------
// Time stamper
// ----------------------------------------------------------------------------

bind sae_timestamp sae_power_group #(
    .NAME ("pairing flags"), .REGISTERS ("marker_acknowledge held_valid unpaired_valid marker_unmatched marker_missed"),
    .WIDTH (5)
) u_power_pairing (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({marker_acknowledge, held_valid, unpaired_valid, marker_unmatched, marker_missed})
);

bind sae_timestamp sae_power_group #(
    .NAME ("held marker"), .REGISTERS ("marker_held dropped_count"), .ENABLE ("capture"),
    .WIDTH ($bits({marker_held, dropped_count}))
) u_power_held (
    .clock (clk), .reference (clk), .load (capture), .value ({marker_held, dropped_count})
);

bind sae_timestamp sae_power_group #(
    .NAME ("held marker count"), .REGISTERS ("held_count"),
    .ENABLE ("live & (capture | ~sync_event & ~held_expires & set_issue)"), .WIDTH ($bits(held_count))
) u_power_held_count (
    .clock (clk), .reference (clk), .load (live & (capture | ~sync_event & ~held_expires & set_issue)),
    .value (held_count)
);

bind sae_timestamp sae_power_group #(
    .NAME ("unpaired sync count"), .REGISTERS ("unpaired_count"),
    .ENABLE ("live & (sync_event | ~capture & ~unpaired_expires & set_issue)"), .WIDTH ($bits(unpaired_count))
) u_power_unpaired_count (
    .clock (clk), .reference (clk), .load (live & (sync_event | ~capture & ~unpaired_expires & set_issue)),
    .value (unpaired_count)
);

bind sae_timestamp sae_power_group #(
    .NAME ("sub-set fraction copy"), .REGISTERS ("fraction_held"), .WIDTH ($bits(fraction_held))
) u_power_fraction (
    .clock (clk), .reference (clk), .load (1'b1), .value (fraction_held)
);

bind sae_timestamp sae_power_group #(
    .NAME ("marker phase"), .REGISTERS ("marker_phase marker_stamped"), .ENABLE ("capture_delayed"),
    .WIDTH ($bits({marker_phase, marker_stamped}))
) u_power_marker_phase (
    .clock (clk), .reference (clk), .load (capture_delayed), .value ({marker_phase, marker_stamped})
);

bind sae_timestamp sae_power_group #(
    .NAME ("sync phase"), .REGISTERS ("sync_phase"), .ENABLE ("sync_delayed"), .WIDTH ($bits(sync_phase))
) u_power_sync_phase (
    .clock (clk), .reference (clk), .load (sync_delayed), .value (sync_phase)
);

bind sae_timestamp sae_power_group #(
    .NAME ("pair pipeline flags"),
    .REGISTERS ({"capture_delayed sync_delayed pair_delayed pair_stamped pair_registered pair_loaded sync_loaded ",
                 "marker_dropped_event"}),
    .WIDTH (8)
) u_power_pair_flags (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({capture_delayed, sync_delayed, pair_delayed, pair_stamped, pair_registered, pair_loaded, sync_loaded,
             marker_dropped_event})
);

bind sae_timestamp sae_power_group #(
    .NAME ("edge-0 registers"), .REGISTERS ("arrival clamp_input error_base marker"), .ENABLE ("pair_stamped"),
    .WIDTH ($bits({arrival, clamp_input, error_base, marker}))
) u_power_edge0 (
    .clock (clk), .reference (clk), .load (pair_stamped), .value ({arrival, clamp_input, error_base, marker})
);

bind sae_timestamp sae_power_group #(
    .NAME ("edge-1 phase error"), .REGISTERS ("phase_error"), .ENABLE ("pair_registered"), .WIDTH ($bits(phase_error))
) u_power_edge1 (
    .clock (clk), .reference (clk), .load (pair_registered), .value (phase_error)
);

// ----------------------------------------------------------------------------
// DPLL
// ----------------------------------------------------------------------------

bind sae_dpll sae_power_group #(
    .NAME ("KI copy"), .REGISTERS ("ki"), .WIDTH ($bits(ki))
) u_power_ki (
    .clock (clk), .reference (clk), .load (1'b1), .value (ki)
);

bind sae_dpll sae_power_group #(
    .NAME ("correction"), .REGISTERS ("correction"), .WIDTH ($bits(correction))
) u_power_correction (
    .clock (clk), .reference (clk), .load (1'b1), .value (correction)
);

bind sae_dpll sae_power_group #(
    .NAME ("integrator"), .REGISTERS ("integral_raw integrator_high integrator_low"),
    .ENABLE ("pair_loaded & ki != 31"), .WIDTH ($bits({integral_raw, integrator_high, integrator_low}))
) u_power_integrator (
    .clock (clk), .reference (clk), .load (pair_loaded && ki != 5'd31),
    .value ({integral_raw, integrator_high, integrator_low})
);

bind sae_dpll sae_power_group #(
    .NAME ("loop state and lock"),
    .REGISTERS ({"integral_cleared correction_pending correction_seek have_pair seek_pending good_count locked ",
                 "lock_lost seeked"}),
    .WIDTH ($bits({integral_cleared, correction_pending, correction_seek, have_pair, seek_pending, good_count, locked,
                   lock_lost, seeked}))
) u_power_loop (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({integral_cleared, correction_pending, correction_seek, have_pair, seek_pending, good_count, locked,
             lock_lost, seeked})
);

bind sae_dpll sae_power_group #(
    .NAME ("phase accumulator"), .REGISTERS ("phase"), .WIDTH ($bits(phase))
) u_power_phase (
    .clock (clk), .reference (clk), .load (1'b1), .value (phase)
);

bind sae_dpll sae_power_group #(
    .NAME ("steering counter"), .REGISTERS ("steer_active steer_count steer_cycles steer_loaded"),
    .WIDTH ($bits({steer_active, steer_count, steer_cycles, steer_loaded}))
) u_power_steer (
    .clock (clk), .reference (clk), .load (1'b1), .value ({steer_active, steer_count, steer_cycles, steer_loaded})
);

// ----------------------------------------------------------------------------
// Farrow resampler
// ----------------------------------------------------------------------------

// The stages are those of order 2, the design's order. At another order the
// netlist holds registers that no group names, and the table fails.
bind sae_farrow sae_power_group #(
    .NAME ("beam select"), .REGISTERS ("beam_select"), .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH (1)
) u_power_beam (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value (beam_select)
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 0, coefficients"), .REGISTERS ("coefficient[0] horner[0] center[0] mu[0]"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits({coefficient[0][1], horner[0], center[0], mu[0]}))
) u_power_stage0 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({coefficient[0][1], horner[0], center[0], mu[0]})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 1, products of step 1"),
    .REGISTERS ("product_high[1] product_low[1] product_center[1] product_coefficient[1] product_mu[1]"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits({product_high[1], product_low[1], product_center[1], product_coefficient[1][1], product_mu[1]}))
) u_power_stage1 (
    .clock (gated_clk), .reference (clk), .load (1'b1),
    .value ({product_high[1], product_low[1], product_center[1], product_coefficient[1][1], product_mu[1]})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 2, Horner sum of step 1"), .REGISTERS ("horner[1] mu[1] center[1]"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"), .WIDTH ($bits({horner[1], mu[1], center[1]}))
) u_power_stage2 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({horner[1], mu[1], center[1]})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 3, products of step 2"), .REGISTERS ("product_high[2] product_low[2] product_center[2]"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits({product_high[2], product_low[2], product_center[2]}))
) u_power_stage3 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({product_high[2], product_low[2], product_center[2]})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 4, Horner sum of step 2"), .REGISTERS ("horner[2] center[2]"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"), .WIDTH ($bits({horner[2], center[2]}))
) u_power_stage4 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({horner[2], center[2]})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 5, reciprocal products"), .REGISTERS ("scaled_high scaled_low scaled_center"),
    .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits({scaled_high, scaled_low, scaled_center}))
) u_power_stage5 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value ({scaled_high, scaled_low, scaled_center})
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 6, result"), .REGISTERS ("result"), .ENABLE ("every datapath_clk edge"), .CLOCK ("datapath_clk"),
    .WIDTH ($bits(result))
) u_power_stage6 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value (result)
);

bind sae_farrow sae_power_group #(
    .NAME ("stage 7, previous result"), .REGISTERS ("result_previous"), .ENABLE ("every datapath_clk edge"),
    .CLOCK ("datapath_clk"), .WIDTH ($bits(result_previous))
) u_power_stage7 (
    .clock (gated_clk), .reference (clk), .load (1'b1), .value (result_previous)
);

bind sae_farrow sae_power_group #(
    .NAME ("valid and zero stages"), .REGISTERS ("valid_stage zero_stage"),
    .WIDTH ($bits(valid_stage) + $bits(zero_stage))
) u_power_valid (
    .clock (clk), .reference (clk), .load (1'b1),
    .value ({valid_stage[0], valid_stage[1], valid_stage[2], valid_stage[3], valid_stage[4], valid_stage[5],
             valid_stage[6], valid_stage[7], zero_stage[0], zero_stage[1], zero_stage[2], zero_stage[3],
             zero_stage[4], zero_stage[5], zero_stage[6], zero_stage[7]})
);

// ----------------------------------------------------------------------------
// Output, time base and register file
// ----------------------------------------------------------------------------

bind sae_out sae_power_group #(
    .NAME ("output register"), .REGISTERS ("out_data"), .ENABLE ("load, through its clock gate"),
    .CLOCK ("output_clk"), .WIDTH ($bits(out_data))
) u_power_data (
    .clock (output_clk), .reference (clk), .load (1'b1), .value (out_data)
);

bind sae_out sae_power_group #(
    .NAME ("output strobe"), .REGISTERS ("out_strobe"), .WIDTH (1)
) u_power_strobe (
    .clock (clk), .reference (clk), .load (1'b1), .value (out_strobe)
);

bind sae_timebase sae_power_group #(
    .NAME ("pattern position"), .REGISTERS ("position edge_count set_issue sub_fraction"),
    .WIDTH ($bits({position, edge_count, set_issue, sub_fraction}))
) u_power_position (
    .clock (clk), .reference (clk), .load (1'b1), .value ({position, edge_count, set_issue, sub_fraction})
);

bind sae_timebase sae_power_group #(
    .NAME ("set counter"), .REGISTERS ("set_count"), .ENABLE ("set_issue"), .WIDTH ($bits(set_count))
) u_power_sets (
    .clock (clk), .reference (clk), .load (set_issue), .value (set_count)
);

bind sae_timebase sae_power_group #(
    .NAME ("sync detector"), .REGISTERS ("sync_previous"), .WIDTH (1)
) u_power_detector (
    .clock (clk), .reference (clk), .load (1'b1), .value (sync_previous)
);

bind sae_regs sae_power_group #(
    .NAME ("global configuration"), .REGISTERS ("enable pair_before pair_after guard"), .ENABLE ("global_write"),
    .WIDTH ($bits({enable, pair_before, pair_after, guard}))
) u_power_global (
    .clock (clk), .reference (clk), .load (global_write), .value ({enable, pair_before, pair_after, guard})
);

bind sae_regs sae_power_group #(
    .NAME ("sync event record"), .REGISTERS ("sync_count sync_set sync_position"), .ENABLE ("sync_event"),
    .WIDTH ($bits({sync_count, sync_set, sync_position}))
) u_power_sync_record (
    .clock (clk), .reference (clk), .load (sync_event), .value ({sync_count, sync_set, sync_position})
);

bind sae_regs sae_power_group #(
    .NAME ("read response"), .REGISTERS ("response_data response_error"), .ENABLE ("carry_out"),
    .WIDTH ($bits({response_data, response_error}))
) u_power_response (
    .clock (clk), .reference (clk), .load (carry_out), .value ({response_data, response_error})
);

bind sae_regs sae_power_group #(
    .NAME ("acknowledge"), .REGISTERS ("acknowledge"), .WIDTH (1)
) u_power_acknowledge (
    .clock (clk), .reference (clk), .load (1'b1), .value (acknowledge)
);

bind sae_regs_lane sae_power_group #(
    .NAME ("lane configuration"), .REGISTERS ("kp ki seek_threshold lock_threshold offset delay"),
    .ENABLE ("lane_write"), .WIDTH ($bits({kp, ki, seek_threshold, lock_threshold, offset, delay}))
) u_power_configuration (
    .clock (clk), .reference (clk), .load (lane_write), .value ({kp, ki, seek_threshold, lock_threshold, offset, delay})
);

bind sae_regs_lane sae_power_group #(
    .NAME ("request copy and seek command"), .REGISTERS ("acknowledge_copy seek_command"), .WIDTH (2)
) u_power_command (
    .clock (clk), .reference (clk), .load (1'b1), .value ({acknowledge_copy, seek_command})
);

bind sae_regs_lane sae_power_group #(
    .NAME ("sticky status"), .REGISTERS ("sticky"), .WIDTH ($bits(sticky))
) u_power_sticky (
    .clock (clk), .reference (clk), .load (1'b1), .value (sticky)
);

bind sae_regs_lane sae_power_group #(
    .NAME ("pair record"), .REGISTERS ("marker_value phase_error_value arrival_value"), .ENABLE ("pair_loaded"),
    .WIDTH ($bits({marker_value, phase_error_value, arrival_value}))
) u_power_pair_record (
    .clock (clk), .reference (clk), .load (pair_loaded), .value ({marker_value, phase_error_value, arrival_value})
);

bind sae_regs_lane sae_power_group #(
    .NAME ("sync record"), .REGISTERS ("sync_phase_value"), .ENABLE ("sync_loaded"), .WIDTH ($bits(sync_phase_value))
) u_power_sync_record (
    .clock (clk), .reference (clk), .load (sync_loaded), .value (sync_phase_value)
);

bind sae_regs_lane sae_power_group #(
    .NAME ("steering record"), .REGISTERS ("steer_last steer_largest"), .ENABLE ("steer_loaded"),
    .WIDTH ($bits({steer_last, steer_largest}))
) u_power_steer_record (
    .clock (clk), .reference (clk), .load (steer_loaded), .value ({steer_last, steer_largest})
);

bind sae_regs_lane sae_power_group #(
    .NAME ("drop counter"), .REGISTERS ("drop_count"), .ENABLE ("marker_dropped_event"), .WIDTH ($bits(drop_count))
) u_power_drops (
    .clock (clk), .reference (clk), .load (marker_dropped_event), .value (drop_count)
);

// ----------------------------------------------------------------------------
// AXI slave
// ----------------------------------------------------------------------------

bind sae_axi_slave sae_power_group #(
    .NAME ("handshake state"),
    .REGISTERS ({"write_accept read_accept confirm_first confirm_second confirm_write waiting write_response ",
                 "read_response request request_write"}),
    .CLOCK ("axi_clk"), .WIDTH (10)
) u_power_handshake (
    .clock (axi_clk), .reference (axi_clk), .load (1'b1),
    .value ({write_accept, read_accept, confirm_first, confirm_second, confirm_write, waiting, write_response,
             read_response, request, request_write})
);

bind sae_axi_slave sae_power_group #(
    .NAME ("held request"), .REGISTERS ("request_address request_data request_strobe"),
    .ENABLE ("write_handshake | read_handshake"), .CLOCK ("axi_clk"),
    .WIDTH ($bits({request_address, request_data, request_strobe}))
) u_power_request (
    .clock (axi_clk), .reference (axi_clk), .load (write_handshake | read_handshake),
    .value ({request_address, request_data, request_strobe})
);

bind sae_axi_slave sae_power_group #(
    .NAME ("response"), .REGISTERS ("error read_data"), .ENABLE ("completed"), .CLOCK ("axi_clk"),
    .WIDTH ($bits({error, read_data}))
) u_power_response (
    .clock (axi_clk), .reference (axi_clk), .load (completed), .value ({error, read_data})
);
