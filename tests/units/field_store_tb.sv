// Unit testbench of the field store: frame sequencing, pair arbitration and read data under contention.
module field_store_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DUT PORTS
  logic         cfg_valid;
  logic         cfg_run;
  logic [2:0]   cfg_slant;
  logic [4:0]   cfg_w64;
  logic [7:0]   cfg_h8;
  logic [5:0]   cfg_cons_thr;
  logic [11:0]  cfg_amb_thr;
  logic [16:0]  cfg_debug_addr;
  logic         est_at_start;
  logic         ren_at_start;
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
  logic         fw_req;
  logic         fw_bank;
  logic [10:0]  fw_addr;
  logic [38:0]  fw_data;
  logic         fw_gnt;
  logic         rd_req [3];             // vector fetch, LR, RL
  logic         rd_bank [3];
  logic [10:0]  rd_addr [3];
  logic         rd_gnt [3];
  logic [38:0]  vf_rdata;
  logic [15:0]  tp_rdata [2];
  logic         rd_rvalid [3];
  logic [4:0]   tp_w64;
  logic [7:0]   tp_h8;
  logic [15:0]  est_frame_count;
  logic [15:0]  ren_frame_count;
  logic [1:0]   field_valid;
  logic         latest_pair;
  logic         est_busy;
  logic         ren_busy;
  logic [18:0]  debug_entry;

  mvi_field_store u_dut (
    .clk (clk), .rst (rst),
    .cfg_valid (cfg_valid), .cfg_run (cfg_run), .cfg_slant (cfg_slant), .cfg_w64 (cfg_w64), .cfg_h8 (cfg_h8),
    .cfg_cons_thr (cfg_cons_thr), .cfg_amb_thr (cfg_amb_thr), .cfg_debug_addr (cfg_debug_addr),
    .est_l_at_start (est_at_start), .est_r_at_start (est_at_start),
    .ren_l_at_start (ren_at_start), .ren_r_at_start (ren_at_start),
    .est_frame_go (est_frame_go), .ren_frame_go (ren_frame_go),
    .est_w64 (est_w64), .est_h8 (est_h8), .est_cons_thr (est_cons_thr), .est_amb_thr (est_amb_thr),
    .est_frame_done (est_frame_done),
    .ren_w64 (ren_w64), .ren_h8 (ren_h8), .ren_field_valid (ren_field_valid), .ren_pair (ren_pair),
    .ren_slant (ren_slant), .ren_frame_done (ren_frame_done),
    .fw_req (fw_req), .fw_bank (fw_bank), .fw_addr (fw_addr), .fw_data (fw_data), .fw_gnt (fw_gnt),
    .vf_req (rd_req[0]), .vf_bank (rd_bank[0]), .vf_addr (rd_addr[0]), .vf_gnt (rd_gnt[0]),
    .vf_rdata (vf_rdata), .vf_rvalid (rd_rvalid[0]),
    .tp_lr_req (rd_req[1]), .tp_lr_bank (rd_bank[1]), .tp_lr_addr (rd_addr[1]), .tp_lr_gnt (rd_gnt[1]),
    .tp_lr_rdata (tp_rdata[0]), .tp_lr_rvalid (rd_rvalid[1]),
    .tp_rl_req (rd_req[2]), .tp_rl_bank (rd_bank[2]), .tp_rl_addr (rd_addr[2]), .tp_rl_gnt (rd_gnt[2]),
    .tp_rl_rdata (tp_rdata[1]), .tp_rl_rvalid (rd_rvalid[2]),
    .tp_w64 (tp_w64), .tp_h8 (tp_h8),
    .est_frame_count (est_frame_count), .ren_frame_count (ren_frame_count), .field_valid (field_valid),
    .latest_pair (latest_pair), .est_busy (est_busy), .ren_busy (ren_busy), .debug_entry (debug_entry)
  );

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

  // SHADOW OF THE FIELD BANKS
  logic [38:0] shadow [4][2048];

  // RANDOM READERS
  // Each reader holds a request until it is granted, and checks that the
  // answers come back in order with the data of the pair it addressed.
  logic        traffic;
  int          percent;
  int          answers [3];
  logic        direct [3];              // one request from the sequence below, traffic off
  logic        direct_bank;
  logic [10:0] direct_addr;

  function automatic logic [38:0] reader_view(input int r, input logic [38:0] word);
    case (r)
      0: return ren_field_valid ? word : 39'd0;
      1: return 39'({word[34:27], word[15:8]});
      default: return 39'({word[26:19], word[7:0]});
    endcase
  endfunction

  for (genvar r = 0; r < 3; r++) begin : g_reader
    logic [38:0] pending [$];

    always @(posedge clk) begin
      if (rst) begin
        rd_req[r] <= 1'b0;
      end else if (rd_req[r] && rd_gnt[r]) begin
        pending.push_back(reader_view(r, shadow[2 * int'(r == 0 ? ren_pair : latest_pair) + int'(rd_bank[r])]
                                             [rd_addr[r]]));
        rd_req[r] <= 1'b0;
      end else if (direct[r]) begin
        rd_req[r] <= 1'b1;
        rd_bank[r] <= direct_bank;
        rd_addr[r] <= direct_addr;
      end else if (!traffic) begin
        rd_req[r] <= 1'b0;
      end else if (!rd_req[r] && $urandom_range(99) < percent) begin
        rd_req[r] <= 1'b1;
        rd_bank[r] <= 1'($urandom_range(1));
        rd_addr[r] <= 11'($urandom_range(2039));
      end

      if (!rst && rd_rvalid[r]) begin
        logic [38:0] got;
        got = (r == 0) ? vf_rdata : 39'(tp_rdata[r == 1 ? 0 : 1]);
        answers[r] <= answers[r] + 1;
        if (pending.size() == 0) begin
          errors++;
          $display("MISMATCH reader %0d: answer without request", r);
        end else begin
          checks++;
          if (got !== pending[0]) begin
            errors++;
            if (errors < 12)
              $display("MISMATCH reader %0d: got %h, want %h", r, got, pending[0]);
          end
          void'(pending.pop_front());
        end
      end
    end
  end

  // DRIVERS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Writes a field of nby block rows into the estimation pair, as the checker does.
  task automatic write_field(input int pair, input int nby);
    for (int by = 0; by < nby; by++) begin
      for (int word = 0; word < 60; word++) begin
        logic [38:0] data;
        data = {1'b0, 19'($urandom), 19'($urandom)};
        fw_req = 1'b1;
        fw_bank = 1'(by % 2);
        fw_addr = 11'((by / 2) * 60 + word);
        fw_data = data;
        #0.5;
        expect_equal("write granted at once", fw_gnt, 1'b1);
        shadow[2 * pair + by % 2][(by / 2) * 60 + word] = data;
        @(negedge clk);
        fw_req = 1'b0;
        if ($urandom_range(3) == 0)
          @(negedge clk);
      end
    end
  endtask

  task automatic run_estimation(input int w64, input int h8);
    int pair;
    cfg_w64 = 5'(w64);
    cfg_h8 = 8'(h8);
    est_at_start = 1'b1;
    while (!est_frame_go)
      @(negedge clk);
    est_at_start = 1'b0;
    pair = int'(u_dut.est_pair);
    expect_equal("est size in the go cycle", {est_w64, est_h8}, {5'(w64), 8'(h8)});
    expect_equal("target pair invalid", field_valid[pair], 1'b0);
    write_field(pair, (h8 + 1) / 2);
    wait_cycles(3);
    pulse(est_frame_done);
    expect_equal("field valid", field_valid[pair], 1'b1);
    expect_equal("latest pair", latest_pair, pair == 1);
    expect_equal("latest size", {tp_w64, tp_h8}, {5'(w64), 8'(h8)});
  endtask

  // SEQUENCE
  initial begin
    cfg_valid = 1'b0;
    cfg_run = 1'b1;
    cfg_slant = 3'd1;
    cfg_w64 = 5'd30;
    cfg_h8 = 8'd8;
    cfg_cons_thr = 6'd2;
    cfg_amb_thr = 12'd16;
    cfg_debug_addr = '0;
    est_at_start = 1'b0;
    ren_at_start = 1'b0;
    est_frame_done = 1'b0;
    ren_frame_done = 1'b0;
    fw_req = 1'b0;
    fw_bank = 1'b0;
    fw_addr = '0;
    fw_data = '0;
    traffic = 1'b0;
    direct = '{1'b0, 1'b0, 1'b0};
    direct_bank = 1'b0;
    direct_addr = '0;
    percent = 30;
    errors = 0;
    checks = 0;
    answers = '{0, 0, 0};
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 2048; a++) begin
        shadow[b][a] = 39'($urandom) & 39'h3F_FFFF_FFFF;
        case (b)
          0: u_dut.g_bank[0].u_field.u_macro.mem[a] = shadow[b][a];
          1: u_dut.g_bank[1].u_field.u_macro.mem[a] = shadow[b][a];
          2: u_dut.g_bank[2].u_field.u_macro.mem[a] = shadow[b][a];
          default: u_dut.g_bank[3].u_field.u_macro.mem[a] = shadow[b][a];
        endcase
      end
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(2);

    // After reset: no valid pair, pair 1 latest, nothing starts unconfigured
    expect_equal("reset field state", {field_valid, latest_pair, est_busy, ren_busy}, 5'b00100);
    est_at_start = 1'b1;
    ren_at_start = 1'b1;
    wait_cycles(6);
    expect_equal("no start before configuration", {est_busy, ren_busy}, 2'b00);
    est_at_start = 1'b0;
    ren_at_start = 1'b0;
    cfg_valid = 1'b1;

    // A render frame without a valid pair takes the configuration and reads zeros
    cfg_w64 = 5'd7;
    cfg_h8 = 8'd20;
    ren_at_start = 1'b1;
    while (!ren_frame_go)
      @(negedge clk);
    ren_at_start = 1'b0;
    expect_equal("render without field", {ren_field_valid, ren_pair, ren_w64, ren_h8, ren_slant},
                 {1'b0, 1'b1, 5'd7, 8'd20, 3'd1});
    traffic = 1'b1;
    wait_cycles(200);
    traffic = 1'b0;
    wait_cycles(6);
    expect_equal("T size without field", {tp_w64, tp_h8}, 13'd0);

    // Estimation into pair 0 with readers on pair 1, then a second one into pair 1
    traffic = 1'b1;
    run_estimation(30, 8);
    pulse(ren_frame_done);
    expect_equal("render count", ren_frame_count, 16'd1);
    cfg_slant = 3'd6;
    ren_at_start = 1'b1;
    while (!ren_frame_go)
      @(negedge clk);
    ren_at_start = 1'b0;
    expect_equal("render of pair 0", {ren_field_valid, ren_pair, ren_w64, ren_h8, ren_slant},
                 {1'b1, 1'b0, 5'd30, 8'd8, 3'd6});
    run_estimation(12, 5);
    expect_equal("estimation count", est_frame_count, 16'd2);

    // The next target is pair 0, which rendering still holds
    est_at_start = 1'b1;
    wait_cycles(20);
    expect_equal("held by render", est_busy, 1'b0);
    est_at_start = 1'b0;

    // Heavy contention on the latest pair while rendering reads it too
    pulse(ren_frame_done);
    ren_at_start = 1'b1;
    while (!ren_frame_go)
      @(negedge clk);
    ren_at_start = 1'b0;
    expect_equal("render of pair 1", {ren_pair, ren_w64, ren_h8}, {1'b1, 5'd12, 8'd5});
    percent = 90;
    cfg_debug_addr = {1'b1, 1'b0, 7'd3, 1'b0, 7'd17};
    wait_cycles(2000);
    traffic = 1'b0;
    wait_cycles(8);
    expect_equal("all reads answered",
                 g_reader[0].pending.size() + g_reader[1].pending.size() + g_reader[2].pending.size(), 0);
    expect_equal("debug entry under contention", debug_entry, shadow[3][60 + 8][37:19]);
    $display("answers: vector fetch %0d, LR %0d, RL %0d", answers[0], answers[1], answers[2]);

    // A debug read that meets an LR read of its pair in the request cycle
    // waits for the next free cycle of the pair, and is not dropped until the
    // next 64-cycle slot: DEBUG_DATA then shows the new entry within 12 cycles.
    begin
      logic [38:0] entry;
      entry = {1'b0, 19'($urandom), ~debug_entry};
      shadow[2][5 * 60 + 20] = entry;
      u_dut.g_bank[2].u_field.u_macro.mem[5 * 60 + 20] = entry;
      cfg_debug_addr = {1'b1, 1'b0, 6'd5, 1'b0, 1'b0, 6'd20, 1'b0};    // pair 1, row 5, bank 0, word 20, low half
      do
        @(negedge clk);
      while (!(u_dut.debug_timer == 6'd63 && !u_dut.debug_req));
      direct_bank = 1'b1;
      direct_addr = 11'd100;
      direct[1] = 1'b1;
      @(negedge clk);
      direct[1] = 1'b0;
      expect_equal("debug and LR requests of the latest pair meet", {u_dut.debug_req, rd_req[1], latest_pair},
                   3'b111);
      wait_cycles(12);
      expect_equal("debug entry after meeting an LR read", debug_entry, entry[18:0]);
      expect_equal("LR read answered", g_reader[1].pending.size(), 0);
    end

    // A core reset clears both valid bits
    rst = 1'b1;
    wait_cycles(2);
    rst = 1'b0;
    wait_cycles(1);
    expect_equal("field state after reset", {field_valid, latest_pair, est_busy, ren_busy}, 5'b00100);
    expect_equal("counts after reset", {est_frame_count, ren_frame_count}, 32'd0);

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #400000;
    $display("TIMEOUT");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
