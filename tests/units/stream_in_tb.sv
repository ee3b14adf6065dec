// Unit testbench of mvi_stream_in: a stream pair against a behavioural model.
`timescale 1ns / 1ps

module stream_in_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_valid = 1'b0;
  logic [15:0] pair_wait = 16'd64;

  always #0.5 clk = ~clk;

  // STREAMS
  logic        tvalid [2];
  logic        tready [2];
  logic [63:0] tdata [2];
  logic        tlast [2];
  logic        tuser [2];
  logic        at_start [2];
  logic        discarding [2];
  logic        timeout [2];
  logic        px_valid [2];
  logic        px_ready [2];
  logic [59:0] px_data [2];
  logic        px_frame_first [2];
  logic        px_row_last [2];
  logic [10:0] px_row [2];
  logic [3:0]  error_event [2];
  logic        frame_go = 1'b0;
  logic [4:0]  frame_w64 = 5'd1;
  logic [7:0]  frame_h8 = 8'd2;

  for (genvar s = 0; s < 2; s++) begin : g_dut
    mvi_stream_in u_dut (
      .clk              (clk),
      .rst              (rst),
      .tvalid           (tvalid[s]),
      .tready           (tready[s]),
      .tdata            (tdata[s]),
      .tlast            (tlast[s]),
      .tuser            (tuser[s]),
      .cfg_valid        (cfg_valid),
      .cfg_pair_wait    (pair_wait),
      .at_start         (at_start[s]),
      .partner_at_start (at_start[1 - s]),
      .discarding       (discarding[s]),
      .partner_discarding (discarding[1 - s]),
      .frame_go         (frame_go),
      .frame_w64        (frame_w64),
      .frame_h8         (frame_h8),
      .timeout          (timeout[s]),
      .px_valid         (px_valid[s]),
      .px_ready         (px_ready[s]),
      .px_data          (px_data[s]),
      .px_frame_first   (px_frame_first[s]),
      .px_row_last      (px_row_last[s]),
      .px_row           (px_row[s]),
      .error_event      (error_event[s])
    );
  end

  // BEATS AND EXPECTED OUTPUT
  typedef struct {
    logic [59:0] data;
    bit          last;
    bit          user;
  } beat_t;

  typedef struct {
    logic [59:0] data;
    bit          first;
    bit          row_last;
    bit          frame_last;
    int          row;
  } pixel_t;

  typedef enum {M_SYNC, M_WAIT, M_RUN, M_DROP_ROW, M_DROP_FRAME, M_DISCARD} mstate_t;

  beat_t  send_queue [2][$];
  beat_t  taken [2][$];
  bit     events [2][$];        // 1 frame_go, 0 timeout
  pixel_t expected [2][$];
  int     expected_errors [2][4];
  int     seen_errors [2][4];
  int     timeouts [2];
  int     gap_percent [2];
  int     stall_percent = 0;
  int     failures = 0;
  int     pixels_checked = 0;

  // model state
  mstate_t mstate [2];
  int      mcol [2];
  int      mrow [2];
  int      mwidth [2];
  int      mheight [2];
  bit      mfirst [2];
  bit      mdone [2];
  logic [29:0] mlast [2];

  function automatic void model_reset(int s);
    taken[s].delete();
    events[s].delete();
    expected[s].delete();
    mstate[s] = M_SYNC;
    for (int e = 0; e < 4; e++) begin
      expected_errors[s][e] = 0;
      seen_errors[s][e] = 0;
    end
  endfunction

  // Emits one beat and reports whether it completed the frame.
  function automatic bit model_emit(int s, logic [59:0] data);
    pixel_t p;
    p.data = data;
    p.first = mfirst[s];
    p.row_last = (mcol[s] == mwidth[s] - 1);
    p.frame_last = p.row_last && (mrow[s] == mheight[s] - 1);
    p.row = mrow[s];
    expected[s].push_back(p);
    mfirst[s] = 0;
    if (p.row_last) begin
      mcol[s] = 0;
      mrow[s]++;
    end else begin
      mcol[s]++;
    end
    return p.frame_last;
  endfunction

  function automatic void model_pad_row(int s);
    bit done;
    do begin
      done = (mcol[s] == mwidth[s] - 1);
      void'(model_emit(s, {mlast[s], mlast[s]}));
    end while (!done);
  endfunction

  function automatic void model_pad_frame(int s);
    bit done;
    do begin
      done = model_emit(s, {mlast[s], mlast[s]});
    end while (!done);
  endfunction

  function automatic void model_step(int s);
    beat_t b;
    bit progress;
    do begin
      progress = 0;
      case (mstate[s])
        M_WAIT: begin
          if (events[s].size() != 0) begin
            progress = 1;
            if (events[s].pop_front()) begin
              mstate[s] = M_RUN;
              mcol[s] = 0;
              mrow[s] = 0;
              mfirst[s] = 1;
              mwidth[s] = 32 * frame_w64;
              mheight[s] = 8 * frame_h8;
            end else begin
              void'(taken[s].pop_front());
              mstate[s] = M_DISCARD;
            end
          end
        end
        default: begin
          if (taken[s].size() != 0) begin
            progress = 1;
            b = taken[s][0];
            case (mstate[s])
              M_RUN: begin
                if (b.user && !mfirst[s]) begin
                  model_pad_frame(s);
                  expected_errors[s][2]++;
                  mstate[s] = M_WAIT;
                end else begin
                  void'(taken[s].pop_front());
                  if (mcol[s] == mwidth[s] - 1) begin
                    mdone[s] = model_emit(s, b.data);
                    if (!b.last) begin
                      mstate[s] = M_DROP_ROW;
                    end else if (mdone[s]) begin
                      mstate[s] = M_DROP_FRAME;
                    end
                  end else begin
                    void'(model_emit(s, b.data));
                    if (b.last) begin
                      mlast[s] = b.data[59:30];
                      expected_errors[s][0]++;
                      model_pad_row(s);
                      if (mrow[s] == mheight[s]) begin
                        mstate[s] = M_DROP_FRAME;
                      end
                    end
                  end
                  mlast[s] = b.data[59:30];
                end
              end
              M_DROP_ROW: begin
                if (b.user) begin
                  if (!mdone[s]) begin
                    model_pad_frame(s);
                    expected_errors[s][2]++;
                  end
                  mstate[s] = M_WAIT;
                end else begin
                  void'(taken[s].pop_front());
                  expected_errors[s][1]++;
                  if (b.last) begin
                    mstate[s] = mdone[s] ? M_DROP_FRAME : M_RUN;
                  end
                end
              end
              default: begin
                if (b.user) begin
                  mstate[s] = M_WAIT;
                end else begin
                  void'(taken[s].pop_front());
                  if (mstate[s] == M_DROP_FRAME) begin
                    expected_errors[s][3]++;
                  end
                end
              end
            endcase
          end
        end
      endcase
    end while (progress);
  endfunction

  // DRIVERS, MONITORS AND PAIR SEQUENCER
  for (genvar s = 0; s < 2; s++) begin : g_bench
    initial begin
      tvalid[s] = 1'b0;
      tdata[s] = '0;
      tlast[s] = 1'b0;
      tuser[s] = 1'b0;
      px_ready[s] = 1'b0;
    end

    always @(posedge clk) begin
      beat_t b;
      pixel_t p;

      // input side
      if (tvalid[s] && tready[s]) begin
        b = send_queue[s].pop_front();
        if (!rst) begin
          taken[s].push_back(b);
        end
      end
      if (!(tvalid[s] && !tready[s])) begin
        if (send_queue[s].size() != 0 && ($urandom % 100) >= gap_percent[s]) begin
          b = send_queue[s][0];
          tvalid[s] <= 1'b1;
          tdata[s] <= {2'b11, b.data[59:30], 2'b11, b.data[29:0]};
          tlast[s] <= b.last;
          tuser[s] <= b.user;
        end else begin
          tvalid[s] <= 1'b0;
          tdata[s] <= 'x;
          tlast[s] <= 1'bx;
          tuser[s] <= 1'bx;
        end
      end

      // events
      if (!rst && frame_go) begin
        events[s].push_back(1'b1);
      end
      if (!rst && timeout[s]) begin
        events[s].push_back(1'b0);
        timeouts[s]++;
      end
      if (!rst) begin
        for (int e = 0; e < 4; e++) begin
          if (error_event[s][e]) begin
            seen_errors[s][e]++;
          end
        end
      end

      // output side
      if (!rst && px_valid[s] && px_ready[s]) begin
        if (expected[s].size() == 0) begin
          $display("FAIL stream %0d: unexpected pixel beat at %t", s, $time);
          failures++;
        end else begin
          p = expected[s].pop_front();
          if (px_data[s] !== p.data || px_frame_first[s] !== p.first || px_row_last[s] !== p.row_last
              || px_row[s] !== 11'(p.row)) begin
            $display("FAIL stream %0d at %t: got %h f%0b r%0b row %0d, expected %h f%0b r%0b row %0d",
                     s, $time, px_data[s], px_frame_first[s], px_row_last[s], px_row[s],
                     p.data, p.first, p.row_last, p.row);
            failures++;
          end
          pixels_checked++;
        end
      end
      px_ready[s] <= ($urandom % 100) >= stall_percent;

      if (rst) begin
        model_reset(s);
      end else begin
        model_step(s);
      end
    end

    // tready closes at the edge at which reset is sampled, and stays closed
    // until the configuration is valid
    always @(posedge clk) begin
      if ($past(rst) && tready[s]) begin
        $display("FAIL stream %0d: tready high in the cycle after reset", s);
        failures++;
      end
      if (!cfg_valid && $past(!cfg_valid) && tready[s]) begin
        $display("FAIL stream %0d: tready high without configuration", s);
        failures++;
      end
      if (at_start[s] && $past(at_start[s]) && $past(at_start[s], 2) && tready[s]) begin
        $display("FAIL stream %0d: tready high while holding tuser", s);
        failures++;
      end
    end
  end

  bit hold_go = 1'b0;

  always @(posedge clk) begin
    frame_go <= !rst && at_start[0] && at_start[1] && !frame_go && !hold_go;
  end

  // SCENARIOS
  int frame_number = 0;

  function automatic logic [59:0] pixel_pair(int s, int f, int r, int c);
    logic [29:0] a;
    logic [29:0] b;
    a = 30'({s[1:0], f[7:0], r[9:0], c[9:0]});
    b = a ^ 30'h2AAA_AAAA;
    return {b, a};
  endfunction

  // Adds one frame to a stream. rows_sent and the row lengths shape the malformation.
  task automatic add_frame(int s, int rows_sent, int width_beats, int bad_row, int bad_length, bit bad_no_last,
                           int user_row = -1, int user_col = 0);
    beat_t b;
    int length;
    for (int r = 0; r < rows_sent; r++) begin
      length = (r == bad_row) ? bad_length : width_beats;
      for (int c = 0; c < length; c++) begin
        if (r == user_row && c == user_col) begin
          return;
        end
        b.data = pixel_pair(s, frame_number, r, c);
        b.user = (r == 0 && c == 0);
        b.last = (c == length - 1) && !(r == bad_row && bad_no_last);
        send_queue[s].push_back(b);
      end
    end
  endtask

  task automatic add_garbage(int s, int beats);
    beat_t b;
    for (int c = 0; c < beats; c++) begin
      b.data = pixel_pair(s, 255, 1023, c);
      b.user = 0;
      b.last = (c % 7 == 6);
      send_queue[s].push_back(b);
    end
  endtask

  task automatic add_both(int rows_sent, int width_beats, int bad_row = -1, int bad_length = 0,
                          bit bad_no_last = 0, int user_row = -1, int user_col = 0);
    for (int s = 0; s < 2; s++) begin
      add_frame(s, rows_sent, width_beats, bad_row, bad_length, bad_no_last, user_row, user_col);
    end
    frame_number++;
  endtask

  task automatic drain(string name);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (send_queue[0].size() == 0 && send_queue[1].size() == 0 && !px_valid[0] && !px_valid[1]) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (expected[s].size() != 0) begin
        $display("FAIL %s: stream %0d has %0d expected beats left", name, s, expected[s].size());
        failures++;
      end
      for (int e = 0; e < 4; e++) begin
        if (seen_errors[s][e] != expected_errors[s][e]) begin
          $display("FAIL %s: stream %0d error %0d seen %0d times, expected %0d", name, s, e,
                   seen_errors[s][e], expected_errors[s][e]);
          failures++;
        end
      end
    end
    $display("%s: done at %t, %0d pixel beats checked, errors left %0d %0d %0d %0d, right %0d %0d %0d %0d",
             name, $time, pixels_checked, seen_errors[0][0], seen_errors[0][1], seen_errors[0][2],
             seen_errors[0][3], seen_errors[1][0], seen_errors[1][1], seen_errors[1][2], seen_errors[1][3]);
  endtask

  task automatic core_reset(int cycles, int config_delay);
    @(posedge clk);
    rst <= 1'b1;
    cfg_valid <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    repeat (config_delay) @(posedge clk);
    cfg_valid <= 1'b1;
  endtask

  initial begin
    int width;
    gap_percent[0] = 10;
    gap_percent[1] = 30;
    timeouts[0] = 0;
    timeouts[1] = 0;
    frame_w64 = 5'd1;
    frame_h8 = 8'd2;
    width = 32;

    // beats before the first tuser are dropped, even with tready high
    add_garbage(0, 20);
    add_garbage(1, 5);
    core_reset(4, 10);

    // well-formed frames under back-pressure
    stall_percent = 30;
    add_both(16, width);
    add_both(16, width);
    add_both(1, width);          // closing tuser
    drain("well-formed");

    // short row, long row, row without tlast
    add_both(16, width, 3, 10);
    add_both(16, width, 5, 40);
    add_both(16, width, 15, 45);
    add_both(16, width, 7, 32, 1);
    add_both(16, width, 0, 1);
    add_both(1, width);
    drain("malformed rows");

    // short frames, long frames, tuser inside a row
    add_both(10, width);
    add_both(16, width, -1, 0, 0, 6, 17);
    add_both(20, width);
    add_both(16, width, 15, 40, 1);
    add_both(16, width);
    add_both(16, width, -1, 0, 0, 0, 1);
    add_both(1, width);
    drain("malformed frames");

    // another frame size, given with frame_go
    frame_w64 = 5'd2;
    frame_h8 = 8'd3;
    add_both(24, 64);
    add_both(25, 64, 2, 60);
    add_both(1, 64);
    drain("128x24");

    // both streams held at tuser past the partner wait, with no time-out
    pair_wait = 16'd1024;
    hold_go = 1'b1;
    add_both(24, 64);
    repeat (5000) @(posedge clk);
    if (!at_start[0] || !at_start[1] || tready[0] || tready[1]) begin
      $display("FAIL hold at tuser: the streams are not held at tuser");
      failures++;
    end
    hold_go = 1'b0;
    add_both(1, 64);
    drain("hold at tuser");

    // partner timeout: the right stream waits for 64 x 16 cycles and drops its frame
    pair_wait = 16'd64;
    stall_percent = 0;
    timeouts[0] = 0;
    timeouts[1] = 0;
    add_frame(1, 24, 64, -1, 0, 0);
    frame_number++;
    repeat (3000) @(posedge clk);
    add_both(24, 64);
    add_both(1, 64);
    drain("partner timeout");
    if (timeouts[0] != 0 || timeouts[1] != 1) begin
      $display("FAIL partner timeout: left %0d and right %0d time-outs, expected 0 and 1", timeouts[0], timeouts[1]);
      failures++;
    end

    // core reset in mid-frame, with a beat offered in the reset cycle
    pair_wait = 16'd256;
    stall_percent = 10;
    add_both(24, 64);
    add_both(24, 64);
    repeat (300) @(posedge clk);
    core_reset(3, 20);
    add_both(24, 64);
    add_both(1, 64);
    drain("core reset");

    // reset while holding tuser, then a frame starting in the first cycle
    hold_go = 1'b1;
    add_both(24, 64);
    repeat (200) @(posedge clk);
    core_reset(2, 1);
    hold_go = 1'b0;
    add_both(24, 64);
    add_both(1, 64);
    drain("reset at tuser");

    if (failures == 0) begin
      $display("PASS stream_in_tb, %0d pixel beats checked", pixels_checked);
    end else begin
      $error("stream_in_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("stream_in_tb: time-out");
    $finish;
  end

endmodule
