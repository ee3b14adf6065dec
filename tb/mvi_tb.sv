`timescale 1ns / 1ps

module mvi_tb;

  import mvi_tb_pkg::*;

  localparam int MAX_FRAMES  = 4;       // expected frames kept a case
  localparam int MAX_LINES   = 2160;
  localparam int MAX_BLOCKS  = 8160;
  localparam int MAX_ROWS    = 1200;    // rows a frame, long frames included
  localparam int QUEUE_DEPTH = 16;
  localparam int SNAPSHOT_WAIT = 600;   // core cycles for a register write to show in the status snapshot
  localparam real RESET_LEAD = 0.010;   // resets in traffic assert this long before a clock edge

  // CLOCKS AND RESETS
  real core_period = 1.0;
  real cfg_period = 5.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever begin
    #(cfg_period / 2.0);
    cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Reset pins are written here and not in the runner's tasks, because the
  // simulator wakes no logic on a variable that a class method writes, so a
  // port gated by the reset pin would move only at the next clock edge.
  logic core_reset_level = 1'b0;
  logic cfg_reset_level = 1'b0;
  event core_reset_drive;
  event cfg_reset_drive;

  always @(core_reset_drive)
    core_rst_n = core_reset_level;

  always @(cfg_reset_drive)
    cfg_rst_n = cfg_reset_level;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // DUT PORTS
  logic         src_valid [4];
  logic [63:0]  src_data [4];
  logic         src_last [4];
  logic         src_user [4];
  logic         stream_ready [4];
  logic         est_l_tready;
  logic         est_r_tready;
  logic         ren_l_tready;
  logic         ren_r_tready;
  logic         pnl_tvalid;
  logic         pnl_ready = 1'b0;
  logic [127:0] pnl_tdata;
  logic         pnl_tlast;
  logic         pnl_tuser;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h0;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

  assign stream_ready[EST_L] = est_l_tready;
  assign stream_ready[EST_R] = est_r_tready;
  assign stream_ready[REN_L] = ren_l_tready;
  assign stream_ready[REN_R] = ren_r_tready;

  mvi dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .est_l_tvalid (src_valid[EST_L]),
    .est_l_tready (est_l_tready),
    .est_l_tdata  (src_data[EST_L]),
    .est_l_tlast  (src_last[EST_L]),
    .est_l_tuser  (src_user[EST_L]),
    .est_r_tvalid (src_valid[EST_R]),
    .est_r_tready (est_r_tready),
    .est_r_tdata  (src_data[EST_R]),
    .est_r_tlast  (src_last[EST_R]),
    .est_r_tuser  (src_user[EST_R]),
    .ren_l_tvalid (src_valid[REN_L]),
    .ren_l_tready (ren_l_tready),
    .ren_l_tdata  (src_data[REN_L]),
    .ren_l_tlast  (src_last[REN_L]),
    .ren_l_tuser  (src_user[REN_L]),
    .ren_r_tvalid (src_valid[REN_R]),
    .ren_r_tready (ren_r_tready),
    .ren_r_tdata  (src_data[REN_R]),
    .ren_r_tlast  (src_last[REN_R]),
    .ren_r_tuser  (src_user[REN_R]),
    .pnl_tvalid   (pnl_tvalid),
    .pnl_tready   (pnl_ready),
    .pnl_tdata    (pnl_tdata),
    .pnl_tlast    (pnl_tlast),
    .pnl_tuser    (pnl_tuser),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (17'h0),
    .scan_out     (scan_out)
  );

  // RESULTS
  string test = "";
  int errors = 0;
  int checks = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string text);
    errors++;
    $display("check %s: FAIL at cycle %0d", text, cycle);
  endfunction

  function automatic void pass(string text);
    checks++;
    $display("check %s: ok", text);
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (condition)
      pass(text);
    else
      fail(text);
  endfunction

  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % 100;
  endfunction

  // CASE DATA
  // Entries that no file filled keep bit 32 (or all ones) set, so that a
  // missing or short file fails the comparison instead of passing it.
  string case_name = "";
  logic [31:0] header [0:63];
  logic [32:0] crc_file [0:MAX_LINES];
  logic [31:0] field_file [0:MAX_BLOCKS];
  logic [32:0] crc_expected [0:MAX_FRAMES * MAX_LINES - 1];
  logic [31:0] field_expected [0:MAX_FRAMES * MAX_BLOCKS - 1];
  int case_profile = 0;
  int case_est_frames = 0;
  int case_ren_frames = 0;
  int case_slant = 1;
  int case_cons_thr = 2;
  int case_amb_thr = 16;
  int case_malformations = 0;
  logic [31:0] case_status = 32'h0;
  int frame_width [0:MAX_FRAMES - 1];
  int frame_height [0:MAX_FRAMES - 1];
  int frame_texture [0:MAX_FRAMES - 1];
  logic [31:0] malformation [0:31];
  int malformation_count = 0;

  function automatic int blocks_x(int k);
    return frame_width[k] / 16;
  endfunction

  function automatic int blocks_y(int k);
    return (frame_height[k] / 4 + 3) / 4;
  endfunction

  task automatic load_case(string name);
    string path;
    bit loaded;
    case_name = name;
    foreach (header[i])
      header[i] = 32'hFFFFFFFF;
    path = $sformatf("tests/cases/%s/header.hex", name);
    $readmemh(path, header);
    if (header[0] !== 32'd1) begin
      fail($sformatf("case %s header format (read %h)", name, header[0]));
      return;
    end
    case_profile = header[1];
    case_est_frames = header[2];
    case_ren_frames = header[3];
    case_slant = header[4];
    case_cons_thr = header[5];
    case_amb_thr = header[6];
    case_malformations = header[7];
    case_status = header[8];
    malformation_count = 0;
    if (case_est_frames > MAX_FRAMES || case_ren_frames > case_est_frames || case_malformations > 31) begin
      fail($sformatf("case %s header sizes", name));
      return;
    end
    for (int k = 0; k < case_est_frames; k++) begin
      frame_width[k] = header[9 + 3 * k] * 64;
      frame_height[k] = header[10 + 3 * k] * 8;
      frame_texture[k] = header[11 + 3 * k];
    end
    for (int m = 0; m < case_malformations; m++)
      malformation[m] = header[9 + 3 * case_est_frames + m];
    malformation_count = case_malformations;
    loaded = 1;

    // expected panel lines and fields
    for (int k = 0; k < case_ren_frames; k++) begin
      foreach (crc_file[i])
        crc_file[i] = 33'h1_0000_0000;
      path = $sformatf("tests/cases/%s/crc_%0d.hex", name, k);
      $readmemh(path, crc_file);
      for (int line = 0; line < MAX_LINES; line++)
        crc_expected[k * MAX_LINES + line] = crc_file[line];
      if (crc_file[2 * frame_height[k] - 1][32] || !crc_file[2 * frame_height[k]][32])
        loaded = 0;
    end
    for (int k = 0; k < case_est_frames; k++) begin
      foreach (field_file[i])
        field_file[i] = 32'hFFFFFFFF;
      path = $sformatf("tests/cases/%s/field_%0d.hex", name, k);
      $readmemh(path, field_file);
      for (int b = 0; b < MAX_BLOCKS; b++)
        field_expected[k * MAX_BLOCKS + b] = field_file[b];
      if (field_file[blocks_x(k) * blocks_y(k) - 1] == 32'hFFFFFFFF
          || field_file[blocks_x(k) * blocks_y(k)] != 32'hFFFFFFFF)
        loaded = 0;
    end
    expect_true(loaded, $sformatf("case %s loaded, %0d estimation and %0d render frames, profile %0d",
                                  name, case_est_frames, case_ren_frames, case_profile));
  endtask

  // STREAM SOURCES
  // Each source sends the frames queued for it in order. A queued frame gives
  // its size, texture frame and the case frame whose malformations apply.
  int src_queue_frame [4][0:QUEUE_DEPTH - 1];
  int src_queue_texture [4][0:QUEUE_DEPTH - 1];
  int src_queue_width [4][0:QUEUE_DEPTH - 1];
  int src_queue_height [4][0:QUEUE_DEPTH - 1];
  bit src_queue_stub [4][0:QUEUE_DEPTH - 1];
  int src_head [4];
  int src_tail [4];
  bit src_active [4];
  int src_frame [4];
  int src_texture [4];
  int src_width [4];
  int src_rows [4];
  int src_y [4];
  int src_b [4];
  int src_beat [4];
  bit src_first [4];
  longint src_t0 [4];
  int src_count [4][0:MAX_ROWS - 1];
  bit src_end [4][0:MAX_ROWS - 1];
  bit src_hold [4];
  bit src_kill [4];
  int src_gap [4];
  int src_period [4];
  bit src_spare_bits = 0;
  longint src_started_at [4][0:MAX_FRAMES];     // tuser beat accepted, by case frame
  longint src_third_at [4][0:MAX_FRAMES];       // third beat accepted, the first past the skid buffer
  longint src_row0_at [4][0:MAX_FRAMES];        // last beat of row 0 accepted
  longint src_done_at [4][0:MAX_FRAMES];
  logic [31:0] extra_malformation [0:7];        // bench-only, leave the delivered picture unchanged
  int extra_count = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      src_valid[s] = 1'b0;
      src_data[s] = 64'h0;
      src_last[s] = 1'b0;
      src_user[s] = 1'b0;
      src_head[s] = 0;
      src_tail[s] = 0;
      src_active[s] = 0;
      src_hold[s] = 0;
      src_kill[s] = 0;
      src_gap[s] = 0;
      src_period[s] = 0;
      src_frame[s] = 0;
      src_texture[s] = 0;
      src_width[s] = 0;
      src_rows[s] = 0;
      src_y[s] = 0;
      src_b[s] = 0;
      src_beat[s] = 0;
      src_first[s] = 0;
      src_t0[s] = 0;
    end
    clear_stamps();
  end

  function automatic void clear_stamps();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k <= MAX_FRAMES; k++) begin
        src_started_at[s][k] = 0;
        src_third_at[s][k] = 0;
        src_row0_at[s][k] = 0;
        src_done_at[s][k] = 0;
      end
  endfunction

  // A stub is eight beats with tuser and no tlast, and belongs to no case
  // frame (k = -1).
  function automatic void queue_frame(int s, int k, int texture, bit stub = 0);
    int last_k;
    last_k = (k < 0) ? 0 : (k < case_est_frames) ? k : case_est_frames - 1;
    src_queue_frame[s][src_tail[s] % QUEUE_DEPTH] = k;
    src_queue_texture[s][src_tail[s] % QUEUE_DEPTH] = texture;
    src_queue_width[s][src_tail[s] % QUEUE_DEPTH] = frame_width[last_k];
    src_queue_height[s][src_tail[s] % QUEUE_DEPTH] = frame_height[last_k];
    src_queue_stub[s][src_tail[s] % QUEUE_DEPTH] = stub;
    src_tail[s]++;
  endfunction

  function automatic void queue_pair(int first, int k);
    queue_frame(first, k, frame_texture[k]);
    queue_frame(first + 1, k, frame_texture[k]);
  endfunction

  // Drops the queue and the frame in progress, also a beat on offer.
  function automatic void abort_source(int s);
    src_head[s] = src_tail[s];
    src_active[s] = 0;
    src_kill[s] = 1;
  endfunction

  function automatic void apply_malformation(int s, logic [31:0] word, int half);
    int kind;
    int row;
    int value;
    if (word[31:30] != s[1:0] || word[27:24] != src_frame[s][3:0])
      return;
    kind = word[29:28];
    row = word[23:12];
    value = word[11:0];
    case (kind)
      SHORT_ROW: src_count[s][row] = value;
      LONG_ROW: src_count[s][row] = half + value;
      LONG_FRAME:
        for (int j = 0; j < value; j++) begin
          src_count[s][src_rows[s]] = half;
          src_end[s][src_rows[s]] = 1;
          src_rows[s]++;
        end
      default: ;
    endcase
  endfunction

  function automatic void load_source(int s);
    int slot;
    int half;
    logic [31:0] word;
    if (src_head[s] == src_tail[s])
      return;
    slot = src_head[s] % QUEUE_DEPTH;
    src_head[s]++;
    src_frame[s] = src_queue_frame[s][slot];
    src_texture[s] = src_queue_texture[s][slot];
    src_width[s] = src_queue_width[s][slot];
    src_rows[s] = src_queue_height[s][slot];
    half = src_width[s] / 2;
    for (int y = 0; y < src_rows[s]; y++) begin
      src_count[s][y] = half;
      src_end[s][y] = 1;
    end
    if (src_queue_stub[s][slot]) begin
      // a frame cut after eight beats, for the pair timeout
      src_rows[s] = 1;
      src_count[s][0] = 8;
      src_end[s][0] = 0;
    end else begin
      for (int m = 0; m < malformation_count; m++)
        apply_malformation(s, malformation[m], half);
      for (int m = 0; m < extra_count; m++)
        apply_malformation(s, extra_malformation[m], half);
      for (int m = 0; m < malformation_count; m++) begin
        word = malformation[m];
        if (word[31:30] == s[1:0] && word[27:24] == src_frame[s][3:0] && word[29:28] == SHORT_FRAME) begin
          src_rows[s] = word[23:12] + 1;
          src_count[s][word[23:12]] = word[11:0];
          src_end[s][word[23:12]] = 0;
        end
      end
    end
    src_y[s] = 0;
    src_b[s] = 0;
    src_beat[s] = 0;
    src_first[s] = 1;
    src_t0[s] = cycle;
    src_active[s] = 1;
  endfunction

  function automatic bit source_may_send(int s);
    if (src_hold[s])
      return 0;
    if (src_period[s] > 0 && (cycle - src_t0[s]) * longint'(src_width[s] / 2) < longint'(src_beat[s]) * src_period[s])
      return 0;
    if (src_gap[s] > 0 && random_percent() < src_gap[s])
      return 0;
    return 1;
  endfunction

  function automatic logic [63:0] beat_data(int s);
    logic [63:0] data;
    int x;
    x = 2 * src_b[s];
    data = 64'h0;
    data[29:0] = pixel(s % 2, case_profile, x, src_y[s], src_texture[s], src_width[s]);
    data[61:32] = pixel(s % 2, case_profile, x + 1, src_y[s], src_texture[s], src_width[s]);
    if (src_spare_bits) begin
      data[31:30] = 2'(random_percent());
      data[63:62] = 2'(random_percent());
    end
    return data;
  endfunction

  function automatic void beat_accepted(int s);
    if (src_frame[s] >= 0 && src_frame[s] <= MAX_FRAMES) begin
      if (src_user[s])
        src_started_at[s][src_frame[s]] = cycle;
      if (src_y[s] == 0 && src_b[s] == 2)
        src_third_at[s][src_frame[s]] = cycle;
      if (src_y[s] == 0 && src_b[s] == src_count[s][0] - 1)
        src_row0_at[s][src_frame[s]] = cycle;
    end
    src_first[s] = 0;
    src_beat[s]++;
    src_b[s]++;
    if (src_b[s] == src_count[s][src_y[s]]) begin
      src_b[s] = 0;
      src_y[s]++;
      if (src_y[s] == src_rows[s]) begin
        src_active[s] = 0;
        if (src_frame[s] >= 0 && src_frame[s] <= MAX_FRAMES)
          src_done_at[s][src_frame[s]] = cycle;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      bit offered;
      offered = src_valid[s];
      if (src_valid[s] && stream_ready[s]) begin
        beat_accepted(s);
        offered = 0;
      end
      if (src_kill[s]) begin
        offered = 0;
        src_kill[s] = 0;
      end
      if (!offered) begin
        if (!src_active[s])
          load_source(s);
        if (src_active[s] && source_may_send(s)) begin
          src_valid[s] <= 1'b1;
          src_data[s] <= beat_data(s);
          src_last[s] <= src_end[s][src_y[s]] && src_b[s] == src_count[s][src_y[s]] - 1;
          src_user[s] <= src_first[s];
        end else begin
          src_valid[s] <= 1'b0;
          src_last[s] <= 1'b0;
          src_user[s] <= 1'b0;
        end
      end
    end
  end

  // PANEL SINK
  // A line's rate is its 6 W subpixels over the cycles from the previous
  // line's tlast to its own. Line 0 of a frame counts from the cycle in
  // which both render streams have delivered source row 0 of that frame,
  // because no panel line can be complete before its source row.
  bit sink_on = 0;
  int sink_next = 0;                    // case render frame that the next tuser starts
  bit sink_compare = 1;
  bit sink_in_frame = 0;
  int sink_frame = 0;
  int sink_width = 0;
  int sink_lines = 0;
  int sink_line = 0;
  int sink_beat = 0;
  logic [31:0] sink_crc = 32'hFFFFFFFF;
  longint sink_previous_at = 0;
  int sink_frames_done = 0;
  int sink_bad_lines = 0;
  int sink_bad_total = 0;
  int sink_good_lines = 0;
  longint sink_last_beat_at = 0;
  int sink_ready_percent = 100;
  bit sink_hold = 0;
  bit sink_measure = 0;
  real rate_limit = 0.0;
  int tail_limit = 0;                   // cycles from an estimation frame's last beat to FRAME_COUNT
  real rate_min = 1.0e9;
  real frame_rate_min = 1.0e9;
  bit sink_waiting = 0;
  logic [127:0] sink_waiting_data = 128'h0;

  always @(posedge core_clk)
    pnl_ready <= !sink_hold && (sink_ready_percent >= 100 || random_percent() < sink_ready_percent);

  function automatic void sink_abort();
    if (sink_in_frame)
      $display("note: render frame %0d cut by reset after %0d lines", sink_frame, sink_line);
    sink_in_frame = 0;
    sink_waiting = 0;
  endfunction

  function automatic void sink_line_end(bit last);
    logic [31:0] crc;
    longint start;
    real rate;
    crc = ~sink_crc;
    if (!last)
      fail($sformatf("panel line %0d of render frame %0d without tlast", sink_line, sink_frame));
    if (sink_compare) begin
      if (crc_expected[sink_frame * MAX_LINES + sink_line] !== {1'b0, crc}) begin
        sink_bad_lines++;
        sink_bad_total++;
        if (sink_bad_lines <= 8)
          fail($sformatf("panel line %0d of render frame %0d: crc %h, model %h", sink_line, sink_frame,
                         crc, crc_expected[sink_frame * MAX_LINES + sink_line][31:0]));
      end else
        sink_good_lines++;
    end
    start = sink_previous_at;
    if (sink_line == 0) begin
      start = src_row0_at[REN_L][sink_frame];
      if (src_row0_at[REN_R][sink_frame] > start)
        start = src_row0_at[REN_R][sink_frame];
    end
    if (sink_measure && start > 0 && cycle > start) begin
      rate = 6.0 * sink_width / real'(cycle - start);
      if (rate < frame_rate_min)
        frame_rate_min = rate;
      if (rate < rate_min)
        rate_min = rate;
      if (rate_limit > 0.0 && rate < rate_limit)
        fail($sformatf("panel line %0d of render frame %0d at %.3f subpixels a cycle", sink_line, sink_frame, rate));
    end
    sink_previous_at = cycle;
    sink_crc = 32'hFFFFFFFF;
    sink_beat = 0;
    sink_line++;
    if (sink_line == sink_lines) begin
      sink_in_frame = 0;
      sink_frames_done++;
      if (sink_compare)
        $display("render frame %0d of %s: %0d lines, %0d differ from the model", sink_frame, case_name,
                 sink_lines, sink_bad_lines);
      if (sink_measure)
        $display("render frame %0d: smallest line rate %.3f subpixels a cycle", sink_frame, frame_rate_min);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n)
      sink_abort();
    else if (sink_on) begin
      // held beat must stay
      if (sink_waiting && !(pnl_tvalid === 1'b1 && pnl_tdata === sink_waiting_data))
        fail("panel beat withdrawn or changed before it was taken");
      sink_waiting = pnl_tvalid === 1'b1 && !pnl_ready;
      sink_waiting_data = pnl_tdata;
      if (pnl_tvalid === 1'b1 && pnl_ready) begin
        sink_last_beat_at = cycle;
        if (pnl_tuser === 1'b1) begin
          if (sink_in_frame)
            fail($sformatf("panel tuser inside render frame %0d at line %0d", sink_frame, sink_line));
          sink_in_frame = 1;
          sink_frame = sink_next;
          sink_next++;
          sink_width = (sink_frame < case_est_frames) ? frame_width[sink_frame] : frame_width[0];
          sink_lines = 2 * ((sink_frame < case_est_frames) ? frame_height[sink_frame] : frame_height[0]);
          sink_line = 0;
          sink_beat = 0;
          sink_crc = 32'hFFFFFFFF;
          sink_bad_lines = 0;
          sink_good_lines = 0;
          frame_rate_min = 1.0e9;
        end
        if (!sink_in_frame)
          fail("panel beat outside a render frame");
        else begin
          sink_crc = crc_beat(sink_crc, pnl_tdata);
          sink_beat++;
          if (pnl_tlast === 1'b1 || sink_beat == sink_width / 2) begin
            if (sink_beat != sink_width / 2)
              fail($sformatf("panel line %0d of render frame %0d ends after %0d beats", sink_line, sink_frame, sink_beat));
            sink_line_end(pnl_tlast === 1'b1);
          end
        end
      end
    end
  end

  // PORT MONITORS
  // Every tready, pnl_tvalid and reg_ack is a register output, so none may
  // move between clock edges, also not when a reset is asserted mid-cycle.
  bit monitors_on = 0;
  realtime core_edge_at = 0.0;
  realtime cfg_edge_at = 0.0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(posedge cfg_clk)
    cfg_edge_at = $realtime;

  always @(est_l_tready or est_r_tready or ren_l_tready or ren_r_tready or pnl_tvalid)
    if (monitors_on && $realtime != core_edge_at)
      fail("tready or pnl_tvalid changed between core clock edges");

  always @(reg_ack)
    if (monitors_on && $realtime != cfg_edge_at)
      fail("reg_ack changed between configuration clock edges");

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (monitors_on && core_reset_edges > 4
        && (est_l_tready !== 1'b0 || est_r_tready !== 1'b0 || ren_l_tready !== 1'b0
            || ren_r_tready !== 1'b0 || pnl_tvalid !== 1'b0))
      fail("stream port open during core reset");
  end

  // Register port: reg_ack only with reg_req, one cycle long and at least two
  // cycles after reg_req rises.
  int request_age = 0;
  logic ack_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (monitors_on) begin
      if (cfg_reset_edges > 4 && reg_ack !== 1'b0)
        fail("reg_ack during configuration reset");
      // An access cut by cfg_rst_n may still be acknowledged in the two cycles
      // that the synchronized reset takes (specification, Resets).
      if (reg_ack === 1'b1 && !reg_req && !(cfg_reset_edges >= 1 && cfg_reset_edges <= 2))
        fail("reg_ack without reg_req");
      if (reg_ack === 1'b1 && ack_before === 1'b1)
        fail("reg_ack longer than one cycle");
      if (reg_ack === 1'b1 && request_age < 2)
        fail("reg_ack less than two cycles after reg_req");
    end
    ack_before = reg_ack;
    request_age = reg_req ? request_age + 1 : 0;
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles", cycle));
      finish_run();
    end

  // SEQUENCE STATE
  bit register_lock = 0;
  bit register_abandoned = 0;
  int register_writes = 0;
  logic [31:0] count_before = 32'h0;    // last FRAME_COUNT read
  bit count_checked = 1;                // off from a core reset until a fresh snapshot
  int est_done = 0;                     // estimation frames complete since the core reset
  int est_pair [0:MAX_FRAMES];
  bit fields_checked = 1;
  logic [31:0] status_expected = 32'h0;

  function automatic logic [31:0] size_word(int k);
    return {5'b0, 11'(frame_height[k]), 5'b0, 11'(frame_width[k])};
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", errors, errors + checks);
    $finish;
  endfunction

  // SEQUENCES
  // The timed steps live in a class, because the simulator would otherwise
  // inline every task at every call and build for minutes.
  class Runner;

    // REGISTER PORT

    // The master drives and samples at the falling edge of cfg_clk, where
    // every input and registered output is stable. It keeps reg_req up to the
    // rising edge after the one that raised reg_ack, as a master on the
    // rising edge would.
    task register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
      int waited;
      while (register_lock)
        @(negedge cfg_clk);
      register_lock = 1;
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 2000 && cfg_rst_n);
      if (!cfg_rst_n) begin
        // the master is reset with the configuration side and gives up
        reg_req = 1'b0;
        register_abandoned = 1;
        read_data = 32'h0;
        register_lock = 0;
        return;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("register access to %h got no reg_ack", address));
      read_data = reg_rdata;
      @(negedge cfg_clk);
      reg_req = 1'b0;
      if (write)
        register_writes++;
      register_lock = 0;
    endtask

    task write_register(logic [7:0] address, logic [31:0] data);
      logic [31:0] unused;
      register_access(1, address, data, unused);
    endtask

    // Every FRAME_COUNT read is held to the previous one: counts never fall
    // between core resets, and no more frames are rendered than estimated.
    task read_register(logic [7:0] address, output logic [31:0] data);
      register_access(0, address, 0, data);
      if (address == R_FRAME_COUNT && count_checked) begin
        if (data[15:0] < count_before[15:0] || data[31:16] < count_before[31:16] || data[31:16] > data[15:0])
          fail($sformatf("FRAME_COUNT %h after %h", data, count_before));
        count_before = data;
      end
    endtask

    task check_register(logic [7:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      read_register(address, data);
      if (data === expected)
        pass($sformatf("%s reads %h", name, expected));
      else
        fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // RESETS
    task power_on();
      core_reset_level = 1'b0;
      -> core_reset_drive;
      cfg_reset_level = 1'b0;
      -> cfg_reset_drive;
      sink_hold = 1;
      repeat (8) @(posedge cfg_clk);
      #(cfg_period * 0.3);
      cfg_reset_level = 1'b1;
      -> cfg_reset_drive;
      @(posedge core_clk);
      #(core_period * 0.5);
      core_reset_level = 1'b1;
      -> core_reset_drive;
      wait_core(20);
      monitors_on = 1;
      sink_on = 1;
      sink_hold = 0;
      count_before = 0;
    endtask

    task core_reset_idle();
      @(posedge core_clk);
      #(core_period * 0.3);
      count_checked = 0;
      core_reset_level = 1'b0;
      -> core_reset_drive;
      wait_core(30);
    endtask

    // Asserts the core reset RESET_LEAD before the edge at which est_l or ren_l
    // hands over a beat, while a register read waits for its reg_ack, and with
    // panel set also while a panel beat is on offer.
    task core_reset_in_traffic(int hold_cycles, bit abort_sources, bit panel = 0);
      logic [31:0] data;
      bit done;
      done = 0;
      fork
        begin
          read_register(R_FRAME_COUNT, data);
          done = 1;
        end
      join_none
      while (!reg_req)
        @(posedge cfg_clk);
      count_checked = 0;
      do begin
        @(negedge core_clk);
      end while (!(src_valid[EST_L] && est_l_tready) && !(src_valid[REN_L] && ren_l_tready)
                 || panel && pnl_tvalid !== 1'b1);
      #(core_period / 2.0 - RESET_LEAD);
      core_reset_level = 1'b0;
      -> core_reset_drive;
      $display("core reset asserted at %.3f ns, %.0f ps before the edge that ends cycle %0d, est_l beat %0d, ren_l beat %0d, panel beat on offer %0d, register read under way %0d",
               $realtime, RESET_LEAD * 1000.0, cycle, src_valid[EST_L] && est_l_tready,
               src_valid[REN_L] && ren_l_tready, pnl_tvalid, reg_req && !done);
      @(posedge core_clk);
      if (abort_sources)
        for (int s = 0; s < 4; s++) begin
          abort_source(s);
          src_hold[s] = 1;
        end
      wait_core(hold_cycles);
      fork
        begin
          wait_core(400);
          expect_true(done, "register read under core reset completes");
        end
      join_none
    endtask

    // Releases the core reset half a cycle before an edge, so that a beat set up
    // now is on offer in the first cycle after release.
    task core_reset_release();
      @(posedge core_clk);
      #(core_period * 0.5);
      core_reset_level = 1'b1;
      -> core_reset_drive;
      for (int s = 0; s < 4; s++)
        src_hold[s] = 0;
      $display("core reset released at cycle %0d", cycle);
      fork
        begin
          wait_core(SNAPSHOT_WAIT);
          count_before = 0;
          count_checked = 1;
        end
      join_none
    endtask

    // CONFIGURATION

    task configure_case();
      write_register(R_EST_PARAM, {12'b0, 12'(case_amb_thr), 2'b0, 6'(case_cons_thr)});
      write_register(R_FRAME_SIZE, size_word(0));
      write_register(R_CTRL, {25'b0, 3'(case_slant), 3'b0, 1'b1});
    endtask

    // FRAME SEQUENCING

    task wait_estimation(int count, int limit);
      logic [31:0] data;
      longint start;
      start = cycle;
      forever begin
        read_register(R_FRAME_COUNT, data);
        if (data[15:0] >= count)
          break;
        if (cycle - start > limit) begin
          fail($sformatf("estimation frame %0d not complete after %0d cycles", count - 1, limit));
          finish_run();
        end
        wait_core(200);
      end
      est_done = data[15:0];
    endtask

    task wait_renders(int count, int limit);
      longint start;
      start = cycle;
      while (sink_frames_done < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("render frame %0d not complete after %0d cycles", count - 1, limit));
          finish_run();
        end
        wait_core(100);
      end
    endtask

    task wait_started(int s, int k, int limit);
      longint start;
      start = cycle;
      while (src_started_at[s][k] == 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("frame %0d not started on stream %0d after %0d cycles", k, s, limit));
          finish_run();
        end
        wait_core(16);
      end
    endtask

    // Field entry by block through the debug window.
    task read_entry(int pair, int bx, int by, output logic [31:0] entry);
      write_register(R_DEBUG_ADDR, {15'b0, 1'(pair), 1'b0, 7'(by), 1'b0, 7'(bx)});
      wait_core(SNAPSHOT_WAIT);
      read_register(R_DEBUG_DATA, entry);
    endtask

    task check_entry(int k, int bx, int by);
      logic [31:0] entry;
      logic [31:0] expected;
      expected = field_expected[k * MAX_BLOCKS + by * blocks_x(k) + bx];
      read_entry(est_pair[k], bx, by, entry);
      if (entry === expected)
        pass($sformatf("field %0d block (%0d, %0d) pair %0d reads %h", k, bx, by, est_pair[k], expected));
      else
        fail($sformatf("field %0d block (%0d, %0d) pair %0d reads %h, model %h", k, bx, by, est_pair[k], entry, expected));
    endtask

    // Row ends of the first and last block rows, and one block in the middle.
    task check_fields(int k);
      int nbx;
      int nby;
      nbx = blocks_x(k);
      nby = blocks_y(k);
      check_entry(k, 0, 0);
      check_entry(k, nbx - 1, 0);
      check_entry(k, nbx / 2, nby / 2);
      if (nby > 1) begin
        check_entry(k, 1, nby - 1);
        check_entry(k, nbx - 2, nby - 1);
      end
    endtask

    // The last coarse row cannot start before a frame's last beat, and the
    // specification puts a coarse row of both directions at full width at
    // about 31,000 cycles, so the rest of a full-width frame must fit in that
    // time. The time seen here also holds the snapshot's age and the polling
    // interval.
    task check_tail(int k);
      longint last;
      longint tail;
      last = src_done_at[EST_L][k];
      if (src_done_at[EST_R][k] > last)
        last = src_done_at[EST_R][k];
      tail = cycle - last;
      expect_true(src_done_at[EST_L][k] > 0 && src_done_at[EST_R][k] > 0 && tail <= tail_limit,
                  $sformatf("estimation frame %0d complete %0d cycles after its last beat, limit %0d", k, tail, tail_limit));
    endtask

    // After a frame completes, the latest pair is the one that it wrote.
    task record_pair(int k);
      logic [31:0] state;
      read_register(R_FIELD_STATE, state);
      est_pair[k] = state[4];
      if (state[est_pair[k]] !== 1'b1)
        fail($sformatf("FIELD_STATE %h after estimation frame %0d, latest pair not valid", state, k));
    endtask

    // Estimation frames go out back to back, each render frame as soon as the
    // field that it uses is complete. A frame size change is written once the
    // frame before it has started.

    task run_case(int est_frames, int ren_frames, int first_done = 0);
      for (int k = 0; k < est_frames; k++)
        queue_pair(EST_L, k);
      for (int k = 0; k < est_frames; k++) begin
        if (k + 1 < est_frames && size_word(k + 1) != size_word(k)) begin
          wait_started(EST_L, k, 2000000);
          wait_started(EST_R, k, 2000000);
          write_register(R_FRAME_SIZE, size_word(k + 1));
        end
        wait_estimation(first_done + k + 1, 3000000);
        if (tail_limit > 0)
          check_tail(k);
        record_pair(k);
        if (k < ren_frames)
          queue_pair(REN_L, k);
        if (fields_checked)
          check_fields(k);
      end
      wait_renders(ren_frames, 3000000);
    endtask

    task check_renders(int frames);
      expect_true(sink_frames_done == frames && sink_bad_total == 0,
                  $sformatf("%0d render frames of %s equal the model", frames, case_name));
    endtask


    task check_status(string when);
      logic [31:0] data;
      wait_core(SNAPSHOT_WAIT);
      read_register(R_STATUS, data);
      if (data === status_expected)
        pass($sformatf("STATUS %h %s", data, when));
      else
        fail($sformatf("STATUS %h %s, expected %h", data, when, status_expected));
    endtask

    task clear_status();
      write_register(R_STATUS, 32'hFFFFFFFF);
      status_expected = 0;
      check_status("after clearing");
    endtask

    // END OF RUN

    // RUNS
    task run_workload();
      watchdog_cycles = 1500000;
      $display("line 0 of a render frame counts from the cycle in which both render streams completed source row 0");
      sink_measure = 1;
      tail_limit = 31000;
      load_case("workload_zero");
      configure_case();
      wait_core(1000);
      run_case(2, 1);
      check_renders(1);
      check_status("after the uniform 0 frames");

      core_reset_idle();
      core_reset_release();
      sink_frames_done = 0;
      sink_next = 0;
      clear_stamps();
      load_case("workload_uniform112");
      configure_case();
      wait_core(1000);
      run_case(2, 1);
      check_renders(1);
      check_status("after the uniform 112 frames");
      $display("FIGURE line_subpixels_per_cycle %.3f", rate_min);
    endtask

    // Render rows at the delivery limit, one row every 9,120 cycles.
    task run_step();
      watchdog_cycles = 1000000;
      sink_measure = 1;
      rate_limit = 1.6;
      src_period[REN_L] = 9120;
      src_period[REN_R] = 9120;
      load_case("step");
      configure_case();
      wait_core(1000);
      run_case(2, 1);
      check_renders(1);
      $display("smallest line rate %.3f subpixels a cycle at one render row every 9,120 cycles", rate_min);
      expect_true(rate_min >= 1.6, "every panel line at 1.6 subpixels a cycle or more");
      check_status("at the end");
    endtask

    task run_edges();
      watchdog_cycles = 600000;
      load_case("ramp_edges");
      configure_case();
      wait_core(1000);
      fields_checked = 0;
      run_case(2, 1);
      for (int k = 0; k < 2; k++)
        for (int by = 0; by < blocks_y(k); by++)
          for (int bx = 0; bx < 3; bx++) begin
            check_entry(k, bx, by);
            check_entry(k, blocks_x(k) - 1 - bx, by);
          end
      check_renders(1);
      check_status("at the end");
    endtask

    task run_coarse();
      watchdog_cycles = 1200000;
      tail_limit = 31000;
      load_case("coarse_rows");
      configure_case();
      wait_core(1000);
      run_case(2, 1);
      for (int bx = 0; bx < 16; bx++)
        check_entry(1, bx, 1);
      check_renders(1);
      check_status("at the end");
    endtask

    // A frame is on offer from the first cycle after a core reset.
    task run_core_reset_start();
      logic [31:0] data;
      watchdog_cycles = 900000;
      load_case("pad_rows");
      configure_case();
      wait_core(1000);
      queue_pair(EST_L, 0);
      queue_pair(EST_L, 1);
      wait_estimation(1, 200000);
      queue_pair(REN_L, 0);
      while (sink_line < 2)
        wait_core(100);

      core_reset_in_traffic(30, 1, 1);
      queue_pair(EST_L, 0);
      queue_pair(EST_L, 1);
      core_reset_release();
      sink_next = 0;
      sink_frames_done = 0;
      clear_stamps();
      @(posedge core_clk);
      #(core_period * 0.2);
      expect_true(src_valid[EST_L] && src_user[EST_L] && src_valid[EST_R] && src_user[EST_R],
                  "estimation frame on offer in the first cycle after core reset");
      wait_core(SNAPSHOT_WAIT);
      // The frame on offer starts as soon as the configuration is captured, so
      // estimation is busy (specification, Resets and Frame sequencing).
      check_register(R_FIELD_STATE, FIELD_STATE_RESET | 32'h100, "FIELD_STATE after core reset");
      check_register(R_FRAME_COUNT, 32'h0, "FRAME_COUNT after core reset");
      for (int k = 0; k < 2; k++) begin
        wait_estimation(k + 1, 300000);
        record_pair(k);
        if (k == 0)
          queue_pair(REN_L, 0);
        check_fields(k);
      end
      wait_renders(1, 600000);
      check_renders(1);
      wait_core(SNAPSHOT_WAIT);
      check_register(R_FIELD_STATE, 32'h00000013, "FIELD_STATE after two frames");
      check_status("at the end");
    endtask

    // A core reset in the middle of an estimation frame, whose remainder the
    // sources still send, followed by two frames compared with the model.
    task run_core_reset_mid();
      logic [31:0] data;
      watchdog_cycles = 900000;
      load_case("pad_rows");
      configure_case();
      wait_core(1000);
      sink_compare = 0;
      queue_frame(EST_L, 0, 5);
      queue_frame(EST_R, 0, 5);
      queue_frame(EST_L, 1, 6);
      queue_frame(EST_R, 1, 6);
      wait_estimation(1, 200000);
      queue_frame(REN_L, 0, 5);
      queue_frame(REN_R, 0, 5);
      wait_core(1000);
      while (src_y[EST_L] < frame_height[1] / 2)
        wait_core(100);

      core_reset_in_traffic(30, 0);
      core_reset_release();
      sink_compare = 1;
      sink_next = 0;
      sink_frames_done = 0;
      clear_stamps();
      wait_core(SNAPSHOT_WAIT);
      check_register(R_FIELD_STATE, FIELD_STATE_RESET, "FIELD_STATE after core reset in mid-frame");
      run_case(2, 1);
      check_renders(1);
      wait_core(SNAPSHOT_WAIT);
      check_register(R_FIELD_STATE, 32'h00000013, "FIELD_STATE after two frames");
      check_status("at the end");
    endtask

    // est_l has taken the tuser beat of frame n and est_r has not when the core
    // reset asserts. After release est_l offers the rest of frame n and then
    // frame n + 1, and est_r frame n from its start. est_r waits PAIR_WAIT x 16
    // cycles at tuser, discards frame n and sets the estimation pair timeout,
    // so that the first frame estimated is the pair n + 1 (case frame 0).
    task run_pair_restart();
      logic [31:0] data;
      longint start;
      watchdog_cycles = 100000;
      load_case("pair_restart");
      configure_case();
      write_register(R_PAIR_WAIT, 32'd8);                // 128 cycles, a quarter of a frame
      wait_core(SNAPSHOT_WAIT);
      src_hold[EST_R] = 1;
      queue_frame(EST_L, -1, 9);
      queue_frame(EST_R, -1, 9);
      queue_frame(EST_L, 0, frame_texture[0]);
      queue_frame(EST_R, 0, frame_texture[0]);
      while (src_beat[EST_L] < 2)
        wait_core(1);
      wait_core(4);
      expect_true(src_beat[EST_L] == 2 && src_beat[EST_R] == 0,
                  "est_l holds the tuser beat of frame n and est_r has sent nothing");
      @(negedge core_clk);
      #(core_period / 2.0 - RESET_LEAD);
      count_checked = 0;
      core_reset_level = 1'b0;
      -> core_reset_drive;
      $display("core reset asserted at cycle %0d with est_l at the tuser of frame n", cycle);
      wait_core(30);
      core_reset_release();
      clear_stamps();
      status_expected = 32'h00010000;
      start = cycle;
      do begin
        wait_core(200);
        read_register(R_FRAME_COUNT, data);
      end while (data[15:0] == 0 && cycle - start < 8000);
      if (data[15:0] == 0) begin
        fail($sformatf("no estimation frame within %0d cycles of the core reset release, est_l took frame n + 1 by cycle %0d and est_r by cycle %0d",
                       cycle - start, src_done_at[EST_L][0], src_done_at[EST_R][0]));
        check_status("with no frame estimated");
        finish_run();
      end
      est_done = data[15:0];
      record_pair(0);
      check_register(R_FRAME_COUNT, 32'h00000001, "FRAME_COUNT after the first frame since core reset");
      for (int bx = 0; bx < blocks_x(0); bx++)
        check_entry(0, bx, 0);
      check_status("after est_r discarded frame n");
      clear_status();

      // the next pair and a render frame of the restarted pair
      queue_pair(EST_L, 1);
      queue_pair(REN_L, 0);
      wait_estimation(2, 20000);
      record_pair(1);
      for (int bx = 0; bx < blocks_x(1); bx++)
        check_entry(1, bx, 0);
      wait_renders(1, 20000);
      check_renders(1);
      wait_core(SNAPSHOT_WAIT);
      check_register(R_FRAME_COUNT, 32'h00010002, "FRAME_COUNT at the end");
      check_status("at the end");
    endtask

    // Configuration reset in mid-traffic after an odd or even number of writes.
    // The register file returns to its defaults at once, the core keeps running
    // and takes the defaults at the next estimation frame start.
    task run_cfg_reset(bit odd);
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] stale;
      watchdog_cycles = 900000;
      load_case("resize");
      configure_case();
      write_register(R_DEBUG_ADDR, 32'h0001_0114);        // pair 1, block (20, 1)
      wait_core(1000);
      fields_checked = 0;
      queue_pair(EST_L, 0);
      queue_pair(EST_L, 1);
      queue_pair(EST_L, 2);
      wait_started(EST_L, 0, 100000);
      wait_started(EST_R, 0, 100000);
      write_register(R_FRAME_SIZE, size_word(1));
      wait_estimation(1, 200000);
      record_pair(0);
      queue_pair(REN_L, 0);
      while (sink_line < (odd ? 4 : 20))
        wait_core(100);
      if (register_writes % 2 != odd)
        write_register(R_PAIR_WAIT, PAIR_WAIT_RESET);
      $display("%0d register writes before the configuration reset", register_writes);

      // Reset with a read under way and stream beats moving, RESET_LEAD before
      // a cfg_clk edge. The odd run asserts it in the cycle in which reg_ack
      // is high, so that the read ends normally, and the even run while the
      // read waits for its reg_ack.
      register_abandoned = 0;
      data = 32'h0;
      fork
        read_register(R_ID, data);
      join_none
      while (!reg_req)
        @(posedge cfg_clk);
      do begin
        @(negedge cfg_clk);
      end while (odd && reg_ack !== 1'b1);
      #(cfg_period / 2.0 - RESET_LEAD);
      cfg_reset_level = 1'b0;
      -> cfg_reset_drive;
      $display("configuration reset asserted at %.3f ns, %.0f ps before a configuration clock edge, reg_ack %b, register read under way",
               $realtime, RESET_LEAD * 1000.0, reg_ack);
      repeat (6) @(posedge cfg_clk);
      if (odd)
        expect_true(!register_abandoned && data === ID_VALUE,
                    "register read acknowledged in the cycle in which the configuration reset asserts reads ID");
      else
        expect_true(register_abandoned, "register read cut by the configuration reset got no reg_ack");
      expect_true(src_valid[EST_L] || src_valid[REN_L], "streams busy during configuration reset");
      @(posedge cfg_clk);
      #(cfg_period * 0.5);
      cfg_reset_level = 1'b1;
      -> cfg_reset_drive;
      write_register(R_FRAME_SIZE, size_word(2));
      check_register(R_FRAME_SIZE, size_word(2), "FRAME_SIZE written in the first cycle after configuration reset");
      check_register(R_CTRL, CTRL_RESET, "CTRL after configuration reset");
      check_register(R_EST_PARAM, EST_PARAM_RESET, "EST_PARAM after configuration reset");
      check_register(R_PAIR_WAIT, PAIR_WAIT_RESET, "PAIR_WAIT after configuration reset");
      check_register(R_DEBUG_ADDR, 32'h0, "DEBUG_ADDR after configuration reset");
      check_register(R_STATUS, 32'h0, "STATUS after configuration reset");

      // core keeps running
      wait_estimation(2, 300000);
      record_pair(1);
      queue_pair(REN_L, 1);
      wait_estimation(3, 600000);
      record_pair(2);
      wait_core(SNAPSHOT_WAIT);
      read_register(R_DEBUG_DATA, data);
      expected = field_expected[2 * MAX_BLOCKS];
      stale = field_expected[1 * MAX_BLOCKS + 1 * blocks_x(1) + 20];
      if (expected == stale)
        $display("note: the stale debug entry equals the expected one, so this check is weak");
      expect_true(data === expected && est_pair[2] == 0,
                  $sformatf("DEBUG_DATA %h after the next frame start shows block (0, 0) of pair 0 (model %h)", data, expected));
      wait_renders(2, 600000);
      check_renders(2);
      check_fields(2);
      check_status("at the end");
    endtask

    task run_registers();
      logic [31:0] data;
      watchdog_cycles = 900000;

      // identity, defaults and unlisted addresses
      check_register(R_ID, ID_VALUE, "ID");
      check_register(8'h03, ID_VALUE, "ID at byte address 3");
      check_register(R_CTRL, CTRL_RESET, "CTRL default");
      check_register(R_FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE default");
      check_register(R_EST_PARAM, EST_PARAM_RESET, "EST_PARAM default");
      check_register(R_PAIR_WAIT, PAIR_WAIT_RESET, "PAIR_WAIT default");
      check_register(R_STATUS, 32'h0, "STATUS default");
      check_register(R_FRAME_COUNT, 32'h0, "FRAME_COUNT default");
      check_register(R_FIELD_STATE, FIELD_STATE_RESET, "FIELD_STATE default");
      check_register(R_DEBUG_ADDR, 32'h0, "DEBUG_ADDR default");
      write_register(R_ID, 32'h0);
      check_register(R_ID, ID_VALUE, "ID after a write");
      for (int a = 8'h14; a <= 8'hFC; a += 4)
        if (a != 8'h20 && a != 8'h24 && a != 8'h28 && a != 8'h30 && a != 8'h34) begin
          write_register(8'(a), 32'hFFFFFFFF);
          read_register(8'(a), data);
          if (data !== 32'h0)
            fail($sformatf("unlisted address %h reads %h", a, data));
        end
      pass("unlisted addresses read zero after a write");

      // field widths and clamping
      write_register(R_CTRL, 32'hFFFFFFFE);
      check_register(R_CTRL, 32'h00000070, "CTRL field bits");
      write_register(R_EST_PARAM, 32'hFFFFFFFF);
      check_register(R_EST_PARAM, 32'h000FFF3F, "EST_PARAM field bits");
      write_register(R_PAIR_WAIT, 32'hFFFFFFFF);
      check_register(R_PAIR_WAIT, 32'h0000FFFF, "PAIR_WAIT field bits");
      write_register(R_DEBUG_ADDR, 32'hFFFFFFFF);
      check_register(R_DEBUG_ADDR, 32'h00017F7F, "DEBUG_ADDR field bits");
      write_register(R_FRAME_SIZE, 32'hFFFFFFFF);
      check_register(R_FRAME_SIZE, 32'h04380780, "FRAME_SIZE clamped to 1920x1080");
      write_register(R_FRAME_SIZE, 32'h0);
      check_register(R_FRAME_SIZE, 32'h00100040, "FRAME_SIZE clamped to 64x16");
      write_register(R_FRAME_SIZE, 32'h0027_00FF);
      check_register(R_FRAME_SIZE, 32'h002000C0, "FRAME_SIZE low bits dropped");
      write_register(R_STATUS, 32'hFFFFFFFF);
      check_register(R_STATUS, 32'h0, "STATUS after writing ones");

      // each register kept while the others were written
      check_register(R_CTRL, 32'h00000070, "CTRL after the other writes");
      check_register(R_EST_PARAM, 32'h000FFF3F, "EST_PARAM after the other writes");
      check_register(R_PAIR_WAIT, 32'h0000FFFF, "PAIR_WAIT after the other writes");
      check_register(R_DEBUG_ADDR, 32'h00017F7F, "DEBUG_ADDR after the other writes");
      check_register(R_FRAME_SIZE, 32'h002000C0, "FRAME_SIZE after the other writes");
      write_register(R_PAIR_WAIT, 32'h20);               // 512 cycles
      write_register(R_DEBUG_ADDR, 32'h0);

      // two length errors a few cycles apart in estimation frame 0
      load_case("resize");
      extra_malformation[0] = {2'(EST_L), 2'(LONG_ROW), 4'd0, 12'd5, 12'd1};
      extra_malformation[1] = {2'(EST_R), 2'(SHORT_ROW), 4'd0, 12'd5, 12'(frame_width[0] / 2 - 1)};
      extra_count = 2;
      configure_case();
      wait_core(1000);
      queue_pair(EST_L, 0);
      wait_started(EST_L, 0, 100000);
      wait_started(EST_R, 0, 100000);
      write_register(R_FRAME_SIZE, size_word(1));
      wait_estimation(1, 200000);
      record_pair(0);
      status_expected = 32'h00000012;
      check_status("after a long row on est_l and a short row on est_r two cycles apart");
      clear_status();
      check_fields(0);

      // Pair timeouts: est_l and ren_l offer a stub first, est_r and ren_r come
      // 800 cycles later. The stub times out after 512 cycles, and the real
      // frames then meet well inside the next 512.
      queue_frame(EST_L, -1, 9, 1);
      queue_frame(EST_L, 1, frame_texture[1]);
      queue_frame(REN_L, -1, 9, 1);
      queue_frame(REN_L, 0, frame_texture[0]);
      wait_core(800);
      queue_frame(EST_R, 1, frame_texture[1]);
      queue_frame(REN_R, 0, frame_texture[0]);
      queue_pair(EST_L, 2);

      // frame count read back to back while frames complete
      wait_started(EST_L, 1, 100000);
      write_register(R_FRAME_SIZE, size_word(2));
      while (count_before[15:0] < 2)
        read_register(R_FRAME_COUNT, data);
      pass($sformatf("FRAME_COUNT read back to back up to %h", count_before));
      record_pair(1);
      queue_pair(REN_L, 1);
      status_expected = 32'h00030000;
      check_status("after the pair timeouts");
      clear_status();
      check_fields(1);
      wait_estimation(3, 600000);
      record_pair(2);
      check_fields(2);
      wait_renders(2, 600000);
      check_renders(2);
      wait_core(SNAPSHOT_WAIT);
      check_register(R_FRAME_COUNT, 32'h00020003, "FRAME_COUNT at the end");
      check_status("at the end");
    endtask

    task run_malformed();
      watchdog_cycles = 1500000;
      load_case("malformed");
      configure_case();
      wait_core(1000);
      run_case(case_est_frames, case_ren_frames);
      check_renders(case_ren_frames);
      status_expected = case_status;
      check_status("after the malformed frames");
      clear_status();
    endtask

    // Gaps on every input, a panel that is ready 70% of the time, and a panel
    // stall across the end of render frame 0 while estimation frame 2 waits for
    // the field pair that frame 0 still reads.
    task run_backpressure();
      longint stall_end;
      watchdog_cycles = 1500000;
      load_case("pad_rows");
      configure_case();
      wait_core(1000);
      for (int s = 0; s < 4; s++)
        src_gap[s] = 30;
      src_spare_bits = 1;
      sink_ready_percent = 70;
      queue_pair(EST_L, 0);
      queue_pair(EST_L, 1);
      wait_estimation(1, 300000);
      record_pair(0);
      queue_pair(REN_L, 0);
      check_fields(0);
      wait_estimation(2, 300000);
      record_pair(1);
      queue_frame(EST_L, 2, 2);
      queue_frame(EST_R, 2, 2);
      while (sink_line < frame_height[0] * 2 - 1)
        wait_core(50);
      wait_core(40);
      sink_hold = 1;
      wait_core(20000);
      // The tuser beat and one more may wait in the skid buffer (specification,
      // Input streams), so the frame is held if its third beat is not taken.
      expect_true(src_third_at[EST_L][2] == 0 && sink_frames_done == 0,
                  "estimation frame 2 held while the panel stalls at the end of render frame 0");
      sink_hold = 0;
      wait_renders(1, 300000);
      wait_started(EST_L, 2, 100000);
      while (src_third_at[EST_L][2] == 0 && cycle < sink_last_beat_at + 100000)
        wait_core(10);
      expect_true(src_third_at[EST_L][2] > sink_last_beat_at - 1,
                  "estimation frame 2 starts after the last beat of render frame 0");
      check_renders(1);
      check_fields(1);
      check_status("at the end");
    endtask

  endclass

  Runner runner;

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("run %s, core clock %.3f ns, configuration clock %.3f ns", test, core_period, cfg_period);
    runner = new;
    runner.power_on();
    case (test)
      "workload": runner.run_workload();
      "step": runner.run_step();
      "edges": runner.run_edges();
      "coarse": runner.run_coarse();
      "core_reset_start": runner.run_core_reset_start();
      "core_reset_mid": runner.run_core_reset_mid();
      "cfg_reset_odd": runner.run_cfg_reset(1);
      "cfg_reset_even": runner.run_cfg_reset(0);
      "pair_restart": runner.run_pair_restart();
      "registers": runner.run_registers();
      "malformed": runner.run_malformed();
      "backpressure": runner.run_backpressure();
      default: fail($sformatf("unknown run '%s'", test));
    endcase
    finish_run();
  end

endmodule
