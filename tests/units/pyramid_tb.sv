// Unit bench of the pyramid builder and the quarter banks against the pyramid formulas.
module pyramid_tb;

  localparam int MAXW = 1920;
  localparam int MAXH = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DUT SIGNALS
  logic         px_valid;
  logic         px_ready;
  logic [59:0]  px_data;
  logic         px_frame_first;
  logic         px_row_last;
  logic [10:0]  px_row;
  logic [7:0]   frame_h8;
  logic [3:0]   qw_valid;
  logic [3:0]   qw_urgent;
  logic [5:0]   qw_addr;
  logic [255:0] qw_data;
  logic [3:0]   qw_ready;
  logic         ps_req;
  logic         ps_urgent;
  logic [1:0]   ps_bank;
  logic [5:0]   ps_addr;
  logic         ps_gnt;
  logic [230:0] ps_rdata;
  logic         ps_rvalid;
  logic [8:0]   q_rows_written;
  logic [8:0]   q_row_limit;
  logic         ep_valid;
  logic         ep_ready;
  logic [7:0]   ep_data;
  logic         c_req;
  logic         c_winner;
  logic [5:0]   c_addr;
  logic [4:0]   c_offset;
  logic         c_gnt;
  logic [127:0] c_pix;
  logic         c_pix_valid;
  logic         r_req;
  logic [5:0]   r_addr;
  logic [4:0]   r_offset;
  logic         r_gnt;
  logic [127:0] r_pix;
  logic         r_pix_valid;

  mvi_pyramid u_pyramid (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .px_valid (px_valid), .px_ready (px_ready), .px_data (px_data),
    .px_frame_first (px_frame_first), .px_row_last (px_row_last), .px_row (px_row),
    .frame_h8 (frame_h8),
    .qw_valid (qw_valid), .qw_urgent (qw_urgent), .qw_addr (qw_addr), .qw_data (qw_data),
    .qw_ready (qw_ready),
    .ps_req (ps_req), .ps_urgent (ps_urgent), .ps_bank (ps_bank), .ps_addr (ps_addr),
    .ps_gnt (ps_gnt), .ps_rdata (ps_rdata), .ps_rvalid (ps_rvalid),
    .q_rows_written (q_rows_written), .q_row_limit (q_row_limit),
    .ep_valid (ep_valid), .ep_ready (ep_ready), .ep_data (ep_data)
  );

  mvi_quarter_banks u_banks (
    .clk (clk), .rst (rst),
    .c_req (c_req), .c_winner (c_winner), .c_addr (c_addr), .c_offset (c_offset),
    .c_gnt (c_gnt), .c_pix (c_pix), .c_pix_valid (c_pix_valid),
    .r_req (r_req), .r_addr (r_addr), .r_offset (r_offset),
    .r_gnt (r_gnt), .r_pix (r_pix), .r_pix_valid (r_pix_valid),
    .qw_valid (qw_valid), .qw_urgent (qw_urgent), .qw_addr (qw_addr), .qw_data (qw_data),
    .qw_ready (qw_ready),
    .ps_req (ps_req), .ps_urgent (ps_urgent), .ps_bank (ps_bank), .ps_addr (ps_addr),
    .ps_gnt (ps_gnt), .ps_rdata (ps_rdata), .ps_rvalid (ps_rvalid)
  );

  // REFERENCE PICTURE AND PYRAMID
  int unsigned pix [MAXH][MAXW];
  int          luma [MAXH][MAXW];
  int          qpx [MAXH/4][MAXW/4];
  int          epx [MAXH/8][MAXW/8];
  int          W, H, Wq, Hq, We, He, NBy, NWq;
  int          errors = 0;
  int          checks = 0;
  int          word_checks = 0;
  int          pixel_checks = 0;
  int          window_checks = 0;

  task automatic make_frame(int w, int h);
    W = w; H = h; Wq = W / 4; Hq = H / 4; We = W / 8; He = H / 8;
    NBy = (Hq + 3) / 4;
    NWq = (Wq - 4) / 28 + 1;
    for (int y = 0; y < H; y++) begin
      for (int x = 0; x < W; x++) begin
        pix[y][x] = $urandom & 32'h3FFF_FFFF;
        if (($urandom % 8) == 0) pix[y][x] = 32'h3FFF_FFFF;
        if (($urandom % 8) == 0) pix[y][x] = 0;
        luma[y][x] = (77 * int'((pix[y][x] >> 20) & 1023) + 150 * int'((pix[y][x] >> 10) & 1023)
                      + 29 * int'(pix[y][x] & 1023)) >> 10;
      end
    end
    for (int i = 0; i < Hq; i++) begin
      for (int j = 0; j < Wq; j++) begin
        int s = 0;
        for (int dy = 0; dy < 4; dy++)
          for (int dx = 0; dx < 4; dx++)
            s += luma[4*i+dy][4*j+dx];
        qpx[i][j] = s >> 4;
      end
    end
    for (int i = 0; i < He; i++)
      for (int j = 0; j < We; j++)
        epx[i][j] = (qpx[2*i][2*j] + qpx[2*i][2*j+1] + qpx[2*i+1][2*j] + qpx[2*i+1][2*j+1]) >> 2;
  endtask

  function automatic int qpix_at(int r, int c);
    int rr = r < Hq ? r : Hq - 1;
    int cc = c < Wq ? c : Wq - 1;
    return qpx[rr][cc];
  endfunction

  function automatic logic [255:0] qword(int r, int w);
    logic [255:0] v;
    for (int k = 0; k < 32; k++) v[8*k +: 8] = 8'(qpix_at(r, 28*w + k));
    return v;
  endfunction

  function automatic logic [255:0] bank_word(int b, int a);
    case (b)
      0: return u_banks.gen_bank[0].u_sram.u_macro.mem[a];
      1: return u_banks.gen_bank[1].u_sram.u_macro.mem[a];
      2: return u_banks.gen_bank[2].u_sram.u_macro.mem[a];
      default: return u_banks.gen_bank[3].u_sram.u_macro.mem[a];
    endcase
  endfunction

  // STIMULUS
  int  valid_pct = 80;
  int  ready_pct = 70;
  int  read_pct  = 60;
  int  by_done;
  int  frame_index;
  bit  frame_live = 0;
  bit  releasing = 0;

  assign q_row_limit = 9'(4 * (by_done + 3));

  // Inputs change at the falling edge, and transfers are taken from the
  // rising edge by the monitor, so the bench never races the design.
  logic px_took;

  always @(posedge clk) px_took <= px_valid && px_ready;

  task automatic send_frame();
    for (int y = 0; y < H; y++) begin
      for (int b = 0; b < W / 2; b++) begin
        @(negedge clk);
        while (($urandom % 100) >= valid_pct) @(negedge clk);
        px_valid       = 1'b1;
        px_data        = {pix[y][2*b+1][29:0], pix[y][2*b][29:0]};
        px_row         = 11'(y);
        px_row_last    = b == W / 2 - 1;
        px_frame_first = y == 0 && b == 0;
        do @(negedge clk); while (!px_took);
        frame_live = 1;
        px_valid = 1'b0;
      end
    end
  endtask

  // Quarter block rows are checked word by word in the banks once written,
  // then released to the pyramid through q_row_limit after a random delay.
  task automatic check_rows();
    while (!frame_live) @(negedge clk);
    for (int by = 0; by < NBy; by++) begin
      while (int'(q_rows_written) < 4 * by + 4) @(posedge clk);
      for (int dy = 0; dy < 4; dy++) begin
        for (int w = 0; w < NWq; w++) begin
          logic [255:0] got = bank_word(dy, (by % 3) * 18 + w);
          logic [255:0] exp = qword(4 * by + dy, w);
          checks++;
          word_checks++;
          if (got !== exp) begin
            errors++;
            if (errors < 10) $display("quarter word mismatch frame %0d row %0d word %0d: %h %h",
                                      frame_index, 4 * by + dy, w, got, exp);
          end
        end
      end
      repeat ($urandom % 200) @(posedge clk);
      @(negedge clk);
      releasing = 1;
      repeat (4) @(negedge clk);
      by_done = by + 1;
      releasing = 0;
    end
  endtask

  int e_count;

  task automatic check_eighth();
    e_count = 0;
    while (e_count < He * We) begin
      @(posedge clk);
      if (ep_valid && ep_ready) begin
        int i = e_count / We;
        int j = e_count % We;
        checks++;
        pixel_checks++;
        if (int'(ep_data) != epx[i][j]) begin
          errors++;
          if (errors < 10) $display("eighth pixel mismatch frame %0d (%0d,%0d): %0d %0d",
                                    frame_index, i, j, ep_data, epx[i][j]);
        end
        e_count++;
      end
    end
  endtask

  always @(posedge clk) ep_ready <= ($urandom % 100) < ready_pct;

  // WINDOW READS
  // Reads go to the block row that is written and not yet released, so the
  // expected window is known. Other reads only load the arbiter.
  logic [127:0] expect_window [3];
  logic         expect_c [3];
  logic         expect_r [3];
  logic         readable;

  assign readable = frame_live && !releasing && int'(q_rows_written) >= 4 * by_done + 4 && by_done < NBy;

  logic c_known;
  logic r_known;

  always @(posedge clk) begin
    c_req    <= ($urandom % 100) < read_pct;
    c_winner <= ($urandom % 4) == 0;
    r_req    <= ($urandom % 100) < read_pct / 2;
    c_offset <= 5'($urandom % 28);
    r_offset <= 5'($urandom % 28);
    c_addr   <= 6'($urandom % 54);
    r_addr   <= 6'($urandom % 54);
    c_known  <= readable;
    r_known  <= readable;
    if (readable) begin
      c_addr <= 6'((by_done % 3) * 18 + $urandom % NWq);
      r_addr <= 6'((by_done % 3) * 18 + $urandom % NWq);
    end
  end

  function automatic logic [127:0] window_of(int addr, int off);
    logic [127:0] v;
    int by = by_done;
    int w = addr - (by % 3) * 18;
    for (int dy = 0; dy < 4; dy++)
      for (int dx = 0; dx < 4; dx++)
        v[8*(4*dy+dx) +: 8] = 8'(qpix_at(4 * by + dy, 28 * w + off + dx));
    return v;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      expect_c[0] <= c_gnt && c_known && readable;
      expect_r[0] <= r_gnt && r_known && readable;
      expect_window[0] <= c_gnt ? window_of(c_addr, c_offset) : window_of(r_addr, r_offset);
      expect_c[1] <= expect_c[0];
      expect_r[1] <= expect_r[0];
      expect_window[1] <= expect_window[0];
      if (c_pix_valid && expect_c[1] || r_pix_valid && expect_r[1]) begin
        checks++;
        window_checks++;
        if ((c_pix_valid ? c_pix : r_pix) !== expect_window[1]) begin
          errors++;
          if (errors < 10) $display("window mismatch %h %h", c_pix, expect_window[1]);
        end
      end
      if ((expect_c[1] && !c_pix_valid) || (expect_r[1] && !r_pix_valid)) begin
        errors++;
        $display("window valid missing two cycles after the grant");
      end
      if (c_winner && c_req && !c_gnt) begin
        errors++;
        $display("winner read not granted");
      end
    end
  end

  // FRAMES
  int sizes [6][2] = '{'{128, 40}, '{576, 24}, '{192, 48}, '{1920, 16}, '{448, 56}, '{64, 16}};

  initial begin
    px_valid = 1'b0;
    px_data = '0;
    px_row = '0;
    px_row_last = 1'b0;
    px_frame_first = 1'b0;
    frame_h8 = 8'd0;
    by_done = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);
    for (int f = 0; f < 6; f++) begin
      frame_index = f;
      make_frame(sizes[f][0], sizes[f][1]);
      valid_pct = f == 3 ? 100 : 50 + 10 * f;
      read_pct = 20 * (f % 5);
      @(negedge clk);
      frame_h8 = 8'(H / 8);
      by_done = 0;
      fork
        send_frame();
        check_rows();
        check_eighth();
      join
      @(negedge clk);
      frame_live = 0;
      repeat (50) @(posedge clk);
    end
    $display("pyramid_tb: %0d quarter words, %0d eighth pixels, %0d windows checked, %0d errors",
             word_checks, pixel_checks, window_checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #4000000;
    $display("pyramid_tb: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
