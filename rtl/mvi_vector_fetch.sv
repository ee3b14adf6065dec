// Reads the block vectors of each panel line from the render field pair into a window shared by the lanes.
module mvi_vector_fetch
  import mvi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // RENDER FRAME
  input  logic                        ren_frame_go,
  input  logic [4:0]                  ren_w64,
  input  logic [7:0]                  ren_h8,
  input  logic                        ren_field_valid,

  // FIELD STORE READ PORT
  output logic                        vf_req,
  output logic                        vf_bank,
  output logic [10:0]                 vf_addr,
  input  logic                        vf_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]                 vf_rdata,        // amb and dR are not rendered
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        vf_rvalid,

  // LANES
  output logic [LANES-1:0]            vec_valid,
  output logic [LANES-1:0][7:0]       vec_dl,
  output logic [LANES-1:0]            vec_occ_l,
  output logic [LANES-1:0]            vec_occ_r,
  input  logic [LANES-1:0]            vec_take
);

  // WINDOW
  // Four entries in a ring, each {occ_l, occ_r, dL}. An entry is released
  // when every lane has taken it.
  logic [3:0][9:0]          window;
  logic [2:0]               write_ptr;
  logic [2:0]               tail_ptr;
  logic [LANES-1:0][2:0]    lane_ptr;
  logic [2:0]               used;
  logic                     release_tail;

  assign used = write_ptr - tail_ptr;

  always_comb begin
    release_tail = tail_ptr != write_ptr;
    for (int l = 0; l < LANES; l++) begin
      if (lane_ptr[l] == tail_ptr) begin
        release_tail = 1'b0;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      vec_valid[l] = lane_ptr[l] != write_ptr;
      vec_dl[l]    = window[lane_ptr[l][1:0]][7:0];
      vec_occ_l[l] = window[lane_ptr[l][1:0]][9];
      vec_occ_r[l] = window[lane_ptr[l][1:0]][8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      tail_ptr <= '0;
      lane_ptr <= '0;
    end else begin
      tail_ptr <= tail_ptr + 3'(release_tail);
      for (int l = 0; l < LANES; l++) begin
        lane_ptr[l] <= lane_ptr[l] + 3'(vec_take[l]);
      end
    end
  end

  // READ DATA REGISTER
  // The field banks sit a macro column away, so the returned word is taken
  // into a register before it moves the window.
  logic       read_valid;
  logic [1:0][9:0] read_entry;

  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= vf_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (vf_rvalid) begin
      for (int e = 0; e < 2; e++) begin
        read_entry[e] <= {vf_rdata[ENTRY_W * e + E_OCC_L], vf_rdata[ENTRY_W * e + E_OCC_R], vf_rdata[ENTRY_W * e + 8 +: 8]};
      end
    end
  end

  // SEQUENCE OF FIELD WORDS
  // Every panel line reads the words of its block row, two blocks a word.
  logic        running;
  logic [11:0] line;
  logic [7:0]  word;
  logic [10:0] row_base;
  logic        waiting;          // granted read not yet in the window
  logic        next_word;
  logic        last_word;
  logic        last_line;
  logic [7:0]  words_last;
  logic [11:0] lines_last;

  // The limits are registered copies of the size, which the field store sets
  // at the edge that raises ren_frame_go, so they are new from the cycle after.
  always_ff @(posedge clk) begin
    words_last <= {2'b00, ren_w64, 1'b0} - 8'd1;
    lines_last <= {ren_h8, 4'b0000} - 12'd1;
  end

  assign last_word  = word == words_last;
  assign last_line  = line == lines_last;

  // A word is due when two entries are free and no read is outstanding.
  logic room;

  assign room = used <= 3'd2 && !vf_req && !waiting;

  always_comb begin
    next_word = 1'b0;
    if (running) begin
      if (ren_field_valid) begin
        next_word = read_valid;
      end else begin
        next_word = used <= 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      line        <= '0;
      word        <= '0;
      row_base    <= '0;
    end else if (ren_frame_go) begin
      running     <= 1'b1;
      line        <= '0;
      word        <= '0;
      row_base    <= '0;
    end else if (next_word) begin
      if (!last_word) begin
        word <= word + 1'b1;
      end else begin
        word <= '0;
        line <= line + 1'b1;
        if (line[5:0] == 6'd63) begin
          row_base <= row_base + 11'd60;
        end
        if (last_line) begin
          running <= 1'b0;
        end
      end
    end
  end

  // FIELD READS
  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      vf_req  <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (vf_req && vf_gnt) begin
        vf_req <= 1'b0;
      end else if (running && ren_field_valid && room) begin
        vf_req <= 1'b1;
      end
      if (vf_req && vf_gnt) begin
        waiting <= 1'b1;
      end else if (read_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!vf_req) begin
      vf_bank <= line[5];
      vf_addr <= row_base + {3'd0, word};
    end
  end

  // WINDOW WRITES
  always_ff @(posedge clk) begin
    if (rst || ren_frame_go) begin
      write_ptr <= '0;
    end else if (next_word) begin
      write_ptr <= write_ptr + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (next_word) begin
      if (ren_field_valid) begin
        window[write_ptr[1:0]]        <= read_entry[0];
        window[write_ptr[1:0] + 2'd1] <= read_entry[1];
      end else begin
        window[write_ptr[1:0]]        <= '0;
        window[write_ptr[1:0] + 2'd1] <= '0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    as_take_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0) vec_take[l] |-> vec_valid[l]);
  end

  as_rvalid_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0) vf_rvalid |-> waiting);
  as_size_copies : assert property (@(posedge clk) disable iff (rst !== 1'b0) running && !ren_frame_go |->
    words_last == {2'b00, ren_w64, 1'b0} - 8'd1 && lines_last == {ren_h8, 4'b0000} - 12'd1);

endmodule
