// Telemetry window and hop scheduler

module tsu_tel_window #(
  parameter int TEL_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       win_valid,
  input  logic [511:0]               win_data,
  input  logic                       win_first,
  input  logic                       win_last,
  input  logic [3:0]                 win_index,
  input  logic [3:0]                 win_hops,
  input  logic [4:0]                 win_hop_ml,
  input  logic [15:0]                win_bitmap,
  input  logic [9:0]                 win_stack_off,
  input  logic                       record,
  output logic                       tail,
  output logic                       frame_loss,
  output logic                       step,
  output logic [511:0]               previous_beat,
  output logic [511:0]               current_beat,
  output logic [TEL_LANES-1:0]       plan_valid,
  output logic [TEL_LANES-1:0][2:0]  plan_round,
  output logic [TEL_LANES-1:0][3:0][4:0] plan_field,
  output logic [3:0]                 plan_present,
  output logic [7:0][3:0]            hop_beat,
  output logic                       busy
);

  localparam int HOPS = 8;

  logic                  shift;
  logic                  start;
  logic                  tail_due;
  logic [4:0]            step_index;
  logic [4:0]            next_index;
  logic [HOPS-1:0]       hop_valid;
  logic [HOPS-1:0]       taken;
  logic [HOPS-1:0][3:0]  start_beat;
  logic [HOPS-1:0][3:0]  start_word;
  logic [HOPS-1:0]       straddle;
  logic                  loss;
  logic [HOPS-1:0][3:1][4:0] field_sum;
  logic [3:0]            present;

  logic [7:0]            stack_word;
  logic [2:0]            span_last;
  logic [HOPS-1:0][7:0]  new_position;
  logic [HOPS-1:0][3:0]  new_start_beat;
  logic [HOPS-1:0][3:0]  new_start_word;
  logic [HOPS-1:0]       new_straddle;
  logic [HOPS-1:0]       new_valid;
  logic [HOPS-1:0][3:1][4:0] new_field_sum;
  logic [1:0]            new_latency_offset;
  logic [1:0]            new_queue_offset;
  logic [2:0]            new_time_offset;
  logic [3:0]            new_present;

  logic [HOPS-1:0]       behind;
  logic [HOPS-1:0]       starting;
  logic [HOPS-1:0]       eligible;
  logic [HOPS-1:0]       pick;
  logic [HOPS-1:0]       taken_next;
  logic [HOPS-1:0]       lost;
  logic [TEL_LANES-1:0]        lane_valid;
  logic [TEL_LANES-1:0][2:0]   lane_round;
  logic [TEL_LANES-1:0][3:0][4:0] lane_field;

  logic                  current_clk;
  logic                  previous_clk;

  // Shift on every beat and tail step
  // A frame's tail step runs in the cycle after its last beat, whether or not
  // a new beat arrives then, so the window shifts on that edge regardless.
  assign shift = win_valid | tail_due;
  assign start = win_valid & win_first;
  assign tail = tail_due;

  // Hold the last two beats
  tsu_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (shift | ~rst_n),
    .test_enable(scan_en),
    .gclk       (current_clk)
  );

  tsu_clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (shift | ~rst_n),
    .test_enable(scan_en),
    .gclk       (previous_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      current_beat <= '0;
    end else begin
      current_beat <= win_data;
    end
  end

  always_ff @(posedge previous_clk) begin
    if (!rst_n) begin
      previous_beat <= '0;
    end else begin
      previous_beat <= current_beat;
    end
  end

  // Place the hops of a new frame
  // They are computed from the window inputs at the first beat, because the
  // plan for beat 1 must be ready one cycle later. Only the first eight words
  // of a hop hold fields, so a hop counts as in the window when those are.
  // Every hop of a strip frame starts before byte 640, in beat 9 at the
  // latest, so four bits hold its start beat.
  assign stack_word = win_stack_off[9:2];
  assign span_last = (win_hop_ml > 5'd8) ? 3'd7 : 3'(win_hop_ml - 5'd1);

  for (genvar k = 0; k < HOPS; k++) begin : g_geometry
    logic [4:0] low_sum;

    assign new_position[k] = stack_word + 8'(k * win_hop_ml);
    assign new_start_beat[k] = new_position[k][7:4];
    assign new_start_word[k] = new_position[k][3:0];
    assign low_sum = 5'(new_position[k][3:0]) + 5'(span_last);
    assign new_straddle[k] = low_sum[4];
    assign new_valid[k] = record & (4'(k) < win_hops);
  end

  // Find the field offsets in words
  assign new_latency_offset = 2'(win_bitmap[15]) + 2'(win_bitmap[14]);
  assign new_queue_offset = new_latency_offset + 2'(win_bitmap[13]);
  assign new_time_offset = 3'(new_queue_offset) + 3'(win_bitmap[12]) + {win_bitmap[11], 1'b0} + 3'd1;
  assign new_present[0] = win_bitmap[15] & (win_hop_ml != 5'd0);
  assign new_present[1] = win_bitmap[13] & (5'(new_latency_offset) < win_hop_ml);
  assign new_present[2] = win_bitmap[12] & (5'(new_queue_offset) < win_hop_ml);
  assign new_present[3] = win_bitmap[10] & (5'(new_time_offset) < win_hop_ml);

  // Add the field offsets to each hop's start word
  // The sums are ready at the frame's first beat, so a lane's field select
  // needs no adder in the cycle that reads the window.
  for (genvar k = 0; k < HOPS; k++) begin : g_field_sum
    assign new_field_sum[k][1] = 5'(new_start_word[k]) + 5'(new_latency_offset);
    assign new_field_sum[k][2] = 5'(new_start_word[k]) + 5'(new_queue_offset);
    assign new_field_sum[k][3] = 5'(new_start_word[k]) + 5'(new_time_offset);
  end

  // Pick the hops of the next step
  // Hops are taken in order, so the taken set is always a prefix and a lane
  // set of consecutive hops gives each lane at most one.
  assign next_index = step_index + 5'd1;

  for (genvar k = 0; k < HOPS; k++) begin : g_pick
    assign behind[k] = 5'(start_beat[k]) < next_index;
    assign starting[k] = 5'(start_beat[k]) == next_index;
    assign eligible[k] = hop_valid[k] & ~taken[k] & (behind[k] | (starting[k] & ~straddle[k]));
    if (k < TEL_LANES) begin : g_first
      assign pick[k] = eligible[k];
    end else begin : g_later
      assign pick[k] = eligible[k] & taken[k-TEL_LANES];
    end
    assign taken_next[k] = taken[k] | pick[k];
    assign lost[k] = hop_valid[k] & ~taken_next[k] & behind[k];
  end

  assign frame_loss = loss | (|lost);

  // Hand each picked hop to lane (hop mod TEL_LANES)
  // A field word counts from the previous beat, so a hop that starts in the
  // current beat adds 16 words, modulo 32 as the lane's select wraps.
  always_comb begin
    lane_valid = '0;
    lane_round = '0;
    lane_field = '0;
    for (int k = 0; k < HOPS; k++) begin
      if (pick[k]) begin
        lane_valid[k % TEL_LANES] = 1'b1;
        lane_round[k % TEL_LANES] = 3'(k / TEL_LANES);
        lane_field[k % TEL_LANES][0] = {starting[k], start_word[k]};
        for (int f = 1; f < 4; f++) begin
          lane_field[k % TEL_LANES][f] = {field_sum[k][f][4] ^ starting[k], field_sum[k][f][3:0]};
        end
      end
    end
  end

  // Register the plan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= '0;
      plan_field <= '0;
      plan_present <= '0;
      step <= 1'b0;
    end else begin
      step <= shift;
      if (shift) begin
        plan_valid <= lane_valid;
        plan_field <= lane_field;
        plan_present <= present;
      end
    end
  end

  // Register the round only for lanes that get more than one hop
  for (genvar j = 0; j < TEL_LANES; j++) begin : g_round
    localparam int ROUNDS = (HOPS - j + TEL_LANES - 1) / TEL_LANES;

    if (ROUNDS > 1) begin : g_register
      localparam int BITS = $clog2(ROUNDS);

      logic [BITS-1:0] round;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          round <= '0;
        end else if (shift) begin
          round <= lane_round[j][BITS-1:0];
        end
      end

      assign plan_round[j] = 3'(round);
    end else begin : g_single
      assign plan_round[j] = 3'd0;
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_due <= 1'b0;
      step_index <= '0;
      hop_valid <= '0;
      taken <= '0;
      start_beat <= '0;
      start_word <= '0;
      straddle <= '0;
      loss <= 1'b0;
      field_sum <= '0;
      present <= '0;
    end else begin
      tail_due <= win_valid & win_last;
      if (start) begin
        step_index <= '0;
        hop_valid <= new_valid;
        taken <= '0;
        start_beat <= new_start_beat;
        start_word <= new_start_word;
        straddle <= new_straddle;
        loss <= 1'b0;
        field_sum <= new_field_sum;
        present <= new_present;
      end else if (win_valid) begin
        step_index <= 5'(win_index);
        taken <= taken_next;
        loss <= frame_loss;
      end else if (tail_due) begin
        step_index <= next_index;
        hop_valid <= '0;
        taken <= '0;
        loss <= 1'b0;
      end
    end
  end

  // Give the beat whose step can first take each hop
  for (genvar k = 0; k < HOPS; k++) begin : g_hop_beat
    assign hop_beat[k] = start_beat[k] + 4'(straddle[k]);
  end

  assign busy = |hop_valid;

endmodule
