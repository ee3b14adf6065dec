// Writes the rows of both render streams into the row banks, two rows ahead of the panel at most.
module mvi_row_writer (
  input  logic                  clk,
  input  logic                  rst,

  // RENDER FRAME
  input  logic                  ren_frame_go,
  input  logic [4:0]            ren_w64,
  input  logic [11:0]           lines_done,       // panel lines of this frame formed into beats

  // PIXEL STREAMS, SIDE 0 LEFT VIEW, SIDE 1 RIGHT VIEW
  input  logic [1:0]            px_valid,
  output logic [1:0]            px_ready,
  input  logic [1:0][59:0]      px_data,
  input  logic [1:0]            px_row_last,
  input  logic [1:0][10:0]      px_row,

  // BANK WRITES
  output logic [1:0][3:0]       wr_req,
  output logic [1:0][3:0][7:0]  wr_addr,
  output logic [1:0][3:0][119:0] wr_data,
  input  logic [1:0][3:0]       wr_gnt,

  output logic [10:0]           rows_complete
);

  // ROW GUARD
  // Row y + 2 shares its half with row y, so it waits until panel line 2y + 1
  // is formed and no lane reads row y any more: row r is taken while
  // 2r < lines_done + 3.
  logic [12:0] row_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_limit <= 13'd3;
    end else begin
      row_limit <= {1'b0, lines_done} + 13'd3;
    end
  end

  logic [6:0] bank_words_last;

  assign bank_words_last = {ren_w64, 2'b00} - 7'd1;

  logic [1:0][3:0] row_end_written;

  for (genvar side = 0; side < 2; side++) begin : g_side

    // WORD ASSEMBLY
    logic [9:0]  beat;
    logic [59:0] low_half;
    logic [8:0]  word;
    logic [1:0]  bank;
    logic [7:0]  word_addr;
    logic        word_end;
    logic [3:0]  buffer_full;
    logic        take;
    logic        push;

    assign word = beat[9:1];
    assign bank = word[1:0];

    assign word_addr = (px_row[side][0] ? 8'd120 : 8'd0) + {1'b0, word[8:2]};
    assign word_end  = word[8:2] == bank_words_last;

    // The guard compares the writer's own row count, a register, with the
    // limit, so that the relay's output does not reach px_ready through a
    // comparator. The limit only grows, so a limit one cycle old is safe.
    logic [10:0] row;
    logic [10:0] row_next;
    logic        row_allowed;
    logic        next_row_allowed;
    logic        same_row_allowed;

    assign row_next         = row + 11'd1;
    assign next_row_allowed = {1'b0, row_next, 1'b0} < row_limit;
    assign same_row_allowed = {1'b0, row, 1'b0} < row_limit;

    always_ff @(posedge clk) begin
      if (rst || ren_frame_go) begin
        row         <= '0;
        row_allowed <= 1'b0;
      end else if (take && px_row_last[side]) begin
        row         <= row_next;
        row_allowed <= next_row_allowed;
      end else begin
        row_allowed <= same_row_allowed;
      end
    end

    always_comb begin
      px_ready[side] = row_allowed;
      if (beat[0] && buffer_full[bank]) begin
        px_ready[side] = 1'b0;
      end
    end

    assign take = px_valid[side] && px_ready[side];
    assign push = take && beat[0];

    a_row_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0) take |-> px_row[side] == row);

    always_ff @(posedge clk) begin
      if (rst || ren_frame_go) begin
        beat <= '0;
      end else if (take) begin
        if (px_row_last[side]) begin
          beat <= '0;
        end else begin
          beat <= beat + 1'b1;
        end
      end
    end

    // The low half loads in every cycle of an even beat, taken or not, so that
    // take, which depends on the far end of the relay, does not drive it.
    always_ff @(posedge clk) begin
      if (!beat[0]) begin
        low_half <= px_data[side];
      end
    end

    // ONE WORD A BANK
    // The word register drives the macro's data pins and is placed at its
    // bank. It can change at the earliest one cycle after the grant, at the
    // edge at which the macro samples it.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic         held;
      logic [7:0]   held_addr;
      logic [119:0] held_data;
      logic         held_end;
      logic         bank_push;

      assign bank_push      = push && bank == 2'(b);
      assign buffer_full[b] = held;

      always_ff @(posedge clk) begin
        if (rst || ren_frame_go) begin
          held <= 1'b0;
        end else if (bank_push) begin
          held <= 1'b1;
        end else if (wr_gnt[side][b]) begin
          held <= 1'b0;
        end
      end

      // An empty word register loads in every cycle, so that it holds the
      // word of a push without push in its load enable. A push finds it
      // empty, because a full bank holds px_ready low on odd beats.
      always_ff @(posedge clk) begin
        if (!held) begin
          held_addr <= word_addr;
          held_data <= {px_data[side], low_half};
          held_end  <= word_end;
        end
      end

      a_push_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0) bank_push |-> !held);

      assign wr_req[side][b]          = held;
      assign wr_addr[side][b]         = held_addr;
      assign wr_data[side][b]         = held_data;
      assign row_end_written[side][b] = wr_gnt[side][b] && held_end;
    end : g_bank

  end : g_side

  // COMPLETE ROWS
  // A row is complete once the last word of the row has been written in each
  // of the eight banks. The guard keeps every bank within two rows of it.
  logic [1:0][3:0][1:0] ends_pending;
  logic                 row_done;

  always_comb begin
    row_done = 1'b1;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (ends_pending[s][b] == 2'd0) begin
          row_done = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      ends_pending  <= '0;
      rows_complete <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          ends_pending[s][b] <= ends_pending[s][b] + 2'(row_end_written[s][b]) - 2'(row_done);
        end
      end
      rows_complete <= rows_complete + 11'(row_done);
    end
  end

endmodule
