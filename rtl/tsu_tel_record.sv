// Telemetry record builder

module tsu_tel_record #(
  parameter int TEL_LANES = 4,
  parameter int STAGE_DEPTH = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         rec_en,
  input  logic                         win_valid,
  input  logic                         win_first,
  input  logic                         win_last,
  input  logic                         win_strip,
  input  logic [3:0]                   win_hops,
  input  logic [4:0]                   win_hop_ml,
  input  logic [9:0]                   win_stack_off,
  input  logic [15:0]                  win_bitmap,
  input  logic [9:0]                   win_session,
  input  logic                         win_erspan3,
  input  logic [31:0]                  win_gre_seq,
  input  logic [31:0]                  win_src_ip,
  input  logic [31:0]                  win_dst_ip,
  input  logic [15:0]                  win_src_port,
  input  logic [15:0]                  win_dst_port,
  input  logic [15:0]                  win_ip_id,
  input  logic                         win_cancel,
  input  logic                         tail,
  input  logic                         frame_loss,
  input  logic [7:0][3:0]              hop_beat,
  input  logic [TEL_LANES-1:0]         entry_valid,
  input  logic [TEL_LANES-1:0]         entry_side,
  input  logic [TEL_LANES-1:0][2:0]    entry_slot,
  input  logic [TEL_LANES-1:0][127:0]  entry_data,
  input  logic                         buffer_read,
  output logic                         low_write,
  output logic [7:0]                   low_address,
  output logic [127:0]                 low_data,
  output logic                         high_write,
  output logic [7:0]                   high_address,
  output logic [127:0]                 high_data,
  output logic [8:0]                   commit_pointer,
  output logic                         ev_drop_full,
  output logic                         ev_drop_lane,
  output logic                         ev_cancel,
  output logic                         busy
);

  localparam int FIELDS = 196;
  localparam int WIDTH = 132;
  localparam int LOW_ITEMS = TEL_LANES + 1;
  localparam int HIGH_ITEMS = TEL_LANES + 2;
  localparam logic signed [6:0] QUEUE_ROOM = 7'(STAGE_DEPTH);

  logic                   start;
  logic [3:0]             words;
  logic                   record_frame;
  logic [9:0]             stack_last_word;
  logic                   fits;
  logic                   admit;
  logic [FIELDS-1:0]      new_fields;
  logic [15:0]            sequence_number;

  logic                   build_active;
  logic                   build_admitted;
  logic [3:0]             build_hops;
  logic [3:0]             build_words;
  logic [5:0]             build_last_beat;
  logic                   build_cancel;
  logic [FIELDS-1:0]      build_fields;

  logic                   close_wait;
  logic                   close_now;
  logic                   close_admitted;
  logic [3:0]             close_hops;
  logic                   close_cancel;
  logic                   close_loss;
  logic [FIELDS-1:0]      close_fields;
  logic [3:0]             close_words;
  logic                   close_good;
  logic [255:0]           close_header;

  logic                   owner_close;
  logic                   owner_admitted;
  logic                   pad_push;
  logic                   header_push;

  logic [LOW_ITEMS-1:0]              low_push;
  logic [LOW_ITEMS-1:0][WIDTH-1:0]   low_item;
  logic [HIGH_ITEMS-1:0]             high_push;
  logic [HIGH_ITEMS-1:0][WIDTH-1:0]  high_item;
  logic                   low_head_valid;
  logic [WIDTH-1:0]       low_head;
  logic [4:0]             low_count;
  logic                   high_head_valid;
  logic [WIDTH-1:0]       high_head;
  logic [4:0]             high_count;

  logic [8:0]             low_base;
  logic [8:0]             high_base;
  logic [8:0]             base_lead;
  logic [8:0]             ram_used;
  logic [8:0]             ram_kept;
  logic [8:0]             ram_grown;
  logic                   build_clk;
  logic                   close_clk;

  // Find the record's size and the last beat of its stack
  assign start = win_valid & win_first;
  assign words = 4'd1 + 4'((5'(win_hops) + 5'd1) >> 1);
  assign record_frame = rec_en & win_strip;
  assign stack_last_word = 10'(win_stack_off[9:2]) + 10'(win_hops) * 10'(win_hop_ml) - 10'd1;

  // Judge each half's peak as the record's words arrive
  // Admission is decided in the second cycle after the first beat, before the record's first word can reach a
  // staging queue and after the words of every earlier record have reached them. Each queue then drains one word
  // a cycle, so the record fits if, with its beats back to back and its frame ending with its stack, the queue
  // never holds more than STAGE_DEPTH words. Word m of a half (from 1) reaches the queue in cycle j after the
  // decision's next one, and the queue peaks at its count then plus the largest m - j. Beats that come later
  // than back to back delay the record's words, never the other way, so they only lower the peak.
  logic                   judge_first;
  logic                   judge_second;
  logic [7:0][4:0]        hop_step;
  logic signed [6:0]      header_lead;
  logic signed [6:0]      low_lead;
  logic signed [6:0]      high_lead;
  logic signed [6:0]      low_lead_q;
  logic signed [6:0]      high_lead_q;

  // Take each hop in the step of its beat, or one step after the hop that shares its lane, and the hops that
  // are left in the step after the last beat.
  always_comb begin
    int step_limit;
    int lead;

    step_limit = int'(build_last_beat) + 1;
    for (int k = 0; k < 8; k++) begin
      hop_step[k] = 5'(hop_beat[k]);
      if (k >= TEL_LANES && hop_step[k] <= hop_step[k-TEL_LANES]) begin
        hop_step[k] = hop_step[k-TEL_LANES] + 5'd1;
      end
    end
    header_lead = 7'(int'(build_words) - int'(build_last_beat));
    low_lead = header_lead;
    high_lead = header_lead;
    for (int k = 0; k < 8; k++) begin
      lead = k / 2 + 2 - ((int'(hop_step[k]) > step_limit) ? step_limit : int'(hop_step[k]));
      if (4'(k) < build_hops) begin
        if (k % 2 == 0 && lead > int'(low_lead)) begin
          low_lead = 7'(lead);
        end
        if (k % 2 == 1 && lead > int'(high_lead)) begin
          high_lead = 7'(lead);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_first <= 1'b0;
      judge_second <= 1'b0;
    end else begin
      judge_first <= start & record_frame;
      judge_second <= judge_first;
    end
  end

  always_ff @(posedge clk) begin
    if (judge_first) begin
      low_lead_q <= low_lead;
      high_lead_q <= high_lead;
    end
  end

  // Admit a record only if every word fits
  // The queue counts are taken for the next cycle, when the record's first word can arrive at the earliest.
  // Record buffer space is reserved for every word, because the port reads only complete records.
  logic [2:0]             low_arrivals;
  logic [2:0]             high_arrivals;
  logic signed [6:0]      low_next;
  logic signed [6:0]      high_next;

  always_comb begin
    low_arrivals = '0;
    high_arrivals = '0;
    for (int i = 0; i < LOW_ITEMS; i++) begin
      low_arrivals = low_arrivals + 3'(low_push[i]);
    end
    for (int i = 0; i < HIGH_ITEMS; i++) begin
      high_arrivals = high_arrivals + 3'(high_push[i]);
    end
  end

  assign low_next = 7'(low_count) + 7'(low_arrivals) - 7'(low_head_valid);
  assign high_next = 7'(high_count) + 7'(high_arrivals) - 7'(high_head_valid);
  assign fits = (low_next + low_lead_q <= QUEUE_ROOM)
              & (high_next + high_lead_q <= QUEUE_ROOM)
              & (10'(ram_used) + 10'(build_words) <= 10'd256);
  assign admit = judge_second & fits;

  // Collect the header fields
  assign new_fields = {win_ip_id, win_dst_port, win_src_port, win_dst_ip, win_src_ip, win_gre_seq,
                       win_session, win_bitmap, win_hop_ml, win_erspan3, win_hops, sequence_number};

  // Number the record frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (start && record_frame) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Keep lane entries of admitted records only
  // Entries that arrive while a record is closing belong to it, because the
  // next record's first hop cannot leave a lane before that close.
  assign owner_close = close_wait | close_now;
  assign owner_admitted = owner_close ? close_admitted : build_admitted;

  // Hold the record being built
  tsu_clock_gate u_build_gate (
    .clk        (clk),
    .enable     (start | ~rst_n),
    .test_enable(scan_en),
    .gclk       (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (!rst_n) begin
      build_fields <= '0;
    end else begin
      build_fields <= new_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_admitted <= 1'b0;
      build_hops <= '0;
      build_words <= '0;
      build_last_beat <= '0;
      build_cancel <= 1'b0;
      ev_drop_full <= 1'b0;
    end else begin
      ev_drop_full <= judge_second & ~fits;
      if (start) begin
        build_active <= record_frame;
        build_admitted <= 1'b0;
        build_hops <= win_hops;
        build_words <= words;
        build_last_beat <= stack_last_word[9:4];
        build_cancel <= win_last & win_cancel;
      end else begin
        if (tail) begin
          build_active <= 1'b0;
          build_admitted <= 1'b0;
        end else if (judge_second) begin
          build_admitted <= admit;
        end
        if (win_valid && win_last) begin
          build_cancel <= win_cancel;
        end
      end
    end
  end

  // Close the record after its tail step
  // A record closes in the second cycle after its tail step edge, when the
  // entries of that step have left the lanes.
  assign close_words = 4'd1 + 4'((5'(close_hops) + 5'd1) >> 1);
  assign close_good = close_admitted & ~close_cancel & ~close_loss;
  assign pad_push = close_now & close_good & close_hops[0];
  assign header_push = close_now & close_good;

  tsu_clock_gate u_close_gate (
    .clk        (clk),
    .enable     ((tail & build_active) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (!rst_n) begin
      close_fields <= '0;
    end else begin
      close_fields <= build_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_wait <= 1'b0;
      close_now <= 1'b0;
      close_admitted <= 1'b0;
      close_hops <= '0;
      close_cancel <= 1'b0;
      close_loss <= 1'b0;
      ev_drop_lane <= 1'b0;
      ev_cancel <= 1'b0;
    end else begin
      ev_drop_lane <= close_now & close_admitted & ~close_cancel & close_loss;
      ev_cancel <= close_now & close_admitted & close_cancel;
      if (tail && build_active) begin
        close_wait <= 1'b1;
        close_now <= 1'b0;
        close_admitted <= judge_second ? admit : build_admitted;
        close_hops <= build_hops;
        close_cancel <= build_cancel;
        close_loss <= frame_loss;
      end else begin
        close_wait <= 1'b0;
        close_now <= close_wait;
      end
    end
  end

  // Lay out the header word
  assign close_header = {48'd0,
                         close_fields[195:180],
                         close_fields[179:164],
                         close_fields[163:148],
                         close_fields[147:116],
                         close_fields[115:84],
                         close_fields[83:52],
                         6'd0,
                         close_fields[51:42],
                         close_fields[41:26],
                         3'd0,
                         close_fields[25:21],
                         3'd0,
                         close_fields[20:16],
                         close_fields[15:0]};

  // Queue the entries of each half
  // Items go in lane order, then the pad, then the header. The header must
  // follow every entry of its record, because writing it moves the half's base.
  for (genvar j = 0; j < TEL_LANES; j++) begin : g_items
    assign low_push[j] = entry_valid[j] & ~entry_side[j] & owner_admitted;
    assign low_item[j] = {1'b0, entry_slot[j], entry_data[j]};
    assign high_push[j] = entry_valid[j] & entry_side[j] & owner_admitted;
    assign high_item[j] = {1'b0, entry_slot[j], entry_data[j]};
  end

  assign low_push[TEL_LANES] = header_push;
  assign low_item[TEL_LANES] = {1'b1, close_words[2:0], close_header[127:0]};
  assign high_push[TEL_LANES] = pad_push;
  assign high_item[TEL_LANES] = {1'b0, close_words[2:0] - 3'd1, 128'd0};
  assign high_push[TEL_LANES+1] = header_push;
  assign high_item[TEL_LANES+1] = {1'b1, close_words[2:0], close_header[255:128]};

  tsu_tel_stage_queue #(
    .DEPTH(STAGE_DEPTH),
    .ITEMS(LOW_ITEMS),
    .WIDTH(WIDTH)
  ) u_low_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (low_push),
    .push_data    (low_item),
    .head_valid   (low_head_valid),
    .head_data    (low_head),
    .count        (low_count)
  );

  tsu_tel_stage_queue #(
    .DEPTH(STAGE_DEPTH),
    .ITEMS(HIGH_ITEMS),
    .WIDTH(WIDTH)
  ) u_high_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (high_push),
    .push_data    (high_item),
    .head_valid   (high_head_valid),
    .head_data    (high_head),
    .count        (high_count)
  );

  // Write each half at its base
  // Each half is written at its own base plus the word slot, and a header
  // moves that base past its record. Records that fail never write a header,
  // so the next record overwrites their words.
  assign low_write = low_head_valid;
  assign low_address = low_base[7:0] + (low_head[131] ? 8'd0 : 8'(low_head[130:128]));
  assign low_data = low_head[127:0];
  assign high_write = high_head_valid;
  assign high_address = high_base[7:0] + (high_head[131] ? 8'd0 : 8'(high_head[130:128]));
  assign high_data = high_head[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_base <= '0;
      high_base <= '0;
    end else begin
      if (low_head_valid && low_head[131]) begin
        low_base <= low_base + 9'(low_head[130:128]);
      end
      if (high_head_valid && high_head[131]) begin
        high_base <= high_base + 9'(high_head[130:128]);
      end
    end
  end

  // Commit complete records
  // A record is complete once both halves have written its header, so the
  // half that lags gives the commit point.
  assign base_lead = low_base - high_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= base_lead[8] ? low_base : high_base;
    end
  end

  // Track record buffer space
  // Both sums are formed before the admission is known, so the late admit
  // only selects between them.
  assign ram_kept = ram_used
                    - (buffer_read ? 9'd1 : 9'd0)
                    - ((close_now && close_admitted && !close_good) ? 9'(close_words) : 9'd0);
  assign ram_grown = ram_kept + 9'(build_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_used <= '0;
    end else begin
      ram_used <= admit ? ram_grown : ram_kept;
    end
  end

  assign busy = (ram_used != 9'd0) | low_head_valid | high_head_valid | owner_close | build_admitted | judge_first
                | judge_second;

endmodule
