// Merges the lane subpixels in panel order into 128-bit beats of the panel stream.
module mvi_panel_out
  import mvi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // RENDER FRAME
  input  logic                   ren_frame_go,
  input  logic [4:0]             ren_w64,
  input  logic [7:0]             ren_h8,

  // LANES
  input  logic [LANES-1:0]       sub_valid,
  input  logic [LANES-1:0][9:0]  sub_data,
  output logic                   sub_credit,

  // PANEL STREAM
  output logic                   pnl_tvalid,
  input  logic                   pnl_tready,
  output logic [127:0]           pnl_tdata,
  output logic                   pnl_tlast,
  output logic                   pnl_tuser,

  output logic [11:0]            lines_done,
  output logic                   ren_frame_done
);

  localparam int DEPTH = 12;            // subpixels a lane, four groups of three

  // LANE BUFFERS
  // A lane's subpixels are read three at a time, so the read side steps
  // through four groups and never wraps inside a beat.
  logic [LANES-1:0][DEPTH-1:0][9:0] buffer;
  logic [LANES-1:0][3:0]            write_ptr;
  logic [LANES-1:0][1:0]            read_group;
  logic [LANES-1:0][3:0]            count;
  logic                             form;

  always_comb begin
    form = !pnl_tvalid;
    for (int l = 0; l < LANES; l++) begin
      if (count[l] < 4'd3) begin
        form = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_group <= '0;
      count      <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (sub_valid[l]) begin
          write_ptr[l] <= write_ptr[l] == 4'(DEPTH - 1) ? 4'd0 : write_ptr[l] + 4'd1;
        end
        read_group[l] <= read_group[l] + 2'(form);
        count[l]      <= count[l] + 4'(sub_valid[l]) - (form ? 4'd3 : 4'd0);
      end
    end
  end

  // Every free entry loads the lane's data in every cycle, and the entry at
  // the write pointer is marked full when it holds a subpixel. The lanes sit
  // far from this strip, so sub_valid drives only the marks.
  logic [LANES-1:0][DEPTH-1:0] entry_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (sub_valid[l] && write_ptr[l] == 4'(i)) begin
            entry_full[l][i] <= 1'b1;
          end else if (form && read_group[l] == 2'(i / 3)) begin
            entry_full[l][i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!entry_full[l][i]) begin
          buffer[l][i] <= sub_data[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_credit <= 1'b0;
    end else begin
      sub_credit <= form;
    end
  end

  // BEAT ASSEMBLY
  // Subpixel 3q + c of the beat, pixel q and colour c, is entry (3q + c) / 4
  // of the group read from lane (3q + c) mod 4.
  logic [127:0] beat;

  always_comb begin
    beat = '0;
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 3; c++) begin
        beat[32 * q + 10 * (2 - c) +: 10] = buffer[(3 * q + c) % 4][3 * read_group[(3 * q + c) % 4] + (3 * q + c) / 4];
      end
    end
  end

  // LINE AND FRAME POSITION
  logic [9:0]  beat_index;
  logic [11:0] line;
  logic        line_end;
  logic        frame_end;
  logic [9:0]  beats_last;
  logic [11:0] lines_last;

  // The limits are registered copies of the size, which the field store sets
  // at the edge that raises ren_frame_go, so they are new from the cycle after.
  always_ff @(posedge clk) begin
    beats_last <= {ren_w64, 5'd0} - 10'd1;
    lines_last <= {ren_h8, 4'd0} - 12'd1;
  end

  assign line_end  = beat_index == beats_last;
  assign frame_end = line == lines_last;

  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      beat_index <= '0;
      line       <= '0;
      lines_done <= '0;
    end else if (form) begin
      if (line_end) begin
        beat_index <= '0;
        line       <= line + 1'b1;
        lines_done <= lines_done + 1'b1;
      end else begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // A beat is loaded only into an empty register, so pnl_tready drives just
  // the valid flop. One beat in two cycles is more than four lanes produce.
  logic last_of_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      pnl_tvalid     <= 1'b0;
      pnl_tlast      <= 1'b0;
      pnl_tuser      <= 1'b0;
      last_of_frame  <= 1'b0;
      ren_frame_done <= 1'b0;
    end else begin
      pnl_tvalid     <= form || (pnl_tvalid && !pnl_tready);
      ren_frame_done <= pnl_tvalid && pnl_tready && pnl_tlast && last_of_frame;
      if (form) begin
        pnl_tlast     <= line_end;
        pnl_tuser     <= line == 12'd0 && beat_index == 10'd0;
        last_of_frame <= frame_end;
      end
    end
  end

  // The data register loads whenever it is empty, so form, which waits for
  // every lane's count, does not drive its 128 enables.
  always_ff @(posedge clk) begin
    if (!pnl_tvalid) begin
      pnl_tdata <= beat;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    as_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) sub_valid[l] |-> count[l] < 4'(DEPTH));
    as_write_free  : assert property (@(posedge clk) disable iff (rst !== 1'b0) sub_valid[l] |-> !entry_full[l][write_ptr[l]]);
  end

  as_size_copies : assert property (@(posedge clk) disable iff (rst !== 1'b0) form |->
    beats_last == {ren_w64, 5'd0} - 10'd1 && lines_last == {ren_h8, 4'd0} - 12'd1);

endmodule
