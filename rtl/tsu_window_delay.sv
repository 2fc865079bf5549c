// Telemetry window delay line

module tsu_window_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         bb_valid,
  input  logic [511:0] bb_data,
  input  logic         bb_last,
  input  logic [6:0]   bb_bytes,
  input  logic         pr_valid,
  input  logic [1:0]   pr_class,
  input  logic [10:0]  pr_strip_end,
  input  logic [3:0]   pr_hops,
  input  logic [4:0]   pr_hop_ml,
  input  logic [15:0]  pr_bitmap,
  input  logic [9:0]   pr_stack_offset,
  input  logic [9:0]   pr_session,
  input  logic         pr_erspan3,
  input  logic [31:0]  pr_gre_seq,
  input  logic [31:0]  pr_src_ip,
  input  logic [31:0]  pr_dst_ip,
  input  logic [15:0]  pr_src_port,
  input  logic [15:0]  pr_dst_port,
  input  logic [15:0]  pr_ip_id,
  output logic         win_valid,
  output logic [511:0] win_data,
  output logic         win_first,
  output logic         win_last,
  output logic [6:0]   win_bytes,
  output logic [3:0]   win_index,
  output logic         win_strip,
  output logic [3:0]   win_hops,
  output logic [4:0]   win_hop_ml,
  output logic [15:0]  win_bitmap,
  output logic [9:0]   win_stack_off,
  output logic [9:0]   win_session,
  output logic         win_erspan3,
  output logic [31:0]  win_gre_seq,
  output logic [31:0]  win_src_ip,
  output logic [31:0]  win_dst_ip,
  output logic [15:0]  win_src_port,
  output logic [15:0]  win_dst_port,
  output logic [15:0]  win_ip_id,
  output logic         win_cancel,
  output logic         line0_hold,
  output logic         line1_hold,
  output logic [3:0]   line0_index,
  output logic         line1_valid,
  output logic [511:0] line1_data,
  output logic         line1_first,
  output logic         line1_last,
  output logic [6:0]   line1_bytes,
  output logic [3:0]   line1_index,
  output logic [10:0]  line1_length
);

  // Size the line so that a frame's results are held or arriving when its first beat enters the final stage,
  // one stage before the window, so that every window signal comes from a register.
  localparam int STAGES = 6;

  // Size the result queue to the results that wait for their first beat to reach the final stage. A result
  // arrives three advancing cycles after its frame's beat 2 is read, when beat 0 has reached stage 2 at the
  // least, so every held result has its first beat in stage 2, 3 or 4.
  localparam int RESULT_DEPTH = 3;

  typedef struct packed {
    logic        strip;
    logic [10:0] end_offset;
    logic [3:0]  hops;
    logic [4:0]  hop_ml;
    logic [15:0] bitmap;
    logic [9:0]  stack_off;
    logic [9:0]  session;
    logic        erspan3;
    logic [31:0] gre_seq;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [15:0] ip_id;
  } fields_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [6:0]  bytes;
    logic [3:0]  index;
  } beat_t;

  // Track frames at the read register
  logic         take;
  logic         open_q;
  logic [3:0]   index_q;
  logic [3:0]   beat_index;
  logic         hold;
  logic         hold_second;
  logic         move0;
  logic         move1;

  assign take = advance & bb_valid;
  assign beat_index = open_q ? index_q : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      index_q <= 4'd0;
    end else if (take) begin
      open_q <= ~bb_last;
      if (bb_last) begin
        index_q <= 4'd0;
      end else if (beat_index != 4'd15) begin
        index_q <= beat_index + 4'd1;
      end
    end
  end

  // Hold a frame's beats while its first three are still arriving, so that its results are ready when its
  // first beat reaches the final stage. Only that frame's beats stop, in stage 0 or stages 0 and 1, and the
  // stages ahead of it move on every advance and take a gap behind them. A frame's first three beats
  // therefore stand in the line without gaps, and an earlier frame never waits for a later one.
  assign hold = open_q & (index_q < 4'd3) & ~bb_valid;
  assign hold_second = hold & (index_q == 4'd2);
  assign move0 = advance & ~hold;
  assign move1 = advance & ~hold_second;

  // Mark the stages that hold a beat
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      if (move0) begin
        stage_valid[0] <= bb_valid;
      end
      if (move1) begin
        stage_valid[1] <= stage_valid[0] & move0;
      end
      stage_valid[2] <= stage_valid[1] & move1;
      stage_valid[STAGES-1:3] <= stage_valid[STAGES-2:2];
    end
  end

  // Point at the entries of the new beat and of stages 1 and 4
  // Stages 0 to 4 are a ring of entries that holds their beats in order, gaps left out, and a beat stays in its
  // entry until it leaves stage 4. Stage 0's beat is always the newest one written. Stages 1 and 4 each have a
  // pointer of their own that moves on when a beat leaves that stage, because a hold lets the stages ahead of
  // a waiting frame move while stages 0 and 1 keep their beats.
  localparam int ENTRIES = STAGES - 1;
  localparam int READ_COPIES = 8;

  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] line_slot [READ_COPIES];
  logic [ENTRIES-1:0] enter_slot [READ_COPIES];
  logic [ENTRIES-1:0] enter_beat_slot;
  logic               line_leave;
  logic               enter_leave;

  assign line_leave = move1 & stage_valid[1];
  assign enter_leave = advance & stage_valid[STAGES-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      enter_beat_slot <= ENTRIES'(1);
    end else begin
      if (take) begin
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      end
      if (enter_leave) begin
        enter_beat_slot <= {enter_beat_slot[ENTRIES-2:0], enter_beat_slot[ENTRIES-1]};
      end
    end
  end

  // Copy the read pointers per 64 data bits
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_slot[c] <= ENTRIES'(1);
        enter_slot[c] <= ENTRIES'(1);
      end else begin
        if (line_leave) begin
          line_slot[c] <= {line_slot[c][ENTRIES-2:0], line_slot[c][ENTRIES-1]};
        end
        if (enter_leave) begin
          enter_slot[c] <= {enter_slot[c][ENTRIES-2:0], enter_slot[c][ENTRIES-1]};
        end
      end
    end
  end

  // Write each beat once
  logic [511:0] entry_data [ENTRIES];
  beat_t        entry_beat [ENTRIES];
  beat_t        input_beat;

  assign input_beat.first = ~open_q;
  assign input_beat.last = bb_last;
  assign input_beat.bytes = bb_last ? bb_bytes : 7'd64;
  assign input_beat.index = beat_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] entry_data_q;
    beat_t        entry_beat_q;

    tsu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (take & write_slot[e]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= bb_data;
      entry_beat_q <= input_beat;
    end

    assign entry_data[e] = entry_data_q;
    assign entry_beat[e] = entry_beat_q;
  end

  // Read the stages
  // An empty stage reads the next beat to reach it, an older beat or an entry never written. Nothing sees the
  // difference, because the realigner takes line1_data only with line1_valid, and the reads of stages 0 and 4
  // are loaded only while those stages hold a beat.
  beat_t        stage0_beat;
  beat_t        enter_beat;
  logic [511:0] line_data;
  logic [511:0] enter_data;

  always_comb begin
    stage0_beat = '0;
    enter_beat = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stage0_beat = stage0_beat | (entry_beat[e] & {$bits(beat_t){write_slot[(e + 1) % ENTRIES]}});
      enter_beat = enter_beat | (entry_beat[e] & {$bits(beat_t){enter_beat_slot[e]}});
    end
  end

  always_comb begin
    line_data = '0;
    enter_data = '0;
    for (int g = 0; g < 8; g++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        line_data[64*g +: 64] = line_data[64*g +: 64] | (entry_data[e][64*g +: 64] & {64{line_slot[g][e]}});
        enter_data[64*g +: 64] = enter_data[64*g +: 64] | (entry_data[e][64*g +: 64] & {64{enter_slot[g][e]}});
      end
    end
  end

  // Keep stage 0's index in a register of its own
  // The realigner judges the stack drop from it whenever stage 0 moves, gaps included, so it must hold the last
  // beat's index, as it did in the shifting line, and never an entry that was not written.
  logic [3:0]   stage0_index;

  always_ff @(posedge clk) begin
    if (take) begin
      stage0_index <= beat_index;
    end
  end

  // Register stage 1's details and length
  // They feed the realigner's look-ahead, which has the least slack of the line's paths, so they stay flops.
  beat_t        stage1_beat;
  logic [10:0]  stage1_length;

  always_ff @(posedge clk) begin
    if (move0 & stage_valid[0]) begin
      stage1_beat <= stage0_beat;
      stage1_length <= {stage0_index, 6'd0} + {4'd0, stage0_beat.bytes};
    end
  end

  // Share the first two stages with the realigner
  assign line0_hold = hold;
  assign line1_hold = hold_second;
  assign line0_index = stage0_index;
  assign line1_valid = stage_valid[1];
  assign line1_data = line_data;
  assign line1_first = stage1_beat.first;
  assign line1_last = stage1_beat.last;
  assign line1_bytes = stage1_beat.bytes;
  assign line1_index = stage1_beat.index;
  assign line1_length = stage1_length;

  // Hold frame results, oldest first
  logic [2:0]   result_count;
  logic         result_pop;
  fields_t      result_fields [RESULT_DEPTH];
  fields_t      arriving;

  assign arriving.strip = pr_class == 2'd2;
  assign arriving.end_offset = pr_strip_end;
  assign arriving.hops = pr_hops;
  assign arriving.hop_ml = pr_hop_ml;
  assign arriving.bitmap = pr_bitmap;
  assign arriving.stack_off = pr_stack_offset;
  assign arriving.session = pr_session;
  assign arriving.erspan3 = pr_erspan3;
  assign arriving.gre_seq = pr_gre_seq;
  assign arriving.src_ip = pr_src_ip;
  assign arriving.dst_ip = pr_dst_ip;
  assign arriving.src_port = pr_src_port;
  assign arriving.dst_port = pr_dst_port;
  assign arriving.ip_id = pr_ip_id;

  // Release a result as its frame's first beat enters the final stage
  fields_t      frame_q;
  fields_t      frame_next;
  logic         frame_load;

  assign frame_load = enter_leave & enter_beat.first;
  assign result_pop = frame_load & (result_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 3'd0;
    end else if (advance) begin
      result_count <= result_count - {2'd0, result_pop} + {2'd0, pr_valid & ~(frame_load & (result_count == 3'd0))};
    end
  end

  for (genvar r = 0; r < RESULT_DEPTH; r++) begin : g_result
    localparam int NEXT = (r + 1 < RESULT_DEPTH) ? r + 1 : r;

    logic [2:0] slot;
    logic       from_result;
    logic       from_input;
    logic       entry_clk;
    fields_t    result_fields_q;

    assign slot = 3'(r) + {2'd0, result_pop};
    assign from_result = result_pop & (slot < result_count);
    assign from_input = pr_valid & ~(frame_load & (result_count == 3'd0)) & (slot == result_count);

    tsu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (advance & (from_result | from_input)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (from_input) begin
        result_fields_q <= arriving;
      end else begin
        result_fields_q <= result_fields[NEXT];
      end
    end

    assign result_fields[r] = result_fields_q;
  end

  // Capture the frame's results with its first beat
  assign frame_next = (result_count != 3'd0) ? result_fields[0] : arriving;

  always_ff @(posedge clk) begin
    if (frame_load) begin
      frame_q <= frame_next;
    end
  end

  // Judge the cancel as the last beat enters the final stage
  // A last beat that is not first belongs to the frame already captured. One-beat frames are never stripped.
  logic [10:0]  enter_length;
  logic         enter_cancel;

  assign enter_length = {enter_beat.index, 6'd0} + {4'd0, enter_beat.bytes};
  assign enter_cancel = enter_beat.last & ~enter_beat.first & frame_q.strip & (enter_length < frame_q.end_offset);

  // Load the final stage
  // Keep the final stage a register rather than a sixth entry, because win_data runs across the die to the telemetry
  // fence, and a read multiplexer ahead of that wire left the path with no slack after global placement.
  logic         final_clk;
  logic [511:0] window_data;
  beat_t        window_beat;
  logic         stage_cancel;

  tsu_clock_gate u_final_gate (
    .clk        (clk),
    .enable     (enter_leave),
    .test_enable(scan_en),
    .gclk       (final_clk)
  );

  always_ff @(posedge final_clk) begin
    window_data <= enter_data;
    window_beat <= enter_beat;
    stage_cancel <= enter_cancel;
  end

  // Drive the window from the final stage
  assign win_valid = advance & stage_valid[STAGES-1];
  assign win_data = window_data;
  assign win_first = window_beat.first;
  assign win_last = window_beat.last;
  assign win_bytes = window_beat.bytes;
  assign win_index = window_beat.index;
  assign win_strip = frame_q.strip;
  assign win_hops = frame_q.hops;
  assign win_hop_ml = frame_q.hop_ml;
  assign win_bitmap = frame_q.bitmap;
  assign win_stack_off = frame_q.stack_off;
  assign win_session = frame_q.session;
  assign win_erspan3 = frame_q.erspan3;
  assign win_gre_seq = frame_q.gre_seq;
  assign win_src_ip = frame_q.src_ip;
  assign win_dst_ip = frame_q.dst_ip;
  assign win_src_port = frame_q.src_port;
  assign win_dst_port = frame_q.dst_port;
  assign win_ip_id = frame_q.ip_id;
  assign win_cancel = stage_cancel;

endmodule
