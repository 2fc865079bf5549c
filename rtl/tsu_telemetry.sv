// Telemetry domain

module tsu_telemetry #(
  parameter int TEL_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         win_valid,
  input  logic [511:0] win_data,
  input  logic         win_first,
  input  logic         win_last,
  input  logic [6:0]   win_bytes,
  input  logic [3:0]   win_index,
  input  logic         win_strip,
  input  logic [3:0]   win_hops,
  input  logic [4:0]   win_hop_ml,
  input  logic [15:0]  win_bitmap,
  input  logic [9:0]   win_stack_off,
  input  logic [9:0]   win_session,
  input  logic         win_erspan3,
  input  logic [31:0]  win_gre_seq,
  input  logic [31:0]  win_src_ip,
  input  logic [31:0]  win_dst_ip,
  input  logic [15:0]  win_src_port,
  input  logic [15:0]  win_dst_port,
  input  logic [15:0]  win_ip_id,
  input  logic         win_cancel,
  input  logic         treg_req,
  input  logic         treg_write,
  input  logic [7:0]   treg_addr,
  input  logic [31:0]  treg_wdata,
  input  logic [3:0]   treg_wstrb,
  output logic         treg_ready,
  output logic [31:0]  treg_rdata,
  output logic         trec_valid,
  output logic [255:0] trec_data,
  output logic         trec_last,
  input  logic         trec_ready,
  output logic         tel_idle
);

  logic                             domain_enable;
  logic                             domain_clk;

  logic                             window_rst_n;
  logic [TEL_LANES-1:0]             lane_rst_n;
  logic                             record_rst_n;
  logic                             reader_rst_n;
  logic                             regs_rst_n;

  logic                             window_valid;
  logic [511:0]                     window_data;
  logic                             window_first;
  logic                             window_last;
  logic [3:0]                       window_index;
  logic                             window_strip;
  logic [3:0]                       window_hops;
  logic [4:0]                       window_hop_ml;
  logic [15:0]                      window_bitmap;
  logic [9:0]                       window_stack_off;
  logic [9:0]                       window_session;
  logic                             window_erspan3;
  logic [31:0]                      window_gre_seq;
  logic [31:0]                      window_src_ip;
  logic [31:0]                      window_dst_ip;
  logic [15:0]                      window_src_port;
  logic [15:0]                      window_dst_port;
  logic [15:0]                      window_ip_id;
  logic                             window_cancel;
  logic                             window_data_clk;
  logic                             window_frame_clk;

  logic                             request_valid;
  logic                             request_write;
  logic [7:0]                       request_address;
  logic [31:0]                      request_data;
  logic [3:0]                       request_strobe;

  logic                             rec_en;
  logic [7:0][3:0]                  hop_beat;
  logic                             tail;
  logic                             frame_loss;
  logic                             step;
  logic [511:0]                     previous_beat;
  logic [511:0]                     current_beat;
  logic [TEL_LANES-1:0]             plan_valid;
  logic [TEL_LANES-1:0][2:0]        plan_round;
  logic [TEL_LANES-1:0][3:0][4:0]   plan_field;
  logic [3:0]                       plan_present;
  logic                             window_busy;

  logic [TEL_LANES-1:0]             entry_valid;
  logic [TEL_LANES-1:0]             entry_side;
  logic [TEL_LANES-1:0][2:0]        entry_slot;
  logic [TEL_LANES-1:0][127:0]      entry_data;

  logic                             low_write;
  logic [7:0]                       low_address;
  logic [127:0]                     low_data;
  logic                             high_write;
  logic [7:0]                       high_address;
  logic [127:0]                     high_data;
  logic [8:0]                       commit_pointer;
  logic                             ev_drop_full;
  logic                             ev_drop_lane;
  logic                             ev_cancel;
  logic                             record_busy;

  logic                             buffer_read;
  logic [7:0]                       buffer_address;
  logic [255:0]                     buffer_data;
  logic                             ev_sent;
  logic [8:0]                       words_used;
  logic                             reader_busy;

  // Gate the domain clock
  // The gate stays open while the domain is held, so that the synchronous reset
  // reaches every flop on each edge from any power-up state. A gate that
  // closed, or opened by a free-running count, would leave the flops unknown in
  // a four-state run until the count resolved, which it never does.
  assign domain_enable = 1'b1;

  tsu_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (domain_enable),
    .test_enable(scan_en),
    .gclk       (domain_clk)
  );

  // Tie the scan outputs, which are stitched after synthesis
  assign scan_out = '0;

  // Copy the reset for each group
  // The domain reset is a gate on the main rail. Each group gets its own
  // registered copy, placed among its loads, so that its buffer tree has a
  // whole cycle. The groups leave reset one cycle after the domain inputs do,
  // which the entry registers below make up for.
  always_ff @(posedge domain_clk) begin
    window_rst_n <= rst_n;
    lane_rst_n <= {TEL_LANES{rst_n}};
    record_rst_n <= rst_n;
    reader_rst_n <= rst_n;
    regs_rst_n <= rst_n;
  end

  // Register the window at the entry
  // The window arrives late from the packet core and across the fence, so
  // every consumer in the domain takes it from these registers.
  always_ff @(posedge domain_clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_valid;
    end
  end

  tsu_clock_gate u_window_data_gate (
    .clk        (domain_clk),
    .enable     (win_valid),
    .test_enable(scan_en),
    .gclk       (window_data_clk)
  );

  always_ff @(posedge window_data_clk) begin
    window_data <= win_data;
  end

  tsu_clock_gate u_window_frame_gate (
    .clk        (domain_clk),
    .enable     (win_valid),
    .test_enable(scan_en),
    .gclk       (window_frame_clk)
  );

  always_ff @(posedge window_frame_clk) begin
    window_first <= win_first;
    window_last <= win_last;
    window_index <= win_index;
    window_strip <= win_strip;
    window_hops <= win_hops;
    window_hop_ml <= win_hop_ml;
    window_bitmap <= win_bitmap;
    window_stack_off <= win_stack_off;
    window_session <= win_session;
    window_erspan3 <= win_erspan3;
    window_gre_seq <= win_gre_seq;
    window_src_ip <= win_src_ip;
    window_dst_ip <= win_dst_ip;
    window_src_port <= win_src_port;
    window_dst_port <= win_dst_port;
    window_ip_id <= win_ip_id;
    window_cancel <= win_cancel;
  end

  // Register the register requests
  always_ff @(posedge domain_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= treg_req;
    end
  end

  always_ff @(posedge domain_clk) begin
    if (treg_req) begin
      request_write <= treg_write;
      request_address <= treg_addr;
      request_data <= treg_wdata;
      request_strobe <= treg_wstrb;
    end
  end

  // Schedule the hops in the window
  tsu_tel_window #(
    .TEL_LANES(TEL_LANES)
  ) u_window (
    .clk                (domain_clk),
    .rst_n              (window_rst_n),
    .scan_en            (scan_en),
    .win_valid          (window_valid),
    .win_data           (window_data),
    .win_first          (window_first),
    .win_last           (window_last),
    .win_index          (window_index),
    .win_hops           (window_hops),
    .win_hop_ml         (window_hop_ml),
    .win_bitmap         (window_bitmap),
    .win_stack_off      (window_stack_off),
    .record             (rec_en & window_strip),
    .tail               (tail),
    .frame_loss         (frame_loss),
    .step               (step),
    .previous_beat      (previous_beat),
    .current_beat       (current_beat),
    .plan_valid         (plan_valid),
    .plan_round         (plan_round),
    .plan_field         (plan_field),
    .plan_present       (plan_present),
    .hop_beat           (hop_beat),
    .busy               (window_busy)
  );

  // Extract one hop a cycle in each lane
  for (genvar j = 0; j < TEL_LANES; j++) begin : g_lane
    tsu_tel_lane #(
      .TEL_LANES(TEL_LANES),
      .LANE     (j)
    ) u_lane (
      .clk                (domain_clk),
      .rst_n              (lane_rst_n[j]),
      .scan_en            (scan_en),
      .step               (step),
      .previous_beat      (previous_beat),
      .current_beat       (current_beat),
      .plan_valid         (plan_valid[j]),
      .plan_round         (plan_round[j]),
      .plan_field         (plan_field[j]),
      .plan_present       (plan_present),
      .entry_valid        (entry_valid[j]),
      .entry_side         (entry_side[j]),
      .entry_slot         (entry_slot[j]),
      .entry_data         (entry_data[j])
    );
  end

  // Build the records
  tsu_tel_record #(
    .TEL_LANES(TEL_LANES)
  ) u_record (
    .clk           (domain_clk),
    .rst_n         (record_rst_n),
    .scan_en       (scan_en),
    .rec_en        (rec_en),
    .win_valid     (window_valid),
    .win_first     (window_first),
    .win_last      (window_last),
    .win_strip     (window_strip),
    .win_hops      (window_hops),
    .win_hop_ml    (window_hop_ml),
    .win_stack_off (window_stack_off),
    .win_bitmap    (window_bitmap),
    .win_session   (window_session),
    .win_erspan3   (window_erspan3),
    .win_gre_seq   (window_gre_seq),
    .win_src_ip    (window_src_ip),
    .win_dst_ip    (window_dst_ip),
    .win_src_port  (window_src_port),
    .win_dst_port  (window_dst_port),
    .win_ip_id     (window_ip_id),
    .win_cancel    (window_cancel),
    .tail          (tail),
    .frame_loss    (frame_loss),
    .hop_beat      (hop_beat),
    .entry_valid   (entry_valid),
    .entry_side    (entry_side),
    .entry_slot    (entry_slot),
    .entry_data    (entry_data),
    .buffer_read   (buffer_read),
    .low_write     (low_write),
    .low_address   (low_address),
    .low_data      (low_data),
    .high_write    (high_write),
    .high_address  (high_address),
    .high_data     (high_data),
    .commit_pointer(commit_pointer),
    .ev_drop_full  (ev_drop_full),
    .ev_drop_lane  (ev_drop_lane),
    .ev_cancel     (ev_cancel),
    .busy          (record_busy)
  );

  // Store the records
  tsu_ram_256x128 u_buffer_low (
    .clk    (domain_clk),
    .wr_en  (low_write),
    .wr_addr(low_address),
    .wr_data(low_data),
    .rd_en  (buffer_read),
    .rd_addr(buffer_address),
    .rd_data(buffer_data[127:0])
  );

  tsu_ram_256x128 u_buffer_high (
    .clk    (domain_clk),
    .wr_en  (high_write),
    .wr_addr(high_address),
    .wr_data(high_data),
    .rd_en  (buffer_read),
    .rd_addr(buffer_address),
    .rd_data(buffer_data[255:128])
  );

  // Send the records
  tsu_tel_reader u_reader (
    .clk           (domain_clk),
    .rst_n         (reader_rst_n),
    .commit_pointer(commit_pointer),
    .buffer_data   (buffer_data),
    .buffer_read   (buffer_read),
    .buffer_address(buffer_address),
    .trec_ready    (trec_ready),
    .trec_valid    (trec_valid),
    .trec_data     (trec_data),
    .trec_last     (trec_last),
    .ev_sent       (ev_sent),
    .words_used    (words_used),
    .busy          (reader_busy)
  );

  // Serve the registers
  tsu_tel_regs u_regs (
    .clk         (domain_clk),
    .rst_n       (regs_rst_n),
    .treg_req    (request_valid),
    .treg_write  (request_write),
    .treg_addr   (request_address),
    .treg_wdata  (request_data),
    .treg_wstrb  (request_strobe),
    .treg_ready  (treg_ready),
    .treg_rdata  (treg_rdata),
    .ev_sent     (ev_sent),
    .ev_drop_full(ev_drop_full),
    .ev_drop_lane(ev_drop_lane),
    .ev_cancel   (ev_cancel),
    .words_used  (words_used),
    .idle        (tel_idle),
    .rec_en      (rec_en)
  );

  // Flag an idle domain
  always_ff @(posedge domain_clk) begin
    if (!rst_n) begin
      tel_idle <= 1'b1;
    end else begin
      tel_idle <= ~(window_valid | window_busy | record_busy | reader_busy);
    end
  end

endmodule
