`timescale 1ns / 1ps

module return_collision_tb;

  import mvi_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;
  int grants = 0;
  int fills = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  logic [31:0] random_state = 32'h1B873593;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // CROSSBAR
  logic [1:0][LANES-1:0]           rd_req = '0;
  logic [1:0][LANES-1:0][1:0]      rd_bank = '0;
  logic [1:0][LANES-1:0][7:0]      rd_addr = '0;
  logic [1:0][LANES-1:0][1:0]      rd_tag = '0;
  logic [1:0][LANES-1:0]           rd_gnt;
  logic [1:0][3:0][LANES-1:0][3:0] ret_slot;
  logic [1:0][3:0][LANES-1:0][3:0] ret_fill;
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

  function automatic logic [119:0] pattern(int side, int bank, int address);
    logic [119:0] word;
    for (int i = 0; i < 4; i++)
      word[30 * i +: 30] = 30'(side * 1000003 + bank * 7919 + address * 104729 + i * 31);
    return word;
  endfunction

  // LANE PORTS
  // Each lane side keeps its misses in order, shows the oldest on its port and
  // holds it there until granted, at most one request a cycle, as the lane
  // does. A request is {bank, address, tag}.
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
    logic [1:0] tag;
  } request_t;

  request_t pending [2][LANES][$];

  // Reads on their way, by the cycle in which their slot must fill
  typedef struct {
    int side;
    int lane;
    int slot;
    int bank;
    int address;
    int due;
    int queued;
  } read_t;

  read_t flight [$];
  bit trace = 0;
  int granted_at [2][LANES][4];          // last grant cycle by side, lane and bank

  // SLOT MODEL
  // Every slot of a lane selects its word among the four banks of its side,
  // by the one-hot slot bits of each bank's return register.
  logic [119:0] slot_word [2][LANES][4];

  function automatic void miss(int side, int lane, int bank, int address, int tag);
    request_t entry;
    entry.bank = 2'(bank);
    entry.address = 8'(address);
    entry.tag = 2'(tag);
    pending[side][lane].push_back(entry);
  endfunction

  // Drives every port from the heads, at the falling edge.
  function automatic void drive_ports();
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++) begin
        rd_req[side][lane] = pending[side][lane].size() > 0;
        if (pending[side][lane].size() > 0) begin
          rd_bank[side][lane] = pending[side][lane][0].bank;
          rd_addr[side][lane] = pending[side][lane][0].address;
          rd_tag[side][lane] = pending[side][lane][0].tag;
        end
      end
  endfunction

  // Takes the grants of this cycle, shortly after the ports were driven.
  function automatic void take_grants();
    read_t read;
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        if (rd_req[side][lane] && rd_gnt[side][lane] === 1'b1) begin
          read.side = side;
          read.lane = lane;
          read.slot = int'(rd_tag[side][lane]);
          read.bank = int'(rd_bank[side][lane]);
          read.address = int'(rd_addr[side][lane]);
          read.due = cycle + 4;
          read.queued = cycle;
          flight.push_back(read);
          granted_at[side][lane][read.bank] = cycle;
          if (trace)
            $display("grant side %0d lane %0d bank %0d address %0d slot %0d at cycle %0d",
                     side, lane, read.bank, read.address, read.slot, cycle);
          void'(pending[side][lane].pop_front());
          grants++;
        end else if (rd_gnt[side][lane] !== 1'b0) begin
          errors++;
          $display("check grant of side %0d lane %0d without a request: FAIL at cycle %0d", side, lane, cycle);
        end
  endfunction

  // Every slot that fills must be the slot of a read granted four cycles
  // before, from the bank and address of that read, and every read due now
  // must have filled its slot.
  function automatic void check_returns();
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 4; slot++) begin
          int sources;
          int bank;
          int found;
          logic [119:0] word;
          sources = 0;
          bank = 0;
          word = '0;
          for (int b = 0; b < 4; b++) begin
            if (ret_slot[side][b][lane][slot] !== ret_fill[side][b][lane][slot]) begin
              errors++;
              $display("check ret_slot equals ret_fill, side %0d bank %0d lane %0d: FAIL at cycle %0d",
                       side, b, lane, cycle);
            end
            if (ret_fill[side][b][lane][slot] === 1'b1) begin
              sources++;
              bank = b;
              word = word | ret_data[side][b];
            end
          end
          if (sources == 0)
            continue;
          fills++;
          slot_word[side][lane][slot] = word;
          found = -1;
          foreach (flight[i])
            if (flight[i].side == side && flight[i].lane == lane && flight[i].slot == slot && flight[i].due == cycle)
              found = i;
          if (found < 0) begin
            errors++;
            $display("check side %0d lane %0d slot %0d filled from bank %0d by no read due now: FAIL at cycle %0d",
                     side, lane, slot, bank, cycle);
          end else if (sources > 1 || bank != flight[found].bank
                       || word !== pattern(side, flight[found].bank, flight[found].address)) begin
            errors++;
            $display("check side %0d lane %0d slot %0d word of bank %0d address %0d: FAIL at cycle %0d, %0d banks fill it, %s",
                     side, lane, slot, flight[found].bank, flight[found].address, cycle, sources,
                     word === pattern(side, flight[found].bank, flight[found].address) ? "right word" : "wrong word");
            flight.delete(found);
          end else
            flight.delete(found);
        end
    for (int i = flight.size() - 1; i >= 0; i--)
      if (flight[i].due <= cycle) begin
        errors++;
        $display("check side %0d lane %0d slot %0d word of bank %0d address %0d granted at cycle %0d: FAIL, never filled",
                 flight[i].side, flight[i].lane, flight[i].slot, flight[i].bank, flight[i].address,
                 flight[i].due - 4);
        flight.delete(i);
      end
  endfunction

  // One cycle of the lanes: ports driven at the falling edge, grants taken
  // and returns checked before the next rising edge.
  task automatic step();
    @(negedge clk);
    check_returns();
    drive_ports();
    #0.1;
    take_grants();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((flight.size() > 0 || busy_lanes() > 0) && waited < 200) begin
      step();
      waited++;
    end
    repeat (6) step();
  endtask

  function automatic int busy_lanes();
    int count;
    count = 0;
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        count += pending[side][lane].size();
    return count;
  endfunction

  function automatic void expect_slot(int side, int lane, int slot, int bank, int address, string text);
    if (slot_word[side][lane][slot] === pattern(side, bank, address))
      $display("check %s: ok", text);
    else begin
      errors++;
      $display("check %s: FAIL", text);
    end
  endfunction

  initial begin
    int first_errors;
    int start;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // words 0 to 15 of both halves of every bank
    for (int side = 0; side < 2; side++)
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 32; i++) begin
          int address;
          address = (i < 16) ? i : 120 + i - 16;
          @(negedge clk);
          wr_req[side][bank] = 1'b1;
          wr_addr[side][bank] = 8'(address);
          wr_data[side][bank] = pattern(side, bank, address);
          @(negedge clk);
          wr_req[side][bank] = 1'b0;
        end
    repeat (4) @(negedge clk);
    foreach (slot_word[side, lane, slot])
      slot_word[side][lane][slot] = '0;

    // CASE OF THE SECOND REVIEW
    // A read of lane 0 alone moves left bank 0's round robin to lane 1. In
    // cycle 0 lanes 0 and 1 miss on different words of left bank 0, and bank
    // 0 serves lane 1 first. In cycle 1 lane 0's other view (tag 2) misses on
    // left bank 1 while its bank 0 read still waits, and lane 1 misses on left
    // bank 1 too.
    miss(0, 0, 0, 1, 1);
    drain();
    trace = 1;
    start = cycle + 1;
    miss(0, 0, 0, 3, 0);
    miss(0, 1, 0, 5, 0);
    step();
    miss(0, 0, 1, 6, 2);
    miss(0, 1, 1, 7, 1);
    step();
    drain();
    trace = 0;
    if (granted_at[0][1][0] == start && granted_at[0][0][0] == start + 1 && granted_at[0][0][1] == start + 2)
      $display("check bank 0 serves lane 1 first and lane 0 one cycle later, then bank 1 serves lane 0: ok");
    else begin
      errors++;
      $display("check bank 0 serves lane 1 first and lane 0 one cycle later, then bank 1 serves lane 0: FAIL");
    end
    expect_slot(0, 1, 0, 0, 5, "lane 1 slot 0 holds word 5 of left bank 0");
    expect_slot(0, 0, 0, 0, 3, "lane 0 slot 0 holds word 3 of left bank 0");
    expect_slot(0, 0, 2, 1, 6, "lane 0 slot 2 holds word 6 of left bank 1");
    expect_slot(0, 1, 1, 1, 7, "lane 1 slot 1 holds word 7 of left bank 1");
    $display("second review case: %0d grants, %0d slot fills from cycle %0d", grants, fills, start);

    // Two banks return to one lane side in successive cycles, and to four
    // lanes in one cycle, on both sides.
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++)
          miss(side, lane, (lane + k) % 4, 120 + 4 * lane + k, k);
    drain();
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++)
          expect_slot(side, lane, k, (lane + k) % 4, 120 + 4 * lane + k,
                      $sformatf("side %0d lane %0d slot %0d after four banks in four cycles", side, lane, k));

    // CONTENTION
    // Every lane side misses at random on few words of few banks, so that
    // lanes meet on one bank, share words, and come back from several banks
    // in one cycle.
    first_errors = errors;
    for (int t = 0; t < 3000; t++) begin
      for (int side = 0; side < 2; side++)
        for (int lane = 0; lane < LANES; lane++)
          if (pending[side][lane].size() < 2 && random_below(100) < 60)
            miss(side, lane, random_below(4), (random_below(2) ? 120 : 0) + random_below(3),
                 random_below(4));
      step();
    end
    drain();
    $display("contention: %s", errors == first_errors ? "every word reached its slot" : "misses");

    $display("%0d grants, %0d slot fills, %0d reads left on their way", grants, fills, flight.size());
    if (errors == 0 && grants == fills && flight.size() == 0 && grants > 0)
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
