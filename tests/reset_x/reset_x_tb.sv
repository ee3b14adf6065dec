// Four-state reset check of the top level: every control output is known once reset has taken effect.
`timescale 1ns / 1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // PORTS
  logic         est_l_tvalid = 1'b0;
  logic         est_l_tready;
  logic [63:0]  est_l_tdata = 'x;
  logic         est_l_tlast = 1'b0;
  logic         est_l_tuser = 1'b0;
  logic         est_r_tvalid = 1'b0;
  logic         est_r_tready;
  logic [63:0]  est_r_tdata = 'x;
  logic         est_r_tlast = 1'b0;
  logic         est_r_tuser = 1'b0;
  logic         ren_l_tvalid = 1'b0;
  logic         ren_l_tready;
  logic [63:0]  ren_l_tdata = 'x;
  logic         ren_l_tlast = 1'b0;
  logic         ren_l_tuser = 1'b0;
  logic         ren_r_tvalid = 1'b0;
  logic         ren_r_tready;
  logic [63:0]  ren_r_tdata = 'x;
  logic         ren_r_tlast = 1'b0;
  logic         ren_r_tuser = 1'b0;
  logic         pnl_tvalid;
  logic         pnl_tready = 1'b1;
  logic [127:0] pnl_tdata;
  logic         pnl_tlast;
  logic         pnl_tuser;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  mvi u_mvi (.*);

  // CHECK
  // Checking starts once both synchronized resets have reached the port
  // registers, four cfg_clk cycles into reset. +sample_before_reset starts it
  // at time zero instead, which must fail.
  bit checking = 1'b0;
  int failures = 0;
  int samples = 0;

  task automatic known(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20) begin
        $display("FAIL %s is %b at %t", name, value, $time);
      end
      failures++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      known("est_l_tready", est_l_tready);
      known("est_r_tready", est_r_tready);
      known("ren_l_tready", ren_l_tready);
      known("ren_r_tready", ren_r_tready);
      known("pnl_tvalid", pnl_tvalid);
      known("pnl_tlast", pnl_tlast);
      known("pnl_tuser", pnl_tuser);
      samples++;
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      known("reg_ack", reg_ack);
    end
  end

  initial begin
    int cycles;
    if ($test$plusargs("sample_before_reset")) begin
      checking = 1'b1;
    end
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #1.3;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // a register read a few cycles after release, which must be answered
    repeat (3) @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_addr <= 8'h00;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 50);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h4D56_4901) begin
      $display("FAIL register read after reset: ack %b, data %h", reg_ack, reg_rdata);
      failures++;
    end
    reg_req <= 1'b0;

    repeat (400) @(posedge cfg_clk);
    if (failures == 0) begin
      $display("PASS reset_x_tb, %0d core cycles checked", samples);
    end else begin
      $error("reset_x_tb: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
