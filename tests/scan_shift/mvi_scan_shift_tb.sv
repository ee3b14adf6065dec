// Shift bench for the placed netlist: a flush through every scan chain, one capture and an unload.
module mvi_scan_shift_tb;
  import mvi_scan_chains_pkg::*;

  localparam int SHIFT_CYCLES = LONGEST + 64;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;
  logic          est_l_tready;
  logic          est_r_tready;
  logic          ren_l_tready;
  logic          ren_r_tready;
  logic          pnl_tvalid;
  logic [127:0]  pnl_tdata;
  logic          pnl_tlast;
  logic          pnl_tuser;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  int checked [CHAINS];
  int mismatches [CHAINS];

  // Both clocks at the 10 ns shift period, in phase
  always #5ns core_clk = ~core_clk;
  always #5ns cfg_clk = ~cfg_clk;

  mvi dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .est_l_tvalid (1'b0),
    .est_l_tready (est_l_tready),
    .est_l_tdata  (64'd0),
    .est_l_tlast  (1'b0),
    .est_l_tuser  (1'b0),
    .est_r_tvalid (1'b0),
    .est_r_tready (est_r_tready),
    .est_r_tdata  (64'd0),
    .est_r_tlast  (1'b0),
    .est_r_tuser  (1'b0),
    .ren_l_tvalid (1'b0),
    .ren_l_tready (ren_l_tready),
    .ren_l_tdata  (64'd0),
    .ren_l_tlast  (1'b0),
    .ren_l_tuser  (1'b0),
    .ren_r_tvalid (1'b0),
    .ren_r_tready (ren_r_tready),
    .ren_r_tdata  (64'd0),
    .ren_r_tlast  (1'b0),
    .ren_r_tuser  (1'b0),
    .pnl_tvalid   (pnl_tvalid),
    .pnl_tready   (1'b1),
    .pnl_tdata    (pnl_tdata),
    .pnl_tlast    (pnl_tlast),
    .pnl_tuser    (pnl_tuser),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  // One pseudo-random bit for each chain, cycle and load.
  function automatic logic pattern(input int chain, input int cycle, input int load);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b) ^ (32'(cycle) * 32'hc2b2ae35) ^ (32'(load) * 32'h27d4eb2f);
    state = state ^ (state >> 16);
    state = state * 32'h7feb352d;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  // SHIFT
  // Starts with the clocks low. At the falling edge after `cycle` shifts, scan_out[k] must show the bit that
  // entered scan_in[k] the chain's length earlier, inverted for an odd count.
  task automatic shift(input int load);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain], load) ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] != expected) begin
            if (mismatches[chain] < 3)
              $display("MISMATCH load %0d chain %0d cycle %0d: scan_out %b, expected %b",
                       load, chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        if (cycle < SHIFT_CYCLES)
          scan_in[chain] = pattern(chain, cycle, load);
      end
    end
  endtask

  initial begin
    int failed;
    int expected_checks;

    // Flush
    shift(0);

    // Capture
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;

    // Unload, loading a fresh pattern behind the captured bits
    shift(1);

    failed = 0;
    $display("chain  clock     length  inverted  checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_checks = 2 * (SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1);
      $display("%5d  %-8s  %6d  %8d  %7d  %10d", chain, chain < CHAINS - 1 ? "core_clk" : "cfg_clk",
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != expected_checks)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "Scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    $display("Scan shift PASS: %0d chains, %0d flip-flops", CHAINS, TOTAL);
    $finish;
  end

endmodule
