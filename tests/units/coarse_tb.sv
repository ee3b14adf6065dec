// Unit bench of the coarse unit against a model of the eighth-level search and the row sequencing.
module coarse_tb;

  localparam int MAXWE = 240;
  localparam int MAXHE = 36;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DUT SIGNALS
  logic         frame_go;
  logic [4:0]   frame_w64;
  logic [7:0]   frame_h8;
  logic [1:0]   ep_valid;
  logic [1:0]   ep_ready;
  logic [1:0][7:0] ep_data;
  logic [8:0]   q_rows_written_l;
  logic [8:0]   q_rows_written_r;
  logic [8:0]   q_row_limit;
  logic         qrow_start;
  logic [6:0]   qrow_by;
  logic         qrow_done_lr;
  logic         qrow_done_rl;
  logic [6:0]   cons_rows_done;
  logic [1:0]   co_req;
  logic [1:0][6:0]  co_addr;
  logic [1:0][63:0] co_wdata;
  logic [1:0]   co_gnt;

  mvi_coarse u_dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .frame_go (frame_go), .frame_w64 (frame_w64), .frame_h8 (frame_h8),
    .ep_l_valid (ep_valid[0]), .ep_l_ready (ep_ready[0]), .ep_l_data (ep_data[0]),
    .ep_r_valid (ep_valid[1]), .ep_r_ready (ep_ready[1]), .ep_r_data (ep_data[1]),
    .q_rows_written_l (q_rows_written_l), .q_rows_written_r (q_rows_written_r),
    .q_row_limit (q_row_limit),
    .qrow_start (qrow_start), .qrow_by (qrow_by),
    .qrow_done_lr (qrow_done_lr), .qrow_done_rl (qrow_done_rl),
    .cons_rows_done (cons_rows_done),
    .co_lr_req (co_req[0]), .co_lr_addr (co_addr[0]),
    .co_lr_wdata (co_wdata[0]), .co_lr_gnt (co_gnt[0]),
    .co_rl_req (co_req[1]), .co_rl_addr (co_addr[1]),
    .co_rl_wdata (co_wdata[1]), .co_rl_gnt (co_gnt[1])
  );

  // MODEL OF THE COARSE SEARCH
  int epix [2][MAXHE][MAXWE];
  int win [2][MAXHE/4][MAXWE/4];
  int We, He, NEx, NEy, NBy;
  int errors = 0;
  int winner_checks = 0;
  int row_checks = 0;

  function automatic int sad(int dir, int ex, int ey, int d);
    int s = 0;
    for (int dy = 0; dy < 4; dy++)
      for (int dx = 0; dx < 4; dx++) begin
        int r = epix[dir][4*ey+dy][4*ex+dx];
        int c = dir == 0 ? epix[1][4*ey+dy][4*ex-d+dx] : epix[0][4*ey+dy][4*ex+d+dx];
        s += r > c ? r - c : c - r;
      end
    return s;
  endfunction

  // A periodic picture makes candidates four apart tie, which checks that
  // the earliest candidate wins.
  task automatic make_frame(int w64, int h8, bit periodic);
    We = 8 * w64; He = h8; NEx = 2 * w64; NEy = (He + 3) / 4; NBy = (h8 + 1) / 2;
    for (int y = 0; y < He; y++)
      for (int x = 0; x < We; x++)
        epix[0][y][x] = periodic ? (x % 4) * 50 + (y % 4) * 7 : $urandom % 256;
    for (int y = 0; y < He; y++)
      for (int x = 0; x < We; x++) begin
        int d = (x / 4 + 2 * (y / 4)) % 40;
        int xs = x + d < We ? x + d : We - 1;
        epix[1][y][x] = epix[0][y][xs];
        if (!periodic && ($urandom % 16) == 0) epix[1][y][x] = $urandom % 256;
      end
    for (int v = 0; v < 2; v++)
      for (int y = He; y < 4 * NEy; y++)
        for (int x = 0; x < We; x++)
          epix[v][y][x] = epix[v][He-1][x];
    for (int ey = 0; ey < NEy; ey++)
      for (int dir = 0; dir < 2; dir++)
        for (int ex = 0; ex < NEx; ex++) begin
          int mx = dir == 0 ? (4 * ex < 31 ? 4 * ex : 31) : (We - 4 - 4 * ex < 31 ? We - 4 - 4 * ex : 31);
          int best = 4095;
          int bv = 0;
          for (int v = 0; v <= mx; v++) begin
            int c = sad(dir, ex, ey, v);
            if (c < best) begin
              best = c;
              bv = v;
            end
          end
          win[dir][ey][ex] = bv;
        end
  endtask

  // COST BANKS OF BOTH DIRECTIONS
  // Grants are random to stand in for the estimators' own accesses.
  logic [63:0] cost_mem [2][128];
  logic [1:0]  allow;

  assign co_gnt = co_req & allow;

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      allow[d] <= ($urandom % 4) != 0;
      if (co_gnt[d]) cost_mem[d][co_addr[d]] <= co_wdata[d];
      if (co_gnt[d] && (co_addr[d] < 7'd120)) begin
        errors++;
        $display("coarse port outside the coarse words");
      end
    end
  end

  // ESTIMATOR AND CHECKER STAND-INS
  int  lr_timer = 0;
  int  rl_timer = 0;
  int  cons_timer = 0;
  int  rows_done = 0;
  int  expect_by = 0;
  bit  running = 0;
  int  q_fill_l = 0;
  int  q_fill_r = 0;

  always @(posedge clk) begin
    qrow_done_lr <= 1'b0;
    qrow_done_rl <= 1'b0;
    if (qrow_start) begin
      automatic int by = int'(qrow_by);
      row_checks++;
      if (running || by != expect_by) begin
        errors++;
        $display("block row %0d started out of order (expected %0d)", by, expect_by);
      end
      if (int'(q_rows_written_l) < 4 * by + 4 || int'(q_rows_written_r) < 4 * by + 4) begin
        errors++;
        $display("block row %0d started before its quarter rows", by);
      end
      if (by >= 2 && int'(cons_rows_done) + 1 < by) begin
        errors++;
        $display("block row %0d started before the check of row %0d", by, by - 2);
      end
      for (int d = 0; d < 2; d++)
        for (int ex = 0; ex < NEx; ex++) begin
          automatic int got = int'(cost_mem[d][120 + ex / 8][8 * (ex % 8) +: 8]);
          winner_checks++;
          if (got != win[d][by/2][ex]) begin
            errors++;
            if (errors < 20) $display("coarse winner dir %0d block (%0d,%0d): %0d expected %0d",
                                      d, ex, by / 2, got, win[d][by/2][ex]);
          end
        end
      expect_by <= by + 1;
      running <= 1;
      lr_timer <= 2 + $urandom % 300;
      rl_timer <= 2 + $urandom % 300;
    end
    if (lr_timer > 0) begin
      lr_timer <= lr_timer - 1;
      qrow_done_lr <= lr_timer == 1;
    end
    if (rl_timer > 0) begin
      rl_timer <= rl_timer - 1;
      qrow_done_rl <= rl_timer == 1;
    end
    if (running && lr_timer == 0 && rl_timer == 0 && !qrow_done_lr && !qrow_done_rl) begin
      running <= 0;
      rows_done <= rows_done + 1;
      cons_timer <= 1 + $urandom % 400;
    end
    if (cons_timer > 0) begin
      cons_timer <= cons_timer - 1;
      if (cons_timer == 1) cons_rows_done <= cons_rows_done + 1;
    end
    if (q_fill_l < int'(q_row_limit) && q_fill_l < 4 * NBy && ($urandom % 8) == 0) q_fill_l <= q_fill_l + 1;
    if (q_fill_r < int'(q_row_limit) && q_fill_r < 4 * NBy && ($urandom % 8) == 0) q_fill_r <= q_fill_r + 1;
    q_rows_written_l <= 9'(q_fill_l);
    q_rows_written_r <= 9'(q_fill_r);
  end

  // EIGHTH PIXEL STREAMS
  logic [1:0] took;
  int         e_rows_taken [2];

  always @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      took[v] <= ep_valid[v] && ep_ready[v];
      if (ep_valid[v] && ep_ready[v] && int'(u_dut.erow[v]) >= int'(u_dut.e_row_limit)) begin
        errors++;
        $display("eighth row taken past the ring limit");
      end
    end
  end

  int valid_pct = 60;

  task automatic send_view(int v);
    for (int y = 0; y < He; y++)
      for (int x = 0; x < We; x++) begin
        @(negedge clk);
        while (($urandom % 100) >= valid_pct) @(negedge clk);
        ep_valid[v] = 1'b1;
        ep_data[v] = 8'(epix[v][y][x]);
        do @(negedge clk); while (!took[v]);
        ep_valid[v] = 1'b0;
      end
  endtask

  // FRAMES
  int sizes [6][2] = '{'{1, 2}, '{4, 5}, '{30, 9}, '{5, 8}, '{2, 3}, '{3, 13}};

  initial begin
    frame_go = 1'b0;
    frame_w64 = '0;
    frame_h8 = '0;
    ep_valid = '0;
    ep_data = '0;
    cons_rows_done = '0;
    for (int d = 0; d < 2; d++)
      for (int a = 0; a < 128; a++)
        cost_mem[d][a] = {$urandom, $urandom};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    for (int f = 0; f < 6; f++) begin
      make_frame(sizes[f][0], sizes[f][1], f == 4);
      valid_pct = 30 + 14 * f;
      @(negedge clk);
      expect_by = 0;
      q_fill_l = 0;
      q_fill_r = 0;
      cons_rows_done = '0;
      frame_w64 = 5'(sizes[f][0]);
      frame_h8 = 8'(sizes[f][1]);
      frame_go = 1'b1;
      @(negedge clk);
      frame_go = 1'b0;
      frame_w64 = '0;
      frame_h8 = '0;
      fork
        send_view(0);
        send_view(1);
      join
      while (expect_by < NBy || running) @(negedge clk);
      repeat (500) @(negedge clk);
      if (u_dut.sstate != u_dut.S_IDLE) begin
        errors++;
        $display("sequencer not idle after frame %0d", f);
      end
    end
    $display("coarse_tb: %0d block rows and %0d coarse winners checked, %0d errors",
             row_checks, winner_checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #4000000;
    $display("coarse_tb: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
