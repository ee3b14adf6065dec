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
  output logic        discarding,
  input  logic        partner_discarding,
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
  // Two entries in a ring, the head at read_side. An empty entry takes every
  // cycle's input, beat or not, so that neither tvalid nor pop drives the
  // load of its 62 bits. The strip of pins spans about 90 um, so each colour
  // field of the two pixels has its own copies of the entry flags and of
  // read_side.
  logic             head_valid;
  logic [59:0]      head_data;
  logic             head_last;
  logic             head_user;
  logic             push;
  logic             pop;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [1:0][59:0] entry_data;
  logic [1:0]       entry_last;
  logic [1:0]       entry_user;
  logic             write_side;
  logic             read_side;
  logic [1:0][5:0]  field_valid;      // copies of entry_valid
  logic [5:0]       field_read_side;  // copies of read_side
  logic [59:0]      beat_data;

  assign push = tvalid & tready;
  assign beat_data = {tdata[61:32], tdata[29:0]};

  assign head_valid = entry_valid[read_side];
  assign head_last = entry_last[read_side];
  assign head_user = entry_user[read_side];

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_side] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_side] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      field_valid <= '0;
      write_side <= 1'b0;
      read_side <= 1'b0;
      field_read_side <= '0;
      tready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      field_valid <= {{6{entry_valid_next[1]}}, {6{entry_valid_next[0]}}};
      write_side <= write_side ^ push;
      read_side <= read_side ^ pop;
      field_read_side <= {6{read_side ^ pop}};
      tready <= cfg_valid & ~&entry_valid_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (~entry_valid[e]) begin
        entry_last[e] <= tlast;
        entry_user[e] <= tuser;
      end
    end

    for (genvar f = 0; f < 6; f++) begin : g_field
      always_ff @(posedge clk) begin
        if (~field_valid[e][f]) begin
          entry_data[e][10 * f +: 10] <= beat_data[10 * f +: 10];
        end
      end
    end : g_field
  end : g_entry

  for (genvar f = 0; f < 6; f++) begin : g_head
    assign head_data[10 * f +: 10] = field_read_side[f] ? entry_data[1][10 * f +: 10] : entry_data[0][10 * f +: 10];
  end : g_head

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
  logic        wait_hit;      // wait_count has reached the wait limit
  logic        wait_over;
  logic        padding;
  logic        out_free;
  logic        emit;
  logic [3:0]  error_next;
  logic        timeout_next;

  assign out_free = ~px_valid | px_ready;
  assign wait_over = ~partner_at_start & ~partner_discarding & wait_hit;
  assign at_start = (state == WAIT);
  assign discarding = (state == DISCARD);

  // The pad select is decoded from the state register, so that the next state
  // logic, which starts at the read side, ends at one register.
  assign padding = (state == PAD_ROW) | (state == PAD_FRAME);

  // NEXT STATE
  always_comb begin
    state_next = state;
    pop = 1'b0;
    emit = 1'b0;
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
          if (col_last) begin
            state_next = row_last ? DROP_FRAME : RUN;
          end
        end
      end
      PAD_FRAME: begin
        if (out_free) begin
          emit = 1'b1;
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
      // The wait stops counting while the partner discards a frame after its
      // own timeout, since the partner then reaches the next tuser late by
      // exactly the time it waited.
      if ((state == WAIT) & ~partner_at_start) begin
        if (~partner_discarding)
          wait_count <= wait_count + 20'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // The wait limit is compared one cycle ahead, so a new PAIR_WAIT counts
  // from the cycle after its capture. wait_hit needs no reset, because it is
  // only used in WAIT, which is at least a cycle away from reset.
  always_ff @(posedge clk) begin
    if ((state == WAIT) & ~partner_at_start & ~partner_discarding) begin
      wait_hit <= (wait_count + 20'd1) == {cfg_pair_wait, 4'b0000};
    end else if ((state == WAIT) & ~partner_at_start) begin
      wait_hit <= wait_count == {cfg_pair_wait, 4'b0000};
    end else begin
      wait_hit <= cfg_pair_wait == 16'd0;
    end
  end

  // FRAME COUNTERS
  // The last column and row flags are set from the incremented counters, so
  // that no compare lies between a counter and the state.
  logic [9:0]  col_up;
  logic [10:0] row_up;

  assign col_up = col + 10'd1;
  assign row_up = row + 11'd1;

  always_ff @(posedge clk) begin
    if ((state == WAIT) & frame_go) begin
      col <= '0;
      row <= '0;
      col_last <= 1'b0;
      row_last <= 1'b0;
      col_last_high <= frame_w64 - 5'd1;
      row_last_high <= frame_h8 - 8'd1;
      frame_first <= 1'b1;
      frame_done <= 1'b0;
    end else if (emit) begin
      frame_first <= 1'b0;
      if (col_last) begin
        col <= '0;
        col_last <= 1'b0;
        row <= row_up;
        row_last <= (row_up[10:3] == row_last_high) & (&row_up[2:0]);
        frame_done <= row_last;
      end else begin
        col <= col_up;
        col_last <= (col_up[9:5] == col_last_high) & (&col_up[4:0]);
      end
    end
  end

  // LAST PIXEL
  // The second pixel of a held output beat is the last pixel sent, also in a
  // pad beat. It is copied while the beat is held, so that the copy loads
  // under px_valid and not under emit, which comes from the head flags and the
  // consumer's ready. While the beat is still held, the pad pixel is taken
  // from it directly.
  logic [29:0] pad_pixel;

  always_ff @(posedge clk) begin
    if (px_valid) begin
      last_pixel <= px_data[59:30];
    end
  end

  assign pad_pixel = px_valid ? px_data[59:30] : last_pixel;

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
      for (int f = 0; f < 6; f++) begin
        px_data[10 * f +: 10] <= padding ? pad_pixel[10 * (f % 3) +: 10] : head_data[10 * f +: 10];
      end
      px_frame_first <= frame_first;
      px_row_last <= col_last;
      px_row <= row;
    end
  end

  // RULES
  // The sequencer starts a pair only when both streams hold a tuser beat.
  ready_entry_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) tready |-> ~entry_valid[write_side]);
  pop_from_head : assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);
  field_copies : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    field_valid == {{6{entry_valid[1]}}, {6{entry_valid[0]}}} && field_read_side == {6{read_side}});
  wait_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == WAIT && $past(cfg_pair_wait) == cfg_pair_wait |-> wait_hit == (wait_count == {cfg_pair_wait, 4'b0000}));
  last_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0) state inside {RUN, PAD_ROW, PAD_FRAME, DROP_ROW, DROP_FRAME} |->
    col_last == ((col[9:5] == col_last_high) & (&col[4:0])) && row_last == ((row[10:3] == row_last_high) & (&row[2:0])));
  frame_go_at_start : assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_go |-> at_start);
  head_holds_tuser : assert property (@(posedge clk) disable iff (rst !== 1'b0) at_start |-> head_valid & head_user);

endmodule
