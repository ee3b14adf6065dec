// Bench of both pyramids, their quarter banks and the coarse unit against the reference model's words and winners.
module front_tb;

  localparam int MAXPIX = 1920 * 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // VECTORS
  string       dir;
  logic [7:0]  header [2];
  logic [31:0] pixels_l [MAXPIX];
  logic [31:0] pixels_r [MAXPIX];
  logic [255:0] qwords_l [68 * 4 * 18];
  logic [255:0] qwords_r [68 * 4 * 18];
  logic [7:0]  coarse_lr [34 * 60];
  logic [7:0]  coarse_rl [34 * 60];
  int W, H, Wq, NBy, NWq, NEx, NEy;

  // UNITS
  logic [1:0]       px_valid;
  logic [1:0]       px_ready;
  logic [1:0][59:0] px_data;
  logic             px_frame_first;
  logic             px_row_last;
  logic [1:0][10:0] px_row;
  logic [1:0]       px_first;
  logic [1:0]       px_last;
  logic [7:0]       frame_h8;
  logic [1:0][8:0]  q_rows_written;
  logic [8:0]       q_row_limit;
  logic [1:0]       ep_valid;
  logic [1:0]       ep_ready;
  logic [1:0][7:0]  ep_data;
  logic             frame_go;
  logic [4:0]       frame_w64;
  logic             qrow_start;
  logic [6:0]       qrow_by;
  logic             qrow_done_lr;
  logic             qrow_done_rl;
  logic [6:0]       cons_rows_done;
  logic [1:0]       co_req;
  logic [1:0][6:0]  co_addr;
  logic [1:0][63:0] co_wdata;
  logic [1:0]       co_gnt;

  for (genvar v = 0; v < 2; v++) begin : gen_view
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
    logic         c_gnt;
    logic [127:0] c_pix;
    logic         c_pix_valid;
    logic         r_gnt;
    logic [127:0] r_pix;
    logic         r_pix_valid;

    mvi_pyramid u_pyramid (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .px_valid (px_valid[v]), .px_ready (px_ready[v]), .px_data (px_data[v]),
      .px_frame_first (px_first[v]), .px_row_last (px_last[v]), .px_row (px_row[v]),
      .frame_h8 (frame_h8),
      .qw_valid (qw_valid), .qw_urgent (qw_urgent), .qw_addr (qw_addr), .qw_data (qw_data),
      .qw_ready (qw_ready),
      .ps_req (ps_req), .ps_urgent (ps_urgent), .ps_bank (ps_bank), .ps_addr (ps_addr),
      .ps_gnt (ps_gnt), .ps_rdata (ps_rdata), .ps_rvalid (ps_rvalid),
      .q_rows_written (q_rows_written[v]), .q_row_limit (q_row_limit),
      .ep_valid (ep_valid[v]), .ep_ready (ep_ready[v]), .ep_data (ep_data[v])
    );

    mvi_quarter_banks u_banks (
      .clk (clk), .rst (rst),
      .c_req (1'b0), .c_winner (1'b0), .c_addr (6'd0), .c_offset (5'd0),
      .c_gnt (c_gnt), .c_pix (c_pix), .c_pix_valid (c_pix_valid),
      .r_req (1'b0), .r_addr (6'd0), .r_offset (5'd0),
      .r_gnt (r_gnt), .r_pix (r_pix), .r_pix_valid (r_pix_valid),
      .qw_valid (qw_valid), .qw_urgent (qw_urgent), .qw_addr (qw_addr), .qw_data (qw_data),
      .qw_ready (qw_ready),
      .ps_req (ps_req), .ps_urgent (ps_urgent), .ps_bank (ps_bank), .ps_addr (ps_addr),
      .ps_gnt (ps_gnt), .ps_rdata (ps_rdata), .ps_rvalid (ps_rvalid)
    );
  end

  mvi_coarse u_coarse (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .frame_go (frame_go), .frame_w64 (frame_w64), .frame_h8 (frame_h8),
    .ep_l_valid (ep_valid[0]), .ep_l_ready (ep_ready[0]), .ep_l_data (ep_data[0]),
    .ep_r_valid (ep_valid[1]), .ep_r_ready (ep_ready[1]), .ep_r_data (ep_data[1]),
    .q_rows_written_l (q_rows_written[0]), .q_rows_written_r (q_rows_written[1]),
    .q_row_limit (q_row_limit),
    .qrow_start (qrow_start), .qrow_by (qrow_by),
    .qrow_done_lr (qrow_done_lr), .qrow_done_rl (qrow_done_rl),
    .cons_rows_done (cons_rows_done),
    .co_lr_req (co_req[0]), .co_lr_addr (co_addr[0]),
    .co_lr_wdata (co_wdata[0]), .co_lr_gnt (co_gnt[0]),
    .co_rl_req (co_req[1]), .co_rl_addr (co_addr[1]),
    .co_rl_wdata (co_wdata[1]), .co_rl_gnt (co_gnt[1])
  );

  function automatic logic [255:0] bank_word(int v, int b, int a);
    if (v == 0) begin
      case (b)
        0: return gen_view[0].u_banks.gen_bank[0].u_sram.u_macro.mem[a];
        1: return gen_view[0].u_banks.gen_bank[1].u_sram.u_macro.mem[a];
        2: return gen_view[0].u_banks.gen_bank[2].u_sram.u_macro.mem[a];
        default: return gen_view[0].u_banks.gen_bank[3].u_sram.u_macro.mem[a];
      endcase
    end
    case (b)
      0: return gen_view[1].u_banks.gen_bank[0].u_sram.u_macro.mem[a];
      1: return gen_view[1].u_banks.gen_bank[1].u_sram.u_macro.mem[a];
      2: return gen_view[1].u_banks.gen_bank[2].u_sram.u_macro.mem[a];
      default: return gen_view[1].u_banks.gen_bank[3].u_sram.u_macro.mem[a];
    endcase
  endfunction

  // COST BANKS
  logic [63:0] cost_mem [2][128];
  logic [1:0]  allow;

  assign co_gnt = co_req & allow;

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      allow[d] <= ($urandom % 3) != 0;
      if (co_gnt[d]) cost_mem[d][co_addr[d]] <= co_wdata[d];
    end
  end

  // ESTIMATOR AND CHECKER STAND-INS
  // At each block row start, the quarter words of the row in both views and
  // the coarse winners that the row uses are compared with the model.
  int errors = 0;
  int word_checks = 0;
  int winner_checks = 0;
  int rows_started = 0;
  int lr_timer = 0;
  int rl_timer = 0;
  int cons_timer = 0;

  always @(posedge clk) begin
    qrow_done_lr <= 1'b0;
    qrow_done_rl <= 1'b0;
    if (qrow_start) begin
      automatic int by = int'(qrow_by);
      rows_started <= rows_started + 1;
      for (int v = 0; v < 2; v++)
        for (int dy = 0; dy < 4; dy++)
          for (int w = 0; w < NWq; w++) begin
            automatic logic [255:0] got = bank_word(v, dy, (by % 3) * 18 + w);
            automatic logic [255:0] exp = v == 0 ? qwords_l[(4 * by + dy) * NWq + w]
                                                 : qwords_r[(4 * by + dy) * NWq + w];
            word_checks++;
            if (got !== exp) begin
              errors++;
              if (errors < 10) $display("view %0d quarter row %0d word %0d differs from the model",
                                        v, 4 * by + dy, w);
            end
          end
      for (int d = 0; d < 2; d++)
        for (int ex = 0; ex < NEx; ex++) begin
          automatic int got = int'(cost_mem[d][120 + ex / 8][8 * (ex % 8) +: 8]);
          automatic int exp = int'(d == 0 ? coarse_lr[(by / 2) * NEx + ex] : coarse_rl[(by / 2) * NEx + ex]);
          winner_checks++;
          if (got != exp) begin
            errors++;
            if (errors < 10) $display("direction %0d coarse winner (%0d,%0d) is %0d, model %0d",
                                      d, ex, by / 2, got, exp);
          end
        end
      lr_timer <= 2 + $urandom % 200;
      rl_timer <= 2 + $urandom % 200;
    end
    if (lr_timer > 0) begin
      lr_timer <= lr_timer - 1;
      qrow_done_lr <= lr_timer == 1;
    end
    if (rl_timer > 0) begin
      rl_timer <= rl_timer - 1;
      qrow_done_rl <= rl_timer == 1;
      if (rl_timer == 1) cons_timer <= 300;
    end
    if (cons_timer > 0) begin
      cons_timer <= cons_timer - 1;
      if (cons_timer == 1) cons_rows_done <= cons_rows_done + 1;
    end
  end

  // PIXEL STREAMS
  logic [1:0] took;

  always @(posedge clk) took <= px_valid & px_ready;

  task automatic send_view(int v);
    for (int y = 0; y < H; y++)
      for (int b = 0; b < W / 2; b++) begin
        @(negedge clk);
        while (($urandom % 100) >= 70) @(negedge clk);
        px_valid[v] = 1'b1;
        px_data[v] = v == 0 ? {pixels_l[y * W + 2 * b + 1][29:0], pixels_l[y * W + 2 * b][29:0]}
                            : {pixels_r[y * W + 2 * b + 1][29:0], pixels_r[y * W + 2 * b][29:0]};
        px_row[v] = 11'(y);
        px_first[v] = y == 0 && b == 0;
        px_last[v] = b == W / 2 - 1;
        do @(negedge clk); while (!took[v]);
        px_valid[v] = 1'b0;
      end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $display("front_tb: no +vectors=DIR");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({dir, "/header.hex"}, header);
    $readmemh({dir, "/pixels_l.hex"}, pixels_l);
    $readmemh({dir, "/pixels_r.hex"}, pixels_r);
    $readmemh({dir, "/qwords_l.hex"}, qwords_l);
    $readmemh({dir, "/qwords_r.hex"}, qwords_r);
    $readmemh({dir, "/coarse_lr.hex"}, coarse_lr);
    $readmemh({dir, "/coarse_rl.hex"}, coarse_rl);
    W = 64 * int'(header[0]);
    H = 8 * int'(header[1]);
    Wq = W / 4;
    NBy = (H / 4 + 3) / 4;
    NWq = (Wq - 4) / 28 + 1;
    NEx = W / 32;
    NEy = (H / 8 + 3) / 4;
    px_valid = '0;
    px_data = '0;
    px_row = '0;
    px_first = '0;
    px_last = '0;
    frame_go = 1'b0;
    frame_w64 = '0;
    frame_h8 = '0;
    cons_rows_done = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    frame_w64 = header[0][4:0];
    frame_h8 = header[1];
    frame_go = 1'b1;
    @(negedge clk);
    frame_go = 1'b0;
    fork
      send_view(0);
      send_view(1);
    join
    while (rows_started < NBy || lr_timer > 0 || rl_timer > 0) @(negedge clk);
    repeat (100) @(negedge clk);
    if (u_coarse.sstate != u_coarse.S_IDLE) begin
      errors++;
      $display("row sequencer not idle at the end of the frame");
    end
    $display("front_tb %s: %0d quarter words and %0d coarse winners checked against the model, %0d errors",
             dir, word_checks, winner_checks, errors);
    if (errors == 0 && rows_started == NBy) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #8000000;
    $display("front_tb: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
