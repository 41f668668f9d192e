// Load and change counts of the register groups of the lane and the top.
`timescale 1ns/1ps

module ste_load_counter #(
  parameter string GROUP = "",
  parameter int    WIDTH = 1,
  parameter int    DOMAINS = 1           // load conditions, each over an equal share of the flops
) (
  input logic               clk,
  input logic [DOMAINS-1:0] load,
  input logic [WIDTH-1:0]   value
);

  real          from_ns;
  real          to_ns;
  longint       cycles;
  longint       loads;
  longint       changes;
  logic [WIDTH-1:0] previous;
  bit           sampled;
  string        scope;

  initial begin
    if (!$value$plusargs("load_from_ns=%f", from_ns)) begin
      $fatal(1, "no +load_from_ns");
    end
    if (!$value$plusargs("load_to_ns=%f", to_ns)) begin
      $fatal(1, "no +load_to_ns");
    end
    cycles = 0;
    loads = 0;
    changes = 0;
    scope = $sformatf("%m");
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      loads += $countones(load);
      if (sampled && (value !== previous)) begin
        changes++;
      end
    end
    previous <= value;
    sampled <= 1'b1;
  end

  final begin
    $display("LOAD %s %s %0d %0.2f %0d %0d", scope, GROUP, WIDTH, real'(loads) / DOMAINS, changes, cycles);
  end

endmodule

// LANE
// Hierarchical names resolve upward into the lane that the monitor is bound to.
module ste_lane_load_monitor (
  input logic clk_core,
  input logic round_active,
  input logic [2:0] step_active,
  input logic [63:0] win_data_q,
  input logic win_valid_q,
  input logic win_first_q,
  input logic [8:0] win_point_q,
  input logic win_pair_q,
  input logic res_ack_q,
  input logic bist_run_q,
  input logic bist_run_seen,
  input logic write_enable,
  input logic [63:0] buffer_din,
  input logic [1:0] buffer_men,
  input logic [1:0] buffer_wen,
  input logic [1:0] buffer_ren,
  input logic [1:0][7:0] buffer_addr,
  input logic point_final,
  input logic result_full,
  input logic [8:0] res_point,
  input logic res_pair,
  input logic [4:0] res_forward_dx,
  input logic [4:0] res_forward_dy,
  input logic [4:0] res_backward_dx,
  input logic [4:0] res_backward_dy,
  input logic [15:0] res_forward_sad,
  input logic [15:0] res_backward_sad,
  input logic res_valid,
  input logic win_ready,
  input logic [6:0] win_work,
  input logic [2:0] res_idle_engines,
  input logic bist_done,
  input logic [1:0] bist_fail
);


  // ENGINE GROUPS
  logic [3*4-1:0]        staged_load;
  logic [3-1:0]          stage_one_load;
  logic [3-1:0]          stage_two_load;
  logic [3-1:0]          engine_busy;
  logic [3-1:0]          engine_idle_in_round;
  logic [2*3-1:0]        next_row_load;
  logic [2-1:0]          current_row_load;
  logic [2-1:0]          round_offset_load;
  logic [3-1:0]          best_load;

  for (genvar word = 0; word < 4; word++) begin : g_staged_word
    assign staged_load[0 * 4 + word] = g_engine[0].u_engine.stage_write && (g_engine[0].u_engine.stage_word == 2'(word));
    assign staged_load[1 * 4 + word] = g_engine[1].u_engine.stage_write && (g_engine[1].u_engine.stage_word == 2'(word));
    assign staged_load[2 * 4 + word] = g_engine[2].u_engine.stage_write && (g_engine[2].u_engine.stage_word == 2'(word));
  end

  assign stage_one_load = {g_engine[2].u_engine.u_tree.capture, g_engine[1].u_engine.u_tree.capture,
                           g_engine[0].u_engine.u_tree.capture};
  assign stage_two_load = {g_engine[2].u_engine.u_tree.stage_one_valid, g_engine[1].u_engine.u_tree.stage_one_valid,
                           g_engine[0].u_engine.u_tree.stage_one_valid};
  assign engine_busy = {g_engine[2].u_engine.step_valid, g_engine[1].u_engine.step_valid, g_engine[0].u_engine.step_valid};
  assign engine_idle_in_round = {3{round_active}} & ~step_active;

  for (genvar word = 0; word < 3; word++) begin : g_kernel_word
    assign next_row_load[0 * 3 + word] = g_kernel[0].u_kernel.write && (g_kernel[0].u_kernel.word == 2'(word));
    assign next_row_load[1 * 3 + word] = g_kernel[1].u_kernel.write && (g_kernel[1].u_kernel.word == 2'(word));
  end

  assign current_row_load = {g_kernel[1].u_kernel.start || g_kernel[1].u_kernel.load || g_kernel[1].u_kernel.shift,
                             g_kernel[0].u_kernel.start || g_kernel[0].u_kernel.load || g_kernel[0].u_kernel.shift};
  assign round_offset_load = {g_kernel[1].u_kernel.start, g_kernel[0].u_kernel.start};
  assign best_load = u_merge.merged_valid;

  ste_load_counter #("u_engine.staged_row", 768, 12) u_staged_row (clk_core, staged_load,
    {g_engine[2].u_engine.staged_row, g_engine[1].u_engine.staged_row, g_engine[0].u_engine.staged_row});
  ste_load_counter #("u_engine.search_row", 768, 1) u_search_row (clk_core, 1'b1,
    {g_engine[2].u_engine.search_row, g_engine[1].u_engine.search_row, g_engine[0].u_engine.search_row});
  ste_load_counter #("u_engine.control", 9, 1) u_engine_control (clk_core, 1'b1,
    {g_engine[2].u_engine.restart, g_engine[2].u_engine.last_accumulate, g_engine[2].u_engine.capture,
     g_engine[1].u_engine.restart, g_engine[1].u_engine.last_accumulate, g_engine[1].u_engine.capture,
     g_engine[0].u_engine.restart, g_engine[0].u_engine.last_accumulate, g_engine[0].u_engine.capture});

  // PE GROUPS
  logic [3*17*16-1:0] pe_sad;
  logic [3*17*8-1:0]  pe_magnitude;
  logic [3*17-1:0]    pe_negative;

  for (genvar column = 0; column < 17; column++) begin : g_pe_column
    assign pe_sad[(0 * 17 + column) * 16 +: 16] = g_engine[0].u_engine.g_pe[column].u_pe.sad;
    assign pe_sad[(1 * 17 + column) * 16 +: 16] = g_engine[1].u_engine.g_pe[column].u_pe.sad;
    assign pe_sad[(2 * 17 + column) * 16 +: 16] = g_engine[2].u_engine.g_pe[column].u_pe.sad;
    assign pe_magnitude[(0 * 17 + column) * 8 +: 8] = g_engine[0].u_engine.g_pe[column].u_pe.magnitude;
    assign pe_magnitude[(1 * 17 + column) * 8 +: 8] = g_engine[1].u_engine.g_pe[column].u_pe.magnitude;
    assign pe_magnitude[(2 * 17 + column) * 8 +: 8] = g_engine[2].u_engine.g_pe[column].u_pe.magnitude;
    assign pe_negative[0 * 17 + column] = g_engine[0].u_engine.g_pe[column].u_pe.negative;
    assign pe_negative[1 * 17 + column] = g_engine[1].u_engine.g_pe[column].u_pe.negative;
    assign pe_negative[2 * 17 + column] = g_engine[2].u_engine.g_pe[column].u_pe.negative;
  end

  ste_load_counter #("u_pe.sad", 816, 1) u_pe_sad (clk_core, 1'b1, pe_sad);
  ste_load_counter #("u_pe.magnitude", 408, 1) u_pe_magnitude (clk_core, 1'b1, pe_magnitude);
  ste_load_counter #("u_pe.negative", 51, 1) u_pe_negative (clk_core, 1'b1, pe_negative);

  // COMPARE TREE GROUPS
  ste_load_counter #("u_tree.stage_one", 330, 3) u_stage_one (clk_core, stage_one_load,
    {g_engine[2].u_engine.u_tree.stage_one, g_engine[1].u_engine.u_tree.stage_one, g_engine[0].u_engine.u_tree.stage_one});
  ste_load_counter #("u_tree.stage_two", 132, 3) u_stage_two (clk_core, stage_two_load,
    {g_engine[2].u_engine.u_tree.stage_two, g_engine[1].u_engine.u_tree.stage_two, g_engine[0].u_engine.u_tree.stage_two});
  ste_load_counter #("u_tree.result", 75, 3) u_tree_result (clk_core,
    {g_engine[2].u_engine.u_tree.stage_two_valid, g_engine[1].u_engine.u_tree.stage_two_valid,
     g_engine[0].u_engine.u_tree.stage_two_valid},
    {g_engine[2].u_engine.u_tree.result_sad, g_engine[2].u_engine.u_tree.result_column, g_engine[2].u_engine.u_tree.result_distance,
     g_engine[1].u_engine.u_tree.result_sad, g_engine[1].u_engine.u_tree.result_column, g_engine[1].u_engine.u_tree.result_distance,
     g_engine[0].u_engine.u_tree.result_sad, g_engine[0].u_engine.u_tree.result_column, g_engine[0].u_engine.u_tree.result_distance});
  ste_load_counter #("u_tree.control", 9, 1) u_tree_control (clk_core, 1'b1,
    {g_engine[2].u_engine.u_tree.stage_one_valid, g_engine[2].u_engine.u_tree.stage_two_valid, g_engine[2].u_engine.u_tree.result_valid,
     g_engine[1].u_engine.u_tree.stage_one_valid, g_engine[1].u_engine.u_tree.stage_two_valid, g_engine[1].u_engine.u_tree.result_valid,
     g_engine[0].u_engine.u_tree.stage_one_valid, g_engine[0].u_engine.u_tree.stage_two_valid, g_engine[0].u_engine.u_tree.result_valid});

  // KERNEL GROUPS
  ste_load_counter #("u_kernel.next_row", 384, 6) u_next_row (clk_core, next_row_load,
    {g_kernel[1].u_kernel.next_row, g_kernel[0].u_kernel.next_row});
  ste_load_counter #("u_kernel.current_row", 384, 2) u_current_row (clk_core, current_row_load,
    {g_kernel[1].u_kernel.current_row, g_kernel[0].u_kernel.current_row});
  ste_load_counter #("u_kernel.round_offset", 6, 2) u_round_offset (clk_core, round_offset_load,
    {g_kernel[1].u_kernel.round_offset, g_kernel[0].u_kernel.round_offset});

  // MERGE GROUPS
  ste_load_counter #("u_merge.round_key", 93, 1) u_round_key (clk_core, 1'b1, u_merge.round_key);
  ste_load_counter #("u_merge.best", 93, 3) u_best (clk_core, best_load, u_merge.best);
  ste_load_counter #("u_merge.context", 72, 1) u_merge_context (clk_core, u_merge.round_end,
    {u_merge.context_active, u_merge.context_search, u_merge.context_row, u_merge.context_distance, u_merge.context_first,
     u_merge.context_forward_last, u_merge.context_point_last, u_merge.column_low, u_merge.column_high});
  ste_load_counter #("u_merge.control", 12, 1) u_merge_control (clk_core, 1'b1,
    {u_merge.end_pipe, u_merge.round_valid, u_merge.round_merged, u_merge.forward_final, u_merge.forward_final_buffer,
     u_merge.point_final});

  // PORT, BUFFER AND RESULT GROUPS
  ste_load_counter #("win_data_q", 64, 1) u_win_data (clk_core, 1'b1, win_data_q);
  ste_load_counter #("port_inputs", 15, 1) u_port_inputs (clk_core, 1'b1,
    {win_valid_q, win_first_q, win_point_q, win_pair_q, res_ack_q, bist_run_q, bist_run_seen});
  ste_load_counter #("buffer_din", 64, 1) u_buffer_din (clk_core, write_enable, buffer_din);
  ste_load_counter #("buffer_control", 22, 1) u_buffer_control (clk_core, 1'b1, {buffer_men, buffer_wen, buffer_ren, buffer_addr});
  ste_load_counter #("res_fields", 62, 1) u_res_fields (clk_core, point_final && !result_full,
    {res_point, res_pair, res_forward_dx, res_forward_dy, res_backward_dx, res_backward_dy, res_forward_sad, res_backward_sad});
  ste_load_counter #("port_outputs", 16, 1) u_port_outputs (clk_core, 1'b1,
    {result_full, res_valid, win_ready, win_work, res_idle_engines, bist_done, bist_fail});

  // SRAM WRAPPERS
  ste_load_counter #("u_sram.dout", 128, 1) u_sram_dout (clk_core, 1'b1, {g_buffer[1].u_sram.dout, g_buffer[0].u_sram.dout});
  ste_load_counter #("u_sram.bist_compare", 18, 1) u_sram_bist (clk_core, 1'b1,
    {g_buffer[1].u_sram.compare_pipe, g_buffer[1].u_sram.value_pipe, g_buffer[1].u_sram.checker_pipe,
     g_buffer[1].u_sram.parity_pipe, g_buffer[1].u_sram.bist_mismatch,
     g_buffer[0].u_sram.compare_pipe, g_buffer[0].u_sram.value_pipe, g_buffer[0].u_sram.checker_pipe,
     g_buffer[0].u_sram.parity_pipe, g_buffer[0].u_sram.bist_mismatch});

  // SCHEDULE, READER AND BIST
  // These modules load their registers under many conditions, so only their
  // changes are counted.
  ste_load_counter #("u_schedule", 259, 1) u_schedule_registers (clk_core, 1'b1,
    {u_schedule.backward_started, u_schedule.context_pair, u_schedule.context_point, u_schedule.context_ready,
     u_schedule.context_sad, u_schedule.fill, u_schedule.forward_dx, u_schedule.forward_dy, u_schedule.forward_next,
     u_schedule.head, u_schedule.high_end, u_schedule.high_next, u_schedule.load_buffer, u_schedule.load_pointer,
     u_schedule.loading, u_schedule.low_next, u_schedule.next_active, u_schedule.next_backward_start, u_schedule.next_group,
     u_schedule.next_group_backward, u_schedule.next_group_buffer, u_schedule.next_group_first,
     u_schedule.next_group_forward_last, u_schedule.next_group_top, u_schedule.next_group_valid, u_schedule.next_point_last,
     u_schedule.next_row, u_schedule.next_shared, u_schedule.next_valid, u_schedule.pair, u_schedule.point,
     u_schedule.remaining, u_schedule.request_active, u_schedule.request_active_engine, u_schedule.request_group_backward,
     u_schedule.request_group_buffer, u_schedule.request_group_engine, u_schedule.request_group_first,
     u_schedule.request_group_forward_last, u_schedule.request_group_top, u_schedule.request_group_valid,
     u_schedule.request_point_last, u_schedule.request_row, u_schedule.request_shared, u_schedule.request_slot,
     u_schedule.round_active, u_schedule.start_pipe, u_schedule.state, u_schedule.step, u_schedule.step_active,
     u_schedule.step_group, u_schedule.step_group_backward, u_schedule.step_group_buffer, u_schedule.step_group_first,
     u_schedule.step_group_forward_last, u_schedule.step_group_top, u_schedule.step_group_valid, u_schedule.step_point_last,
     u_schedule.step_row, u_schedule.step_shared});
  ste_load_counter #("u_reader", 37, 1) u_reader_registers (clk_core, 1'b1,
    {u_reader.item_active, u_reader.item_index, u_reader.item_kernel, u_reader.item_word, u_reader.pending_kernel,
     u_reader.pending_row, u_reader.refresh, u_reader.tag_pipe, u_reader.turnaround_active, u_reader.turnaround_ready,
     u_reader.turnaround_word});
  ste_load_counter #("u_bist", 21, 1) u_bist_registers (clk_core, 1'b1,
    {u_bist.address, u_bist.background, u_bist.done, u_bist.element, u_bist.fail, u_bist.operation, u_bist.phase,
     u_bist.wait_count});

  // ENGINE ACTIVITY
  // An engine is busy in a cycle of a round in which it steps, idle in a
  // round when it does not, and outside when no round runs.
  for (genvar engine = 0; engine < 3; engine++) begin : g_activity
    ste_load_counter #($sformatf("engine%0d.busy", engine), 1, 1) u_busy (clk_core, engine_busy[engine], 1'b0);
    ste_load_counter #($sformatf("engine%0d.idle_in_round", engine), 1, 1) u_idle (clk_core, engine_idle_in_round[engine], 1'b0);
    ste_load_counter #($sformatf("engine%0d.outside_round", engine), 1, 1) u_outside (clk_core, !round_active, 1'b0);
  end

endmodule

bind ste_lane ste_lane_load_monitor u_load_monitor (.*);

// TOP
// The top's own registers by module. Their load conditions are not
// decoded, so each group counts its changes only.
module ste_top_load_monitor (
  input logic clk_core
);

  logic [103:0] sequencer_value;
  assign sequencer_value = {u_sequencer.bist_guard, u_sequencer.bist_refused, u_sequencer.commit_pending, u_sequencer.cycle_pairs, u_sequencer.cycle_running, u_sequencer.drift_passes, u_sequencer.first_pending, u_sequencer.gather_started, u_sequencer.gather_tag, u_sequencer.grid_columns, u_sequencer.grid_sx, u_sequencer.grid_sy, u_sequencer.grid_x0, u_sequencer.grid_y0, u_sequencer.newest, u_sequencer.pair_completed, u_sequencer.pair_issued, u_sequencer.pair_tag, u_sequencer.pass_active, u_sequencer.pass_kind, u_sequencer.pass_pairs, u_sequencer.pass_started, u_sequencer.point_count, u_sequencer.queue_rwave, u_sequencer.queue_silent, u_sequencer.queue_tag, u_sequencer.queue_valid, u_sequencer.reference_slot, u_sequencer.run_q, u_sequencer.search_slot, u_sequencer.seed_after_bist, u_sequencer.silent_next, u_sequencer.silent_pending, u_sequencer.slot_rwave, u_sequencer.slot_valid};
  ste_load_counter #("u_sequencer", 104, 1) u_sequencer (clk_core, 1'b1, sequencer_value);

  logic [380:0] gather_value;
  assign gather_value = {u_gather.armed, u_gather.backoff, u_gather.bank_read_address, u_gather.bank_read_enable, u_gather.count_q, u_gather.fetch_index, u_gather.fetch_waiting, u_gather.held_point, u_gather.held_valid, u_gather.held_x, u_gather.held_y, u_gather.issue_timer, u_gather.lane_load_start, u_gather.load_bank_enable, u_gather.load_column_high, u_gather.load_first_bank, u_gather.load_lane, u_gather.load_offset, u_gather.load_point, u_gather.load_row, u_gather.load_y, u_gather.loading, u_gather.out_active, u_gather.out_meta, u_gather.out_word, u_gather.pair_active, u_gather.pair_done, u_gather.pick_lane, u_gather.pick_valid, u_gather.read_meta_d1, u_gather.read_meta_q, u_gather.read_valid_d1, u_gather.read_valid_q, u_gather.ready_q, u_gather.reference_q, u_gather.search_q, u_gather.seen_low, u_gather.table_read_point, u_gather.table_read_request, u_gather.tag_q, u_gather.win_data, u_gather.win_first, u_gather.win_pair, u_gather.win_point, u_gather.win_valid, u_gather.work_q};
  ste_load_counter #("u_gather", 381, 1) u_gather (clk_core, 1'b1, gather_value);

  logic [17:0] clock_control_value;
  assign clock_control_value = {u_clock_control.accumulator_clock_enable, u_clock_control.frame_tready, u_clock_control.gather_clock_enable, u_clock_control.lane_clock_enable, u_clock_control.lane_outstanding, u_clock_control.store_frame, u_clock_control.store_slot, u_clock_control.writer_clock_enable};
  ste_load_counter #("u_clock_control", 18, 1) u_clock_control (clk_core, 1'b1, clock_control_value);

  logic [170:0] frame_writer_value;
  assign frame_writer_value = {u_frame_writer.beat_count, u_frame_writer.beat_data, u_frame_writer.beat_last, u_frame_writer.beat_slot, u_frame_writer.beat_store, u_frame_writer.beat_user, u_frame_writer.beat_valid, u_frame_writer.done_rwave, u_frame_writer.done_slot, u_frame_writer.frame_done, u_frame_writer.framing, u_frame_writer.long_frame, u_frame_writer.overflow, u_frame_writer.rwave, u_frame_writer.short_frame, u_frame_writer.slot, u_frame_writer.storing, u_frame_writer.write_address, u_frame_writer.write_data, u_frame_writer.write_enable};
  ste_load_counter #("u_frame_writer", 171, 1) u_frame_writer (clk_core, 1'b1, frame_writer_value);

  logic [374:0] drift_value;
  assign drift_value = {u_drift.column, u_drift.columns, u_drift.count, u_drift.error_x, u_drift.error_y, u_drift.grid_x, u_drift.grid_y, u_drift.kind, u_drift.multiplicand, u_drift.multiplier, u_drift.pairs, u_drift.partial_high, u_drift.partial_low, u_drift.pass_done, u_drift.point, u_drift.product, u_drift.reciprocal_q, u_drift.record_data, u_drift.record_last, u_drift.record_valid, u_drift.state, u_drift.step_x, u_drift.sx, u_drift.sy, u_drift.table_point, u_drift.table_read_request, u_drift.table_write_data, u_drift.table_write_request, u_drift.weight, u_drift.word_position, u_drift.word_tag, u_drift.x0};
  ste_load_counter #("u_drift", 375, 1) u_drift (clk_core, 1'b1, drift_value);

  logic [205:0] control_value;
  assign control_value = {u_control.acknowledge, u_control.bist_start_request, u_control.clear_counters, u_control.commit_request, u_control.core_ready, u_control.frames_stored, u_control.idle_cycles, u_control.idle_engines_q, u_control.idle_sum, u_control.lane_enable, u_control.long_frames, u_control.pairs_completed, u_control.read_data, u_control.request_seen, u_control.run, u_control.short_frames, u_control.staged_columns, u_control.staged_count, u_control.staged_sx, u_control.staged_sy, u_control.staged_x0, u_control.staged_y0, u_control.u_request_sync.data_out, u_control.u_request_sync.first_stage};
  ste_load_counter #("u_control", 206, 1) u_control (clk_core, 1'b1, control_value);

  logic [67:0] top_bist_value;
  assign top_bist_value = {u_top_bist.done, u_top_bist.finished, u_top_bist.lane_bist_run, u_top_bist.march_finished, u_top_bist.march_start, u_top_bist.result, u_top_bist.state, u_top_bist.timer, u_top_bist.top_fail, u_top_bist.u_march.address, u_top_bist.u_march.background, u_top_bist.u_march.done, u_top_bist.u_march.element, u_top_bist.u_march.fail, u_top_bist.u_march.operation, u_top_bist.u_march.phase, u_top_bist.u_march.wait_count};
  ste_load_counter #("u_top_bist", 68, 1) u_top_bist (clk_core, 1'b1, top_bist_value);

  logic [202:0] formatter_value;
  assign formatter_value = {u_formatter.disp_tdata, u_formatter.disp_tlast, u_formatter.disp_tuser, u_formatter.disp_tvalid, u_formatter.queue[1], u_formatter.queue[0], u_formatter.queue_count, u_formatter.queue_head, u_formatter.queue_tail};
  ste_load_counter #("u_formatter", 203, 1) u_formatter (clk_core, 1'b1, formatter_value);

  logic [280:0] accumulator_value;
  assign accumulator_value = {u_accumulator.backward_dx, u_accumulator.backward_dy, u_accumulator.backward_sad, u_accumulator.forward_dx, u_accumulator.forward_dy, u_accumulator.forward_sad, u_accumulator.last_served, u_accumulator.pair_done, u_accumulator.pair_q, u_accumulator.point, u_accumulator.record_data, u_accumulator.record_last, u_accumulator.record_valid, u_accumulator.res_ack, u_accumulator.residual_q, u_accumulator.result_taken, u_accumulator.state, u_accumulator.table_point, u_accumulator.table_read_request, u_accumulator.table_write_data, u_accumulator.table_write_request, u_accumulator.tag, u_accumulator.taken_count, u_accumulator.valid_q, u_accumulator.word};
  ste_load_counter #("u_accumulator", 281, 1) u_accumulator (clk_core, 1'b1, accumulator_value);

  logic [165:0] point_table_value;
  assign point_table_value = {u_point_table.accumulator_read_valid, u_point_table.gather_pending, u_point_table.gather_point, u_point_table.gather_read_valid, u_point_table.macro_address, u_point_table.macro_data, u_point_table.macro_enable, u_point_table.macro_read, u_point_table.macro_write, u_point_table.owner_d1, u_point_table.owner_q, u_point_table.pass_read_valid, u_point_table.u_table.bist_mismatch, u_point_table.u_table.checker_pipe, u_point_table.u_table.compare_pipe, u_point_table.u_table.dout, u_point_table.u_table.parity_pipe, u_point_table.u_table.value_pipe};
  ste_load_counter #("u_point_table", 166, 1) u_point_table (clk_core, 1'b1, point_table_value);

  logic [90:0] ahb_slave_value;
  assign ahb_slave_value = {u_ahb_slave.hrdata, u_ahb_slave.hreadyout, u_ahb_slave.hresp, u_ahb_slave.pending_address, u_ahb_slave.pending_write, u_ahb_slave.request, u_ahb_slave.request_address, u_ahb_slave.request_data, u_ahb_slave.request_write, u_ahb_slave.settle, u_ahb_slave.state, u_ahb_slave.u_acknowledge_sync.data_out, u_ahb_slave.u_acknowledge_sync.first_stage, u_ahb_slave.u_core_ready_sync.data_out, u_ahb_slave.u_core_ready_sync.first_stage};
  ste_load_counter #("u_ahb_slave", 91, 1) u_ahb_slave (clk_core, 1'b1, ahb_slave_value);

  logic [583:0] frame_store_value;
  assign frame_store_value = {u_frame_store.gen_bank[0].u_bank.dout, u_frame_store.gen_bank[0].u_bank.compare_pipe, u_frame_store.gen_bank[0].u_bank.value_pipe, u_frame_store.gen_bank[0].u_bank.checker_pipe, u_frame_store.gen_bank[0].u_bank.parity_pipe, u_frame_store.gen_bank[0].u_bank.bist_mismatch, u_frame_store.gen_bank[1].u_bank.dout, u_frame_store.gen_bank[1].u_bank.compare_pipe, u_frame_store.gen_bank[1].u_bank.value_pipe, u_frame_store.gen_bank[1].u_bank.checker_pipe, u_frame_store.gen_bank[1].u_bank.parity_pipe, u_frame_store.gen_bank[1].u_bank.bist_mismatch, u_frame_store.gen_bank[2].u_bank.dout, u_frame_store.gen_bank[2].u_bank.compare_pipe, u_frame_store.gen_bank[2].u_bank.value_pipe, u_frame_store.gen_bank[2].u_bank.checker_pipe, u_frame_store.gen_bank[2].u_bank.parity_pipe, u_frame_store.gen_bank[2].u_bank.bist_mismatch, u_frame_store.gen_bank[3].u_bank.dout, u_frame_store.gen_bank[3].u_bank.compare_pipe, u_frame_store.gen_bank[3].u_bank.value_pipe, u_frame_store.gen_bank[3].u_bank.checker_pipe, u_frame_store.gen_bank[3].u_bank.parity_pipe, u_frame_store.gen_bank[3].u_bank.bist_mismatch, u_frame_store.gen_bank[4].u_bank.dout, u_frame_store.gen_bank[4].u_bank.compare_pipe, u_frame_store.gen_bank[4].u_bank.value_pipe, u_frame_store.gen_bank[4].u_bank.checker_pipe, u_frame_store.gen_bank[4].u_bank.parity_pipe, u_frame_store.gen_bank[4].u_bank.bist_mismatch, u_frame_store.gen_bank[5].u_bank.dout, u_frame_store.gen_bank[5].u_bank.compare_pipe, u_frame_store.gen_bank[5].u_bank.value_pipe, u_frame_store.gen_bank[5].u_bank.checker_pipe, u_frame_store.gen_bank[5].u_bank.parity_pipe, u_frame_store.gen_bank[5].u_bank.bist_mismatch, u_frame_store.gen_bank[6].u_bank.dout, u_frame_store.gen_bank[6].u_bank.compare_pipe, u_frame_store.gen_bank[6].u_bank.value_pipe, u_frame_store.gen_bank[6].u_bank.checker_pipe, u_frame_store.gen_bank[6].u_bank.parity_pipe, u_frame_store.gen_bank[6].u_bank.bist_mismatch, u_frame_store.gen_bank[7].u_bank.dout, u_frame_store.gen_bank[7].u_bank.compare_pipe, u_frame_store.gen_bank[7].u_bank.value_pipe, u_frame_store.gen_bank[7].u_bank.checker_pipe, u_frame_store.gen_bank[7].u_bank.parity_pipe, u_frame_store.gen_bank[7].u_bank.bist_mismatch};
  ste_load_counter #("u_frame_store", 584, 1) u_frame_store (clk_core, 1'b1, frame_store_value);

  logic [3:0] reset_sync_value;
  assign reset_sync_value = {u_core_reset_sync.first_stage, u_core_reset_sync.second_stage, u_bus_reset_sync.first_stage, u_bus_reset_sync.second_stage};
  ste_load_counter #("reset_sync", 4, 1) u_reset_sync (clk_core, 1'b1, reset_sync_value);

endmodule

bind ste_top ste_top_load_monitor u_load_monitor (.clk_core(clk_core));
