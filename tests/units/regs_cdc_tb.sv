// Unit testbench of the register file and both crossings, with resets of each domain alone.
`timescale 1ns / 1ps

module regs_cdc_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.53 cfg_clk = ~cfg_clk;

  logic core_rst;
  logic cfg_rst;
  logic cfg_rst_in_core;
  logic core_rst_in_cfg;

  mvi_reset_sync u_reset_core (.clk(core_clk), .async_rst_n(core_rst_n), .rst(core_rst));
  mvi_reset_sync u_reset_cfg (.clk(cfg_clk), .async_rst_n(cfg_rst_n), .rst(cfg_rst));
  mvi_reset_sync u_reset_cfg_in_core (.clk(core_clk), .async_rst_n(cfg_rst_n), .rst(cfg_rst_in_core));
  mvi_reset_sync u_reset_core_in_cfg (.clk(cfg_clk), .async_rst_n(core_rst_n), .rst(core_rst_in_cfg));

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // BETWEEN THE UNITS
  logic        ctrl_run;
  logic [2:0]  ctrl_slant;
  logic [4:0]  size_w64;
  logic [7:0]  size_h8;
  logic [5:0]  cons_thr;
  logic [11:0] amb_thr;
  logic [15:0] pair_wait;
  logic [16:0] debug_addr;
  logic        snap_valid;
  logic [17:0] snap_errors;
  logic [31:0] snap_frame_count;
  logic [5:0]  snap_field_state;
  logic [18:0] snap_debug_data;

  // CORE SIDE
  logic        cfg_valid;
  logic        cfg_run;
  logic [2:0]  cfg_slant;
  logic [4:0]  cfg_w64;
  logic [7:0]  cfg_h8;
  logic [5:0]  cfg_cons_thr;
  logic [11:0] cfg_amb_thr;
  logic [15:0] cfg_pair_wait;
  logic [16:0] cfg_debug_addr;
  logic [17:0] error_event = '0;
  logic        est_frame_done = 1'b0;
  logic        ren_frame_done = 1'b0;
  logic [15:0] est_frame_count = '0;
  logic [15:0] ren_frame_count = '0;
  logic [5:0]  field_state = 6'b000100;

  // frame counters as the frame sequencer keeps them
  always @(posedge core_clk) begin
    if (core_rst) begin
      est_frame_count <= '0;
      ren_frame_count <= '0;
    end else begin
      est_frame_count <= est_frame_count + 16'(est_frame_done);
      ren_frame_count <= ren_frame_count + 16'(ren_frame_done);
    end
  end
  logic [18:0] debug_entry = '0;

  mvi_regs u_regs (
    .clk              (cfg_clk),
    .rst              (cfg_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ctrl_run         (ctrl_run),
    .ctrl_slant       (ctrl_slant),
    .size_w64         (size_w64),
    .size_h8          (size_h8),
    .cons_thr         (cons_thr),
    .amb_thr          (amb_thr),
    .pair_wait        (pair_wait),
    .debug_addr       (debug_addr),
    .snap_valid       (snap_valid),
    .snap_errors      (snap_errors),
    .snap_frame_count (snap_frame_count),
    .snap_field_state (snap_field_state),
    .snap_debug_data  (snap_debug_data)
  );

  mvi_config_sync u_config_sync (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .core_rst_in_cfg  (core_rst_in_cfg),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_rst_in_core  (cfg_rst_in_core),
    .ctrl_run         (ctrl_run),
    .ctrl_slant       (ctrl_slant),
    .size_w64         (size_w64),
    .size_h8          (size_h8),
    .cons_thr         (cons_thr),
    .amb_thr          (amb_thr),
    .pair_wait        (pair_wait),
    .debug_addr       (debug_addr),
    .snap_valid       (snap_valid),
    .snap_errors      (snap_errors),
    .snap_frame_count (snap_frame_count),
    .snap_field_state (snap_field_state),
    .snap_debug_data  (snap_debug_data),
    .cfg_valid        (cfg_valid),
    .cfg_run          (cfg_run),
    .cfg_slant        (cfg_slant),
    .cfg_w64          (cfg_w64),
    .cfg_h8           (cfg_h8),
    .cfg_cons_thr     (cfg_cons_thr),
    .cfg_amb_thr      (cfg_amb_thr),
    .cfg_pair_wait    (cfg_pair_wait),
    .cfg_debug_addr   (cfg_debug_addr),
    .error_event      (error_event),
    .est_frame_count  (est_frame_count),
    .ren_frame_count  (ren_frame_count),
    .field_valid      (field_state[1:0]),
    .latest_pair      (field_state[2]),
    .est_busy         (field_state[3]),
    .ren_busy         (field_state[4]),
    .ren_pair         (field_state[5]),
    .debug_entry      (debug_entry)
  );

  int failures = 0;

  // STATUS HANDSHAKE
  // The configuration side takes each snapshot that the core side offers
  // once: after snap_valid, a second one needs a new snapshot (the core's
  // status_start), or a reset of the configuration side in between, which
  // may take the snapshot that it cut off again.
  bit status_taken = 1'b0;
  int status_snapshots = 0;
  int status_repeats = 0;

  always @(posedge core_clk) begin
    if (u_config_sync.status_start) status_taken = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (u_config_sync.cfg_side_rst) begin
      status_taken = 1'b0;
    end else if (snap_valid) begin
      if (status_taken) begin
        if (status_repeats == 0) $display("FAIL snapshot taken twice at %t", $time);
        status_repeats++;
      end
      status_taken = 1'b1;
      status_snapshots++;
    end
  end

  bit delivered;
  bit watch_delivery = 1'b0;
  int delivered_count = 0;

  // whether the register file took error 9 before the reset of this round
  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      watch_delivery <= 1'b0;
    end else if (watch_delivery && snap_valid && snap_errors[9]) begin
      delivered <= 1'b1;
    end
  end

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, expected %h at %t", what, got, want, $time);
      failures++;
    end
  endtask

  // REGISTER ACCESS
  // The master holds its request until it samples reg_ack, then drops it for a cycle.
  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 200) begin
        $display("FAIL access to %h: no reg_ack", addr);
        failures++;
        break;
      end
    end while (reg_ack !== 1'b1);
    if (cycles < 2) begin
      $display("FAIL access to %h: reg_ack %0d cycles after the request", addr, cycles);
      failures++;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    @(posedge cfg_clk);
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_check(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    check(what, rdata, want);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, '0, rdata);
  endtask

  // reg_ack is a register of the cfg_clk domain: never between edges, never in reset
  always @(reg_ack) begin
    if (reg_ack === 1'b1 && cfg_clk !== 1'b1) begin
      $display("FAIL reg_ack rose away from a cfg_clk edge at %t", $time);
      failures++;
    end
  end

  always @(posedge cfg_clk) begin
    if ($past(cfg_rst) && reg_ack === 1'b1) begin
      $display("FAIL reg_ack high in the cycle after reset at %t", $time);
      failures++;
    end
  end

  // CORE SIDE CHECKS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_core(string what, logic [4:0] w64, logic [7:0] h8, logic [15:0] wait_value);
    check({what, " cfg_valid"}, 32'(cfg_valid), 32'd1);
    check({what, " cfg_w64"}, 32'(cfg_w64), 32'(w64));
    check({what, " cfg_h8"}, 32'(cfg_h8), 32'(h8));
    check({what, " cfg_pair_wait"}, 32'(cfg_pair_wait), 32'(wait_value));
  endtask

  task automatic check_defaults_in_core(string what);
    check_core(what, 5'd30, 8'd135, 16'h1000);
    check({what, " cfg_run"}, 32'(cfg_run), 32'd1);
    check({what, " cfg_slant"}, 32'(cfg_slant), 32'd1);
    check({what, " cfg_cons_thr"}, 32'(cfg_cons_thr), 32'd2);
    check({what, " cfg_amb_thr"}, 32'(cfg_amb_thr), 32'd16);
    check({what, " cfg_debug_addr"}, 32'(cfg_debug_addr), 32'd0);
  endtask

  task automatic pulse_error(int bit_index);
    @(posedge core_clk);
    error_event[bit_index] <= 1'b1;
    @(posedge core_clk);
    error_event[bit_index] <= 1'b0;
  endtask

  task automatic cfg_reset(int cfg_cycles);
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cfg_cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (cfg_cycles) @(posedge cfg_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  // waits until cfg_clk logic is out of reset and then starts an access in the first cycle
  task automatic first_cycle_after_cfg_reset(bit write, logic [7:0] addr, logic [31:0] wdata,
                                             output logic [31:0] rdata);
    @(negedge cfg_rst);
    access(write, addr, wdata, rdata);
  endtask

  // SCENARIOS
  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    int count;

    repeat (4) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge cfg_rst);

    // reset values, read in the first cycle after reset
    read_check(8'h00, 32'h4D56_4901, "ID");
    read_check(8'h04, 32'h0000_0011, "CTRL");
    read_check(8'h08, 32'h0438_0780, "FRAME_SIZE");
    read_check(8'h0C, 32'h0000_1002, "EST_PARAM");
    read_check(8'h10, 32'h0000_1000, "PAIR_WAIT");
    read_check(8'h20, 32'h0000_0000, "STATUS");
    read_check(8'h24, 32'h0000_0000, "FRAME_COUNT");
    read_check(8'h28, 32'h0000_0010, "FIELD_STATE");
    read_check(8'h30, 32'h0000_0000, "DEBUG_ADDR");
    read_check(8'h34, 32'h0000_0000, "DEBUG_DATA");
    read_check(8'h14, 32'h0000_0000, "unlisted 0x14");
    read_check(8'h37, 32'h0000_0000, "DEBUG_DATA, low address bits ignored");
    wait_core(40);
    check_defaults_in_core("defaults");
    $display("reset values: done at %t", $time);

    // writes, clamping and read-back
    write_reg(8'h08, 32'h0010_0040);
    read_check(8'h08, 32'h0010_0040, "FRAME_SIZE 64x16");
    write_reg(8'h08, 32'h07FF_07FF);
    read_check(8'h08, 32'h0438_0780, "FRAME_SIZE clamped high");
    write_reg(8'h08, 32'h0000_0000);
    read_check(8'h08, 32'h0010_0040, "FRAME_SIZE clamped low");
    write_reg(8'h08, 32'h00B7_02FF);
    read_check(8'h08, 32'h00B0_02C0, "FRAME_SIZE low bits");
    write_reg(8'h04, 32'hFFFF_FF70);
    read_check(8'h04, 32'h0000_0070, "CTRL");
    write_reg(8'h0C, 32'hFFFF_FFFF);
    read_check(8'h0C, 32'h000F_FF3F, "EST_PARAM");
    write_reg(8'h30, 32'hFFFF_FFFF);
    read_check(8'h30, 32'h0001_7F7F, "DEBUG_ADDR");
    write_reg(8'h00, 32'h0);
    read_check(8'h00, 32'h4D56_4901, "ID after a write");
    write_reg(8'h24, 32'hFFFF_FFFF);
    read_check(8'h24, 32'h0000_0000, "FRAME_COUNT after a write");
    wait_core(40);
    check_core("after writes", 5'd11, 8'd22, 16'h1000);
    check("cfg_run", 32'(cfg_run), 32'd0);
    check("cfg_slant", 32'(cfg_slant), 32'd7);
    check("cfg_debug_addr", 32'(cfg_debug_addr), 32'h1_7F7F);
    $display("writes: done at %t", $time);

    // back-to-back writes change the bus during handshakes, the last one must arrive
    for (int i = 1; i <= 30; i++) begin
      write_reg(8'h10, 32'(i));
    end
    wait_core(60);
    check_core("back-to-back writes", 5'd11, 8'd22, 16'd30);

    // status: two errors a few core cycles apart, both read back, then cleared
    pulse_error(0);
    wait_core(2);
    pulse_error(5);
    wait_core(80);
    read_check(8'h20, 32'h0000_0021, "STATUS two errors");
    write_reg(8'h20, 32'h0000_0001);
    read_check(8'h20, 32'h0000_0020, "STATUS after clearing bit 0");
    pulse_error(17);
    pulse_error(16);
    wait_core(80);
    read_check(8'h20, 32'h0003_0020, "STATUS pair time-outs");
    write_reg(8'h20, 32'hFFFF_FFFF);
    read_check(8'h20, 32'h0000_0000, "STATUS cleared");

    // every error event of a burst reaches STATUS
    for (int e = 0; e < 18; e++) begin
      @(posedge core_clk);
      error_event <= 18'(1) << e;
    end
    @(posedge core_clk);
    error_event <= '0;
    wait_core(80);
    read_check(8'h20, 32'h0003_FFFF, "STATUS burst");
    write_reg(8'h20, 32'h0003_FFFF);

    // a write-one clear in the cycle of a snapshot that sets the bit keeps it
    fork
      begin
        repeat (300) begin
          @(posedge core_clk);
          error_event[3] <= 1'b1;
        end
        @(posedge core_clk);
        error_event[3] <= 1'b0;
      end
      begin
        wait_core(40);
        write_reg(8'h20, 32'h0000_0008);
        wait_core(60);
        read_check(8'h20, 32'h0000_0008, "STATUS bit set again by the next snapshot");
      end
    join
    wait_core(80);
    write_reg(8'h20, 32'h0000_0008);
    read_check(8'h20, 32'h0000_0000, "STATUS clear after events stop");

    // frame counts read while they change: never torn, never backwards
    previous = 0;
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          @(posedge core_clk);
          est_frame_done <= (i % 3 == 0);
          ren_frame_done <= (i % 3 == 0);
        end
        @(posedge core_clk);
        est_frame_done <= 1'b0;
        ren_frame_done <= 1'b0;
      end
      begin
        for (int i = 0; i < 25; i++) begin
          read_reg(8'h24, value);
          if (value[15:0] != value[31:16] || value[15:0] < previous[15:0] || value[15:0] > 200) begin
            $display("FAIL FRAME_COUNT read %h after %h", value, previous);
            failures++;
          end
          previous = value;
        end
      end
    join
    wait_core(80);
    read_check(8'h24, 32'h00C8_00C8, "FRAME_COUNT 200 and 200");
    field_state = 6'b110110;
    debug_entry = 19'h5_A5A5;
    wait_core(80);
    read_check(8'h28, 32'h0000_1212, "FIELD_STATE");
    read_check(8'h34, 32'h0005_A5A5, "DEBUG_DATA");
    $display("status: done at %t", $time);

    // configuration reset after one write and after two: the core must end with the defaults
    for (int writes = 1; writes <= 4; writes++) begin
      for (int i = 0; i < writes; i++) begin
        write_reg(8'h08, 32'h0018_0080 + 32'(i) * 32'h0008_0040);
      end
      wait_core(60);
      check_core($sformatf("%0d writes", writes), 5'(2 + writes - 1), 8'(3 + writes - 1), 16'd30);
      cfg_reset(3);
      wait_core(80);
      check_defaults_in_core($sformatf("cfg reset after %0d writes", writes));
      read_check(8'h08, 32'h0438_0780, "FRAME_SIZE after cfg reset");
      write_reg(8'h10, 32'd30);
    end
    $display("cfg reset after writes: done at %t", $time);

    // configuration reset in the middle of a handshake, swept over its phase
    for (int offset = 0; offset < 40; offset++) begin
      fork
        write_reg(8'h08, 32'h0020_0100);
        begin
          wait_core(offset);
          cfg_reset(2);
        end
      join
      wait (cfg_rst === 1'b0);
      wait_core(80);
      check_core($sformatf("cfg reset in a handshake, offset %0d", offset), 5'd30, 8'd135, 16'h1000);
    end
    $display("cfg reset in a handshake: done at %t", $time);

    // an access in the first cycle after a configuration reset, and one raised in reset
    $display("first access after cfg reset at %t", $time);
    fork
      cfg_reset(3);
      begin
        first_cycle_after_cfg_reset(1'b1, 8'h10, 32'd77, value);
        read_check(8'h10, 32'd77, "PAIR_WAIT written in the first cycle after reset");
      end
    join
    $display("access across cfg reset at %t", $time);
    fork
      cfg_reset(3);
      begin
        wait (cfg_rst === 1'b1);
        write_reg(8'h10, 32'd99);
      end
    join
    read_check(8'h10, 32'd99, "PAIR_WAIT written across a reset");
    wait_core(80);
    check_core("after writes across reset", 5'd30, 8'd135, 16'd99);

    // an error event is never lost to a configuration reset: unless the
    // register file had taken it before the reset, it shows after the reset
    for (int offset = -40; offset < 30; offset++) begin
      delivered = 1'b0;
      watch_delivery = 1'b1;
      fork
        begin
          wait_core(offset < 0 ? -offset : 0);
          cfg_reset(3);
        end
        begin
          wait_core(offset < 0 ? 0 : offset);
          pulse_error(9);
        end
      join
      wait (cfg_rst === 1'b0);
      wait_core(100);
      read_reg(8'h20, value);
      if (!delivered) begin
        check($sformatf("STATUS error %0d core cycles from a cfg reset", offset), value, 32'h0000_0200);
      end else if (value != 32'h0000_0200 && value != 32'h0) begin
        check($sformatf("STATUS error %0d core cycles from a cfg reset", offset), value, 32'h0000_0200);
      end
      delivered_count += delivered;
      write_reg(8'h20, 32'h0000_0200);
    end
    $display("error events around a cfg reset: %0d of 70 taken before the reset", delivered_count);
    $display("cfg reset with accesses: done at %t", $time);

    // core reset alone: the core loses its configuration and gets the current values again
    write_reg(8'h08, 32'h0020_0100);
    write_reg(8'h10, 32'd55);
    @(posedge core_clk);
    est_frame_done <= 1'b1;
    wait_core(5);
    est_frame_done <= 1'b0;
    wait_core(80);
    read_check(8'h24, 32'h00C8_00CD, "FRAME_COUNT before core reset");
    fork
      core_reset(3);
      begin
        @(posedge core_rst);
        @(posedge core_clk);
        #0.1;
        check("cfg_valid in reset", 32'(cfg_valid), 32'd0);
        @(negedge core_rst);
        @(posedge core_clk);
        #0.1;
        check("cfg_valid right after reset", 32'(cfg_valid), 32'd0);
      end
      begin
        // the register port keeps working through a core reset
        for (int i = 0; i < 6; i++) begin
          read_check(8'h10, 32'd55, "PAIR_WAIT during core reset");
        end
      end
    join
    wait_core(80);
    check_core("after core reset", 5'd4, 8'd4, 16'd55);
    read_check(8'h24, 32'h0000_0000, "FRAME_COUNT after core reset");
    read_check(8'h08, 32'h0020_0100, "FRAME_SIZE kept through core reset");

    // core reset during handshakes, swept over its phase
    for (int offset = 0; offset < 40; offset++) begin
      fork
        write_reg(8'h10, 32'(200 + offset));
        begin
          wait_core(offset);
          core_reset(2);
        end
      join
      wait (core_rst === 1'b0);
      wait_core(80);
      check_core($sformatf("core reset in a handshake, offset %0d", offset), 5'd4, 8'd4, 16'(200 + offset));
    end
    $display("core reset: done at %t", $time);

    // both resets together
    fork
      cfg_reset(4);
      core_reset(4);
    join
    wait (cfg_rst === 1'b0);
    wait_core(80);
    check_defaults_in_core("both resets");
    read_check(8'h20, 32'h0000_0000, "STATUS after both resets");

    $display("status snapshots taken: %0d, taken twice: %0d", status_snapshots, status_repeats);
    check("status snapshots taken twice", 32'(status_repeats), 32'd0);
    if (status_snapshots < 100) begin
      $display("FAIL status handshake: only %0d snapshots taken", status_snapshots);
      failures++;
    end

    if (failures == 0) begin
      $display("PASS regs_cdc_tb");
    end else begin
      $error("regs_cdc_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("regs_cdc_tb: time-out");
    $finish;
  end

endmodule
