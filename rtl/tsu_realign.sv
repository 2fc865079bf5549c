// Realigner and header rewrite

module tsu_realign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         bb_valid,
  input  logic [511:0] bb_data,
  input  logic         bb_last,
  input  logic [6:0]   bb_bytes,
  input  logic         pr_lead_valid,
  input  logic         pr_lead_skip,
  input  logic         pr_valid,
  input  logic [1:0]   pr_class,
  input  logic [6:0]   pr_encap_length,
  input  logic         pr_inner_vlan,
  input  logic [10:0]  pr_body_offset,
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
  input  logic         cs_soon,
  input  logic [15:0]  cs_ip_length,
  input  logic [15:0]  cs_ip_checksum,
  input  logic [15:0]  cs_udp_length,
  input  logic [15:0]  cs_udp_checksum,
  output logic         cs_claim,
  output logic         cs_pop,
  output logic         pk_valid,
  output logic [511:0] pk_data,
  output logic [63:0]  pk_keep,
  output logic         pk_last,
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
  output logic         win_cancel
);

  // Size the beat queue for a frame whose beats wait first for its results (beats 0 to 2 and the arriving
  // beat 3) and then for its checksum (the beats from the one holding A to the one after the stack end, at
  // most three, plus the arriving one). The packet core testbench holds at most five and fails on an
  // overflow, so one entry is spare.
  localparam int QUEUE_DEPTH = 6;

  // Size the result queue for the results that arrive while an older frame is still being sent, one-beat
  // frames back to back at worst. The packet core testbench holds at most two and fails on an overflow.
  localparam int RESULT_DEPTH = 4;
  localparam int COARSE_COPIES = 9;
  localparam int FINE_COPIES = 8;

  localparam logic [1:0] CLASS_PASS = 2'd0;
  localparam logic [1:0] CLASS_DECAP = 2'd1;
  localparam logic [1:0] CLASS_STRIP = 2'd2;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SKIP = 3'd1;
  localparam logic [2:0] OP_OUT = 3'd2;
  localparam logic [2:0] OP_HEAD = 3'd3;
  localparam logic [2:0] OP_HEAD_EMIT = 3'd4;
  localparam logic [2:0] OP_FIRST = 3'd5;
  localparam logic [2:0] OP_HEADER_ONLY = 3'd6;

  localparam logic [2:0] SIZE_FULL = 3'd0;
  localparam logic [2:0] SIZE_FIRST = 3'd1;
  localparam logic [2:0] SIZE_FIRST_LAST = 3'd2;
  localparam logic [2:0] SIZE_SECOND_LAST = 3'd3;
  localparam logic [2:0] SIZE_HEADER = 3'd4;

  // Present the telemetry window
  // The realigner takes its beats from the first two stages of the window's delay line.
  logic         line0_hold;
  logic         line1_hold;
  logic [3:0]   delay1_index;
  logic         delay2_valid;
  logic [511:0] delay2_data;
  logic         delay2_first;
  logic         delay2_last;
  logic [6:0]   delay2_bytes;
  logic [3:0]   delay2_index;
  logic [10:0]  delay2_length;

  tsu_window_delay u_window_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .bb_valid       (bb_valid),
    .bb_data        (bb_data),
    .bb_last        (bb_last),
    .bb_bytes       (bb_bytes),
    .pr_valid       (pr_valid),
    .pr_class       (pr_class),
    .pr_strip_end   (pr_strip_end),
    .pr_hops        (pr_hops),
    .pr_hop_ml      (pr_hop_ml),
    .pr_bitmap      (pr_bitmap),
    .pr_stack_offset(pr_stack_offset),
    .pr_session     (pr_session),
    .pr_erspan3     (pr_erspan3),
    .pr_gre_seq     (pr_gre_seq),
    .pr_src_ip      (pr_src_ip),
    .pr_dst_ip      (pr_dst_ip),
    .pr_src_port    (pr_src_port),
    .pr_dst_port    (pr_dst_port),
    .pr_ip_id       (pr_ip_id),
    .win_valid      (win_valid),
    .win_data       (win_data),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_bytes      (win_bytes),
    .win_index      (win_index),
    .win_strip      (win_strip),
    .win_hops       (win_hops),
    .win_hop_ml     (win_hop_ml),
    .win_bitmap     (win_bitmap),
    .win_stack_off  (win_stack_off),
    .win_session    (win_session),
    .win_erspan3    (win_erspan3),
    .win_gre_seq    (win_gre_seq),
    .win_src_ip     (win_src_ip),
    .win_dst_ip     (win_dst_ip),
    .win_src_port   (win_src_port),
    .win_dst_port   (win_dst_port),
    .win_ip_id      (win_ip_id),
    .win_cancel     (win_cancel),
    .line0_hold     (line0_hold),
    .line1_hold     (line1_hold),
    .line0_index    (delay1_index),
    .line1_valid    (delay2_valid),
    .line1_data     (delay2_data),
    .line1_first    (delay2_first),
    .line1_last     (delay2_last),
    .line1_bytes    (delay2_bytes),
    .line1_index    (delay2_index),
    .line1_length   (delay2_length)
  );

  // Skip and drop beats at the input
  logic         input_strip;
  logic         input_strip_q;
  logic [3:0]   input_head;
  logic [3:0]   input_head_q;
  logic [3:0]   input_body;
  logic [3:0]   input_body_q;
  logic         skip_lead;
  logic         drop_stack;
  logic         arrive;
  logic         push;

  assign input_strip = pr_valid ? (pr_class == CLASS_STRIP) : input_strip_q;
  assign input_head = pr_valid ? {3'd0, pr_encap_length[6]} : input_head_q;
  assign input_body = pr_valid ? pr_body_offset[9:6] : input_body_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_strip_q <= 1'b0;
      input_head_q <= 4'd0;
      input_body_q <= 4'd0;
    end else if (advance & pr_valid) begin
      input_strip_q <= input_strip;
      input_head_q <= input_head;
      input_body_q <= input_body;
    end
  end

  assign skip_lead = delay2_first & pr_lead_valid & pr_lead_skip;

  // Judge the stack beat one stage early against the result that will be held, and again against a result that
  // arrives with it, then pick one. This keeps the drop decision off the window's long path.
  logic         drop_next;
  logic         drop_held_q;
  logic         drop_arriving;

  assign drop_next = input_strip & (delay1_index > input_head + 4'd1) & (delay1_index < input_body);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_held_q <= 1'b0;
    end else if (advance & ~line0_hold) begin
      drop_held_q <= drop_next;
    end
  end

  assign drop_arriving = (pr_class == CLASS_STRIP) & (delay2_index > {3'd0, pr_encap_length[6]} + 4'd1) & (delay2_index < pr_body_offset[9:6]);
  assign drop_stack = (delay2_index >= 4'd3) & ~delay2_last & (pr_valid ? drop_arriving : drop_held_q);
  // Push a beat only as it leaves stage 1, since a hold keeps it there. The beat held there is always its
  // frame's first, so no drop is judged across a hold.
  assign arrive = delay2_valid & ~line1_hold & ~skip_lead & ~drop_stack;
  assign push = advance & arrive;

  // Hold frame results, oldest first
  logic [1:0]   result_class [RESULT_DEPTH];
  logic [5:0]   result_head_shift [RESULT_DEPTH];
  logic [3:0]   result_head [RESULT_DEPTH];
  logic [5:0]   result_body_shift [RESULT_DEPTH];
  logic [3:0]   result_body [RESULT_DEPTH];
  logic         result_vlan [RESULT_DEPTH];
  logic [10:0]  result_end [RESULT_DEPTH];
  logic [2:0]   result_count;

  // Queue beats ahead of the window
  logic         queue_first [QUEUE_DEPTH];
  logic         queue_last [QUEUE_DEPTH];
  logic [6:0]   queue_bytes [QUEUE_DEPTH];
  logic [3:0]   queue_index [QUEUE_DEPTH];
  logic [10:0]  queue_length [QUEUE_DEPTH];
  logic [2:0]   queue_count;
  logic [QUEUE_DEPTH-1:0] queue_fill;

  // Hold the window operation
  logic [2:0]   op_kind;
  logic [1:0]   op_pop;
  logic [2:0]   pop_onehot;
  logic         op_done;
  logic [2:0]   op_size;
  logic [6:0]   op_bytes_first;
  logic [6:0]   op_bytes_second;
  logic [5:0]   op_shift_full;
  logic [6:0]   op_bytes;
  logic         op_last;
  logic         op_vlan;
  logic [1:0]   phase_q;
  logic [7:0]   coarse_select [COARSE_COPIES];

  // Look ahead at the next window, with and without the arriving beat
  typedef struct packed {
    logic [1:0]       valid;
    logic [1:0]       first;
    logic [1:0]       last;
    logic [1:0][6:0]  bytes;
    logic [1:0][3:0]  index;
    logic [1:0][2:0]  ends_short;
    logic [1:0][2:0]  fits;
  } window_t;

  logic [2:0]   next_count;
  window_t      look [2];

  assign next_count = queue_count - {1'b0, op_pop} + {2'd0, arrive};

  // Compare every held beat and the arriving beat with the stack end and the shift of each context (the two
  // oldest held results and the arriving one) ahead of the selection, which keeps the compares off the end of
  // the operation loop.
  logic [10:0]  context_end [3];
  logic [5:0]   context_shift [3];
  logic [2:0]   entry_short [QUEUE_DEPTH];
  logic [2:0]   entry_fits [QUEUE_DEPTH];
  logic [2:0]   incoming_short;
  logic [2:0]   incoming_fits;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      context_end[h] = result_end[h];
      context_shift[h] = (result_class[h] == CLASS_STRIP) ? result_body_shift[h] : result_head_shift[h];
    end
    context_end[2] = pr_strip_end;
    context_shift[2] = (pr_class == CLASS_STRIP) ? pr_body_offset[5:0] : pr_encap_length[5:0];
    for (int x = 0; x < 3; x++) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        entry_short[q][x] = queue_length[q] < context_end[x];
        entry_fits[q][x] = queue_bytes[q] <= {1'b0, context_shift[x]};
      end
      incoming_short[x] = delay2_length < context_end[x];
      incoming_fits[x] = delay2_bytes <= {1'b0, context_shift[x]};
    end
  end

  // Select with the one-hot pop and the fill thermometer, both registered, to keep the look-ahead shallow.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 2; p++) begin
        look[a].valid[p] = 1'b0;
        look[a].first[p] = 1'b0;
        look[a].last[p] = 1'b0;
        look[a].bytes[p] = 7'd0;
        look[a].index[p] = 4'd0;
        look[a].ends_short[p] = 3'd0;
        look[a].fits[p] = 3'd0;
        for (int k = 0; k < 3; k++) begin
          logic held;
          logic incoming;
          held = pop_onehot[k] & queue_fill[k+p];
          incoming = pop_onehot[k] & (a == 1) & ~queue_fill[k+p] & (((k + p) == 0) | queue_fill[(k+p == 0) ? 0 : k+p-1]);
          look[a].valid[p] = look[a].valid[p] | held | incoming;
          look[a].first[p] = look[a].first[p] | (held & queue_first[k+p]) | (incoming & delay2_first);
          look[a].last[p] = look[a].last[p] | (held & queue_last[k+p]) | (incoming & delay2_last);
          look[a].bytes[p] = look[a].bytes[p] | ({7{held}} & queue_bytes[k+p]) | ({7{incoming}} & delay2_bytes);
          look[a].index[p] = look[a].index[p] | ({4{held}} & queue_index[k+p]) | ({4{incoming}} & delay2_index);
          look[a].ends_short[p] = look[a].ends_short[p] | ({3{held}} & entry_short[k+p]) | ({3{incoming}} & incoming_short);
          look[a].fits[p] = look[a].fits[p] | ({3{held}} & entry_fits[k+p]) | ({3{incoming}} & incoming_fits);
        end
      end
    end
  end

  // Choose the operation for one context
  typedef struct packed {
    logic        valid;
    logic [1:0]  frame_class;
    logic [5:0]  head_shift;
    logic [3:0]  head;
    logic [5:0]  body_shift;
    logic [3:0]  body;
    logic        vlan;
  } context_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  pop;
    logic        done;
    logic [5:0]  shift;
    logic [2:0]  size;
    logic [6:0]  bytes_first;
    logic [6:0]  bytes_second;
    logic        out_last;
    logic [1:0]  phase;
    logic        vlan;
  } operation_t;

  function automatic operation_t choose(input context_t c, input window_t w, input int x);
    operation_t o;
    logic [5:0] body_shift;
    logic       same_frame;
    logic       window_ready;
    logic       frame_short;

    same_frame = w.valid[1] & ~w.first[1];
    window_ready = w.valid[0] & (w.last[0] | same_frame);
    body_shift = (c.frame_class == CLASS_STRIP) ? c.body_shift : c.head_shift;
    frame_short = w.last[0] ? w.ends_short[0][x] : (same_frame & w.last[1] & w.ends_short[1][x]);
    o.kind = OP_NONE;
    o.pop = 2'd0;
    o.done = 1'b0;
    o.shift = body_shift;
    o.size = SIZE_FULL;
    o.bytes_first = w.bytes[0];
    o.bytes_second = w.bytes[1];
    o.out_last = 1'b0;
    o.phase = phase_q;
    o.vlan = c.vlan;

    // Size the body output beat
    if (w.last[0]) begin
      o.size = SIZE_FIRST_LAST;
      o.out_last = 1'b1;
    end else if (same_frame & w.last[1] & w.fits[1][x]) begin
      o.size = SIZE_SECOND_LAST;
      o.out_last = 1'b1;
    end

    if (c.valid & w.valid[0]) begin
      case (c.frame_class)
        CLASS_PASS: begin
          o.kind = OP_OUT;
          o.shift = 6'd0;
          o.size = SIZE_FIRST;
          o.out_last = w.last[0];
          o.pop = 2'd1;
          o.done = w.last[0];
        end

        CLASS_DECAP: begin
          if (w.index[0] < c.head) begin
            o.kind = OP_SKIP;
            o.pop = 2'd1;
          end else if (window_ready) begin
            o.kind = OP_OUT;
            o.pop = (o.out_last & ~w.last[0]) ? 2'd2 : 2'd1;
            o.done = o.out_last;
          end
        end

        default: begin
          if (phase_q == 2'd0) begin
            if (w.index[0] < c.head) begin
              o.kind = OP_SKIP;
              o.pop = 2'd1;
            end else if (window_ready & frame_short) begin
              o.kind = OP_HEAD_EMIT;
              o.shift = c.head_shift;
              o.size = SIZE_HEADER;
              o.out_last = 1'b1;
              o.pop = w.last[0] ? 2'd1 : 2'd2;
              o.done = 1'b1;
            end else if (window_ready) begin
              o.kind = OP_HEAD;
              o.shift = c.head_shift;
              o.out_last = 1'b0;
              o.phase = 2'd1;
              if (c.body == w.index[0]) begin
                o.pop = 2'd0;
              end else if ((c.body == w.index[0] + 4'd1) | w.last[0]) begin
                o.pop = 2'd1;
              end else begin
                o.pop = 2'd2;
              end
            end
          end else if (phase_q == 2'd1) begin
            if (w.last[0] & (w.index[0] < c.body)) begin
              o.kind = OP_HEADER_ONLY;
              o.size = SIZE_HEADER;
              o.out_last = 1'b1;
              o.pop = 2'd1;
              o.done = 1'b1;
            end else if (w.index[0] < c.body) begin
              o.kind = OP_SKIP;
              o.pop = (same_frame & ~w.last[1] & (w.index[1] < c.body)) ? 2'd2 : 2'd1;
            end else if (window_ready & frame_short) begin
              o.kind = OP_HEADER_ONLY;
              o.size = SIZE_HEADER;
              o.out_last = 1'b1;
              o.pop = w.last[0] ? 2'd1 : 2'd2;
              o.done = 1'b1;
            end else if (window_ready & cs_soon) begin
              o.kind = OP_FIRST;
              o.pop = (o.out_last & ~w.last[0]) ? 2'd2 : 2'd1;
              o.done = o.out_last;
              o.phase = 2'd2;
            end
          end else begin
            if (window_ready) begin
              o.kind = OP_OUT;
              o.pop = (o.out_last & ~w.last[0]) ? 2'd2 : 2'd1;
              o.done = o.out_last;
            end
          end
        end
      endcase
    end

    if (o.done) begin
      o.phase = 2'd0;
    end
    return o;
  endfunction

  // Decide for the two oldest held results and for the arriving one, each with and without the arriving beat,
  // then pick one. The queue state and the beat's drop decision arrive late in the cycle, so neither may stand in
  // front of the decision.
  context_t   head_context [2];
  context_t   arriving_context;
  operation_t head_operation [2][2];
  operation_t arriving_operation [2];
  operation_t next_operation;
  logic       next_emits;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_context[h].valid = result_count > 3'(h);
      head_context[h].frame_class = result_class[h];
      head_context[h].head_shift = result_head_shift[h];
      head_context[h].head = result_head[h];
      head_context[h].body_shift = result_body_shift[h];
      head_context[h].body = result_body[h];
      head_context[h].vlan = result_vlan[h];
    end
    arriving_context.valid = 1'b1;
    arriving_context.frame_class = pr_class;
    arriving_context.head_shift = pr_encap_length[5:0];
    arriving_context.head = {3'd0, pr_encap_length[6]};
    arriving_context.body_shift = pr_body_offset[5:0];
    arriving_context.body = pr_body_offset[9:6];
    arriving_context.vlan = pr_inner_vlan;
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int h = 0; h < 2; h++) begin
        head_operation[h][a] = choose(head_context[h], look[a], h);
      end
      arriving_operation[a] = choose(arriving_context, look[a], 2);
    end
  end

  always_comb begin
    next_operation = head_operation[op_done][arrive];
    if ((result_count == {2'd0, op_done}) & pr_valid) begin
      next_operation = arriving_operation[arrive];
    end
  end

  // Load the operation's shift and size only for a beat that leaves, so that they hold known values between frames
  assign next_emits = (next_operation.kind == OP_OUT) | (next_operation.kind == OP_HEAD) | (next_operation.kind == OP_HEAD_EMIT) | (next_operation.kind == OP_FIRST) | (next_operation.kind == OP_HEADER_ONLY);

  assign cs_claim = op_kind == OP_FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= OP_NONE;
      op_pop <= 2'd0;
      pop_onehot <= 3'b001;
      op_done <= 1'b0;
      phase_q <= 2'd0;
    end else if (advance) begin
      op_kind <= next_operation.kind;
      op_pop <= next_operation.pop;
      pop_onehot <= 3'b001 << next_operation.pop;
      op_done <= next_operation.done;
      phase_q <= next_operation.phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_size <= SIZE_FULL;
      op_shift_full <= 6'd0;
      op_vlan <= 1'b0;
    end else if (advance & next_emits) begin
      op_size <= next_operation.size;
      op_shift_full <= next_operation.shift;
      op_vlan <= next_operation.vlan;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & next_emits) begin
      op_bytes_first <= next_operation.bytes_first;
      op_bytes_second <= next_operation.bytes_second;
      op_last <= next_operation.out_last;
    end
  end

  // Copy the coarse select per 64 data bits
  for (genvar c = 0; c < COARSE_COPIES; c++) begin : g_coarse_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coarse_select[c] <= 8'd1;
      end else if (advance & next_emits) begin
        coarse_select[c] <= 8'd1 << next_operation.shift[5:3];
      end
    end
  end

  // Update the frame results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= 3'd0;
    end else if (advance) begin
      result_count <= result_count - {2'd0, op_done} + {2'd0, pr_valid};
    end
  end

  for (genvar r = 0; r < RESULT_DEPTH; r++) begin : g_result
    localparam int NEXT = (r + 1 < RESULT_DEPTH) ? r + 1 : r;

    logic [2:0] slot;
    logic [1:0] source;

    assign slot = 3'(r) + {2'd0, op_done};
    assign source = op_done ? 2'(NEXT) : 2'(r);

    always_ff @(posedge clk) begin
      if (advance) begin
        if (slot < result_count) begin
          result_class[r] <= result_class[source];
          result_head_shift[r] <= result_head_shift[source];
          result_head[r] <= result_head[source];
          result_body_shift[r] <= result_body_shift[source];
          result_body[r] <= result_body[source];
          result_vlan[r] <= result_vlan[source];
          result_end[r] <= result_end[source];
        end else if ((slot == result_count) & pr_valid) begin
          result_class[r] <= pr_class;
          result_head_shift[r] <= pr_encap_length[5:0];
          result_head[r] <= {3'd0, pr_encap_length[6]};
          result_body_shift[r] <= pr_body_offset[5:0];
          result_body[r] <= input_body;
          result_vlan[r] <= pr_inner_vlan;
          result_end[r] <= pr_strip_end;
        end
      end
    end
  end

  // Update the beat queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_fill <= '0;
    end else if (advance) begin
      queue_count <= next_count;
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        queue_fill[q] <= 3'(q) < next_count;
      end
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    localparam int ONE = (q + 1 < QUEUE_DEPTH) ? q + 1 : q;
    localparam int TWO = (q + 2 < QUEUE_DEPTH) ? q + 2 : ONE;

    logic [2:0]  slot;
    logic [2:0]  source;
    logic        from_queue;
    logic        from_input;
    logic        entry_clk;
    logic        queue_first_q;
    logic        queue_last_q;
    logic [6:0]  queue_bytes_q;
    logic [3:0]  queue_index_q;
    logic [10:0] queue_length_q;

    assign slot = 3'(q) + {1'b0, op_pop};
    assign source = op_pop[1] ? 3'(TWO) : 3'(ONE);
    assign from_queue = (op_pop != 2'd0) & (slot < queue_count);
    assign from_input = push & (slot == queue_count);

    tsu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (advance & (from_queue | from_input)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (from_input) begin
        queue_first_q <= delay2_first;
        queue_last_q <= delay2_last;
        queue_bytes_q <= delay2_bytes;
        queue_index_q <= delay2_index;
        queue_length_q <= delay2_length;
      end else begin
        queue_first_q <= queue_first[source];
        queue_last_q <= queue_last[source];
        queue_bytes_q <= queue_bytes[source];
        queue_index_q <= queue_index[source];
        queue_length_q <= queue_length[source];
      end
    end

    assign queue_first[q] = queue_first_q;
    assign queue_last[q] = queue_last_q;
    assign queue_bytes[q] = queue_bytes_q;
    assign queue_index[q] = queue_index_q;
    assign queue_length[q] = queue_length_q;
  end

  // Keep the beat data in a ring, because only the two oldest entries are ever read. The entry details above shift
  // instead, so that the look-ahead reads fixed places.
  localparam int READ_COPIES = 16;

  logic [511:0] ring_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] read_slot [READ_COPIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= QUEUE_DEPTH'(1);
    end else if (push) begin
      write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
    end
  end

  // Copy the read slot per 64 data bits
  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot[c] <= QUEUE_DEPTH'(1);
      end else if (advance) begin
        if (op_pop == 2'd1) begin
          read_slot[c] <= {read_slot[c][QUEUE_DEPTH-2:0], read_slot[c][QUEUE_DEPTH-1]};
        end else if (op_pop == 2'd2) begin
          read_slot[c] <= {read_slot[c][QUEUE_DEPTH-3:0], read_slot[c][QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
        end
      end
    end
  end

  for (genvar w = 0; w < QUEUE_DEPTH; w++) begin : g_ring
    logic         ring_clk;
    logic [511:0] ring_data_q;

    tsu_clock_gate u_ring_gate (
      .clk        (clk),
      .enable     (push & write_slot[w]),
      .test_enable(scan_en),
      .gclk       (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_data_q <= delay2_data;
    end

    assign ring_data[w] = ring_data_q;
  end

  // Read the two oldest entries
  // An entry is read only while it holds a beat, because a slot not yet written since power-up holds unknown data.
  logic [1023:0] window;

  always_comb begin
    window = '0;
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        window[64*g +: 64] = window[64*g +: 64] | (ring_data[k][64*g +: 64] & {64{read_slot[g][k] & queue_fill[0]}});
        window[512+64*g +: 64] = window[512+64*g +: 64] | (ring_data[(k+1)%QUEUE_DEPTH][64*g +: 64] & {64{read_slot[8+g][k] & queue_fill[1]}});
      end
    end
  end

  // Shift by whole 8-byte groups
  logic [567:0]  coarse;

  always_comb begin
    for (int j = 0; j < 71; j++) begin
      coarse[8*j +: 8] = '0;
      for (int g = 0; g < 8; g++) begin
        coarse[8*j +: 8] = coarse[8*j +: 8] | (window[8*(j+8*g) +: 8] & {8{coarse_select[j/8][g]}});
      end
    end
  end

  // Size the output beat off the operation loop
  always_comb begin
    case (op_size)
      SIZE_FIRST: op_bytes = op_bytes_first;
      SIZE_FIRST_LAST: op_bytes = op_bytes_first - {1'b0, op_shift_full};
      SIZE_SECOND_LAST: op_bytes = 7'd64 - {1'b0, op_shift_full} + op_bytes_second;
      SIZE_HEADER: op_bytes = op_vlan ? 7'd46 : 7'd42;
      default: op_bytes = 7'd64;
    endcase
  end

  // Register the shift stage
  logic         s1_valid;
  logic [2:0]   s1_kind;
  logic         s1_last;
  logic [567:0] s1_data;
  logic [7:0]   fine_select [FINE_COPIES];
  logic [63:0]  s1_use_header;
  logic         s1_patch_plain;
  logic         s1_patch_tagged;
  logic [63:0]  s1_use_patch;
  logic [63:0]  s1_keep;
  logic         s1_clk;
  logic         op_emits;

  assign op_emits = (op_kind == OP_OUT) | (op_kind == OP_HEAD) | (op_kind == OP_HEAD_EMIT) | (op_kind == OP_FIRST) | (op_kind == OP_HEADER_ONLY);

  tsu_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (advance & op_emits),
    .test_enable(scan_en),
    .gclk       (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_kind <= OP_NONE;
    end else if (advance) begin
      s1_valid <= op_emits;
      s1_kind <= op_kind;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_data <= coarse;
    s1_last <= op_last;
    for (int j = 0; j < 64; j++) begin
      s1_keep[j] <= 7'(j) < op_bytes;
    end
  end

  // Copy the fine select per 64 data bits
  for (genvar c = 0; c < FINE_COPIES; c++) begin : g_fine_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fine_select[c] <= 8'd1;
      end else if (advance & op_emits) begin
        fine_select[c] <= 8'd1 << op_shift_full[2:0];
      end
    end
  end

  // Mark header and patch bytes
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 64; j++) begin
        s1_use_header[j] <= (op_kind == OP_HEADER_ONLY) | ((op_kind == OP_FIRST) & (7'(j) < (op_vlan ? 7'd46 : 7'd42)));
      end
      s1_patch_plain <= (op_kind == OP_FIRST) & ~op_vlan;
      s1_patch_tagged <= (op_kind == OP_FIRST) & op_vlan;
    end
  end

  // Place the four fields at their offsets behind a 14-byte or an 18-byte inner Ethernet header
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      s1_use_patch[j] = 1'b0;
      if ((j == 16) | (j == 17) | (j == 24) | (j == 25) | (j == 38) | (j == 39) | (j == 40) | (j == 41)) begin
        s1_use_patch[j] = s1_patch_plain;
      end
      if ((j == 20) | (j == 21) | (j == 28) | (j == 29) | (j == 42) | (j == 43) | (j == 44) | (j == 45)) begin
        s1_use_patch[j] = s1_patch_tagged;
      end
    end
  end

  // Shift within the group
  logic [511:0] fine;
  logic [367:0] header_q;
  logic         header_clk;
  logic [15:0]  patch_word [4];
  logic [511:0] patch;
  logic [511:0] merged;
  logic [511:0] header_full;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fine[8*j +: 8] = '0;
      for (int f = 0; f < 8; f++) begin
        fine[8*j +: 8] = fine[8*j +: 8] | (s1_data[8*(j+f) +: 8] & {8{fine_select[j/8][f]}});
      end
    end
  end

  assign patch_word[0] = cs_ip_length;
  assign patch_word[1] = cs_ip_checksum;
  assign patch_word[2] = cs_udp_length;
  assign patch_word[3] = cs_udp_checksum;

  // Hold both field layouts in one patch image, since the marks select only the layout of the frame's tag.
  always_comb begin
    patch = '0;
    for (int f = 0; f < 2; f++) begin
      patch[8*(16+8*f) +: 8] = patch_word[f][15:8];
      patch[8*(17+8*f) +: 8] = patch_word[f][7:0];
      patch[8*(20+8*f) +: 8] = patch_word[f][15:8];
      patch[8*(21+8*f) +: 8] = patch_word[f][7:0];
    end
    for (int f = 0; f < 2; f++) begin
      patch[8*(38+2*f) +: 8] = patch_word[2+f][15:8];
      patch[8*(39+2*f) +: 8] = patch_word[2+f][7:0];
      patch[8*(42+2*f) +: 8] = patch_word[2+f][15:8];
      patch[8*(43+2*f) +: 8] = patch_word[2+f][7:0];
    end
  end

  assign header_full = {144'd0, header_q};

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (s1_use_patch[j]) begin
        merged[8*j +: 8] = patch[8*j +: 8];
      end else if (s1_use_header[j]) begin
        merged[8*j +: 8] = header_full[8*j +: 8];
      end else begin
        merged[8*j +: 8] = fine[8*j +: 8];
      end
      merged[8*j +: 8] = merged[8*j +: 8] & {8{s1_keep[j]}};
    end
  end

  tsu_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (advance & s1_valid & (s1_kind == OP_HEAD)),
    .test_enable(scan_en),
    .gclk       (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= fine[367:0];
  end

  // Register the output beat
  logic         out_clk;
  logic         out_load;

  assign out_load = advance & s1_valid & (s1_kind != OP_HEAD);
  assign cs_pop = s1_valid & (s1_kind == OP_FIRST);

  tsu_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else if (advance) begin
      pk_valid <= s1_valid & (s1_kind != OP_HEAD);
    end
  end

  always_ff @(posedge out_clk) begin
    pk_data <= merged;
    pk_keep <= s1_keep;
    pk_last <= s1_last;
  end

endmodule
