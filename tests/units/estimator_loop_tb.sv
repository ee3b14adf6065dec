`timescale 1ns / 1ps

module estimator_loop_tb;

  int bound = 7;
  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;
  logic [31:0] random_state = 32'h6D2B79F5;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // LEFT TO RIGHT ESTIMATOR
  // Its candidates lie in the right view and its reference in the left view.
  logic         qrow_start = 1'b0;
  logic [6:0]   qrow_by = '0;
  logic         qrow_done;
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
  logic         tp_req;
  logic         tp_bank;
  logic [10:0]  tp_addr;
  logic         tp_rvalid = 1'b0;
  logic         co_gnt;
  logic         cc_gnt;
  logic [63:0]  cc_rdata;
  logic         cc_rvalid;

  mvi_estimator #(.DIRECTION(0)) u_estimator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .qrow_start  (qrow_start),
    .qrow_by     (qrow_by),
    .qrow_done   (qrow_done),
    .est_w64     (5'd30),
    .c_req       (c_req),
    .c_winner    (c_winner),
    .c_addr      (c_addr),
    .c_offset    (c_offset),
    .c_gnt       (c_gnt),
    .c_pix       (c_pix),
    .c_pix_valid (c_pix_valid),
    .r_req       (r_req),
    .r_addr      (r_addr),
    .r_offset    (r_offset),
    .r_gnt       (r_gnt),
    .r_pix       (r_pix),
    .r_pix_valid (r_pix_valid),
    .tp_req      (tp_req),
    .tp_bank     (tp_bank),
    .tp_addr     (tp_addr),
    .tp_gnt      (tp_req),
    .tp_rdata    (16'h0),
    .tp_rvalid   (tp_rvalid),
    .tp_w64      (5'd0),
    .tp_h8       (8'd0),
    .co_req      (1'b0),
    .co_addr     (7'd0),
    .co_wdata    (64'd0),
    .co_gnt      (co_gnt),
    .cc_req      (1'b0),
    .cc_addr     (7'd0),
    .cc_gnt      (cc_gnt),
    .cc_rdata    (cc_rdata),
    .cc_rvalid   (cc_rvalid)
  );

  always @(posedge clk)
    tp_rvalid <= tp_req;

  // QUARTER BANKS
  // The bench owns every port that the estimator does not drive: pyramid
  // writes, partial sum reads and the other direction's reads.
  logic [1:0]         other_c_req = '0;
  logic [1:0][5:0]    other_addr = '0;
  logic [1:0][4:0]    other_offset = '0;
  logic [1:0]         other_gnt;
  logic [1:0][127:0]  other_pix;
  logic [1:0]         other_pix_valid;
  logic [1:0]         other_r_req = '0;
  logic [1:0][3:0]    qw_valid = '0;
  logic [1:0][3:0]    qw_urgent = '0;
  logic [1:0][5:0]    qw_addr = '0;
  logic [1:0][255:0]  qw_data = '0;
  logic [1:0][3:0]    qw_ready;
  logic [1:0]         ps_req = '0;
  logic [1:0]         ps_urgent = '0;
  logic [1:0][1:0]    ps_bank = '0;
  logic [1:0][5:0]    ps_addr = '0;
  logic [1:0]         ps_gnt;
  logic [1:0][230:0]  ps_rdata;
  logic [1:0]         ps_rvalid;
  logic               right_r_gnt;
  logic [127:0]       right_r_pix;
  logic               right_r_pix_valid;
  logic               left_c_gnt;
  logic [127:0]       left_c_pix;
  logic               left_c_pix_valid;

  // left view: reference port of this direction, candidate port of the other
  mvi_quarter_banks u_left (
    .clk         (clk),
    .rst         (rst),
    .c_req       (other_c_req[0]),
    .c_winner    (1'b0),
    .c_addr      (other_addr[0]),
    .c_offset    (other_offset[0]),
    .c_gnt       (left_c_gnt),
    .c_pix       (left_c_pix),
    .c_pix_valid (left_c_pix_valid),
    .r_req       (r_req),
    .r_addr      (r_addr),
    .r_offset    (r_offset),
    .r_gnt       (r_gnt),
    .r_pix       (r_pix),
    .r_pix_valid (r_pix_valid),
    .qw_valid    (qw_valid[0]),
    .qw_urgent   (qw_urgent[0]),
    .qw_addr     (qw_addr[0]),
    .qw_data     (qw_data[0]),
    .qw_ready    (qw_ready[0]),
    .ps_req      (ps_req[0]),
    .ps_urgent   (ps_urgent[0]),
    .ps_bank     (ps_bank[0]),
    .ps_addr     (ps_addr[0]),
    .ps_gnt      (ps_gnt[0]),
    .ps_rdata    (ps_rdata[0]),
    .ps_rvalid   (ps_rvalid[0])
  );

  // right view: candidate port of this direction, reference port of the other
  mvi_quarter_banks u_right (
    .clk         (clk),
    .rst         (rst),
    .c_req       (c_req),
    .c_winner    (c_winner),
    .c_addr      (c_addr),
    .c_offset    (c_offset),
    .c_gnt       (c_gnt),
    .c_pix       (c_pix),
    .c_pix_valid (c_pix_valid),
    .r_req       (other_r_req[1]),
    .r_addr      (other_addr[1]),
    .r_offset    (other_offset[1]),
    .r_gnt       (right_r_gnt),
    .r_pix       (right_r_pix),
    .r_pix_valid (right_r_pix_valid),
    .qw_valid    (qw_valid[1]),
    .qw_urgent   (qw_urgent[1]),
    .qw_addr     (qw_addr[1]),
    .qw_data     (qw_data[1]),
    .qw_ready    (qw_ready[1]),
    .ps_req      (ps_req[1]),
    .ps_urgent   (ps_urgent[1]),
    .ps_bank     (ps_bank[1]),
    .ps_addr     (ps_addr[1]),
    .ps_gnt      (ps_gnt[1]),
    .ps_rdata    (ps_rdata[1]),
    .ps_rvalid   (ps_rvalid[1])
  );

  // LOOP MEASUREMENT
  // A block has ten candidates, one granted read each, so grant n of a row
  // belongs to block n / 10 whatever the issue order. The loop of block b
  // runs from its last granted read to the first granted read of block b + 1
  // that uses the left winner, counted in the cycles in which the banks
  // sample the two addresses. Sampled at the rising edge, after the bench
  // inputs have settled.
  localparam int CANDIDATES = 10;
  localparam int BLOCKS = 120;

  bit measuring = 0;
  bit forcing = 0;
  int grants = 0;
  int block_end_at = 0;
  bit winner_seen = 0;
  int loops = 0;
  int longest = 0;
  int misses = 0;
  int forced_cycles = 0;

  always @(posedge clk) begin
    if (measuring && c_req && c_gnt) begin
      if (c_winner && !winner_seen && grants >= CANDIDATES) begin
        winner_seen = 1;
        loops++;
        if (cycle - block_end_at > longest)
          longest = cycle - block_end_at;
        if (cycle - block_end_at > bound) begin
          misses++;
          if (misses <= 8)
            $display("check loop of block %0d: FAIL, %0d cycles", grants / CANDIDATES - 1, cycle - block_end_at);
        end
      end
      grants++;
      if (grants % CANDIDATES == 0) begin
        block_end_at = cycle;
        winner_seen = 0;
      end
    end
    if (forcing && (qw_valid[1] != 0 || other_r_req[1] || ps_req[1]))
      forced_cycles++;
  end

  // Pyramid writes, partial sum reads and the other direction's reads on
  // both views in most cycles, urgent in some.
  always @(negedge clk) begin
    if (forcing) begin
      for (int v = 0; v < 2; v++) begin
        logic [31:0] draw;
        draw = random32();
        qw_valid[v] = draw[3:0] | {3'b0, draw[4]};
        qw_urgent[v] = draw[8:5] & {4{draw[9] & draw[10]}};
        qw_addr[v] = 6'(draw[16:11] % 54);
        qw_data[v] = {8{random32()}};
        ps_req[v] = draw[17];
        ps_urgent[v] = draw[18] & draw[19] & draw[20];
        ps_bank[v] = draw[22:21];
        ps_addr[v] = 6'(54 + draw[26:23] % 10);
        other_addr[v] = 6'(random32() % 54);
        other_offset[v] = 5'(random32() % 28);
      end
      other_r_req[1] = 1'b1;
      other_c_req[0] = random32() % 2 == 0;
    end
  end

  task automatic run_row(int by);
    int waited;
    @(negedge clk);
    qrow_by = 7'(by);
    qrow_start = 1'b1;
    grants = 0;
    winner_seen = 0;
    measuring = 1;
    @(negedge clk);
    qrow_start = 1'b0;
    waited = 0;
    while (qrow_done !== 1'b1 && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    measuring = 0;
    if (grants != CANDIDATES * BLOCKS) begin
      errors++;
      $display("check block row %0d: FAIL, %0d candidate reads granted, expected %0d", by, grants, CANDIDATES * BLOCKS);
    end
    if (qrow_done !== 1'b1) begin
      errors++;
      $display("check block row %0d: FAIL, not done after %0d cycles", by, waited);
    end else
      $display("block row %0d done after %0d cycles", by, waited);
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // fill every word of all eight banks
    for (int v = 0; v < 2; v++)
      for (int b = 0; b < 4; b++)
        for (int address = 0; address < 54; address++) begin
          @(negedge clk);
          qw_valid[v] = 4'(1 << b);
          qw_addr[v] = 6'(address);
          qw_data[v] = {8{random32()}};
          #0.1;
          while (qw_ready[v][b] !== 1'b1) begin
            @(negedge clk);
            #0.1;
          end
          @(negedge clk);
          qw_valid[v] = '0;
        end
    repeat (4) @(negedge clk);

    forcing = 1;
    run_row(0);
    run_row(1);
    run_row(2);
    forcing = 0;

    $display("%0d loops measured, longest %0d cycles, bound %0d, %0d cycles with forced bank traffic",
             loops, longest, bound, forced_cycles);
    if (loops != 3 * (BLOCKS - 1)) begin
      errors++;
      $display("check loops measured: FAIL, %0d of %0d", loops, 3 * (BLOCKS - 1));
    end
    if (errors == 0 && misses == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d misses", errors + misses);
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
