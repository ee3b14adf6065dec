// Register file on the configuration clock with the level request and acknowledge port.
module mvi_regs (
  input  logic        clk,
  input  logic        rst,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CONFIGURATION
  output logic        ctrl_run,
  output logic [2:0]  ctrl_slant,
  output logic [4:0]  size_w64,
  output logic [7:0]  size_h8,
  output logic [5:0]  cons_thr,
  output logic [11:0] amb_thr,
  output logic [15:0] pair_wait,
  output logic [16:0] debug_addr,

  // STATUS SNAPSHOT
  input  logic        snap_valid,
  input  logic [17:0] snap_errors,
  input  logic [31:0] snap_frame_count,
  input  logic [5:0]  snap_field_state,  // {render pair, render busy, est busy, latest, valid[1:0]}
  input  logic [18:0] snap_debug_data
);

  localparam logic [5:0] A_ID          = 6'h00;
  localparam logic [5:0] A_CTRL        = 6'h01;
  localparam logic [5:0] A_FRAME_SIZE  = 6'h02;
  localparam logic [5:0] A_EST_PARAM   = 6'h03;
  localparam logic [5:0] A_PAIR_WAIT   = 6'h04;
  localparam logic [5:0] A_STATUS      = 6'h08;
  localparam logic [5:0] A_FRAME_COUNT = 6'h09;
  localparam logic [5:0] A_FIELD_STATE = 6'h0A;
  localparam logic [5:0] A_DEBUG_ADDR  = 6'h0C;
  localparam logic [5:0] A_DEBUG_DATA  = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4D56_4901;

  // HANDSHAKE
  // The access happens one cycle after reg_req is sampled, so reg_ack comes
  // two cycles after reg_req rises. busy blocks a second access until reg_req drops.
  logic request;
  logic busy;
  logic access;
  logic write;

  assign access = request & ~busy;
  assign write = access & reg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      busy <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      reg_ack <= access;
      if (access) begin
        busy <= 1'b1;
      end else if (~request) begin
        busy <= 1'b0;
      end
    end
  end

  // WRITES
  logic [5:0]  word;
  logic [17:0] status;
  logic [31:0] frame_count;
  logic [5:0]  field_state;
  logic [18:0] debug_data;
  logic [6:0]  debug_bx;
  logic [6:0]  debug_by;
  logic        debug_pair;

  assign word = reg_addr[7:2];

  // Frame size clamps
  // They are called inside the register process, so that the written value
  // is taken from reg_wdata at the clock edge. As a separate combinational
  // block the simulator kept its value from time zero whenever the master
  // drove reg_wdata from a class task, and every frame ran at 64x16.
  function automatic logic [4:0] clamp_w64(logic [4:0] value);
    if (value == 5'd0) begin
      return 5'd1;
    end else if (value > 5'd30) begin
      return 5'd30;
    end
    return value;
  endfunction

  function automatic logic [7:0] clamp_h8(logic [7:0] value);
    if (value < 8'd2) begin
      return 8'd2;
    end else if (value > 8'd135) begin
      return 8'd135;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_run <= 1'b1;
      ctrl_slant <= 3'd1;
      size_w64 <= 5'd30;
      size_h8 <= 8'd135;
      cons_thr <= 6'd2;
      amb_thr <= 12'd16;
      pair_wait <= 16'h1000;
      debug_bx <= '0;
      debug_by <= '0;
      debug_pair <= 1'b0;
    end else if (write) begin
      case (word)
        A_CTRL: begin
          ctrl_run <= reg_wdata[0];
          ctrl_slant <= reg_wdata[6:4];
        end
        A_FRAME_SIZE: begin
          size_w64 <= clamp_w64(reg_wdata[10:6]);
          size_h8 <= clamp_h8(reg_wdata[26:19]);
        end
        A_EST_PARAM: begin
          cons_thr <= reg_wdata[5:0];
          amb_thr <= reg_wdata[19:8];
        end
        A_PAIR_WAIT: begin
          pair_wait <= reg_wdata[15:0];
        end
        A_DEBUG_ADDR: begin
          debug_bx <= reg_wdata[6:0];
          debug_by <= reg_wdata[14:8];
          debug_pair <= reg_wdata[16];
        end
        default: begin
        end
      endcase
    end
  end

  assign debug_addr = {debug_pair, 1'b0, debug_by, 1'b0, debug_bx};

  // STATUS
  // A bit cleared by a write stays set when the snapshot of the same cycle sets it.
  logic [17:0] status_clear;

  assign status_clear = (write & (word == A_STATUS)) ? reg_wdata[17:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      frame_count <= '0;
      field_state <= 6'b000100;
      debug_data <= '0;
    end else begin
      status <= (status & ~status_clear) | (snap_valid ? snap_errors : '0);
      if (snap_valid) begin
        frame_count <= snap_frame_count;
        field_state <= snap_field_state;
        debug_data <= snap_debug_data;
      end
    end
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (word)
      A_ID:          read_value = ID_VALUE;
      A_CTRL:        read_value = {25'd0, ctrl_slant, 3'd0, ctrl_run};
      A_FRAME_SIZE:  read_value = {5'd0, size_h8, 3'd0, 5'd0, size_w64, 6'd0};
      A_EST_PARAM:   read_value = {12'd0, amb_thr, 2'd0, cons_thr};
      A_PAIR_WAIT:   read_value = {16'd0, pair_wait};
      A_STATUS:      read_value = {14'd0, status};
      A_FRAME_COUNT: read_value = frame_count;
      A_FIELD_STATE: read_value = {19'd0, field_state[5], 2'd0, field_state[4:3], 3'd0, field_state[2], 2'd0, field_state[1:0]};
      A_DEBUG_ADDR:  read_value = {15'd0, debug_addr};
      A_DEBUG_DATA:  read_value = {13'd0, debug_data};
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access & ~reg_write) begin
      reg_rdata <= read_value;
    end
  end

  // RULES
  ack_one_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0) reg_ack |=> ~reg_ack);

endmodule
