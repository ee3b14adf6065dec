`timescale 1ns / 1ps

module access_bound_tb;

  import mvi_pkg::*;

  int bound = 5;
  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int worst = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // CROSSBAR
  logic [1:0][LANES-1:0]           rd_req = '0;
  logic [1:0][LANES-1:0][1:0]      rd_bank = '0;
  logic [1:0][LANES-1:0][7:0]      rd_addr = '0;
  logic [1:0][LANES-1:0][1:0]      rd_tag = '0;
  logic [1:0][LANES-1:0]           rd_gnt;
  logic [1:0][3:0][LANES-1:0][3:0] ret_slot;
  logic [1:0][3:0][LANES-1:0][3:0] ret_fill;
  logic [1:0][3:0][LANES-1:0]      ret_valid;
  logic [1:0][3:0][119:0]          ret_data;
  logic [1:0][3:0]                 wr_req = '0;
  logic [1:0][3:0][7:0]            wr_addr = '0;
  logic [1:0][3:0][119:0]          wr_data = '0;
  logic [1:0][3:0]                 wr_gnt;

  mvi_row_crossbar dut (
    .clk       (clk),
    .rst       (rst),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_tag    (rd_tag),
    .rd_gnt    (rd_gnt),
    .ret_slot  (ret_slot),
    .ret_fill  (ret_fill),
    .ret_data  (ret_data),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_gnt    (wr_gnt)
  );

  // A lane served by a bank, whatever its slot
  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++)
        for (int l = 0; l < LANES; l++)
          ret_valid[s][b][l] = ret_slot[s][b][l] != 4'd0;
  end

  function automatic logic [119:0] pattern(int side, int bank, int address);
    logic [119:0] word;
    for (int i = 0; i < 4; i++)
      word[30 * i +: 30] = 30'(side * 1000003 + bank * 7919 + address * 104729 + i * 31);
    return word;
  endfunction

  // One read of one lane, alone on the crossbar, for one cycle as the lane's
  // request register drives it. The bench drives and samples at the falling
  // edge. A return seen in cycle k is in the lane's word buffer in cycle k + 1.
  task automatic single_read(int side, int lane, int bank, int address);
    int issued;
    int latency;
    logic [1:0] tag;
    tag = 2'(lane + address);
    @(negedge clk);
    issued = cycle;
    rd_req[side][lane] = 1'b1;
    rd_bank[side][lane] = 2'(bank);
    rd_addr[side][lane] = 8'(address);
    rd_tag[side][lane] = tag;
    #0.1;
    if (rd_gnt[side][lane] !== 1'b1) begin
      errors++;
      $display("check side %0d lane %0d bank %0d: FAIL, no grant without contention", side, lane, bank);
    end
    @(negedge clk);
    rd_req[side][lane] = 1'b0;
    while (ret_valid[side][bank][lane] !== 1'b1 && cycle - issued < 20)
      @(negedge clk);
    reads++;
    if (ret_valid[side][bank][lane] !== 1'b1) begin
      errors++;
      $display("check side %0d lane %0d bank %0d address %0d: FAIL, no word returned", side, lane, bank, address);
      return;
    end
    latency = cycle - issued + 1;
    if (latency > worst)
      worst = latency;
    if (latency > bound || ret_slot[side][bank][lane] !== 4'(1 << tag) || ret_fill !== ret_slot || ret_data[side][bank] !== pattern(side, bank, address)
        || ret_valid !== (1 << (side * 4 * LANES + bank * LANES + lane))) begin
      errors++;
      $display("check side %0d lane %0d bank %0d address %0d: FAIL, %0d cycles, slot %b, data %s, returns %h",
               side, lane, bank, address, latency, ret_slot[side][bank][lane],
               ret_data[side][bank] === pattern(side, bank, address) ? "right" : "wrong", ret_valid);
    end else
      $display("check side %0d lane %0d bank %0d address %0d: ok, %0d cycles", side, lane, bank, address, latency);
    repeat (4) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("bound=%d", bound));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // fill both halves of every bank
    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 4; i++) begin
          int address;
          address = (i == 0) ? 0 : (i == 1) ? 119 : (i == 2) ? 120 : 239;
          @(negedge clk);
          wr_req[side][bank] = 1'b1;
          wr_addr[side][bank] = 8'(address);
          wr_data[side][bank] = pattern(side, bank, address);
          @(negedge clk);
          wr_req[side][bank] = 1'b0;
        end
    repeat (4) @(posedge clk);

    // every lane against every bank of both views, first and last word of each half
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < 4; bank++)
          for (int i = 0; i < 4; i++)
            single_read(side, lane, bank, (i == 0) ? 0 : (i == 1) ? 119 : (i == 2) ? 120 : 239);

    $display("%0d reads, longest %0d cycles from the lane's request to the word in its buffer, bound %0d",
             reads, worst, bound);
    if (errors == 0 && reads == 2 * LANES * 4 * 4)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d misses", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
