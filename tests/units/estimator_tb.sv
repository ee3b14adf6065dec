// Unit testbench of both estimator directions against a model of the quarter search.
module estimator_tb;

  parameter int W64 = 30;
  parameter int NBY = 6;

  localparam int NBX = 4 * W64;
  localparam int WQ = 16 * W64;
  localparam int HQ = 4 * NBY;
  localparam int NEY = (NBY + 1) / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // BENCH CONTROLS
  int   steal_percent;
  int   background_percent;
  int   pattern;
  logic deny_winner;

  // PICTURES AND CANDIDATE SOURCES
  int q [2][HQ][WQ];
  int coarse [NEY][NBX / 2];
  int temporal [2][NBY][NBX];
  int model_win [2][NBY][NBX];
  int model_best [2][NBY][NBX];
  int model_next [2][NBY][NBX];

  // DUT PORTS
  logic         qrow_start;
  logic [6:0]   qrow_by;
  logic         qrow_done [2];
  logic         c_req [2];
  logic         c_winner [2];
  logic [5:0]   c_addr [2];
  logic [4:0]   c_offset [2];
  logic         c_gnt [2];
  logic [127:0] c_pix [2];
  logic         c_pix_valid [2];
  logic         r_req [2];
  logic [5:0]   r_addr [2];
  logic [4:0]   r_offset [2];
  logic         r_gnt [2];
  logic [127:0] r_pix [2];
  logic         r_pix_valid [2];
  logic         tp_req [2];
  logic         tp_bank [2];
  logic [10:0]  tp_addr [2];
  logic         tp_gnt [2];
  logic [15:0]  tp_rdata [2];
  logic         tp_rvalid [2];
  logic [4:0]   field_w64;
  logic [7:0]   field_h8;
  logic         co_req [2];
  logic [6:0]   co_addr [2];
  logic [63:0]  co_wdata [2];
  logic         co_gnt [2];
  logic         cc_req [2];
  logic [6:0]   cc_addr [2];
  logic         cc_gnt [2];
  logic [63:0]  cc_rdata [2];
  logic         cc_rvalid [2];

  mvi_estimator #(.DIRECTION(0)) u_lr (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .qrow_start (qrow_start), .qrow_by (qrow_by), .qrow_done (qrow_done[0]), .est_w64 (5'(W64)),
    .c_req (c_req[0]), .c_winner (c_winner[0]), .c_addr (c_addr[0]), .c_offset (c_offset[0]),
    .c_gnt (c_gnt[0]), .c_pix (c_pix[0]), .c_pix_valid (c_pix_valid[0]),
    .r_req (r_req[0]), .r_addr (r_addr[0]), .r_offset (r_offset[0]),
    .r_gnt (r_gnt[0]), .r_pix (r_pix[0]), .r_pix_valid (r_pix_valid[0]),
    .tp_req (tp_req[0]), .tp_bank (tp_bank[0]), .tp_addr (tp_addr[0]), .tp_gnt (tp_gnt[0]),
    .tp_rdata (tp_rdata[0]), .tp_rvalid (tp_rvalid[0]), .tp_w64 (field_w64), .tp_h8 (field_h8),
    .co_req (co_req[0]), .co_addr (co_addr[0]), .co_wdata (co_wdata[0]),
    .co_gnt (co_gnt[0]),
    .cc_req (cc_req[0]), .cc_addr (cc_addr[0]), .cc_gnt (cc_gnt[0]), .cc_rdata (cc_rdata[0]),
    .cc_rvalid (cc_rvalid[0])
  );

  mvi_estimator #(.DIRECTION(1)) u_rl (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .qrow_start (qrow_start), .qrow_by (qrow_by), .qrow_done (qrow_done[1]), .est_w64 (5'(W64)),
    .c_req (c_req[1]), .c_winner (c_winner[1]), .c_addr (c_addr[1]), .c_offset (c_offset[1]),
    .c_gnt (c_gnt[1]), .c_pix (c_pix[1]), .c_pix_valid (c_pix_valid[1]),
    .r_req (r_req[1]), .r_addr (r_addr[1]), .r_offset (r_offset[1]),
    .r_gnt (r_gnt[1]), .r_pix (r_pix[1]), .r_pix_valid (r_pix_valid[1]),
    .tp_req (tp_req[1]), .tp_bank (tp_bank[1]), .tp_addr (tp_addr[1]), .tp_gnt (tp_gnt[1]),
    .tp_rdata (tp_rdata[1]), .tp_rvalid (tp_rvalid[1]), .tp_w64 (field_w64), .tp_h8 (field_h8),
    .co_req (co_req[1]), .co_addr (co_addr[1]), .co_wdata (co_wdata[1]),
    .co_gnt (co_gnt[1]),
    .cc_req (cc_req[1]), .cc_addr (cc_addr[1]), .cc_gnt (cc_gnt[1]), .cc_rdata (cc_rdata[1]),
    .cc_rvalid (cc_rvalid[1])
  );

  // Left view: RL candidates on port C, LR reference on port R
  quarter_banks_standin u_view_l (
    .clk (clk), .rst (rst), .steal_percent (steal_percent), .deny_winner (deny_winner),
    .c_req (c_req[1]), .c_winner (c_winner[1]), .c_addr (c_addr[1]), .c_offset (c_offset[1]),
    .c_gnt (c_gnt[1]), .c_pix (c_pix[1]), .c_pix_valid (c_pix_valid[1]),
    .r_req (r_req[0]), .r_addr (r_addr[0]), .r_offset (r_offset[0]),
    .r_gnt (r_gnt[0]), .r_pix (r_pix[0]), .r_pix_valid (r_pix_valid[0])
  );

  // Right view: LR candidates on port C, RL reference on port R
  quarter_banks_standin u_view_r (
    .clk (clk), .rst (rst), .steal_percent (steal_percent), .deny_winner (deny_winner),
    .c_req (c_req[0]), .c_winner (c_winner[0]), .c_addr (c_addr[0]), .c_offset (c_offset[0]),
    .c_gnt (c_gnt[0]), .c_pix (c_pix[0]), .c_pix_valid (c_pix_valid[0]),
    .r_req (r_req[1]), .r_addr (r_addr[1]), .r_offset (r_offset[1]),
    .r_gnt (r_gnt[1]), .r_pix (r_pix[1]), .r_pix_valid (r_pix_valid[1])
  );

  // PREVIOUS FRAME FIELD
  // Both directions share one arbitrated port with a latency of three.
  logic [15:0] tp_pipe [2][3];
  logic        tp_pipe_valid [2][3];
  logic        tp_busy;

  function automatic logic [15:0] temporal_word(input int dir, input logic bank, input logic [10:0] addr);
    int by;
    int bx;
    by = 2 * (int'(addr) / 60) + int'(bank);
    bx = 2 * (int'(addr) % 60);
    return {8'(temporal[dir][by][bx + 1]), 8'(temporal[dir][by][bx])};
  endfunction

  always_ff @(posedge clk) begin
    tp_busy <= ($urandom_range(99) < steal_percent);
  end

  assign tp_gnt[0] = tp_req[0] & !tp_busy;
  assign tp_gnt[1] = tp_req[1] & !tp_busy & !tp_req[0];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      tp_pipe_valid[d][0] <= !rst && tp_gnt[d];
      tp_pipe[d][0] <= tp_gnt[d] ? temporal_word(d, tp_bank[d], tp_addr[d]) : 'x;
      for (int i = 1; i < 3; i++) begin
        tp_pipe_valid[d][i] <= !rst && tp_pipe_valid[d][i-1];
        tp_pipe[d][i] <= tp_pipe[d][i-1];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      tp_rvalid[d] = tp_pipe_valid[d][2];
      tp_rdata[d] = tp_pipe[d][2];
    end
  end

  // COST PORT DRIVERS
  logic        row_running;
  logic        main_co_req [2];
  logic [6:0]  main_co_addr [2];
  logic [63:0] main_co_wdata [2];
  logic        main_cc_req [2];
  logic [6:0]  main_cc_addr [2];
  logic        bg_co_req [2];
  logic        bg_cc_req [2];
  logic [6:0]  bg_addr [2];
  logic [2:0]  bg_coarse [2];
  logic [63:0] coarse_word [2][8];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      co_req[d] = row_running ? bg_co_req[d] : main_co_req[d];
      co_addr[d] = row_running ? 7'd120 + 7'(bg_coarse[d]) : main_co_addr[d];
      co_wdata[d] = row_running ? coarse_word[d][bg_coarse[d]] : main_co_wdata[d];
      cc_req[d] = row_running ? bg_cc_req[d] : main_cc_req[d];
      cc_addr[d] = row_running ? bg_addr[d] : main_cc_addr[d];
    end
  end

  // Background traffic loads the cost bank arbiter while rows run: consistency
  // reads, and coarse writes that store the current coarse words again.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst || !row_running) begin
        bg_co_req[d] <= 1'b0;
        bg_cc_req[d] <= 1'b0;
      end else begin
        if (bg_co_req[d] && co_gnt[d])
          bg_co_req[d] <= 1'b0;
        else if (!bg_co_req[d] && $urandom_range(99) < background_percent)
          bg_co_req[d] <= 1'b1;
        if (bg_cc_req[d] && cc_gnt[d])
          bg_cc_req[d] <= 1'b0;
        else if (!bg_cc_req[d] && $urandom_range(99) < background_percent)
          bg_cc_req[d] <= 1'b1;
        if (!bg_co_req[d])
          bg_coarse[d] <= 3'($urandom_range(7));
        if (!bg_cc_req[d])
          bg_addr[d] <= 7'($urandom_range(127));
      end
    end
  end

  // The bench drives at the falling edge and samples a quarter cycle later.
  task automatic co_write(input int dir, input int addr, input logic [63:0] data);
    @(negedge clk);
    main_co_req[dir] = 1'b1;
    main_co_addr[dir] = 7'(addr);
    main_co_wdata[dir] = data;
    forever begin
      #0.5;
      if (co_gnt[dir])
        break;
      @(negedge clk);
    end
    @(negedge clk);
    main_co_req[dir] = 1'b0;
  endtask

  task automatic cc_read(input int dir, input int addr, output logic [63:0] data);
    @(negedge clk);
    main_cc_req[dir] = 1'b1;
    main_cc_addr[dir] = 7'(addr);
    forever begin
      #0.5;
      if (cc_gnt[dir])
        break;
      @(negedge clk);
    end
    @(negedge clk);
    main_cc_req[dir] = 1'b0;
    while (!cc_rvalid[dir])
      @(negedge clk);
    data = cc_rdata[dir];
  endtask

  // MODEL
  function automatic int clamp(input int value, input int dmax);
    if (value < 0)
      return 0;
    if (value > dmax)
      return dmax;
    return value;
  endfunction

  function automatic int sad_of(input int dir, input int by, input int bx, input int d);
    int sum;
    int ref_view;
    int col;
    sum = 0;
    ref_view = dir;
    col = (dir == 0) ? 4 * bx - d : 4 * bx + d;
    for (int dy = 0; dy < 4; dy++) begin
      for (int dx = 0; dx < 4; dx++) begin
        int a;
        int b;
        a = q[1 - ref_view][4 * by + dy][col + dx];
        b = q[ref_view][4 * by + dy][4 * bx + dx];
        sum += (a > b) ? a - b : b - a;
      end
    end
    return sum;
  endfunction

  task automatic model_row(input int dir, input int by);
    for (int bx = 0; bx < NBX; bx++) begin
      int cand [10];
      int u;
      int t;
      int c;
      int l;
      int dmax;
      int best;
      int next;
      int win;
      c = 2 * coarse[by / 2][bx / 2];
      u = (by == 0) ? c : model_win[dir][by - 1][bx];
      t = (bx < 4 * field_w64 && by < (field_h8 + 1) / 2) ? temporal[dir][by][bx] : 0;
      l = (bx == 0) ? 0 : model_win[dir][by][bx - 1];
      cand = '{u, t, c, u + 1, u - 1, l, l + 1, l - 1, l + 2, l - 2};
      dmax = (dir == 0) ? ((4 * bx < 63) ? 4 * bx : 63) : ((WQ - 4 - 4 * bx < 63) ? WQ - 4 - 4 * bx : 63);
      best = 4095;
      next = 4095;
      win = 0;
      for (int k = 0; k < 10; k++) begin
        int d;
        int cost;
        d = clamp(cand[k], dmax);
        cost = sad_of(dir, by, bx, d);
        if (cost < best) begin
          next = best;
          best = cost;
          win = d;
        end else if (cost < next) begin
          next = cost;
        end
      end
      model_win[dir][by][bx] = win;
      model_best[dir][by][bx] = best;
      model_next[dir][by][bx] = next;
    end
  endtask

  // PICTURE SET-UP
  task automatic make_pictures();
    for (int y = 0; y < HQ; y++) begin
      for (int x = 0; x < WQ; x++) begin
        case (pattern)
          1: q[0][y][x] = $urandom_range(1);
          2: q[0][y][x] = 0;
          default: q[0][y][x] = $urandom_range(255);
        endcase
      end
    end
    for (int y = 0; y < HQ; y++) begin
      for (int x = 0; x < WQ; x++) begin
        int shift;
        int src;
        shift = ((x / 32 + y / 8) * 7) % 48;
        src = (x + shift < WQ) ? x + shift : WQ - 1;
        case (pattern)
          1: q[1][y][x] = $urandom_range(1);
          2: q[1][y][x] = 0;
          default: q[1][y][x] = clamp(q[0][y][src] + $urandom_range(6) - 3, 255);
        endcase
      end
    end
    for (int ey = 0; ey < NEY; ey++)
      for (int ex = 0; ex < NBX / 2; ex++)
        coarse[ey][ex] = $urandom_range(31);
    for (int d = 0; d < 2; d++)
      for (int by = 0; by < NBY; by++)
        for (int bx = 0; bx < NBX; bx++)
          temporal[d][by][bx] = ($urandom_range(3) == 0) ? $urandom_range(255) : $urandom_range(63);
  endtask

  task automatic load_row(input int by);
    int slot;
    slot = by % 3;
    for (int dy = 0; dy < 4; dy++) begin
      for (int w = 0; w < 18; w++) begin
        logic [255:0] word_l;
        logic [255:0] word_r;
        for (int k = 0; k < 32; k++) begin
          int x;
          x = 28 * w + k;
          if (x > WQ - 1)
            x = WQ - 1;
          word_l[8 * k +: 8] = 8'(q[0][4 * by + dy][x]);
          word_r[8 * k +: 8] = 8'(q[1][4 * by + dy][x]);
        end
        u_view_l.mem[dy][slot * 18 + w] = word_l;
        u_view_r.mem[dy][slot * 18 + w] = word_r;
      end
    end
  endtask

  // CHECKS
  int errors;
  int checked;

  task automatic check_row(input int by);
    for (int d = 0; d < 2; d++) begin
      for (int bx = 0; bx < NBX; bx++) begin
        logic [63:0] word;
        logic [31:0] entry;
        logic [31:0] other;
        cc_read(d, bx, word);
        entry = by[0] ? word[63:32] : word[31:0];
        other = by[0] ? word[31:0] : word[63:32];
        checked++;
        if (entry !== {8'(model_win[d][by][bx]), 12'(model_best[d][by][bx]), 12'(model_next[d][by][bx])}) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH dir %0d by %0d bx %0d: got win %0d best %0d next %0d, model %0d %0d %0d",
                     d, by, bx, entry[31:24], entry[23:12], entry[11:0],
                     model_win[d][by][bx], model_best[d][by][bx], model_next[d][by][bx]);
        end
        if (by > 0 && other !== {8'(model_win[d][by-1][bx]), 12'(model_best[d][by-1][bx]),
                                 12'(model_next[d][by-1][bx])}) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH dir %0d by %0d bx %0d: upper entry not kept", d, by, bx);
        end
      end
    end
  endtask

  task automatic write_coarse(input int ey);
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 8; j++) begin
        logic [63:0] word;
        word = '0;
        for (int k = 0; k < 8; k++)
          if (8 * j + k < NBX / 2)
            word[8 * k +: 8] = 8'(coarse[ey][8 * j + k]);
        coarse_word[d][j] = word;
        co_write(d, 120 + j, word);
      end
    end
  endtask

  // LOOP STATISTICS
  int loop_max;
  int loop_count [2];
  int since_last [2];
  logic loop_wait [2];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (rst) begin
        loop_wait[d] <= 1'b0;
      end else if (c_req[d] && c_gnt[d] && c_winner[d] && loop_wait[d]) begin
        loop_wait[d] <= 1'b0;
        loop_count[d] <= loop_count[d] + 1;
        if (since_last[d] > loop_max)
          loop_max <= since_last[d];
      end else if (d == 0 ? (u_lr.block_end && !u_lr.cur_last) : (u_rl.block_end && !u_rl.cur_last)) begin
        loop_wait[d] <= 1'b1;
        since_last[d] <= 1;
      end else begin
        since_last[d] <= since_last[d] + 1;
      end
    end
  end

  // SEQUENCE
  int row_cycles;
  int cycle;

  always_ff @(posedge clk) cycle <= cycle + 1;

  initial begin
    int seed;
    int frames;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("steal=%d", steal_percent))
      steal_percent = 10;
    if (!$value$plusargs("background=%d", background_percent))
      background_percent = 10;
    if (!$value$plusargs("frames=%d", frames))
      frames = 3;
    deny_winner = $test$plusargs("deny_winner");
    void'($urandom(seed));
    errors = 0;
    checked = 0;
    loop_max = 0;
    loop_count = '{0, 0};
    cycle = 0;
    qrow_start = 1'b0;
    qrow_by = '0;
    row_running = 1'b0;
    for (int d = 0; d < 2; d++) begin
      main_co_req[d] = 1'b0;
      main_co_addr[d] = '0;
      main_co_wdata[d] = '0;
      main_cc_req[d] = 1'b0;
      main_cc_addr[d] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int f = 0; f < frames; f++) begin
      pattern = f % 3;
      make_pictures();
      // Frame 0 has no valid field, later frames alternate a full and a smaller field
      case (f % 3)
        0: begin
          field_w64 = '0;
          field_h8 = '0;
        end
        1: begin
          field_w64 = 5'(W64);
          field_h8 = 8'(2 * NBY);
        end
        default: begin
          field_w64 = 5'(W64 / 2);
          field_h8 = 8'(NBY - 1);
        end
      endcase
      for (int by = 0; by < NBY; by++) begin
        int start;
        load_row(by);
        if (by % 2 == 0)
          write_coarse(by / 2);
        model_row(0, by);
        model_row(1, by);
        @(negedge clk);
        qrow_start = 1'b1;
        qrow_by = 7'(by);
        row_running = 1'b1;
        start = cycle;
        @(negedge clk);
        qrow_start = 1'b0;
        fork
          begin
            do @(negedge clk); while (!qrow_done[0]);
          end
          begin
            do @(negedge clk); while (!qrow_done[1]);
          end
        join
        row_cycles = cycle - start;
        row_running = 1'b0;
        repeat (4) @(negedge clk);
        check_row(by);
        $display("frame %0d pattern %0d row %0d: %0d cycles", f, pattern, by, row_cycles);
      end
    end

    $display("estimator loop: %0d blocks, longest %0d cycles from last candidate to first winner read",
             loop_count[0] + loop_count[1], loop_max);
    $display("%0d entries checked, %0d mismatches", checked, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("TIMEOUT");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
