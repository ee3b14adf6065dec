// Estimation core bench: both estimators, the consistency check and the field store against the model.
module estcore_tb;

  localparam int MAX_Q = 272 * 480;
  localparam int MAX_BLOCKS = 68 * 120;
  localparam int MAX_COARSE = 34 * 60;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // MODEL DATA
  string       vectors;
  logic [31:0] params [16];
  logic [7:0]  quarter_l [MAX_Q];
  logic [7:0]  quarter_r [MAX_Q];
  logic [7:0]  coarse_lr [MAX_COARSE];
  logic [7:0]  coarse_rl [MAX_COARSE];
  logic [31:0] cost_lr [MAX_BLOCKS];
  logic [31:0] cost_rl [MAX_BLOCKS];
  logic [18:0] field [MAX_BLOCKS];
  int          w64;
  int          h8;
  int          nbx;
  int          nby;
  int          wq;

  // CONFIGURATION
  logic        cfg_valid;
  logic        cfg_run;
  logic [4:0]  cfg_w64;
  logic [7:0]  cfg_h8;
  logic [5:0]  cfg_cons_thr;
  logic [11:0] cfg_amb_thr;
  logic [16:0] cfg_debug_addr;
  logic        est_at_start;
  logic        ren_at_start;

  // UNIT SIGNALS
  logic         est_frame_go;
  logic         ren_frame_go;
  logic [4:0]   est_w64;
  logic [7:0]   est_h8;
  logic [5:0]   est_cons_thr;
  logic [11:0]  est_amb_thr;
  logic         est_frame_done;
  logic [4:0]   ren_w64;
  logic [7:0]   ren_h8;
  logic         ren_field_valid;
  logic         ren_pair;
  logic [2:0]   ren_slant;
  logic         ren_frame_done;
  logic [15:0]  est_frame_count;
  logic [15:0]  ren_frame_count;
  logic [1:0]   field_valid;
  logic         latest_pair;
  logic         est_busy;
  logic         ren_busy;
  logic [18:0]  debug_entry;
  logic [4:0]   tp_w64;
  logic [7:0]   tp_h8;
  logic         fw_req;
  logic         fw_bank;
  logic [10:0]  fw_addr;
  logic [38:0]  fw_data;
  logic         fw_gnt;
  logic         vf_req;
  logic         vf_bank;
  logic [10:0]  vf_addr;
  logic         vf_gnt;
  logic [38:0]  vf_rdata;
  logic         vf_rvalid;
  logic [6:0]   cons_rows_done;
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
  logic         co_req [2];
  logic [6:0]   co_addr [2];
  logic [63:0]  co_wdata [2];
  logic         co_gnt [2];
  logic         cc_req [2];
  logic [6:0]   cc_addr [2];
  logic         cc_gnt [2];
  logic [63:0]  cc_rdata [2];
  logic         cc_rvalid [2];

  mvi_field_store u_field_store (
    .clk (clk), .rst (rst),
    .cfg_valid (cfg_valid), .cfg_run (cfg_run), .cfg_slant (3'd5), .cfg_w64 (cfg_w64), .cfg_h8 (cfg_h8),
    .cfg_cons_thr (cfg_cons_thr), .cfg_amb_thr (cfg_amb_thr), .cfg_debug_addr (cfg_debug_addr),
    .est_l_at_start (est_at_start), .est_r_at_start (est_at_start),
    .ren_l_at_start (ren_at_start), .ren_r_at_start (ren_at_start),
    .est_frame_go (est_frame_go), .ren_frame_go (ren_frame_go),
    .est_w64 (est_w64), .est_h8 (est_h8), .est_cons_thr (est_cons_thr), .est_amb_thr (est_amb_thr),
    .est_frame_done (est_frame_done),
    .ren_w64 (ren_w64), .ren_h8 (ren_h8), .ren_field_valid (ren_field_valid), .ren_pair (ren_pair),
    .ren_slant (ren_slant), .ren_frame_done (ren_frame_done),
    .fw_req (fw_req), .fw_bank (fw_bank), .fw_addr (fw_addr), .fw_data (fw_data), .fw_gnt (fw_gnt),
    .vf_req (vf_req), .vf_bank (vf_bank), .vf_addr (vf_addr), .vf_gnt (vf_gnt), .vf_rdata (vf_rdata),
    .vf_rvalid (vf_rvalid),
    .tp_lr_req (tp_req[0]), .tp_lr_bank (tp_bank[0]), .tp_lr_addr (tp_addr[0]), .tp_lr_gnt (tp_gnt[0]),
    .tp_lr_rdata (tp_rdata[0]), .tp_lr_rvalid (tp_rvalid[0]),
    .tp_rl_req (tp_req[1]), .tp_rl_bank (tp_bank[1]), .tp_rl_addr (tp_addr[1]), .tp_rl_gnt (tp_gnt[1]),
    .tp_rl_rdata (tp_rdata[1]), .tp_rl_rvalid (tp_rvalid[1]),
    .tp_w64 (tp_w64), .tp_h8 (tp_h8),
    .est_frame_count (est_frame_count), .ren_frame_count (ren_frame_count), .field_valid (field_valid),
    .latest_pair (latest_pair), .est_busy (est_busy), .ren_busy (ren_busy), .debug_entry (debug_entry)
  );

  mvi_consistency u_consistency (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .est_frame_go (est_frame_go), .est_w64 (est_w64), .est_h8 (est_h8),
    .est_cons_thr (est_cons_thr), .est_amb_thr (est_amb_thr),
    .qrow_done_lr (qrow_done[0]), .qrow_done_rl (qrow_done[1]),
    .cons_rows_done (cons_rows_done), .est_frame_done (est_frame_done),
    .cc_lr_req (cc_req[0]), .cc_lr_addr (cc_addr[0]), .cc_lr_gnt (cc_gnt[0]), .cc_lr_rdata (cc_rdata[0]),
    .cc_lr_rvalid (cc_rvalid[0]),
    .cc_rl_req (cc_req[1]), .cc_rl_addr (cc_addr[1]), .cc_rl_gnt (cc_gnt[1]), .cc_rl_rdata (cc_rdata[1]),
    .cc_rl_rvalid (cc_rvalid[1]),
    .fw_req (fw_req), .fw_bank (fw_bank), .fw_addr (fw_addr), .fw_data (fw_data), .fw_gnt (fw_gnt)
  );

  mvi_estimator #(.DIRECTION(0)) u_lr (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .qrow_start (qrow_start), .qrow_by (qrow_by), .qrow_done (qrow_done[0]), .est_w64 (est_w64),
    .c_req (c_req[0]), .c_winner (c_winner[0]), .c_addr (c_addr[0]), .c_offset (c_offset[0]),
    .c_gnt (c_gnt[0]), .c_pix (c_pix[0]), .c_pix_valid (c_pix_valid[0]),
    .r_req (r_req[0]), .r_addr (r_addr[0]), .r_offset (r_offset[0]),
    .r_gnt (r_gnt[0]), .r_pix (r_pix[0]), .r_pix_valid (r_pix_valid[0]),
    .tp_req (tp_req[0]), .tp_bank (tp_bank[0]), .tp_addr (tp_addr[0]), .tp_gnt (tp_gnt[0]),
    .tp_rdata (tp_rdata[0]), .tp_rvalid (tp_rvalid[0]), .tp_w64 (tp_w64), .tp_h8 (tp_h8),
    .co_req (co_req[0]), .co_addr (co_addr[0]), .co_wdata (co_wdata[0]),
    .co_gnt (co_gnt[0]),
    .cc_req (cc_req[0]), .cc_addr (cc_addr[0]), .cc_gnt (cc_gnt[0]), .cc_rdata (cc_rdata[0]),
    .cc_rvalid (cc_rvalid[0])
  );

  mvi_estimator #(.DIRECTION(1)) u_rl (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .qrow_start (qrow_start), .qrow_by (qrow_by), .qrow_done (qrow_done[1]), .est_w64 (est_w64),
    .c_req (c_req[1]), .c_winner (c_winner[1]), .c_addr (c_addr[1]), .c_offset (c_offset[1]),
    .c_gnt (c_gnt[1]), .c_pix (c_pix[1]), .c_pix_valid (c_pix_valid[1]),
    .r_req (r_req[1]), .r_addr (r_addr[1]), .r_offset (r_offset[1]),
    .r_gnt (r_gnt[1]), .r_pix (r_pix[1]), .r_pix_valid (r_pix_valid[1]),
    .tp_req (tp_req[1]), .tp_bank (tp_bank[1]), .tp_addr (tp_addr[1]), .tp_gnt (tp_gnt[1]),
    .tp_rdata (tp_rdata[1]), .tp_rvalid (tp_rvalid[1]), .tp_w64 (tp_w64), .tp_h8 (tp_h8),
    .co_req (co_req[1]), .co_addr (co_addr[1]), .co_wdata (co_wdata[1]),
    .co_gnt (co_gnt[1]),
    .cc_req (cc_req[1]), .cc_addr (cc_addr[1]), .cc_gnt (cc_gnt[1]), .cc_rdata (cc_rdata[1]),
    .cc_rvalid (cc_rvalid[1])
  );

  // QUARTER BANKS
  // Random urgent pyramid writes into an unused word steal bank cycles.
  logic         steal;
  logic         loading = 1'b0;
  logic [3:0]   load_mask;
  logic [5:0]   load_addr;
  logic [255:0] load_data [2];
  logic [3:0]   qw_ready [2];

  always_ff @(posedge clk) begin
    steal <= ($urandom_range(99) < 10);
  end

  mvi_quarter_banks u_view_l (
    .clk (clk), .rst (rst),
    .c_req (c_req[1]), .c_winner (c_winner[1]), .c_addr (c_addr[1]), .c_offset (c_offset[1]),
    .c_gnt (c_gnt[1]), .c_pix (c_pix[1]), .c_pix_valid (c_pix_valid[1]),
    .r_req (r_req[0]), .r_addr (r_addr[0]), .r_offset (r_offset[0]),
    .r_gnt (r_gnt[0]), .r_pix (r_pix[0]), .r_pix_valid (r_pix_valid[0]),
    .qw_valid (loading ? load_mask : {4{steal}}), .qw_urgent (loading ? 4'h0 : 4'hF),
    .qw_addr (loading ? load_addr : 6'd63), .qw_data (loading ? load_data[0] : '0), .qw_ready (qw_ready[0]),
    .ps_req (1'b0), .ps_urgent (1'b0), .ps_bank (2'd0), .ps_addr (6'd0), .ps_gnt (), .ps_rdata (),
    .ps_rvalid ()
  );

  mvi_quarter_banks u_view_r (
    .clk (clk), .rst (rst),
    .c_req (c_req[0]), .c_winner (c_winner[0]), .c_addr (c_addr[0]), .c_offset (c_offset[0]),
    .c_gnt (c_gnt[0]), .c_pix (c_pix[0]), .c_pix_valid (c_pix_valid[0]),
    .r_req (r_req[1]), .r_addr (r_addr[1]), .r_offset (r_offset[1]),
    .r_gnt (r_gnt[1]), .r_pix (r_pix[1]), .r_pix_valid (r_pix_valid[1]),
    .qw_valid (loading ? load_mask : {4{steal}}), .qw_urgent (loading ? 4'h0 : 4'hF),
    .qw_addr (loading ? load_addr : 6'd63), .qw_data (loading ? load_data[1] : '0), .qw_ready (qw_ready[1]),
    .ps_req (1'b0), .ps_urgent (1'b0), .ps_bank (2'd0), .ps_addr (6'd0), .ps_gnt (), .ps_rdata (),
    .ps_rvalid ()
  );

  // Words are written through the pyramid port while the estimators are idle.
  task automatic load_word(input int dy, input int addr, input logic [255:0] left, input logic [255:0] right);
    @(negedge clk);
    loading = 1'b1;
    load_mask = 4'(1 << dy);
    load_addr = 6'(addr);
    load_data[0] = left;
    load_data[1] = right;
    #0.5;
    if (qw_ready[0] != load_mask || qw_ready[1] != load_mask) begin
      errors++;
      $display("MISMATCH quarter bank load not accepted at once");
    end
    @(negedge clk);
    loading = 1'b0;
  endtask

  // BENCH DRIVERS
  // Inputs change at the falling edge and grants are sampled a quarter cycle later.
  task automatic co_write(input int dir, input int addr, input logic [63:0] data);
    @(negedge clk);
    co_req[dir] = 1'b1;
    co_addr[dir] = 7'(addr);
    co_wdata[dir] = data;
    forever begin
      #0.5;
      if (co_gnt[dir])
        break;
      @(negedge clk);
    end
    @(negedge clk);
    co_req[dir] = 1'b0;
  endtask

  task automatic vf_read(input logic bank, input int addr, output logic [38:0] data);
    @(negedge clk);
    vf_req = 1'b1;
    vf_bank = bank;
    vf_addr = 11'(addr);
    forever begin
      #0.5;
      if (vf_gnt)
        break;
      @(negedge clk);
    end
    @(negedge clk);
    vf_req = 1'b0;
    while (!vf_rvalid)
      @(negedge clk);
    data = vf_rdata;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // CHECKS
  int errors;
  int checks;

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 12)
        $display("MISMATCH %s: got %h, want %h", what, got, want);
    end
  endtask

  function automatic logic [38:0] field_word(input int bank, input int addr);
    case (bank)
      0: return u_field_store.g_bank[0].u_field.u_macro.mem[addr];
      1: return u_field_store.g_bank[1].u_field.u_macro.mem[addr];
      2: return u_field_store.g_bank[2].u_field.u_macro.mem[addr];
      default: return u_field_store.g_bank[3].u_field.u_macro.mem[addr];
    endcase
  endfunction

  task automatic check_cost_row(input int by);
    for (int bx = 0; bx < nbx; bx++) begin
      logic [63:0] word_lr;
      logic [63:0] word_rl;
      word_lr = u_lr.u_cost_bank.u_macro.mem[bx];
      word_rl = u_rl.u_cost_bank.u_macro.mem[bx];
      expect_equal($sformatf("LR cost entry bx %0d by %0d", bx, by),
                   by % 2 ? word_lr[63:32] : word_lr[31:0], cost_lr[by * nbx + bx]);
      expect_equal($sformatf("RL cost entry bx %0d by %0d", bx, by),
                   by % 2 ? word_rl[63:32] : word_rl[31:0], cost_rl[by * nbx + bx]);
    end
  endtask

  task automatic check_field(input int frame, input int pair);
    for (int by = 0; by < nby; by++) begin
      for (int bx = 0; bx < nbx; bx++) begin
        logic [38:0] word;
        word = field_word(2 * pair + by % 2, (by / 2) * 60 + bx / 2);
        expect_equal($sformatf("frame %0d field entry bx %0d by %0d", frame, bx, by),
                     bx % 2 ? word[37:19] : word[18:0], field[by * nbx + bx]);
        if (bx % 2)
          expect_equal("field word bit 38", word[38], 1'b0);
      end
    end
  endtask

  // FRAME DATA
  task automatic load_frame(input int k);
    string name;
    w64 = params[3 + 2 * k];
    h8 = params[4 + 2 * k];
    nbx = 4 * w64;
    nby = (h8 + 1) / 2;
    wq = 16 * w64;
    $readmemh($sformatf("%s/quarter_l_%0d.hex", vectors, k), quarter_l, 0, 4 * nby * wq - 1);
    $readmemh($sformatf("%s/quarter_r_%0d.hex", vectors, k), quarter_r, 0, 4 * nby * wq - 1);
    $readmemh($sformatf("%s/coarse_lr_%0d.hex", vectors, k), coarse_lr, 0, ((nby + 1) / 2) * nbx / 2 - 1);
    $readmemh($sformatf("%s/coarse_rl_%0d.hex", vectors, k), coarse_rl, 0, ((nby + 1) / 2) * nbx / 2 - 1);
    $readmemh($sformatf("%s/cost_lr_%0d.hex", vectors, k), cost_lr, 0, nby * nbx - 1);
    $readmemh($sformatf("%s/cost_rl_%0d.hex", vectors, k), cost_rl, 0, nby * nbx - 1);
    $readmemh($sformatf("%s/field_%0d.hex", vectors, k), field, 0, nby * nbx - 1);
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
          x = (28 * w + k < wq) ? 28 * w + k : wq - 1;
          word_l[8 * k +: 8] = quarter_l[(4 * by + dy) * wq + x];
          word_r[8 * k +: 8] = quarter_r[(4 * by + dy) * wq + x];
        end
        load_word(dy, slot * 18 + w, word_l, word_r);
      end
    end
  endtask

  task automatic write_coarse(input int ey);
    int nex;
    nex = nbx / 2;
    for (int d = 0; d < 2; d++) begin
      for (int j = 0; j < 8; j++) begin
        logic [63:0] word;
        word = '0;
        for (int m = 0; m < 8; m++)
          if (8 * j + m < nex)
            word[8 * m +: 8] = d == 0 ? coarse_lr[ey * nex + 8 * j + m] : coarse_rl[ey * nex + 8 * j + m];
        co_write(d, 120 + j, word);
      end
    end
  endtask

  // Row sequencing as the estimation row sequencer does it: a row starts
  // after the previous one is done in both directions and the check of the
  // row two above is complete.
  task automatic run_frame(input int k);
    for (int by = 0; by < nby; by++) begin
      while (by >= 2 && int'(cons_rows_done) < by - 1)
        @(negedge clk);
      load_row(by);
      if (by % 2 == 0)
        write_coarse(by / 2);
      @(negedge clk);
      qrow_start = 1'b1;
      qrow_by = 7'(by);
      @(negedge clk);
      qrow_start = 1'b0;
      fork
        begin
          while (!qrow_done[0])
            @(negedge clk);
        end
        begin
          while (!qrow_done[1])
            @(negedge clk);
        end
      join
      wait_cycles(2);
      check_cost_row(by);
    end
    while (est_busy)
      @(negedge clk);
  endtask

  task automatic start_estimation(input int k);
    cfg_w64 = 5'(params[3 + 2 * k]);
    cfg_h8 = 8'(params[4 + 2 * k]);
    est_at_start = 1'b1;
    while (!est_frame_go)
      @(negedge clk);
    est_at_start = 1'b0;
    expect_equal("est_w64 at frame start", est_w64, cfg_w64);
    expect_equal("est_h8 at frame start", est_h8, cfg_h8);
  endtask

  // SEQUENCE
  initial begin
    int frames;
    logic [38:0] word;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "vectors";
    $readmemh({vectors, "/params.hex"}, params, 0, 2);
    frames = params[0];
    $readmemh({vectors, "/params.hex"}, params, 0, 2 + 2 * frames);
    errors = 0;
    checks = 0;
    cfg_valid = 1'b0;
    cfg_run = 1'b0;
    cfg_w64 = '0;
    cfg_h8 = '0;
    cfg_cons_thr = 6'(params[1]);
    cfg_amb_thr = 12'(params[2]);
    cfg_debug_addr = '0;
    est_at_start = 1'b0;
    ren_at_start = 1'b0;
    ren_frame_done = 1'b0;
    qrow_start = 1'b0;
    qrow_by = '0;
    vf_req = 1'b0;
    vf_bank = 1'b0;
    vf_addr = '0;
    for (int d = 0; d < 2; d++) begin
      co_req[d] = 1'b0;
      co_addr[d] = '0;
      co_wdata[d] = '0;
    end
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(2);

    // No frame starts without a captured configuration
    est_at_start = 1'b1;
    ren_at_start = 1'b1;
    cfg_w64 = 5'(params[3]);
    cfg_h8 = 8'(params[4]);
    wait_cycles(8);
    expect_equal("no start before configuration", {est_busy, ren_busy}, 2'b00);
    est_at_start = 1'b0;
    ren_at_start = 1'b0;
    cfg_valid = 1'b1;
    cfg_run = 1'b1;

    // Render frame 0 holds pair 0 until estimation frame 2 wants it back.
    for (int k = 0; k < frames; k++) begin
      load_frame(k);
      if (k == 2) begin
        cfg_w64 = 5'(params[3 + 2 * k]);
        cfg_h8 = 8'(params[4 + 2 * k]);
        est_at_start = 1'b1;
        wait_cycles(10);
        expect_equal("estimation held by the render pair", {est_busy, ren_busy}, 2'b01);
        ren_frame_done = 1'b1;
        @(negedge clk);
        ren_frame_done = 1'b0;
        expect_equal("render frame count", ren_frame_count, 16'd1);
      end
      start_estimation(k);
      expect_equal("estimation pair", u_field_store.est_pair, (k % 2 == 1));
      run_frame(k);
      expect_equal("frame count", est_frame_count, 16'(k + 1));
      expect_equal("latest pair", latest_pair, (k % 2 == 1));
      expect_equal("field valid", field_valid[k % 2], 1'b1);
      check_field(k, k % 2);

      // Debug window on the last block of the field
      cfg_debug_addr = {(k % 2 == 1), 1'b0, 7'(nby - 1), 1'b0, 7'(nbx - 1)};
      wait_cycles(140);
      expect_equal("debug entry", debug_entry, field[(nby - 1) * nbx + nbx - 1]);

      if (k == 0) begin
        ren_at_start = 1'b1;
        while (!ren_frame_go)
          @(negedge clk);
        ren_at_start = 1'b0;
        expect_equal("render pair", ren_pair, 1'b0);
        expect_equal("render field valid", ren_field_valid, 1'b1);
        expect_equal("render size", {ren_w64, ren_h8}, {5'(w64), 8'(h8)});
        expect_equal("render slant", ren_slant, 3'd5);
        vf_read(1'b1, 0, word);
        expect_equal("vector fetch word", word[37:0], {field[nbx + 1], field[nbx]});
      end
    end

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #20000000;
    $display("TIMEOUT");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
