// Kamakura-TSU top-level testbench

`timescale 1ns / 1ps

module kamakura_tsu_tb;

  import tsu_ref_model_pkg::*;
  import tsu_frame_gen_pkg::*;
  import tsu_scoreboard_pkg::*;

  parameter int TEL_LANES = 3;

  localparam int LATENCY_LIMIT = 24;
  localparam int BUFFER_BEATS = 256;
  localparam int SKID_ENTRIES = 2;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_INT_PORT = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_COUNTERS = 12'h100;
  localparam bit [11:0] REG_TEL_CTRL = 12'h200;
  localparam bit [11:0] REG_TEL_STATUS = 12'h204;
  localparam bit [11:0] REG_REC_SENT = 12'h210;
  localparam bit [11:0] REG_REC_DROP_FULL = 12'h218;
  localparam bit [11:0] REG_REC_DROP_LANE = 12'h220;
  localparam bit [11:0] REG_REC_CANCEL = 12'h228;
  localparam bit [31:0] ID_VALUE = 32'h5453_0001;

  // Record ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_MANUAL = 3;

  // Clocks, resets and ports
  real clk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] rec_tdata;
  logic rec_tlast;
  logic rec_tvalid;
  logic rec_tready;
  logic [271:0] stat_in;
  logic [271:0] stat_out;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_tel_clamp;
  logic pwr_tel_idle;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

`ifdef TSU_LANE_BUILD
  kamakura_tsu #(.TEL_LANES(TEL_LANES)) dut (
`else
  kamakura_tsu dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .rec_tdata    (rec_tdata),
    .rec_tlast    (rec_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .stat_in      (stat_in),
    .stat_out     (stat_out),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pwr_tel_clamp(pwr_tel_clamp),
    .pwr_tel_idle (pwr_tel_idle),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  int model_lanes;
  tsu_random bench_rng;
  tsu_frame_gen generator;
  tsu_model model;
  tsu_settings settings;
  tsu_packet_board packets;
  tsu_record_board records;

  longint max_cycles;
  bit armed;
  bit [2:0] reset_history;
  bit [1:0] clamp_history;
  int stat_edges;
  bit [271:0] stat_history[2];
  bit keep_misshaped;

  tsu_frame_item source_pending[$];
  tsu_frame_item source_item;
  bit source_busy;
  int source_beat;
  int source_idle;
  int source_gap_percent;
  bit source_pause;
  int pause_frame;
  int pause_beat;
  int pause_left;
  longint input_beats;
  longint frames_accepted;
  int frame_count;
  bit latency_timed;
  int ready_low_run;

  int sink_ready_percent;
  bit sink_hold_low;
  bit sink_waiting;
  bit [511:0] sink_data;
  bit [63:0] sink_keep;
  bit sink_last;

  int record_ready_mode;
  int record_ready_percent;
  bit record_ready_manual;
  bit record_waiting;
  bit [255:0] record_data;
  bit record_last;
  int record_word_index;
  bit clamp_closed;
  bit records_forbidden;

  bit domain_open;
  bit rec_enabled;
  longint model_counts[NUM_COUNTERS];
  bit require_no_full_drops;
  bit apb_access_phase;

  // Clocks
  initial begin
    clk = 1'b0;
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // APB clock at 10 ns, offset so that its edges never meet the core clock's
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Cycle step for every clk-side check and driver
  always @(posedge clk) begin
    bench_cycle++;
    check_stat_bus();
    check_reset_outputs();
    check_output_keep();
    if (!rst_n) begin
      core_reset_seen();
    end else if (armed) begin
      source_sample();
      sink_sample();
      record_sample();
    end
    source_drive();
    sink_drive();
    record_drive();
    if (bench_cycle > max_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, bench_cycle);
      $finish;
    end
  end

  // Statistics bus two cycles behind
  function automatic void check_stat_bus();
    bit [271:0] next;
    if (stat_edges >= 2 && stat_out != stat_history[1])
      bench_error($sformatf("stat_out differs from stat_in of two cycles before"));
    stat_history[1] = stat_history[0];
    stat_history[0] = stat_in;
    if (stat_edges < 2) stat_edges++;
    for (int i = 0; i < 9; i++) next[32 * i +: 32] = bench_rng.next();
    stat_in <= next;
  endfunction

  // Outputs held low while the core is in reset
  function automatic void check_reset_outputs();
    if (armed && reset_history != 0) begin
      if (s_axis_tready) bench_error("s_axis_tready is 1 while the core is in reset");
      if (m_axis_tvalid) bench_error("m_axis_tvalid is 1 while the core is in reset");
      if (rec_tvalid) bench_error("rec_tvalid is 1 while the core is in reset");
      if (pwr_tel_idle) bench_error("pwr_tel_idle is 1 while the core is in reset");
    end
    if (armed && clamp_history == 2'b11 && pwr_tel_idle) bench_error("pwr_tel_idle is 1 while clamped");
    reset_history = {reset_history[1:0], !rst_n};
    clamp_history = {clamp_history[0], pwr_tel_clamp};
  endfunction

  // Output keep contiguous and low-aligned in every cycle, valid or not, in and after reset
  // The interface states this of the output keep without tying it to a transfer. One error marks each run of
  // cycles in which the keep is misshaped.
  function automatic void check_output_keep();
    bit misshaped;
    misshaped = armed && ((m_axis_tkeep & (m_axis_tkeep + 64'h1)) != 0);
    if (misshaped && !keep_misshaped)
      bench_error($sformatf("m_axis_tkeep %016x is not contiguous and low-aligned (m_axis_tvalid %0d, rst_n %0d)",
                            m_axis_tkeep, m_axis_tvalid, rst_n));
    keep_misshaped = misshaped;
  endfunction

  // Forget what the core reset cut
  function automatic void core_reset_seen();
    if (source_busy && source_beat > 0) source_busy = 0;
    packets.flush();
    records.core_reset();
    foreach (model_counts[i]) model_counts[i] = 0;
    sink_waiting = 0;
    record_waiting = 0;
    record_word_index = 0;
    settings.decap_en = 1;
    settings.strip_en = 1;
    settings.int_port = INT_PORT_RESET;
    rec_enabled = 1;
  endfunction

  // Input handshake
  function automatic void source_sample();
    if (s_axis_tready) ready_low_run = 0;
    else ready_low_run++;
    if (!(s_axis_tvalid && s_axis_tready)) return;
    if (!source_busy) begin
      bench_error("input beat accepted with no frame at the source");
      return;
    end
    input_beats++;
    if (source_beat == 0) frame_accepted(source_item);
    source_beat++;
    if (64 * source_beat >= source_item.bytes.size()) source_busy = 0;
  endfunction

  function automatic void frame_accepted(tsu_frame_item item);
    frames_accepted++;
    packets.expect_frame(item.expected, item.number, bench_cycle, latency_timed);
    for (int i = 0; i < NUM_COUNTERS; i++) model_counts[i] += item.expected.events[i];
    if (domain_open && rec_enabled) records.add_frame(item.expected);
  endfunction

  function automatic void source_drive();
    bit [511:0] data;
    bit [63:0] keep;
    int count;
    bit pausing;
    if (s_axis_tvalid && !s_axis_tready && source_busy) return;
    if (!source_busy && !source_pause && source_pending.size() > 0) begin
      source_item = source_pending.pop_front();
      source_busy = 1;
      source_beat = 0;
      source_idle = source_item.idle_before;
    end
    pausing = source_busy && source_item.number == pause_frame && source_beat == pause_beat && pause_left > 0;
    if (!source_busy || (source_idle > 0 && rst_n) || (source_gap_percent > 0 && bench_rng.chance(source_gap_percent)) ||
        pausing) begin
      if (source_idle > 0) source_idle--;
      if (pausing) pause_left--;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tkeep <= '0;
      s_axis_tlast <= 1'b0;
      return;
    end
    data = '0;
    keep = '0;
    count = source_item.bytes.size() - 64 * source_beat;
    if (count > 64) count = 64;
    for (int i = 0; i < count; i++) begin
      data[8 * i +: 8] = source_item.bytes[64 * source_beat + i];
      keep[i] = 1'b1;
    end

    // Fill the bytes past the frame end with the rest of the uncut frame, or noise, which the block must ignore
    for (int i = count; i < 64; i++) begin
      if (64 * source_beat + i < source_item.shadow.size()) data[8 * i +: 8] = source_item.shadow[64 * source_beat + i];
      else data[8 * i +: 8] = bench_rng.next();
    end
    if (count == 1 && source_item.zero_keep_last) keep = '0;
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= 64 * (source_beat + 1) >= source_item.bytes.size();
  endfunction

  // Output handshake and hold rule
  function automatic void sink_sample();
    if (sink_waiting) begin
      if (!m_axis_tvalid) bench_error("m_axis_tvalid fell without a transfer");
      else if (m_axis_tdata != sink_data || m_axis_tkeep != sink_keep || m_axis_tlast != sink_last)
        bench_error("m_axis beat changed while it waited for m_axis_tready");
    end
    sink_waiting = m_axis_tvalid && !m_axis_tready;
    sink_data = m_axis_tdata;
    sink_keep = m_axis_tkeep;
    sink_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready) packets.beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, bench_cycle);
  endfunction

  function automatic void sink_drive();
    m_axis_tready <= !sink_hold_low && (sink_ready_percent >= 100 || bench_rng.chance(sink_ready_percent));
  endfunction

  // Record handshake and hold rule
  function automatic void record_sample();
    if (record_waiting) begin
      if (!rec_tvalid) bench_error("rec_tvalid fell without a transfer");
      else if (rec_tdata != record_data || rec_tlast != record_last)
        bench_error("record word changed while it waited for rec_tready");
    end
    record_waiting = rec_tvalid && !rec_tready;
    record_data = rec_tdata;
    record_last = rec_tlast;
    if (rec_tvalid && rec_tready) begin
      if (records_forbidden && record_word_index == 0)
        bench_error("record started while the telemetry domain is clamped");
      records.word(rec_tdata, rec_tlast);
      record_word_index = records.words.size();
    end
  endfunction

  function automatic void record_drive();
    case (record_ready_mode)
      READY_ALWAYS: rec_tready <= 1'b1;
      READY_RANDOM: rec_tready <= bench_rng.chance(record_ready_percent);
      READY_ALTERNATE: rec_tready <= !rec_tready;
      default: rec_tready <= record_ready_manual;
    endcase
  endfunction

  // Waits on the falling edge, so that control changes never race the cycle step
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic progress(string message);
    $display("[%0d] %s: %s", bench_cycle, test_name, message);
  endtask

  // Frame queueing
  function automatic tsu_frame_item make_item(byte_q_t bytes, int idle_before = 0);
    tsu_frame_item item;
    item = new();
    item.bytes = bytes;
    if (generator.last_uncut.size() > bytes.size()) item.shadow = generator.last_uncut;
    generator.last_uncut.delete();
    item.expected = model.predict(bytes, settings);
    item.number = frame_count++;
    item.idle_before = idle_before;
    return item;
  endfunction

  function automatic void send(byte_q_t bytes, int idle_before = 0);
    source_pending.push_back(make_item(bytes, idle_before));
  endfunction

  function automatic void send_spec(tsu_frame_spec spec, int idle_before = 0);
    spec.gre_seq = 32'h1000_0000 + frame_count;
    send(generator.build(spec), idle_before);
  endfunction

  // Random mix, with a keep of zero on half of the one-byte last beats
  function automatic void send_random(int count);
    tsu_frame_spec spec;
    string kind;
    tsu_frame_item item;
    for (int i = 0; i < count; i++) begin
      spec = generator.random_spec(32'h1000_0000 + frame_count, kind);
      if (kind == "plain") item = make_item(generator.plain_frame(generator.rng.range(14, 300)));
      else item = make_item(generator.build(spec));
      item.zero_keep_last = item.bytes.size() % 64 == 1 && generator.rng.chance(50);
      source_pending.push_back(item);
    end
  endfunction

  function automatic void send_zero_keep(byte_q_t bytes);
    tsu_frame_item item;
    item = make_item(bytes);
    item.zero_keep_last = 1;
    source_pending.push_back(item);
  endfunction

  function automatic void send_full_load(int count);
    for (int i = 0; i < count; i++) send(generator.build(generator.full_load_spec(32'h1000_0000 + frame_count)));
  endfunction

  task automatic wait_source_empty();
    while (source_pending.size() > 0 || source_busy) wait_cycles(1);
  endtask

  // Wait for every frame and record to leave
  task automatic drain(int quiet_cycles = 64);
    int quiet;
    wait_source_empty();
    while (packets.pending() > 0) wait_cycles(1);
    quiet = 0;
    while (quiet < quiet_cycles) begin
      wait_cycles(1);
      if (rec_tvalid || record_word_index != 0) quiet = 0;
      else quiet++;
    end
  endtask

  // Ingress rate over a window after the pipeline fills
  // The window's ends are kept, because power is taken over the same window.
  longint load_from_ns;
  longint load_to_ns;

  task automatic measure_ingress(longint from_beats, longint to_beats, output int per_kcycle);
    longint start_cycle;
    longint start_beats;
    while (input_beats < from_beats) wait_cycles(1);
    start_cycle = bench_cycle;
    start_beats = input_beats;
    load_from_ns = longint'($time);
    while (input_beats < to_beats) wait_cycles(1);
    load_to_ns = longint'($time);
    per_kcycle = int'((input_beats - start_beats) * 1000 / (bench_cycle - start_cycle));
  endtask

  // Print the load window for the power run
  function automatic void print_load_window();
    $display("FIGURE load_from_ns %0d", load_from_ns);
    $display("FIGURE load_to_ns %0d", load_to_ns);
  endfunction

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [31:0] read_data, output bit error, output bit completed);
    int waits;
    completed = 0;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? data : 32'h0;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    apb_access_phase = 1;
    waits = 0;
    while (!completed) begin
      @(posedge pclk);
      if (!presetn) break;
      if (apb_pready) begin
        completed = 1;
        error = apb_pslverr;
        read_data = apb_prdata;
      end else if (++waits > 300) begin
        bench_error($sformatf("APB access to 0x%03x got no pready", address));
        break;
      end
    end
    apb_access_phase = 0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (completed && error && read_data != 0)
      bench_error($sformatf("APB access to 0x%03x ended with pslverr and data 0x%08x", address, read_data));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit error_wanted = 0);
    bit [31:0] read_data;
    bit error;
    bit completed;
    apb_access(1, address, data, strobe, read_data, error, completed);
    if (completed && error != error_wanted)
      bench_error($sformatf("APB write to 0x%03x: pslverr %0d, expected %0d", address, error, error_wanted));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit error_wanted = 0);
    bit error;
    bit completed;
    apb_access(0, address, 0, 0, data, error, completed);
    if (completed && error != error_wanted)
      bench_error($sformatf("APB read of 0x%03x: pslverr %0d, expected %0d", address, error, error_wanted));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, data & mask, expected & mask));
  endtask

  task automatic read_counter(bit [11:0] address, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(address, low);
    apb_read(address + 12'h4, high);
    if (high[31:16] != 0) bench_error($sformatf("counter 0x%03x high word 0x%08x has bits above 15", address, high));
    value = {high[15:0], low};
  endtask

  // Counters against the model
  task automatic check_counters(bit telemetry = 1);
    longint value;
    longint expected;
    longint sent;
    longint full;
    longint lane;
    longint cancel;
    longint model_lane;
    longint model_cancel;
    longint missing;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_counter(REG_COUNTERS + 12'(8 * i), value);
      expected = (i == COUNT_REC_CUT) ? longint'(records.cut_records_since_reset) : model_counts[i];
      if (value != expected) bench_error($sformatf("counter %s is %0d, model %0d", counter_name(i), value, expected));
    end
    if (!telemetry || !domain_open) return;
    read_counter(REG_REC_SENT, sent);
    read_counter(REG_REC_DROP_FULL, full);
    read_counter(REG_REC_DROP_LANE, lane);
    read_counter(REG_REC_CANCEL, cancel);
    progress($sformatf("records sent %0d, dropped full %0d, dropped lane %0d, cancelled %0d, strip frames %0d",
                       sent, full, lane, cancel, records.strip_frames()));
    if (sent != records.epoch_records) bench_error($sformatf("REC_SENT %0d, records seen %0d", sent, records.epoch_records));
    if (!records.offset_set) begin
      if (records.strip_frames() > 0 && sent == 0 && records.epoch_known)
        bench_error("no record left for any strip frame");
      return;
    end
    if (sent + full + lane + cancel != records.reached_frames())
      bench_error($sformatf("records sent plus dropped plus cancelled %0d, strip frames that reached the domain %0d",
                            sent + full + lane + cancel, records.reached_frames()));

    // Match each drop counter, allowing for frames dropped full before they could cancel or lose a hop
    model_lane = records.reached_lane_drops();
    model_cancel = records.reached_cancels();
    missing = records.missing_records(require_no_full_drops);
    if (require_no_full_drops && full != 0) bench_error($sformatf("REC_DROP_FULL %0d with the record port idle", full));
    if (lane > model_lane || (full == 0 && lane != model_lane))
      bench_error($sformatf("REC_DROP_LANE %0d, model %0d", lane, model_lane));
    if (cancel > model_cancel || (full == 0 && cancel != model_cancel))
      bench_error($sformatf("REC_CANCEL %0d, model %0d", cancel, model_cancel));
    if (full - missing != (model_lane - lane) + (model_cancel - cancel))
      bench_error($sformatf("REC_DROP_FULL %0d: %0d records the model sends are missing, and %0d lane drops and %0d cancels of the model were not counted",
                            full, missing, model_lane - lane, model_cancel - cancel));
  endtask

  // Power controller steps
  task automatic open_domain();
    wait_cycles(1);
    pwr_tel_clamp = 1'b0;
    records.new_epoch(1);
    domain_open = 1;
    records_forbidden = 0;
    wait_cycles(8);
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Both resets at the start, with the clamp raised as after power-up
  task automatic start_up();
    wait_cycles(2);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    armed = 1;
    #(0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(10);
    domain_open = 0;
    progress("out of reset");
  endtask

  task automatic finish_run();
    string verdict;
    progress($sformatf("%0d frames checked, %0d checksums recomputed, %0d records, %0d cut", packets.frames_checked,
                       packets.checksums_checked, records.records, records.cut_records));
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", bench_errors, test_name);
    end
    $finish;
  endtask

  // Workload at full load
  task automatic run_workload();
    int rate;
    latency_timed = 1;
    require_no_full_drops = 1;
    open_domain();
    send_full_load(2000);
    measure_ingress(400, 9400, rate);
    $display("FIGURE ingress_beats_per_kcycle %0d", rate);
    print_load_window();
    if (rate != 1000) bench_error($sformatf("ingress rate %0d beats per 1000 cycles, expected 1000", rate));
    drain();
    progress($sformatf("largest first-beat latency %0d cycles", packets.max_latency));
    check_counters();
  endtask

  function automatic tsu_frame_spec spec_at_extreme(bit widest, int hops, int hop_ml);
    tsu_frame_spec spec;
    spec = generator.full_load_spec(0);
    spec.hops = hops;
    spec.hop_ml = hop_ml;
    if (widest) begin
      spec.outer_vlan = 1;
      spec.outer_ihl = 15;
      spec.type3 = 1;
      spec.subheader = 1;
      spec.inner_vlan = 1;
    end
    return spec;
  endfunction

  // Worst-case first-beat latency
  task automatic run_latency();
    tsu_frame_spec spec;
    int rate;
    int widths[3] = '{24, 25, 31};
    latency_timed = 1;
    open_domain();

    // Send DR-1 frames back to back
    progress("E = 66 frames of four beats");
    for (int i = 0; i < 48; i++) begin
      spec = generator.full_load_spec(0);
      spec.outer_vlan = 1;
      spec.type3 = 1;
      spec.subheader = 1;
      spec.hops = 1;
      spec.payload = generator.rng.range(49, 112);
      send_spec(spec);
    end
    measure_ingress(input_beats + 16, input_beats + 176, rate);
    progress($sformatf("ingress %0d beats per 1000 cycles", rate));
    if (rate != 1000) bench_error($sformatf("E = 66 stream at %0d beats per 1000 cycles, expected 1000", rate));
    wait_source_empty();

    // Send long stacks that stay in place
    progress("stacks past beat 9 at both header extremes");
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      foreach (widths[w]) begin
        for (int widest = 0; widest < 2; widest++) begin
          spec = spec_at_extreme(widest, 8, widths[w]);
          spec.payload = generator.rng.range(0, 64);
          send_spec(spec);
        end
      end
    end

    // Send stacks ending in beat 9
    progress("8 hops of 13 words at E + H = 152, and 7 hops of 19 words at E + H = 92");
    for (int i = 0; i < 12; i++) begin
      spec = spec_at_extreme(1, 8, 13);
      spec.payload = generator.rng.range(0, 64);
      send_spec(spec);
      spec = spec_at_extreme(0, 7, 19);
      spec.payload = generator.rng.range(0, 64);
      send_spec(spec);
    end

    // Send one- and two-beat frames of every class back to back, so that parse results queue up
    progress("short frames of every class back to back");
    for (int i = 0; i < 240; i++) begin
      spec = spec_at_header(92 + 4 * generator.rng.range(0, 15), 0, 1);
      spec.type3 = generator.rng.chance(50);
      spec.subheader = spec.type3 && generator.rng.chance(50);
      spec.outer_ihl = 5 + (spec.type3 ? 0 : generator.rng.range(0, 2));
      case (generator.rng.range(0, 5))
        0: send(generator.plain_frame(generator.rng.range(14, 128)));
        1: begin
          spec.dst_port = 16'd4789;
          spec.payload = generator.rng.range(0, 16);
          send_spec(spec);
        end
        2: begin
          spec.hops = 1;
          spec.hop_ml = generator.rng.range(1, 3);
          send_spec(spec);
        end
        3: begin
          spec.cut_length = spec.encap_length() + generator.rng.range(0, 13);
          send_spec(spec);
        end
        default: send_spec(spec);
      endcase
    end
    measure_ingress(input_beats + 16, input_beats + 200, rate);
    if (rate != 1000) bench_error($sformatf("short frames at %0d beats per 1000 cycles, expected 1000", rate));
    wait_source_empty();

    // Send one-beat frames with two-beat strip frames among them
    progress("one-beat frames and two-beat strip frames back to back");
    for (int i = 0; i < 400; i++) begin
      spec = generator.full_load_spec(0);
      generator.random_headers(spec, 0);
      spec.outer_ihl = 5;
      spec.hops = 0;
      if (generator.rng.chance(45)) begin
        send_spec(spec);
      end else if (generator.rng.chance(50)) begin
        send(generator.plain_frame(generator.rng.range(14, 64)));
      end else begin
        spec.type3 = 0;
        spec.outer_vlan = generator.rng.chance(30);
        spec.cut_length = generator.rng.range(spec.encap_length(), 64);
        send_spec(spec);
      end
    end
    measure_ingress(input_beats + 16, input_beats + 300, rate);
    if (rate != 1000) bench_error($sformatf("one-beat mix at %0d beats per 1000 cycles, expected 1000", rate));
    wait_source_empty();

    // Send every class back to back
    progress("random classes back to back");
    send_random(150);
    drain();
    $display("FIGURE first_beat_latency_cycles %0d", packets.max_latency);
    check_counters();
  endtask

  // Random mix with back-pressure and gaps
  task automatic run_random();
    open_domain();
    sink_ready_percent = 70;
    record_ready_mode = READY_RANDOM;
    record_ready_percent = 60;
    source_gap_percent = 20;
    send_random(350);
    wait_source_empty();
    progress("all frames sent");
    drain();
    check_counters();
  endtask

  // Beat buffer filled with the output held
  task automatic run_buffer();
    bit [31:0] status;
    longint accepted;
    byte_q_t frame;
    open_domain();
    sink_hold_low = 1;
    for (int i = 0; i < 400; i++) send(generator.plain_frame(64));
    while (ready_low_run < 200) wait_cycles(1);
    accepted = input_beats;
    progress($sformatf("%0d beats accepted before s_axis_tready fell", accepted));
    if (accepted < BUFFER_BEATS + SKID_ENTRIES || accepted > BUFFER_BEATS + SKID_ENTRIES + LATENCY_LIMIT)
      bench_error($sformatf("%0d beats accepted with the output held, expected the buffer's %0d and the skid entries",
                            accepted, BUFFER_BEATS));
    if (packets.beats_out != 0) bench_error("output beats left with m_axis_tready low");
    apb_read(REG_STATUS, status);
    if (status[2]) bench_error("STATUS reports the beat buffer empty while it holds beats");
    sink_hold_low = 0;
    drain();
    apb_expect(REG_STATUS, 32'h4, 32'h4);
    check_counters();

    // Carry FRAMES and PASS into their third byte with 66,000 one-beat frames
    progress("66000 one-beat frames");
    max_cycles = bench_cycle + 120000;
    frame = generator.plain_frame(64);
    for (int i = 0; i < 66000; i++) begin
      while (source_pending.size() >= 16) wait_cycles(1);
      send(frame);
    end
    drain();
    check_counters();
  endtask

  // Record overload with one-word hops
  task automatic run_overload();
    tsu_frame_spec spec;
    int rate;
    latency_timed = 1;
    open_domain();
    for (int i = 0; i < 2000; i++) begin
      spec = generator.full_load_spec(0);
      spec.hop_ml = 1;
      spec.bitmap = BITMAP_SWITCH_ID;
      send_spec(spec);
    end
    measure_ingress(300, 5700, rate);
    progress($sformatf("ingress %0d beats per 1000 cycles", rate));
    print_load_window();
    if (rate != 1000) bench_error($sformatf("140-byte stream at %0d beats per 1000 cycles, expected 1000", rate));
    drain();
    check_counters();

    // Clear each record counter while it counts every second or third cycle, at both parities
    progress("record counters cleared while they count");
    for (int target = 0; target < 4; target++) begin
      bit [11:0] address;
      longint frames_before;
      longint value;
      address = REG_REC_SENT + 12'(8 * target);
      record_ready_mode = READY_MANUAL;
      record_ready_manual = target != 1;
      for (int i = 0; i < 6; i++) begin
        for (int n = 0; n < 60; n++) begin
          spec = generator.full_load_spec(0);
          spec.hops = 0;
          if (target == 2) begin
            spec.hops = 1;
            spec.hop_ml = 1;
            spec.cut_length = spec.full_length() - 4;
          end else if (target == 3) begin
            spec = spec_at_header(112, 8, 1);
          end
          send_spec(spec, n == 0 ? i % 2 : 0);
        end
        while (source_pending.size() > 40) wait_cycles(1);
        frames_before = frames_accepted;
        apb_write(address, 32'h0);
        read_counter(address, value);
        if (value > frames_accepted - frames_before + 16)
          bench_error($sformatf("counter 0x%03x reads %0d after a clear in mid-stream", address, value));
        wait_source_empty();
      end
    end
    record_ready_mode = READY_ALWAYS;
    drain();
  endtask

  // Clamp at each record word, then resume
  task automatic run_clamp();
    bit [31:0] data;
    bit clamped;
    int wait_limit;
    open_domain();
    records.allow_cut = 1;
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int position = 0; position < 5; position++) begin
        progress($sformatf("clamp at record word %0d, %s", position, pattern == 0 ? "rec_tready low" : "rec_tready 1,0,1,0"));
        record_ready_mode = pattern == 0 ? READY_MANUAL : READY_ALTERNATE;
        record_ready_manual = 1;
        send_full_load(80);
        wait_cycles(40);

        // Raise the clamp with the chosen word on the pins
        clamped = 0;
        wait_limit = 0;
        while (!clamped) begin
          @(negedge clk);
          if (rec_tvalid && record_word_index == position) begin
            record_ready_manual = 0;
            pwr_tel_clamp = 1'b1;
            domain_open = 0;
            clamped = 1;
          end else begin
            record_ready_manual = 1;
          end
          if (++wait_limit > 2000) begin
            bench_error($sformatf("record word %0d never reached the port", position));
            break;
          end
        end
        wait_cycles(4);
        record_ready_mode = pattern == 0 ? READY_ALWAYS : READY_ALTERNATE;

        // Cut the rail, stripping goes on
        wait_cycles(12);
        records_forbidden = 1;
        if (pwr_tel_idle) bench_error("pwr_tel_idle is 1 while the domain is clamped");
        apb_expect(REG_STATUS, 32'h1, 32'h3);
        apb_expect(REG_TEL_CTRL, 32'h0);
        apb_expect(REG_TEL_STATUS, 32'h0);
        apb_expect(REG_REC_SENT, 32'h0);
        apb_write(REG_TEL_CTRL, 32'h0);
        wait_source_empty();
        while (packets.pending() > 0) wait_cycles(1);

        // Restore the rail with the clamp high, then lower it at a frame boundary
        wait_cycles(20);
        open_domain();
        apb_expect(REG_TEL_CTRL, 32'h1);
        apb_expect(REG_COUNTERS + 12'(8 * COUNT_REC_CUT), records.cut_records_since_reset);
      end
    end

    // Lower the clamp once with frames in flight
    progress("clamp lowered in mid-stream");
    record_ready_mode = READY_ALWAYS;
    pwr_tel_clamp = 1'b1;
    domain_open = 0;
    send_full_load(120);
    wait_cycles(150);
    @(negedge clk);
    pwr_tel_clamp = 1'b0;
    records.new_epoch(0);
    foreach (packets.expected[i]) records.add_frame(packets.expected[i]);
    domain_open = 1;
    records_forbidden = 0;
    drain();
    if (records.epoch_records == 0) bench_error("no record after the clamp fell in mid-stream");
    check_counters();
    progress($sformatf("%0d records were cut", records.cut_records));

    // Raise the clamp while a telemetry register access is under way
    progress("clamp raised during telemetry register reads");
    for (int offset = 0; offset < 24; offset++) begin
      bit error;
      bit completed;
      open_domain();
      fork
        apb_access(0, REG_TEL_CTRL, 0, 4'h0, data, error, completed);
        begin
          while (!apb_access_phase) @(posedge pclk);
          wait_cycles(offset);
          pwr_tel_clamp = 1'b1;
          domain_open = 0;
        end
      join
      if (!completed || error || data > 1)
        bench_error($sformatf("TEL_CTRL read with the clamp raised %0d cycles into it: completed %0d, pslverr %0d, data 0x%08x",
                              offset, completed, error, data));
      wait_cycles(4);
      apb_expect(REG_TEL_CTRL, 32'h0);
    end
  endtask

  // Traffic whose class does not depend on INT_PORT
  function automatic void send_port_free(int count);
    tsu_frame_spec spec;
    for (int i = 0; i < count; i++) begin
      spec = generator.full_load_spec(0);
      spec.dst_port = 16'd4789;
      spec.payload = generator.rng.range(0, 300);
      if (generator.rng.chance(30)) send(generator.plain_frame(generator.rng.range(60, 400)));
      else send_spec(spec);
    end
  endfunction

  // Reset of one domain at a time
  task automatic run_resets();
    bit [31:0] data;
    bit error;
    bit completed;
    int tries;
    open_domain();
    sink_ready_percent = 80;
    record_ready_mode = READY_RANDOM;
    record_ready_percent = 50;
    source_gap_percent = 10;

    // Core reset in mid-frame and mid-record
    for (int pass = 0; pass < 3; pass++) begin
      send_random(40);
      send_full_load(20);
      wait_cycles(150 + 37 * pass);
      tries = 0;
      while (!(source_busy && source_beat > 0 && record_word_index > 0) && tries < 400) begin
        wait_cycles(1);
        tries++;
      end
      progress($sformatf("rst_n in mid-traffic, pass %0d", pass));
      core_reset_pulse(20.0 + pass);
      wait_cycles(300);
    end
    drain();
    check_counters();

    // APB reset alone, with the core busy
    progress("presetn during APB accesses");
    source_gap_percent = 0;
    send_port_free(60);
    wait_cycles(50);
    fork
      apb_access(1, REG_INT_PORT, 32'h4321, 4'hF, data, error, completed);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(1.1);
        presetn = 1'b0;
      end
    join
    if (completed) bench_error("APB write finished although presetn fell in its access phase");
    #(47.0);
    presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE);
    apb_read(REG_INT_PORT, data);
    if (data != 32'h1388 && data != 32'h4321) bench_error($sformatf("INT_PORT reads 0x%08x after an access cut by presetn", data));
    apb_write(REG_INT_PORT, 32'h1388);
    apb_expect(REG_INT_PORT, 32'h1388);
    fork
      apb_access(0, REG_COUNTERS, 0, 4'h0, data, error, completed);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #(2.7);
        presetn = 1'b0;
      end
    join
    #(31.0);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    apb_expect(REG_CTRL, 32'h3);
    drain();
    check_counters();

    // Core reset during an open access, with no traffic since INT_PORT may change
    progress("rst_n during an open APB write");
    fork
      apb_access(1, REG_INT_PORT, 32'h2222, 4'hF, data, error, completed);
      begin
        while (!apb_access_phase) @(posedge pclk);
        @(posedge pclk);
        #(0.3);
        rst_n = 1'b0;
        #(30.0);
        rst_n = 1'b1;
      end
    join
    if (!completed || !error) bench_error("APB write during a core reset did not end with pslverr");
    wait_cycles(40);
    apb_expect(REG_INT_PORT, 32'h1388);

    progress("APB accesses while the core is held in reset");
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
      end
      begin
        #(5.0);
        apb_access(0, REG_ID, 0, 4'h0, data, error, completed);
        if (!completed || !error) bench_error("APB read during a core reset did not end with pslverr");
        apb_access(1, REG_CTRL, 32'h0, 4'hF, data, error, completed);
        if (!completed || !error) bench_error("APB write during a core reset did not end with pslverr");
      end
    join

    // Release the core reset just before an APB edge, and start an access there
    @(posedge pclk);
    #(9.5);
    rst_n = 1'b1;
    apb_access(1, REG_INT_PORT, 32'h4444, 4'hF, data, error, completed);
    if (!completed) bench_error("APB write in the first cycle after core reset did not finish");
    wait_cycles(20);
    apb_expect(REG_INT_PORT, error ? 32'h1388 : 32'h4444);
    apb_expect(REG_CTRL, 32'h3);
    apb_write(REG_INT_PORT, 32'h1388);

    progress("3 ns core reset pulse during an open APB write");
    fork
      apb_access(1, REG_INT_PORT, 32'h3333, 4'hF, data, error, completed);
      begin
        while (!apb_access_phase) @(posedge pclk);
        @(posedge pclk);
        #(0.3);
        rst_n = 1'b0;
        #(3.0);
        rst_n = 1'b1;
      end
    join
    if (!completed || !error) bench_error("APB write cut by a 3 ns core reset did not end with pslverr");
    wait_cycles(100);
    apb_expect(REG_INT_PORT, 32'h1388);

    // Release presetn just before an APB edge, and start an access there
    progress("APB access in the first cycle after presetn");
    presetn = 1'b0;
    #(40.0);
    @(posedge pclk);
    #(9.0);
    presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE);
    send_random(30);
    drain();
    check_counters();
  endtask

  // Register map, counters and controls
  task automatic run_registers();
    bit [31:0] data;
    longint count_start;
    longint count_end;
    longint frames_counted;
    tsu_frame_spec spec;
    bit [11:0] unmapped[8] = '{12'h010, 12'h014, 12'h0FC, 12'h148, 12'h180, 12'h300, 12'h7FC, 12'hFFC};
    bit [11:0] tel_unnamed[5] = '{12'h208, 12'h20C, 12'h230, 12'h280, 12'h2FC};
    int short_ends[5] = '{0, 1, 20, 90, 159};
    // A negative cut n ends the frame at E - n - 1 bytes
    int outer_cuts[8] = '{6, 6, 20, 20, 23, 27, -1, -14};
    longint cancel_start;
    longint cancel_end;
    longint full_start;
    longint full_end;

    // Reset values, clamped
    progress("reset values");
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h3);
    apb_expect(REG_INT_PORT, 32'h1388);
    apb_expect(REG_STATUS, 32'h5);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      apb_expect(REG_COUNTERS + 12'(8 * i), 0);
      apb_expect(REG_COUNTERS + 12'(8 * i + 4), 0);
    end
    if (pwr_tel_idle) bench_error("pwr_tel_idle is 1 while clamped");

    // Telemetry registers while clamped
    apb_expect(REG_TEL_CTRL, 0);
    apb_expect(REG_TEL_STATUS, 0);
    apb_expect(REG_REC_SENT, 0);
    apb_expect(REG_REC_CANCEL + 12'h4, 0);
    apb_write(REG_TEL_CTRL, 32'h0);
    open_domain();
    wait_cycles(10);
    apb_expect(REG_STATUS, 32'h6);
    apb_expect(REG_TEL_CTRL, 32'h1);
    apb_expect(REG_TEL_STATUS, 32'h1000, 32'h11FF);
    if (!pwr_tel_idle) bench_error("pwr_tel_idle is 0 with the domain open and empty");

    // Telemetry addresses that name no register
    foreach (tel_unnamed[i]) begin
      apb_write(tel_unnamed[i], 32'hFFFF_FFFF);
      apb_expect(tel_unnamed[i], 32'h0);
    end
    apb_expect(REG_TEL_CTRL, 32'h1);
    apb_expect(REG_REC_SENT, 32'h0);

    // Read/write, strobes, read-only and unmapped
    progress("read/write, strobes and errors");
    apb_write(REG_CTRL, 32'hFFFF_FFFC);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 4'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h0000_0003, 4'h1);
    apb_expect(REG_CTRL, 32'h3);
    apb_write(REG_INT_PORT, 32'hFFFF_ABCD, 4'h1);
    apb_expect(REG_INT_PORT, 32'h13CD);
    apb_write(REG_INT_PORT, 32'h0000_5600, 4'h2);
    apb_expect(REG_INT_PORT, 32'h56CD);
    apb_write(REG_INT_PORT, 32'hFFFF_1388, 4'hC);
    apb_expect(REG_INT_PORT, 32'h56CD);
    apb_write(REG_INT_PORT, 32'hFFFF_1388);
    apb_expect(REG_INT_PORT, 32'h1388);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h6);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      apb_write(unmapped[i], 32'h0, 4'hF, 1);
    end
    apb_expect(REG_CTRL, 32'h3);
    apb_expect(REG_INT_PORT, 32'h1388);

    // Frames ending inside their stacks, with the record port idle
    progress("short stacks cancel their records");
    foreach (short_ends[i]) begin
      read_counter(REG_REC_CANCEL, cancel_start);
      read_counter(REG_REC_DROP_FULL, full_start);
      spec = generator.full_load_spec(0);
      spec.cut_length = spec.encap_length() + spec.header_length() + 16 + short_ends[i];
      send_spec(spec, 8);
      drain();
      read_counter(REG_REC_CANCEL, cancel_end);
      read_counter(REG_REC_DROP_FULL, full_end);
      if (cancel_end != cancel_start + 1 || full_end != full_start)
        bench_error($sformatf("frame ending %0d bytes into its stack: REC_CANCEL +%0d, REC_DROP_FULL +%0d, expected +1 and +0",
                              short_ends[i], cancel_end - cancel_start, full_end - full_start));
    end

    // Fragment and INT reject rules, one frame at a time
    progress("FRAGMENT and INT_REJECT frame by frame");
    for (int i = 0; i < 16; i++) begin
      tsu_frame_item item;
      string kind;
      longint reject_start;
      longint reject_end;
      longint fragment_start;
      longint fragment_end;
      bit fragment_rule;
      bit reject_rule;
      read_counter(REG_COUNTERS + 12'(8 * COUNT_INT_REJECT), reject_start);
      read_counter(REG_COUNTERS + 12'(8 * COUNT_FRAGMENT), fragment_start);
      spec = generator.full_load_spec(32'h1000_0000 + frame_count);
      generator.random_headers(spec, 32'h1000_0000 + frame_count);
      generator.rule_case(spec, i % 8, kind);
      item = make_item(generator.build(spec), 8);

      // Hold the model to the rule table, where a fragment never counts in INT_REJECT
      fragment_rule = i % 8 <= 1 || i % 8 >= 4 && i % 8 <= 6;
      reject_rule = i % 8 == 7;
      if (item.expected.events[COUNT_FRAGMENT] != fragment_rule || item.expected.events[COUNT_INT_REJECT] != reject_rule)
        bench_error($sformatf("frame %0d (%s): model FRAGMENT +%0d, INT_REJECT +%0d, rule +%0d and +%0d", item.number, kind,
                              item.expected.events[COUNT_FRAGMENT], item.expected.events[COUNT_INT_REJECT], fragment_rule,
                              reject_rule));

      source_pending.push_back(item);
      drain(8);
      read_counter(REG_COUNTERS + 12'(8 * COUNT_INT_REJECT), reject_end);
      read_counter(REG_COUNTERS + 12'(8 * COUNT_FRAGMENT), fragment_end);
      if (reject_end - reject_start != item.expected.events[COUNT_INT_REJECT] ||
          fragment_end - fragment_start != item.expected.events[COUNT_FRAGMENT])
        bench_error($sformatf("frame %0d (%s; %s): INT_REJECT +%0d, FRAGMENT +%0d, model +%0d and +%0d", item.number, kind,
                              item.expected.summary, reject_end - reject_start, fragment_end - fragment_start,
                              item.expected.events[COUNT_INT_REJECT], item.expected.events[COUNT_FRAGMENT]));
    end

    // Cut outer headers, one frame at a time
    // The bytes past keep carry the rest of the uncut frame, so that only the byte count
    // tells these frames from whole ERSPAN frames.
    progress("TRUNCATED frame by frame");
    foreach (outer_cuts[i]) begin
      tsu_frame_item item;
      longint truncated_start;
      longint truncated_end;
      bit truncated_rule;
      read_counter(REG_COUNTERS + 12'(8 * COUNT_TRUNCATED), truncated_start);
      spec = generator.full_load_spec(32'h1000_0000 + frame_count);
      spec.outer_vlan = i % 2;
      if (outer_cuts[i] < 0) spec.cut_length = spec.encap_length() - outer_cuts[i] - 1;
      else spec.cut_length = outer_cuts[i];
      item = make_item(generator.build(spec), 8);

      // Hold the model to the rule, which needs every outer header in the frame
      truncated_rule = outer_cuts[i] < 0;
      if (item.expected.events[COUNT_TRUNCATED] != truncated_rule)
        bench_error($sformatf("frame %0d cut at %0d bytes: model TRUNCATED +%0d, rule +%0d", item.number,
                              spec.cut_length, item.expected.events[COUNT_TRUNCATED], truncated_rule));

      source_pending.push_back(item);
      drain(8);
      read_counter(REG_COUNTERS + 12'(8 * COUNT_TRUNCATED), truncated_end);
      if (truncated_end - truncated_start != item.expected.events[COUNT_TRUNCATED])
        bench_error($sformatf("frame %0d cut at %0d bytes (%s): TRUNCATED +%0d, model +%0d", item.number, spec.cut_length,
                              item.expected.summary, truncated_end - truncated_start,
                              item.expected.events[COUNT_TRUNCATED]));
    end

    // One frame of each class, then the counters
    progress("every class counted");
    send_zero_keep(generator.plain_frame(65));
    spec = generator.full_load_spec(32'h1000_0000 + frame_count);
    spec.payload = 53;
    send_zero_keep(generator.build(spec));
    spec = generator.full_load_spec(32'h1000_0000 + frame_count);
    spec.dst_port = 16'd4789;
    spec.payload = 21;
    send_zero_keep(generator.build(spec));
    send_random(120);
    spec = generator.full_load_spec(0);
    spec.hops = 3;
    spec.cut_length = spec.full_length() - 7;
    send_spec(spec);
    drain();
    check_counters();

    // Counter writes: high ignored, low clears
    progress("counter clear and high word");
    read_counter(REG_COUNTERS, count_start);
    apb_write(REG_COUNTERS + 12'h4, 32'hFFFF_FFFF);
    apb_expect(REG_COUNTERS, count_start);
    apb_write(REG_COUNTERS + 12'(8 * COUNT_STRIP), 32'h1234_5678);
    model_counts[COUNT_STRIP] = 0;
    apb_expect(REG_COUNTERS + 12'(8 * COUNT_STRIP), 0);
    apb_expect(REG_COUNTERS + 12'(8 * COUNT_STRIP) + 12'h4, 0);

    // Clear FRAMES while one-beat frames count every cycle
    progress("counter clear with an event in the same cycle");
    for (int i = 0; i < 600; i++) send(generator.plain_frame(64));
    while (input_beats < 200) wait_cycles(1);
    count_start = frames_accepted;
    apb_write(REG_COUNTERS, 32'h0);
    count_end = frames_accepted;
    drain();
    read_counter(REG_COUNTERS, frames_counted);
    if (frames_counted < frames_accepted - count_end || frames_counted > frames_accepted - count_start + LATENCY_LIMIT)
      bench_error($sformatf("FRAMES %0d after a clear in mid-stream, expected %0d to %0d", frames_counted,
                            frames_accepted - count_end, frames_accepted - count_start + LATENCY_LIMIT));
    model_counts[COUNT_FRAMES] = frames_counted;

    // Record enable off and on
    progress("REC_EN off and on");
    apb_write(REG_TEL_CTRL, 32'h0);
    apb_expect(REG_TEL_CTRL, 32'h0);
    wait_cycles(4);
    rec_enabled = 0;
    send_full_load(20);
    drain();
    if (records.records != records.epoch_records) bench_error("record count out of step");
    count_start = records.records;
    apb_write(REG_TEL_CTRL, 32'h1);
    wait_cycles(4);
    rec_enabled = 1;
    send_full_load(20);
    drain();
    if (records.records == count_start) bench_error("no record after REC_EN was set again");

    // Status with records held
    progress("status with records held");
    record_ready_mode = READY_MANUAL;
    record_ready_manual = 0;
    send_full_load(4);
    wait_source_empty();
    while (packets.pending() > 0) wait_cycles(1);
    wait_cycles(30);
    apb_read(REG_TEL_STATUS, data);
    if (data[12] || data[8:0] == 0) bench_error($sformatf("TEL_STATUS 0x%08x with records held", data));
    apb_expect(REG_STATUS, 32'h0, 32'h2);
    if (pwr_tel_idle) bench_error("pwr_tel_idle is 1 with records held");
    record_ready_mode = READY_ALWAYS;
    drain();
    apb_expect(REG_TEL_STATUS, 32'h1000, 32'h11FF);

    // Controls: decap off, strip off, another INT port
    progress("DECAP_EN, STRIP_EN and INT_PORT");
    apb_write(REG_CTRL, 32'h2);
    settings.decap_en = 0;
    send_full_load(4);
    for (int i = 0; i < 4; i++) send(generator.plain_frame(generator.rng.range(60, 200)));
    send_random(20);
    drain();
    apb_write(REG_CTRL, 32'h1);
    settings.decap_en = 1;
    settings.strip_en = 0;
    send_full_load(4);
    send_random(40);
    drain();
    apb_write(REG_CTRL, 32'h3);
    settings.strip_en = 1;
    apb_write(REG_INT_PORT, 32'h0000_1389);
    settings.int_port = 16'h1389;
    send_full_load(3);
    for (int i = 0; i < 3; i++) begin
      spec = generator.full_load_spec(0);
      spec.dst_port = 16'h1389;
      send_spec(spec);
    end
    drain();
    apb_write(REG_INT_PORT, 32'h0000_1388);
    settings.int_port = INT_PORT_RESET;
    check_counters();

    // Clear every counter through its low word
    progress("every counter cleared");
    for (int i = 0; i < NUM_COUNTERS + 4; i++) begin
      bit [11:0] address;
      address = i < NUM_COUNTERS ? REG_COUNTERS + 12'(8 * i) : REG_REC_SENT + 12'(8 * (i - NUM_COUNTERS));
      read_counter(address, count_start);
      apb_write(address, 32'hFFFF_FFFF);
      read_counter(address, count_end);
      if (count_end != 0) bench_error($sformatf("counter 0x%03x reads %0d after its clear", address, count_end));
    end
  endtask

  // Header of E + H bytes, 92 to 152 in steps of 4
  function automatic tsu_frame_spec spec_at_header(int header_end, int hops, int hop_ml);
    tsu_frame_spec spec;
    int extra;
    spec = generator.full_load_spec(0);
    spec.hops = hops;
    spec.hop_ml = hop_ml;
    extra = header_end - 92;
    spec.outer_ihl = 5 + (extra > 40 ? 10 : extra / 4);
    extra -= 4 * (spec.outer_ihl - 5);
    spec.type3 = extra >= 12;
    spec.subheader = extra >= 12;
    if (extra >= 12) extra -= 12;
    spec.outer_vlan = extra >= 4;
    spec.inner_vlan = extra >= 8;
    return spec;
  endfunction

  function automatic void send_lane_case(tsu_frame_spec spec, ref int sent, ref string dropped);
    int header_end;
    header_end = spec.encap_length() + spec.header_length();
    case ((spec.hops + spec.hop_ml) % 3)
      0: spec.bitmap = BITMAP_FOUR_FIELDS;
      1: spec.bitmap = 16'hFC00;
      default: spec.bitmap = BITMAP_SWITCH_ID;
    endcase
    if (lanes_drop(header_end + 16, spec.hops, spec.hop_ml, needed_words(spec.bitmap, spec.hop_ml), model_lanes))
      dropped = {dropped, $sformatf(" %0d/%0d/%0d", header_end, spec.hops, spec.hop_ml)};
    send_spec(spec, 12);
    sent++;
  endfunction

  // Lane rule over the supported stacks
  task automatic run_lanes();
    tsu_frame_spec spec;
    int room;
    int sent;
    string dropped;
    open_domain();
    require_no_full_drops = 1;
    sent = 0;
    dropped = "";

    // Sweep 8-hop stacks of ML 1 to 14 and shorter stacks of short hops over every header length
    for (int header_end = 92; header_end <= 152; header_end += 4) begin
      for (int hops = 1; hops <= MAX_HOPS; hops++) begin
        for (int hop_ml = 1; hop_ml <= (hops == MAX_HOPS ? 14 : 4); hop_ml++) begin
          spec = spec_at_header(header_end, hops, hop_ml);
          if (header_end + 16 + 4 * hops * hop_ml > STACK_END_LIMIT) continue;
          send_lane_case(spec, sent, dropped);
        end
      end
    end

    // Sweep longer hops at both header extremes
    for (int widest = 0; widest < 2; widest++) begin
      for (int hops = 1; hops <= MAX_HOPS; hops++) begin
        for (int hop_ml = 5; hop_ml <= 31; hop_ml++) begin
          if (hops == MAX_HOPS && hop_ml <= 14) continue;
          spec = spec_at_extreme(widest, hops, hop_ml);
          room = STACK_END_LIMIT - spec.encap_length() - spec.header_length() - 16;
          if (4 * hops * hop_ml > room) continue;
          if (hops * hop_ml > 24 && (hop_ml % 3) != 0) continue;
          send_lane_case(spec, sent, dropped);
        end
      end
    end
    progress($sformatf("%0d stacks at %0d lanes; the model drops E+H/hops/ML:%s", sent, model_lanes,
                       dropped == "" ? " none" : dropped));
    drain();
    check_counters();
  endtask

  // Handshake times for the timing runs
  // The probe keeps its own cycle count, because its edge may run before or after the cycle step.
  longint probe_cycle;
  bit probe_on;
  bit probe_in_open;
  bit probe_out_open;
  bit probe_record_open;
  longint probe_in_beats[$];
  longint probe_in_first[$];
  longint probe_in_last[$];
  longint probe_out_first[$];
  longint probe_out_last[$];
  bit [31:0] probe_record_gre[$];
  longint probe_record_end[$];

  initial begin
    probe_cycle = 0;
    probe_on = 0;
  end

  always @(posedge clk) begin
    probe_cycle++;
    if (probe_on && rst_n) begin
      if (s_axis_tvalid && s_axis_tready) begin
        probe_in_beats.push_back(probe_cycle);
        if (!probe_in_open) probe_in_first.push_back(probe_cycle);
        if (s_axis_tlast) probe_in_last.push_back(probe_cycle);
        probe_in_open = !s_axis_tlast;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (!probe_out_open) probe_out_first.push_back(probe_cycle);
        if (m_axis_tlast) probe_out_last.push_back(probe_cycle);
        probe_out_open = !m_axis_tlast;
      end
      if (rec_tvalid && rec_tready) begin
        if (!probe_record_open) probe_record_gre.push_back(rec_tdata[95:64]);
        if (rec_tlast) probe_record_end.push_back(probe_cycle);
        probe_record_open = !rec_tlast;
      end
    end
  end

  // Start probing with the block empty
  function automatic void probe_start();
    probe_in_open = 0;
    probe_out_open = 0;
    probe_record_open = 0;
    probe_in_beats.delete();
    probe_in_first.delete();
    probe_in_last.delete();
    probe_out_first.delete();
    probe_out_last.delete();
    probe_record_gre.delete();
    probe_record_end.delete();
    probe_on = 1;
  endfunction

  function automatic string paused_frame_name(int kind);
    case (kind)
      0: return "700-byte strip frame";
      1: return "300-byte decap frame";
      default: return "300-byte pass frame";
    endcase
  endfunction

  // Frame A of the pause runs
  function automatic tsu_frame_item paused_frame_item(int kind);
    tsu_frame_spec spec;
    frame_class_t wanted;
    tsu_frame_item item;
    spec = generator.full_load_spec(32'h1000_0000 + frame_count);
    case (kind)
      0: begin
        wanted = CLASS_STRIP;
        spec.hops = 7;
        spec.hop_ml = 19;
        spec.payload = 60;
        item = make_item(generator.build(spec), 4);
      end
      1: begin
        wanted = CLASS_DECAP;
        spec.dst_port = 16'd4789;
        spec.has_int = 0;
        spec.payload = 208;
        item = make_item(generator.build(spec), 4);
      end
      default: begin
        wanted = CLASS_PASS;
        item = make_item(generator.plain_frame(300), 4);
      end
    endcase

    // Hold the model to the intended class and length, with every hop taken
    if (item.expected.frame_class != wanted || item.expected.lane_drop || item.bytes.size() != (kind == 0 ? 700 : 300))
      bench_error($sformatf("%s: model gives %s", paused_frame_name(kind), item.expected.summary));
    return item;
  endfunction

  // Send frame A, then frame B with its source stopped for a while before beat pause_at
  // Delays count from A's last input beat. A record delay of -1 means that A has no record.
  task automatic time_paused_pair(int kind, int pause_at, int pause_cycles, output int latency, output int tail,
                                  output int record_tail);
    tsu_frame_item first;
    tsu_frame_item second;
    string name;
    int beats;
    longint resumed;
    name = paused_frame_name(kind);
    first = paused_frame_item(kind);
    second = make_item(generator.plain_frame(256));
    beats = (first.bytes.size() + 63) / 64;
    pause_frame = second.number;
    pause_beat = pause_at;
    pause_left = pause_cycles;
    probe_start();
    source_pending.push_back(first);
    source_pending.push_back(second);
    drain();
    probe_on = 0;
    pause_frame = -1;
    latency = -1;
    tail = -1;
    record_tail = -1;
    if (probe_in_beats.size() != beats + 4 || probe_out_first.size() != 2 || probe_out_last.size() != 2) begin
      bench_error($sformatf("%s: %0d input beats, %0d output frames, expected %0d and 2", name, probe_in_beats.size(),
                            probe_out_last.size(), beats + 4));
      return;
    end

    // Check that A and B came one beat a cycle, with the pause before B's beat pause_at
    resumed = probe_in_beats[beats + pause_at - 1] + pause_cycles + 1;
    if (probe_in_last[0] != probe_in_first[0] + beats - 1 || probe_in_first[1] != probe_in_last[0] + 1 ||
        probe_in_beats[beats + pause_at] != resumed)
      bench_error($sformatf("%s: input beats not in the intended cycles", name));

    latency = int'(probe_out_first[0] - probe_in_first[0]);
    tail = int'(probe_out_last[0] - probe_in_last[0]);
    if (kind != 0) return;
    foreach (probe_record_gre[i])
      if (probe_record_gre[i] == first.expected.gre_seq) record_tail = int'(probe_record_end[i] - probe_in_last[0]);
    if (record_tail < 0) bench_error($sformatf("%s: no record, pause of %0d before beat %0d of the next frame", name,
                                               pause_cycles, pause_at));
  endtask

  function automatic string pause_figures(int latency, int tail, int record_tail);
    string text;
    text = $sformatf("first beat after %0d cycles, last beat %0d cycles after the last input beat", latency, tail);
    if (record_tail >= 0) text = {text, $sformatf(", record done after %0d", record_tail)};
    return text;
  endfunction

  // Frame followed by one or two beats of the next frame and a pause of its source
  // A paused pair may finish up to PAUSE_SLACK cycles later than the same pair without the pause. Only the
  // first-beat latency has a fixed limit, and the line may need a step or two more to empty when no beat follows.
  localparam int PAUSE_SLACK = 2;

  task automatic run_source_pause();
    int pauses[3] = '{5, 40, 400};
    int latency;
    int tail;
    int record_tail;
    int base_latency;
    int base_tail;
    int base_record;
    int worst_latency;
    string name;
    string where;
    open_domain();
    worst_latency = 0;
    for (int kind = 0; kind < 3; kind++) begin

      // Time the pair without a pause
      name = paused_frame_name(kind);
      time_paused_pair(kind, 1, 0, base_latency, base_tail, base_record);
      progress({name, " without a pause: ", pause_figures(base_latency, base_tail, base_record)});
      if (base_latency > LATENCY_LIMIT)
        bench_error($sformatf("%s without a pause: first-beat latency %0d cycles, limit %0d", name, base_latency,
                              LATENCY_LIMIT));

      // Pause after B's beat 0 and after its beat 1
      for (int pause_at = 1; pause_at <= 2; pause_at++) begin
        foreach (pauses[p]) begin
          where = $sformatf("%s, %0d-cycle pause after beat %0d of the next frame", name, pauses[p], pause_at - 1);
          time_paused_pair(kind, pause_at, pauses[p], latency, tail, record_tail);
          progress({where, ": ", pause_figures(latency, tail, record_tail)});
          if (latency > worst_latency) worst_latency = latency;
          if (latency > LATENCY_LIMIT)
            bench_error($sformatf("%s: first-beat latency %0d cycles, limit %0d", where, latency, LATENCY_LIMIT));
          if (tail > base_tail + PAUSE_SLACK)
            bench_error($sformatf("%s: last output beat %0d cycles after the last input beat, %0d without the pause",
                                  where, tail, base_tail));
          if (kind == 0 && record_tail > base_record + PAUSE_SLACK)
            bench_error($sformatf("%s: record done %0d cycles after the last input beat, %0d without the pause", where,
                                  record_tail, base_record));
        end
      end
    end
    $display("FIGURE paused_first_beat_latency_cycles %0d", worst_latency);
    check_counters();
  endtask

  // Strip frame of one-word hops, 92 + 16 + 4 x hops bytes
  function automatic tsu_frame_spec short_hop_spec(int hops);
    tsu_frame_spec spec;
    spec = generator.full_load_spec(0);
    spec.hops = hops;
    spec.hop_ml = 1;
    spec.bitmap = BITMAP_SWITCH_ID;
    return spec;
  endfunction

  // Two strip frames at an idle domain with an empty record buffer, both records expected
  task automatic check_record_pair(int hops, int gap);
    longint sent_start;
    longint sent_end;
    longint full_start;
    longint full_end;
    int seen_start;
    int seen;
    string name;
    name = $sformatf("pair of %0d-byte frames of %0d one-word hops, %s", 108 + 4 * hops, hops,
                     gap == 0 ? "back to back" : $sformatf("%0d idle cycle%s apart", gap, gap == 1 ? "" : "s"));
    apb_expect(REG_TEL_STATUS, 32'h1000, 32'h11FF);
    read_counter(REG_REC_SENT, sent_start);
    read_counter(REG_REC_DROP_FULL, full_start);
    seen_start = records.epoch_records;
    probe_start();
    send_spec(short_hop_spec(hops), 4);
    send_spec(short_hop_spec(hops), gap);
    drain();
    probe_on = 0;
    if (probe_in_first.size() != 2 || probe_in_first[1] != probe_in_last[0] + gap + 1 ||
        probe_in_last[0] != probe_in_first[0] + 2 || probe_in_last[1] != probe_in_first[1] + 2)
      bench_error($sformatf("%s: input beats not in the intended cycles", name));
    read_counter(REG_REC_SENT, sent_end);
    read_counter(REG_REC_DROP_FULL, full_end);
    seen = records.epoch_records - seen_start;
    progress($sformatf("%s: REC_SENT +%0d, REC_DROP_FULL +%0d, records seen %0d", name, sent_end - sent_start,
                       full_end - full_start, seen));
    if (sent_end - sent_start != 2 || full_end != full_start || seen != 2)
      bench_error($sformatf("%s: %0d of 2 records sent, REC_DROP_FULL +%0d, expected 2 and +0", name, seen,
                            full_end - full_start));
  endtask

  // Share of records sent in a long back-to-back stream
  // The share tends to beats over words once the record buffer has filled. Every word that the staging queue
  // and the buffer hold when the stream ends still leaves, so the upper bound adds RECORD_ROOM words.
  localparam int RECORD_ROOM = 9 + 256;
  localparam real SHARE_TOLERANCE = 0.03;

  task automatic check_record_share(tsu_frame_spec shape, int count);
    longint sent_start;
    longint sent_end;
    longint full_start;
    longint full_end;
    int bytes;
    int beats;
    int words;
    real ratio;
    real share;
    real low;
    real high;
    bytes = shape.full_length();
    beats = (bytes + 63) / 64;
    words = 1 + (shape.hops + 1) / 2;
    ratio = beats >= words ? 1.0 : real'(beats) / real'(words);
    low = beats >= words ? 1.0 : ratio - SHARE_TOLERANCE;
    high = ratio + SHARE_TOLERANCE + real'(RECORD_ROOM) / real'(words * count);
    if (high > 1.0) high = 1.0;
    read_counter(REG_REC_SENT, sent_start);
    read_counter(REG_REC_DROP_FULL, full_start);
    progress($sformatf("%0d frames of %0d bytes back to back, %0d beats and %0d record words each", count, bytes,
                       beats, words));
    for (int i = 0; i < count; i++) begin
      tsu_frame_spec spec;
      spec = generator.full_load_spec(0);
      spec.hops = shape.hops;
      spec.hop_ml = shape.hop_ml;
      spec.bitmap = shape.bitmap;
      send_spec(spec);
    end
    drain();
    read_counter(REG_REC_SENT, sent_end);
    read_counter(REG_REC_DROP_FULL, full_end);
    share = real'(sent_end - sent_start) / real'(count);
    progress($sformatf("%0d-byte stream: %0d of %0d records sent, %0d dropped full, share %0.3f, expected %0.3f to %0.3f",
                       bytes, sent_end - sent_start, count, full_end - full_start, share, low, high));
    $display("FIGURE record_share_%0d_bytes %0.3f", bytes, share);
    if (share < low || share > high)
      bench_error($sformatf("%0d-byte stream: record share %0.3f (%0d of %0d), expected %0.3f to %0.3f", bytes, share,
                            sent_end - sent_start, count, low, high));
    if (sent_end - sent_start + full_end - full_start != count)
      bench_error($sformatf("%0d-byte stream: %0d records sent and %0d dropped full for %0d frames", bytes,
                            sent_end - sent_start, full_end - full_start, count));
  endtask

  // Record buffer fill with the record port held
  // With rec_tready low the reader and the port still take the first three words out of the record buffer, so
  // WORDS stays three below the words written. The fill starts with one-word records, so the oldest word left in
  // the buffer is a header, and the two that the port holds already count in REC_SENT.
  localparam int PORT_HELD_WORDS = 3;
  localparam int FILL_SINGLES = 4;
  localparam int FILL_FIVES = 50;

  // Wait for the last record to reach the buffer
  // A record closes a few cycles after its frame's last beat and its staging queue holds at most 9 words, so
  // 40 cycles cover it. IDLE cannot be used, because the held word keeps the domain busy.
  task automatic settle_held_records();
    wait_source_empty();
    while (packets.pending() > 0) wait_cycles(1);
    wait_cycles(40);
  endtask

  task automatic expect_held(string step, int words, longint sent_start, longint sent_wanted, longint full_start);
    bit [31:0] status;
    longint sent;
    longint full;
    apb_read(REG_TEL_STATUS, status);
    read_counter(REG_REC_SENT, sent);
    read_counter(REG_REC_DROP_FULL, full);
    progress($sformatf("%s: WORDS %0d, REC_SENT +%0d, REC_DROP_FULL +%0d", step, status[8:0], sent - sent_start,
                       full - full_start));
    if (status[8:0] != words || sent - sent_start != sent_wanted || full != full_start)
      bench_error($sformatf("%s: WORDS %0d, REC_SENT +%0d, REC_DROP_FULL +%0d, expected %0d, +%0d and +0", step,
                            status[8:0], sent - sent_start, full - full_start, words, sent_wanted));
  endtask

  // Zero-hop record written just behind the oldest unread word
  // A's 4 hops leave lane 0 holding hop 3, on the high side, when B starts. B's base then lies one word past the
  // oldest unread word, so a stray push of that entry (slot 2) lands on that word's high half.
  task automatic check_record_wrap();
    tsu_frame_spec spec;
    longint sent_start;
    longint sent_end;
    longint full_start;
    longint full_end;
    int filled;
    apb_expect(REG_TEL_STATUS, 32'h1000, 32'h11FF);
    read_counter(REG_REC_SENT, sent_start);
    read_counter(REG_REC_DROP_FULL, full_start);
    record_ready_mode = READY_MANUAL;
    record_ready_manual = 0;

    // Fill 254 words, with gaps that keep the staging queues from dropping a record
    filled = FILL_SINGLES + 5 * FILL_FIVES;
    progress($sformatf("rec_tready low, %0d one-word and %0d five-word records", FILL_SINGLES, FILL_FIVES));
    for (int i = 0; i < FILL_SINGLES; i++) send_spec(short_hop_spec(0), 8);
    for (int i = 0; i < FILL_FIVES; i++) send_spec(short_hop_spec(8), 8);
    settle_held_records();
    expect_held("buffer filled", filled - PORT_HELD_WORDS, sent_start, 2, full_start);

    // Add A, with lane 0 taking hop 3 last
    send_spec(short_hop_spec(4), 8);
    settle_held_records();
    expect_held("4-hop record A added", filled + 3 - PORT_HELD_WORDS, sent_start, 2, full_start);

    // Add B, a zero-hop record of 5 beats
    spec = short_hop_spec(0);
    spec.payload = 192;
    send_spec(spec, 8);
    settle_held_records();
    expect_held("zero-hop record B added", filled + 4 - PORT_HELD_WORDS, sent_start, 2, full_start);

    // Release the port and read every record
    record_ready_mode = READY_ALWAYS;
    drain();
    read_counter(REG_REC_SENT, sent_end);
    read_counter(REG_REC_DROP_FULL, full_end);
    progress($sformatf("port released: REC_SENT +%0d, REC_DROP_FULL +%0d", sent_end - sent_start,
                       full_end - full_start));
    if (sent_end - sent_start != FILL_SINGLES + FILL_FIVES + 2 || full_end != full_start)
      bench_error($sformatf("record buffer wrap: REC_SENT +%0d, REC_DROP_FULL +%0d, expected +%0d and +0",
                            sent_end - sent_start, full_end - full_start, FILL_SINGLES + FILL_FIVES + 2));
    apb_expect(REG_TEL_STATUS, 32'h1000, 32'h11FF);
  endtask

  // Records dropped at admission with room to spare
  task automatic run_record_admission();
    tsu_frame_spec shape;
    open_domain();
    apb_expect(REG_TEL_CTRL, 32'h1);

    // Pairs back to back, then with one idle cycle
    check_record_pair(8, 0);
    check_record_pair(7, 0);
    check_record_pair(8, 1);

    // Streams of the loss table
    check_record_share(short_hop_spec(8), 2999);
    check_record_share(short_hop_spec(5), 2999);
    shape = generator.full_load_spec(0);
    check_record_share(shape, 600);

    // Buffer wrap with the port held
    check_record_wrap();
    check_counters();
  endtask

  // Bench set-up and test choice
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    rec_tready = 1'b0;
    stat_in = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    pwr_tel_clamp = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    armed = 0;
    reset_history = 0;
    clamp_history = 0;
    stat_edges = 0;
    keep_misshaped = 0;
    stat_history[0] = '0;
    stat_history[1] = '0;
    source_item = null;
    source_busy = 0;
    source_beat = 0;
    source_idle = 0;
    source_gap_percent = 0;
    source_pause = 0;
    pause_frame = -1;
    pause_beat = 0;
    pause_left = 0;
    input_beats = 0;
    frames_accepted = 0;
    frame_count = 0;
    latency_timed = 0;
    ready_low_run = 0;
    sink_ready_percent = 100;
    sink_hold_low = 0;
    sink_waiting = 0;
    record_ready_mode = READY_ALWAYS;
    record_ready_percent = 100;
    record_ready_manual = 1;
    record_waiting = 0;
    record_word_index = 0;
    records_forbidden = 0;
    domain_open = 0;
    rec_enabled = 1;
    require_no_full_drops = 0;
    apb_access_phase = 0;
    foreach (model_counts[i]) model_counts[i] = 0;
    bench_cycle = 0;
    bench_errors = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tel_lanes=%d", model_lanes)) model_lanes = TEL_LANES;
    bench_rng = new(64'(seed) * 64'h1000_0001 + 64'd7);
    generator = new(64'(seed) * 64'h2000_0003 + 64'd11);
    model = new();
    settings = new();
    settings.lanes = model_lanes;
    packets = new();
    packets.latency_limit = LATENCY_LIMIT;
    records = new();
    max_cycles = 60000;
    $display("[0] %s: seed %0d, %0d telemetry lanes in the model, clk period %0.3f ns", test_name, seed, model_lanes,
             clk_period_ns);
    if (model_lanes != TEL_LANES) bench_error($sformatf("model set for %0d lanes, bench built for %0d", model_lanes, TEL_LANES));

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "buffer": run_buffer();
      "overload": run_overload();
      "clamp": run_clamp();
      "resets": run_resets();
      "registers": run_registers();
      "lanes": run_lanes();
      "source_pause": run_source_pause();
      "record_admission": run_record_admission();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
