// Window delay line testbench

module tsu_window_delay_tb;

  localparam int STAGES = 6;

  typedef struct packed {
    logic [1:0]  frame_class;
    logic [10:0] strip_end;
    logic [3:0]  hops;
    logic [4:0]  hop_ml;
    logic [15:0] bitmap;
    logic [9:0]  stack_offset;
    logic [9:0]  session;
    logic        erspan3;
    logic [31:0] gre_seq;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [15:0] ip_id;
  } result_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         advance = 1'b0;
  logic         bb_valid = 1'b0;
  logic [511:0] bb_data = '0;
  logic         bb_last = 1'b0;
  logic [6:0]   bb_bytes = 7'd0;
  logic         pr_valid = 1'b0;
  result_t      pr = '0;

  logic         win_valid;
  logic [511:0] win_data;
  logic         win_first;
  logic         win_last;
  logic [6:0]   win_bytes;
  logic [3:0]   win_index;
  logic         win_strip;
  logic [3:0]   win_hops;
  logic [4:0]   win_hop_ml;
  logic [15:0]  win_bitmap;
  logic [9:0]   win_stack_off;
  logic [9:0]   win_session;
  logic         win_erspan3;
  logic [31:0]  win_gre_seq;
  logic [31:0]  win_src_ip;
  logic [31:0]  win_dst_ip;
  logic [15:0]  win_src_port;
  logic [15:0]  win_dst_port;
  logic [15:0]  win_ip_id;
  logic         win_cancel;
  logic         line0_hold;
  logic         line1_hold;
  logic [3:0]   line0_index;
  logic         line1_valid;
  logic [511:0] line1_data;
  logic         line1_first;
  logic         line1_last;
  logic [6:0]   line1_bytes;
  logic [3:0]   line1_index;
  logic [10:0]  line1_length;

  tsu_window_delay dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .advance        (advance),
    .bb_valid       (bb_valid),
    .bb_data        (bb_data),
    .bb_last        (bb_last),
    .bb_bytes       (bb_bytes),
    .pr_valid       (pr_valid),
    .pr_class       (pr.frame_class),
    .pr_strip_end   (pr.strip_end),
    .pr_hops        (pr.hops),
    .pr_hop_ml      (pr.hop_ml),
    .pr_bitmap      (pr.bitmap),
    .pr_stack_offset(pr.stack_offset),
    .pr_session     (pr.session),
    .pr_erspan3     (pr.erspan3),
    .pr_gre_seq     (pr.gre_seq),
    .pr_src_ip      (pr.src_ip),
    .pr_dst_ip      (pr.dst_ip),
    .pr_src_port    (pr.src_port),
    .pr_dst_port    (pr.dst_port),
    .pr_ip_id       (pr.ip_id),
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
    .line0_index    (line0_index),
    .line1_valid    (line1_valid),
    .line1_data     (line1_data),
    .line1_first    (line1_first),
    .line1_last     (line1_last),
    .line1_bytes    (line1_bytes),
    .line1_index    (line1_index),
    .line1_length   (line1_length)
  );

  always #0.5 clk = ~clk;

  // Model of the shifting line
  // A waiting frame's beats stay in stage 0, or in stages 0 and 1, while every stage ahead of them moves its beat
  // on and a gap enters behind them. An empty stage keeps the last beat that passed.
  logic         model_open = 1'b0;
  logic [3:0]   model_count = 4'd0;
  logic         model_valid [STAGES];
  logic         model_loaded [STAGES];
  logic [511:0] model_data [STAGES];
  logic         model_first [STAGES];
  logic         model_last [STAGES];
  logic [6:0]   model_bytes [STAGES];
  logic [3:0]   model_index [STAGES];
  logic [10:0]  model_length;
  logic         model_cancel;
  logic         model_framed = 1'b0;
  result_t      model_frame;
  result_t      held [$];
  int           results_due = 0;

  // Traffic settings and counts
  int           advance_percent = 100;
  int           beat_percent = 100;
  int           longest = 4;
  int           frame_left = 0;
  logic         moved = 1'b1;
  int           errors = 0;
  int           cycles = 0;
  int           window_beats = 0;
  int           line_beats = 0;
  int           holds = 0;
  int           gaps = 0;
  int           cancels = 0;
  int           idle_line = 0;
  int           idle_window = 0;

  // Pause cases
  logic [511:0] earlier_line [$];
  logic [511:0] earlier_window [$];
  logic [511:0] waiting_data [$];
  logic         pausing = 1'b0;
  int           pause_cases = 0;
  int           pause_cycles = 0;
  int           pause_held = 0;
  int           pause_line = 0;
  int           pause_window = 0;

  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycles, what);
    end
  endtask

  // Present the next beat or a gap once the last one has moved
  task automatic drive_source();
    if (!moved) begin
      return;
    end
    if ($urandom_range(1, 100) > beat_percent) begin
      present_gap();
      gaps++;
      return;
    end
    if (frame_left == 0) begin
      frame_left = $urandom_range(1, longest);
    end
    present_beat(frame_left == 1);
    frame_left--;
  endtask

  task automatic present_gap();
    bb_valid = 1'b0;
    bb_data = {16{$urandom}};
    bb_last = $urandom_range(0, 1);
    bb_bytes = 7'($urandom_range(0, 127));
  endtask

  task automatic present_beat(logic last);
    bb_valid = 1'b1;
    bb_data = {16{$urandom}};
    bb_last = last;
    bb_bytes = bb_last ? 7'($urandom_range(1, 64)) : 7'($urandom_range(0, 127));
  endtask

  // Present a result for every frame whose first beat has reached stage 2
  task automatic drive_result();
    pr_valid = (results_due > 0);
    pr.frame_class = ($urandom_range(0, 2) == 0) ? 2'd2 : 2'($urandom_range(0, 1));
    pr.strip_end = 11'($urandom_range(0, 1100));
    pr.hops = 4'($urandom);
    pr.hop_ml = 5'($urandom);
    pr.bitmap = 16'($urandom);
    pr.stack_offset = 10'($urandom);
    pr.session = 10'($urandom);
    pr.erspan3 = 1'($urandom);
    pr.gre_seq = $urandom;
    pr.src_ip = $urandom;
    pr.dst_ip = $urandom;
    pr.src_port = 16'($urandom);
    pr.dst_port = 16'($urandom);
    pr.ip_id = 16'($urandom);
  endtask

  // Compare the outputs with the model
  // Outputs that were registers of their own must match in every cycle once loaded. The beat data and the
  // window's beat details must match while their valid flag is high.
  task automatic check_cycle(logic hold0, logic hold1);
    if (line0_hold !== hold0) report($sformatf("line0_hold %b, model %b", line0_hold, hold0));
    if (line1_hold !== hold1) report($sformatf("line1_hold %b, model %b", line1_hold, hold1));
    if (line1_valid !== model_valid[1]) report($sformatf("line1_valid %b, model %b", line1_valid, model_valid[1]));
    if (win_valid !== (advance & model_valid[STAGES-1])) report("win_valid differs from the model");
    if (model_loaded[0] && line0_index !== model_index[0]) begin
      report($sformatf("line0_index %0d, model %0d", line0_index, model_index[0]));
    end
    if (model_loaded[1]) begin
      if (line1_first !== model_first[1] || line1_last !== model_last[1] || line1_bytes !== model_bytes[1]
          || line1_index !== model_index[1]) begin
        report($sformatf("line1 first %b last %b bytes %0d index %0d, model %b %b %0d %0d", line1_first, line1_last,
                         line1_bytes, line1_index, model_first[1], model_last[1], model_bytes[1], model_index[1]));
      end
      if (line1_length !== model_length) report($sformatf("line1_length %0d, model %0d", line1_length, model_length));
    end
    if (model_valid[1] && line1_data !== model_data[1]) report("line1_data differs from the model");
    if (!model_valid[1] && model_loaded[1] && line1_data !== model_data[1]) idle_line++;
    if (model_loaded[STAGES-1] && win_cancel !== model_cancel) report("win_cancel differs from the model");
    if (model_framed) begin
      if (win_strip !== (model_frame.frame_class == 2'd2) || win_hops !== model_frame.hops
          || win_hop_ml !== model_frame.hop_ml || win_bitmap !== model_frame.bitmap
          || win_stack_off !== model_frame.stack_offset || win_session !== model_frame.session
          || win_erspan3 !== model_frame.erspan3 || win_gre_seq !== model_frame.gre_seq
          || win_src_ip !== model_frame.src_ip || win_dst_ip !== model_frame.dst_ip
          || win_src_port !== model_frame.src_port || win_dst_port !== model_frame.dst_port
          || win_ip_id !== model_frame.ip_id) begin
        report("frame fields differ from the model");
      end
    end
    if (!win_valid && model_loaded[STAGES-1] && (win_data !== model_data[STAGES-1] || win_first !== model_first[STAGES-1]
        || win_last !== model_last[STAGES-1] || win_bytes !== model_bytes[STAGES-1] || win_index !== model_index[STAGES-1])) begin
      idle_window++;
    end
    if (win_valid) begin
      window_beats++;
      if (win_data !== model_data[STAGES-1] || win_first !== model_first[STAGES-1] || win_last !== model_last[STAGES-1]
          || win_bytes !== model_bytes[STAGES-1] || win_index !== model_index[STAGES-1]) begin
        report($sformatf("window beat first %b last %b bytes %0d index %0d, model %b %b %0d %0d", win_first, win_last,
                         win_bytes, win_index, model_first[STAGES-1], model_last[STAGES-1], model_bytes[STAGES-1],
                         model_index[STAGES-1]));
      end
    end
  endtask

  // Move the model by one clock edge
  task automatic step_model(logic hold0, logic hold1);
    logic       move0;
    logic       move1;
    logic [3:0] beat_index;
    logic       frame_load;
    logic [10:0] enter_length;
    logic       none_held;
    result_t    next_frame;

    move0 = advance & ~hold0;
    move1 = advance & ~hold1;
    beat_index = model_open ? model_count : 4'd0;
    frame_load = advance & model_valid[STAGES-2] & model_first[STAGES-2];
    enter_length = {model_index[STAGES-2], 6'd0} + {4'd0, model_bytes[STAGES-2]};

    // Frame results
    // A result that arrives as its first beat enters the final stage goes straight to the frame.
    none_held = (held.size() == 0);
    next_frame = pr;
    if (frame_load && !none_held) begin
      next_frame = held.pop_front();
    end else if (frame_load && !pr_valid) begin
      report("a first beat reached the final stage without its result");
    end
    if (advance && pr_valid) begin
      if (!(frame_load && none_held)) begin
        held.push_back(pr);
      end
      results_due--;
    end
    if (advance && model_valid[STAGES-2]) begin
      model_cancel = model_last[STAGES-2] & ~model_first[STAGES-2] & (model_frame.frame_class == 2'd2)
                     & (enter_length < model_frame.strip_end);
      cancels += model_cancel;
    end
    if (frame_load) begin
      model_frame = next_frame;
      model_framed = 1'b1;
    end

    // Stages, the final one first
    if (advance) begin
      if (move1 && model_valid[1] && model_first[1]) begin
        results_due++;
      end
      if (move0 && model_valid[0]) begin
        model_length = {model_index[0], 6'd0} + {4'd0, model_bytes[0]};
      end
      for (int s = STAGES - 1; s > 2; s--) begin
        pass_beat(s, 1'b1);
      end
      pass_beat(2, move1);
      if (move1) begin
        pass_beat(1, move0);
      end
      if (move0) begin
        if (bb_valid) begin
          model_data[0] = bb_data;
          model_first[0] = ~model_open;
          model_last[0] = bb_last;
          model_bytes[0] = bb_last ? bb_bytes : 7'd64;
          model_index[0] = beat_index;
          model_loaded[0] = 1'b1;
          line_beats++;
        end
        model_valid[0] = bb_valid;
      end
    end
    if (hold0) begin
      holds++;
    end

    // Frame tracking
    if (advance && bb_valid) begin
      model_open = ~bb_last;
      if (bb_last) begin
        model_count = 4'd0;
      end else if (beat_index != 4'd15) begin
        model_count = beat_index + 4'd1;
      end
    end
  endtask

  // Move the beat below into a stage, or a gap when it does not move
  task automatic pass_beat(int s, logic from_below);
    if (from_below && model_valid[s-1]) begin
      model_data[s] = model_data[s-1];
      model_first[s] = model_first[s-1];
      model_last[s] = model_last[s-1];
      model_bytes[s] = model_bytes[s-1];
      model_index[s] = model_index[s-1];
      model_loaded[s] = 1'b1;
    end
    model_valid[s] = from_below & model_valid[s-1];
  endtask

  task automatic reset_model();
    model_open = 1'b0;
    model_count = 4'd0;
    for (int s = 0; s < STAGES; s++) begin
      model_valid[s] = 1'b0;
    end
    held.delete();
    results_due = 0;
    frame_left = 0;
    moved = 1'b1;
  endtask

  // Run cycles of traffic
  task automatic run(int count);
    repeat (count) begin
      @(negedge clk);
      cycles++;
      advance = ($urandom_range(1, 100) <= advance_percent);
      drive_source();
      drive_result();
      clock_model();
      moved = advance;
      @(posedge clk);
    end
  endtask

  // Check and step the model on the inputs now driven
  task automatic clock_model();
    logic hold0;
    logic hold1;
    #0.1;
    hold0 = model_open & (model_count < 4'd3) & ~bb_valid;
    hold1 = hold0 & (model_count == 4'd2);
    check_cycle(hold0, hold1);
    watch_pause();
    step_model(hold0, hold1);
  endtask

  // Close the open frame and empty the line
  task automatic drain();
    logic busy;
    advance = 1'b1;
    do begin
      busy = model_open;
      for (int s = 0; s < STAGES; s++) begin
        busy |= model_valid[s];
      end
      if (busy) begin
        @(negedge clk);
        cycles++;
        if (model_open) begin
          present_beat(1'b1);
        end else begin
          present_gap();
        end
        drive_result();
        clock_model();
        @(posedge clk);
      end
    end while (busy);
    frame_left = 0;
    moved = 1'b1;
  endtask

  // Follow the earlier frame past stage 1 and the window
  // A beat leaves stage 1 on an advance unless stage 1 is held, and leaves the window while win_valid is high.
  task automatic watch_pause();
    if (advance && line1_valid && !line1_hold && earlier_line.size() > 0 && line1_data === earlier_line[0]) begin
      void'(earlier_line.pop_front());
      pause_line += pausing;
    end
    if (win_valid && earlier_window.size() > 0 && win_data === earlier_window[0]) begin
      void'(earlier_window.pop_front());
      pause_window += pausing;
    end
    if (!pausing) begin
      return;
    end

    // Check that the waiting beats stay put
    pause_cycles++;
    if (line0_hold === 1'b1 && line1_hold === (waiting_data.size() == 2)) begin
      pause_held++;
    end else begin
      report($sformatf("paused after %0d beats with line0_hold %b and line1_hold %b", waiting_data.size(), line0_hold,
                       line1_hold));
    end
    if (line0_index !== 4'(waiting_data.size() - 1)) begin
      report($sformatf("paused after %0d beats with line0_index %0d", waiting_data.size(), line0_index));
    end
    if (waiting_data.size() == 2 && (line1_valid !== 1'b1 || line1_first !== 1'b1 || line1_index !== 4'd0
        || line1_data !== waiting_data[0])) begin
      report("the waiting frame's beat 0 left stage 1 during the pause");
    end
    foreach (waiting_data[w]) begin
      if (win_valid && win_data === waiting_data[w]) report($sformatf("waiting beat %0d reached the window", w));
    end
  endtask

  // Pause a frame's source after its first beats
  // The frame before it must leave stage 1 and reach the window during the pause, while the waiting beats stay.
  task automatic pause_case(int earlier_beats, int waiting_beats, int frame_beats, int pause);
    drain();
    earlier_line.delete();
    earlier_window.delete();
    waiting_data.delete();

    // Send the earlier frame and the waiting beats back to back
    for (int b = 0; b < earlier_beats + waiting_beats; b++) begin
      @(negedge clk);
      cycles++;
      present_beat(b == earlier_beats - 1);
      if (b < earlier_beats) begin
        earlier_line.push_back(bb_data);
        earlier_window.push_back(bb_data);
      end else begin
        waiting_data.push_back(bb_data);
      end
      drive_result();
      clock_model();
      @(posedge clk);
    end

    // Present no beat with advance high
    pausing = 1'b1;
    repeat (pause) begin
      @(negedge clk);
      cycles++;
      present_gap();
      drive_result();
      clock_model();
      @(posedge clk);
    end
    pausing = 1'b0;
    pause_cases++;
    if (earlier_line.size() > 0) begin
      report($sformatf("%0d earlier beats still short of stage 1 after the pause", earlier_line.size()));
    end
    if (earlier_window.size() > 0) begin
      report($sformatf("%0d earlier beats still short of the window after the pause", earlier_window.size()));
    end

    // Finish the waiting frame
    for (int b = waiting_beats; b < frame_beats; b++) begin
      @(negedge clk);
      cycles++;
      present_beat(b == frame_beats - 1);
      drive_result();
      clock_model();
      @(posedge clk);
    end
    drain();
  endtask

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      model_valid[s] = 1'b0;
      model_loaded[s] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("window delay: full rate");
    run(400);

    $display("window delay: gaps, holds and stalls");
    beat_percent = 70;
    advance_percent = 80;
    run(3000);

    $display("window delay: long frames that reach index 15");
    longest = 20;
    beat_percent = 85;
    advance_percent = 90;
    run(3000);

    $display("window delay: one-beat frames and sparse beats");
    longest = 2;
    beat_percent = 40;
    advance_percent = 60;
    run(3000);

    $display("window delay: reset in traffic");
    longest = 6;
    beat_percent = 75;
    advance_percent = 85;
    run(500);
    @(negedge clk);
    rst_n = 1'b0;
    advance = 1'b0;
    pr_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    reset_model();
    run(3000);

    $display("window delay: source pauses after beat 0 and after beat 1");
    pause_case(5, 1, 4, 12);
    pause_case(5, 2, 5, 12);

    $display("window delay: %0d cycles, %0d beats in, %0d window beats, %0d holds, %0d gaps, %0d cancels, %0d errors",
             cycles, line_beats, window_beats, holds, gaps, cancels, errors);
    $display("window delay: empty stages unlike the shifting line in %0d cycles at stage 1 and %0d at the window",
             idle_line, idle_window);
    $display("window delay: %0d pauses, %0d of %0d paused cycles held, %0d earlier beats through stage 1, %0d to the window",
             pause_cases, pause_held, pause_cycles, pause_line, pause_window);
    if (errors == 0 && window_beats > 0 && holds > 0 && cancels > 0 && pause_window > 0) begin
      $display("PASS tsu_window_delay");
    end else begin
      $display("FAIL tsu_window_delay");
    end
    $finish;
  end

endmodule
