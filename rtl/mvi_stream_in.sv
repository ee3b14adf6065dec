// AXI4-Stream input that delivers exactly the configured frame of pixel pairs.
module mvi_stream_in (
  input  logic        clk,
  input  logic        rst,

  // AXI4-STREAM
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic        tuser,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [15:0] cfg_pair_wait,

  // PAIR START
  output logic        at_start,
  input  logic        partner_at_start,
  input  logic        frame_go,
  input  logic [4:0]  frame_w64,
  input  logic [7:0]  frame_h8,
  output logic        timeout,

  // PIXEL STREAM
  output logic        px_valid,
  input  logic        px_ready,
  output logic [59:0] px_data,
  output logic        px_frame_first,
  output logic        px_row_last,
  output logic [10:0] px_row,

  // ERROR EVENTS
  output logic [3:0]  error_event   // {long frame, short frame, long row, short row}
);

  typedef enum logic [2:0] {
    SYNC,        // after reset, drop up to a tuser
    WAIT,        // tuser beat held at the head
    RUN,
    PAD_ROW,     // short row, repeat the last pixel
    PAD_FRAME,   // early tuser, repeat the last pixel to the frame end
    DROP_ROW,    // past the row width, drop up to tlast
    DROP_FRAME,  // past the frame height, drop up to tuser
    DISCARD      // partner timeout, drop up to tuser
  } state_t;

  // SKID BUFFER
  logic        head_valid;
  logic [59:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        skid_valid;
  logic [59:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        push;
  logic        pop;
  logic        kept_valid;
  logic        head_valid_next;
  logic        skid_valid_next;

  assign push = tvalid & tready;
  assign kept_valid = pop ? skid_valid : head_valid;
  assign head_valid_next = kept_valid | push;
  assign skid_valid_next = (skid_valid & ~pop) | (push & kept_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      tready <= cfg_valid & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_last <= skid_last;
        head_user <= skid_user;
      end else begin
        head_data <= {tdata[61:32], tdata[29:0]};
        head_last <= tlast;
        head_user <= tuser;
      end
    end
    // An empty skid register takes every cycle's input, beat or not, so that
    // tvalid, which arrives late, does not drive the load of 62 bits. It holds
    // a beat only while skid_valid is set.
    if (~skid_valid) begin
      skid_data <= {tdata[61:32], tdata[29:0]};
      skid_last <= tlast;
      skid_user <= tuser;
    end
  end

  // FRAME POSITION
  state_t      state;
  state_t      state_next;
  logic [9:0]  col;
  logic [10:0] row;
  logic [4:0]  col_last_high;
  logic [7:0]  row_last_high;
  logic        col_last;
  logic        row_last;
  logic        frame_first;
  logic        frame_done;
  logic [29:0] last_pixel;
  logic [19:0] wait_count;
  logic        wait_over;
  logic        out_free;
  logic        emit;
  logic        emit_pad;
  logic [3:0]  error_next;
  logic        timeout_next;

  assign col_last = (col[9:5] == col_last_high) & (&col[4:0]);
  assign row_last = (row[10:3] == row_last_high) & (&row[2:0]);
  assign out_free = ~px_valid | px_ready;
  assign wait_over = ~partner_at_start & (wait_count == {cfg_pair_wait, 4'b0000});
  assign at_start = (state == WAIT);

  // NEXT STATE
  always_comb begin
    state_next = state;
    pop = 1'b0;
    emit = 1'b0;
    emit_pad = 1'b0;
    error_next = 4'b0000;
    timeout_next = 1'b0;
    case (state)
      SYNC: begin
        if (head_valid) begin
          if (head_user) begin
            state_next = WAIT;
          end else begin
            pop = 1'b1;
          end
        end
      end
      WAIT: begin
        if (frame_go) begin
          state_next = RUN;
        end else if (wait_over) begin
          pop = 1'b1;
          timeout_next = 1'b1;
          state_next = DISCARD;
        end
      end
      RUN: begin
        if (head_valid & out_free) begin
          if (head_user & ~frame_first) begin
            error_next[2] = 1'b1;
            state_next = PAD_FRAME;
          end else begin
            pop = 1'b1;
            emit = 1'b1;
            if (col_last) begin
              if (~head_last) begin
                state_next = DROP_ROW;
              end else if (row_last) begin
                state_next = DROP_FRAME;
              end
            end else if (head_last) begin
              error_next[0] = 1'b1;
              state_next = PAD_ROW;
            end
          end
        end
      end
      PAD_ROW: begin
        if (out_free) begin
          emit = 1'b1;
          emit_pad = 1'b1;
          if (col_last) begin
            state_next = row_last ? DROP_FRAME : RUN;
          end
        end
      end
      PAD_FRAME: begin
        if (out_free) begin
          emit = 1'b1;
          emit_pad = 1'b1;
          if (col_last & row_last) begin
            state_next = WAIT;
          end
        end
      end
      DROP_ROW: begin
        if (head_valid) begin
          if (head_user) begin
            error_next[2] = ~frame_done;
            state_next = frame_done ? WAIT : PAD_FRAME;
          end else begin
            pop = 1'b1;
            error_next[1] = 1'b1;
            if (head_last) begin
              state_next = frame_done ? DROP_FRAME : RUN;
            end
          end
        end
      end
      DROP_FRAME: begin
        if (head_valid) begin
          if (head_user) begin
            state_next = WAIT;
          end else begin
            pop = 1'b1;
            error_next[3] = 1'b1;
          end
        end
      end
      default: begin
        if (head_valid) begin
          if (head_user) begin
            state_next = WAIT;
          end else begin
            pop = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SYNC;
      wait_count <= '0;
      error_event <= 4'b0000;
      timeout <= 1'b0;
    end else begin
      state <= state_next;
      error_event <= error_next;
      timeout <= timeout_next;
      if ((state == WAIT) & ~partner_at_start) begin
        wait_count <= wait_count + 20'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if ((state == WAIT) & frame_go) begin
      col <= '0;
      row <= '0;
      col_last_high <= frame_w64 - 5'd1;
      row_last_high <= frame_h8 - 8'd1;
      frame_first <= 1'b1;
      frame_done <= 1'b0;
    end else if (emit) begin
      frame_first <= 1'b0;
      if (col_last) begin
        col <= '0;
        row <= row + 11'd1;
        frame_done <= row_last;
      end else begin
        col <= col + 10'd1;
      end
      if (~emit_pad) begin
        last_pixel <= head_data[59:30];
      end
    end
  end

  // PIXEL OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      px_valid <= 1'b0;
    end else if (emit) begin
      px_valid <= 1'b1;
    end else if (px_ready) begin
      px_valid <= 1'b0;
    end
  end

  // The output register loads whenever it is free, because it holds no beat
  // then, which keeps the state decode out of the load of its 73 bits.
  always_ff @(posedge clk) begin
    if (out_free) begin
      px_data <= emit_pad ? {last_pixel, last_pixel} : head_data;
      px_frame_first <= frame_first;
      px_row_last <= col_last;
      px_row <= row;
    end
  end

  // RULES
  // The sequencer starts a pair only when both streams hold a tuser beat.
  ready_skid_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) tready |-> ~skid_valid);
  frame_go_at_start : assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_go |-> at_start);
  head_holds_tuser : assert property (@(posedge clk) disable iff (rst !== 1'b0) at_start |-> head_valid & head_user);

endmodule
