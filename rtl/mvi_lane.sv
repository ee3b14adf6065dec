// Renderer lane: every fourth subpixel of a panel line, sampled from both views and blended.
module mvi_lane #(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // RENDER FRAME
  input  logic                       ren_frame_go,
  input  logic [4:0]                 ren_w64,
  input  logic [7:0]                 ren_h8,
  input  logic [2:0]                 ren_slant,
  input  logic [10:0]                rows_complete,

  // BLOCK VECTORS
  input  logic                       vec_valid,
  input  logic [7:0]                 vec_dl,
  input  logic                       vec_occ_l,
  input  logic                       vec_occ_r,
  output logic                       vec_take,

  // WORD REQUESTS, SIDE 0 LEFT VIEW, SIDE 1 RIGHT VIEW
  output logic [1:0]                 rd_req,
  output logic [1:0][1:0]            rd_bank,
  output logic [1:0][7:0]            rd_addr,
  output logic [1:0][1:0]            rd_tag,
  input  logic [1:0]                 rd_gnt,

  // WORD RETURNS, ONE A BANK
  input  logic [1:0][3:0][3:0]       ret_slot,
  input  logic [1:0][3:0][3:0]       ret_fill,         // copy of ret_slot for the word select
  input  logic [1:0][3:0][119:0]     ret_data,

  // SUBPIXELS
  output logic                       sub_valid,
  output logic [9:0]                 sub_data,
  input  logic                       sub_credit       // three entries freed in the output buffer
);

  localparam int QUEUE = 8;             // subpixels between address and blend stage
  localparam int OUT_BUFFER = 12;       // output buffer entries of this lane

  // CLOCK GATE
  logic busy;
  logic lane_clk;

  mvi_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // VIEW WEIGHT
  function automatic logic [8:0] weight(input logic [2:0] view);
    case (view)
      3'd0:    weight = 9'd0;
      3'd1:    weight = 9'd37;
      3'd2:    weight = 9'd73;
      3'd3:    weight = 9'd110;
      3'd4:    weight = 9'd146;
      3'd5:    weight = 9'd183;
      3'd6:    weight = 9'd219;
      default: weight = 9'd256;
    endcase
  endfunction

  // Subpixel colour c of pixel k of a row word.
  // One component of the four words of a side, by one-hot pick and colour.
  function automatic logic [9:0] component(input logic [3:0][119:0] words, input logic [15:0] pick, input logic [2:0] colour);
    logic [29:0] pixel;
    pixel = '0;
    for (int k = 0; k < 16; k++) begin
      pixel = pixel | ({30{pick[k]}} & words[k / 4][30 * (k % 4) +: 30]);
    end
    component = ({10{colour[0]}} & pixel[29:20]) | ({10{colour[1]}} & pixel[19:10]) | ({10{colour[2]}} & pixel[9:0]);
  endfunction

  // ==========================================================================
  // SUBPIXEL GENERATOR
  // ==========================================================================
  logic        advance;                 // address pipeline moves
  logic        frame_run;
  logic        active;
  logic [11:0] line;
  logic [11:0] x;
  logic [1:0]  c;
  logic [2:0]  v;
  logic [6:0]  bx;
  logic [4:0]  block_step;
  logic [7:0]  block_dl;
  logic        block_occ_l;
  logic        block_occ_r;
  logic        row_ready;
  logic        line_start;
  logic        emit;
  logic        last_in_block;
  logic        last_in_line;
  logic [2:0]  start_view;
  logic [6:0]  bx_last;                 // 4 W64 - 1
  logic [11:0] line_last;               // 16 H8 - 1

  // FRAME SIZE COPIES
  // The field store sets the size at the edge that raises ren_frame_go, and
  // the lane reaches it across the die. Each lane keeps registered copies of
  // the limits, loaded in the ren_frame_go cycle, before their first use.
  always_ff @(posedge lane_clk) begin
    bx_last   <= {ren_w64, 2'b00} - 7'd1;
    line_last <= {ren_h8, 4'b0000} - 12'd1;
  end

  assign row_ready     = rows_complete > line[11:1];
  assign line_start    = frame_run && !active && row_ready;
  assign emit          = active && advance && (block_step != 5'd0 || vec_valid);
  assign vec_take      = emit && block_step == 5'd0;
  assign last_in_block = block_step == 5'd23;
  assign last_in_line  = last_in_block && bx == bx_last;
  assign start_view    = 3'(LANE) + 3'(ren_slant * line[2:0]);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      frame_run <= 1'b0;
      active    <= 1'b0;
      line      <= '0;
    end else if (ren_frame_go) begin
      frame_run <= 1'b1;
      active    <= 1'b0;
      line      <= '0;
    end else if (line_start) begin
      active <= 1'b1;
    end else if (emit && last_in_line) begin
      active <= 1'b0;
      line   <= line + 1'b1;
      if (line == line_last) begin
        frame_run <= 1'b0;
      end
    end
  end

  // Lane k starts the line at subpixel s = k and steps s by 4.
  always_ff @(posedge lane_clk) begin
    if (line_start) begin
      x          <= LANE == 3 ? 12'd1 : 12'd0;
      c          <= LANE == 3 ? 2'd0 : 2'(LANE);
      v          <= start_view;
      bx         <= '0;
      block_step <= '0;
    end else if (emit) begin
      x          <= x + (c == 2'd2 ? 12'd2 : 12'd1);
      c          <= c == 2'd0 ? 2'd1 : (c == 2'd1 ? 2'd2 : 2'd0);
      v          <= {~v[2], v[1:0]};
      block_step <= last_in_block ? 5'd0 : block_step + 1'b1;
      bx         <= bx + 7'(last_in_block);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (vec_take) begin
      block_dl    <= vec_dl;
      block_occ_l <= vec_occ_l;
      block_occ_r <= vec_occ_r;
    end
  end

  // ==========================================================================
  // POSITIONS
  // ==========================================================================
  // Stage 1: subpixel and its block vector.
  logic        s1_valid;
  logic [11:0] s1_x;
  logic [1:0]  s1_c;
  logic [2:0]  s1_v;
  logic [7:0]  s1_dl_left;              // dL, one copy a product pair
  logic [7:0]  s1_dl_right;
  logic        s1_occ_l;
  logic        s1_occ_r;
  logic        s1_first;
  logic        s1_half;
  logic [8:0]  s1_weight;               // A
  logic [8:0]  s1_weight_right;         // 256 - A

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= emit;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      s1_x            <= x;
      s1_c            <= c;
      s1_v            <= v;
      s1_dl_left      <= block_step == 5'd0 ? vec_dl : block_dl;
      s1_dl_right     <= block_step == 5'd0 ? vec_dl : block_dl;
      s1_occ_l        <= block_step == 5'd0 ? vec_occ_l : block_occ_l;
      s1_occ_r        <= block_step == 5'd0 ? vec_occ_r : block_occ_r;
      s1_first        <= block_step == 5'd0 && bx == 7'd0;
      s1_half         <= line[1];
      s1_weight       <= weight(v);
      s1_weight_right <= weight(~v);
    end
  end

  // Stage 2: partial products of A dL and (256 - A) dL. Each bit of dL feeds
  // 18 product terms, so each side has its own copy.
  logic        s2_valid;
  logic [11:0] s2_x;
  logic [1:0]  s2_c;
  logic [2:0]  s2_v;
  logic        s2_occ_l;
  logic        s2_occ_r;
  logic        s2_first;
  logic        s2_half;
  logic [12:0] s2_left_low;
  logic [12:0] s2_left_high;
  logic [12:0] s2_right_low;
  logic [12:0] s2_right_high;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      s2_x          <= s1_x;
      s2_c          <= s1_c;
      s2_v          <= s1_v;
      s2_occ_l      <= s1_occ_l;
      s2_occ_r      <= s1_occ_r;
      s2_first      <= s1_first;
      s2_half       <= s1_half;
      s2_left_low   <= s1_weight * s1_dl_left[3:0];
      s2_left_high  <= s1_weight * s1_dl_left[7:4];
      s2_right_low  <= s1_weight_right * s1_dl_right[3:0];
      s2_right_high <= s1_weight_right * s1_dl_right[7:4];
    end
  end

  // Stage 3: shifts in sixteenths, (A d) >> 4 = (A dL) >> 2 with d = 4 dL.
  logic        s3_valid;
  logic [11:0] s3_x;
  logic [1:0]  s3_c;
  logic [2:0]  s3_v;
  logic        s3_occ_l;
  logic        s3_occ_r;
  logic        s3_first;
  logic        s3_half;
  logic [14:0] s3_left_shift;
  logic [14:0] s3_right_shift;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      s3_x             <= s2_x;
      s3_c             <= s2_c;
      s3_v             <= s2_v;
      s3_occ_l         <= s2_occ_l;
      s3_occ_r         <= s2_occ_r;
      s3_first         <= s2_first;
      s3_half          <= s2_half;
      s3_left_shift    <= 15'((17'(s2_left_low) + {s2_left_high, 4'b0000}) >> 2);
      s3_right_shift   <= 15'((17'(s2_right_low) + {s2_right_high, 4'b0000}) >> 2);
    end
  end

  // Stage 4: unclamped positions.
  logic               s4_valid;
  logic [1:0]         s4_c;
  logic [2:0]         s4_v;
  logic               s4_occ_l;
  logic               s4_occ_r;
  logic               s4_first;
  logic               s4_half;
  logic [16:0]        s4_left_raw;      // 8x plus a shift, never negative
  logic signed [17:0] s4_right_raw;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      s4_c         <= s3_c;
      s4_v         <= s3_v;
      s4_occ_l     <= s3_occ_l;
      s4_occ_r     <= s3_occ_r;
      s4_first     <= s3_first;
      s4_half      <= s3_half;
      s4_left_raw  <= {2'b00, s3_x, 3'b000} + {2'b00, s3_left_shift};
      s4_right_raw <= signed'({3'b000, s3_x, 3'b000}) - signed'({3'b000, s3_right_shift});
    end
  end

  // Stage 4 skid. The address stage stalls on its slot lookup, so the entry
  // of stage 4 waits here and the earlier stages stall one cycle later on
  // this register instead of on the lookup.
  logic               s4_skid_valid;
  logic [1:0]         s4_skid_c;
  logic [2:0]         s4_skid_v;
  logic               s4_skid_occ_l;
  logic               s4_skid_occ_r;
  logic               s4_skid_first;
  logic               s4_skid_half;
  logic [16:0]        s4_skid_left_raw;
  logic signed [17:0] s4_skid_right_raw;
  logic               take;             // address stage loads

  assign advance = !s4_skid_valid;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s4_skid_valid <= 1'b0;
    end else if (!s4_skid_valid) begin
      s4_skid_valid <= s4_valid && !take;
    end else if (take) begin
      s4_skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!s4_skid_valid) begin
      s4_skid_c         <= s4_c;
      s4_skid_v         <= s4_v;
      s4_skid_occ_l     <= s4_occ_l;
      s4_skid_occ_r     <= s4_occ_r;
      s4_skid_first     <= s4_first;
      s4_skid_half      <= s4_half;
      s4_skid_left_raw  <= s4_left_raw;
      s4_skid_right_raw <= s4_right_raw;
    end
  end

  // Stage 5: positions clamped into the row, held while words are allocated.
  logic               al_valid;
  logic [1:0]         al_c;
  logic [2:0]         al_v;
  logic               al_occ_l;
  logic               al_occ_r;
  logic               al_first;
  logic               al_half;
  logic [1:0][14:0]   al_pos;
  logic [16:0]        position_limit;   // 16 (W - 1)

  always_ff @(posedge lane_clk) begin
    position_limit <= {2'b00, ren_w64, 10'd0} - 17'd16;
  end

  function automatic logic [14:0] clamp(input logic signed [17:0] raw, input logic [16:0] limit);
    if (raw < 0) begin
      clamp = '0;
    end else if (raw > signed'({1'b0, limit})) begin
      clamp = limit[14:0];
    end else begin
      clamp = raw[14:0];
    end
  endfunction

  // The left position only needs the upper bound.
  function automatic logic [14:0] clamp_high(input logic [16:0] raw, input logic [16:0] limit);
    if (raw > limit) begin
      clamp_high = limit[14:0];
    end else begin
      clamp_high = raw[14:0];
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      al_valid <= 1'b0;
    end else if (take) begin
      al_valid <= s4_skid_valid || s4_valid;
    end
  end

  // The skid entry is older than the one in stage 4.
  logic [1:0]         next_c;
  logic [2:0]         next_v;
  logic               next_occ_l;
  logic               next_occ_r;
  logic               next_first;
  logic               next_half;
  logic [16:0]        next_left_raw;
  logic signed [17:0] next_right_raw;

  assign next_c         = s4_skid_valid ? s4_skid_c : s4_c;
  assign next_v         = s4_skid_valid ? s4_skid_v : s4_v;
  assign next_occ_l     = s4_skid_valid ? s4_skid_occ_l : s4_occ_l;
  assign next_occ_r     = s4_skid_valid ? s4_skid_occ_r : s4_occ_r;
  assign next_first     = s4_skid_valid ? s4_skid_first : s4_first;
  assign next_half      = s4_skid_valid ? s4_skid_half : s4_half;
  assign next_left_raw  = s4_skid_valid ? s4_skid_left_raw : s4_left_raw;
  assign next_right_raw = s4_skid_valid ? s4_skid_right_raw : s4_right_raw;

  always_ff @(posedge lane_clk) begin
    if (take) begin
      al_c      <= next_c;
      al_v      <= next_v;
      al_occ_l  <= next_occ_l;
      al_occ_r  <= next_occ_r;
      al_first  <= next_first;
      al_half   <= next_half;
      al_pos[0] <= clamp_high(next_left_raw, position_limit);
      al_pos[1] <= clamp(next_right_raw, position_limit);
    end
  end

  // ==========================================================================
  // WORD SLOTS
  // ==========================================================================
  // Slot g = {side, view bit, j}: two words a view and side.
  logic [7:0]        slot_ok;           // tag is a word of the current line
  logic [7:0][8:0]   slot_word;
  logic [7:0]        slot_pending;      // request on its way
  logic [7:0]        slot_filled;
  logic [7:0][3:0]   slot_refs;         // queued subpixels that use the slot
  logic [7:0][119:0] slot_data;

  // ADDRESS STAGE
  logic              flushed;
  logic              flush;
  logic              push;
  logic              queue_full;
  logic [1:0]        skid_valid;
  logic [1:0][8:0]   need_word;
  logic [1:0][8:0]   next_word;
  logic [1:0][1:0]   need_pixel;
  logic [1:0][3:0]   need_frac;
  logic [1:0]        straddle;
  logic [1:0]        alloc;
  logic [1:0]        alloc_slot;
  logic [1:0][8:0]   alloc_word;
  logic [1:0]        side_ready;
  logic [1:0]        slot_a;
  logic [1:0]        slot_b;
  logic [7:0]        alloc_onehot;
  logic              view_bit;

  assign view_bit = al_v[2];
  assign flush    = al_valid && al_first && !flushed;

  always_comb begin
    alloc_onehot = '0;
    for (int s = 0; s < 2; s++) begin
      logic [1:0] has_first;
      logic [1:0] has_second;
      logic [1:0] free;
      logic       miss_first;
      logic       miss_second;

      need_word[s]  = al_pos[s][14:6];
      need_pixel[s] = al_pos[s][5:4];
      need_frac[s]  = al_pos[s][3:0];
      straddle[s]   = need_frac[s] != 4'd0 && need_pixel[s] == 2'd3;
      next_word[s]  = need_word[s] + 9'd1;

      // Both views are looked up and the view bit selects the results, so
      // that it does not drive the word compares.
      for (int j = 0; j < 2; j++) begin
        logic [1:0] first_hit;
        logic [1:0] second_hit;
        logic [1:0] idle;
        for (int w = 0; w < 2; w++) begin
          int g;
          g = s * 4 + w * 2 + j;
          first_hit[w]  = slot_ok[g] && slot_word[g] == need_word[s];
          second_hit[w] = slot_ok[g] && slot_word[g] == next_word[s];
          idle[w]       = slot_refs[g] == 4'd0 && !slot_pending[g];
        end
        has_first[j]  = first_hit[view_bit];
        has_second[j] = second_hit[view_bit];
        free[j]       = idle[view_bit] && !has_first[j] && !(straddle[s] && has_second[j]);
      end

      miss_first  = has_first == 2'b00;
      miss_second = straddle[s] && has_second == 2'b00;

      alloc_slot[s] = !free[0];
      alloc_word[s] = miss_first ? need_word[s] : next_word[s];
      alloc[s]      = al_valid && !flush && (miss_first || miss_second) && free != 2'b00 && !skid_valid[s];
      side_ready[s] = (!miss_first && !miss_second) || (alloc[s] && !(miss_first && miss_second));

      slot_a[s] = miss_first ? alloc_slot[s] : has_first[1];
      if (!straddle[s]) begin
        slot_b[s] = slot_a[s];
      end else begin
        slot_b[s] = miss_second ? alloc_slot[s] : has_second[1];
      end

      if (alloc[s]) begin
        alloc_onehot[s * 4 + int'(view_bit) * 2 + int'(alloc_slot[s])] = 1'b1;
      end
    end
  end

  assign push = al_valid && !flush && side_ready == 2'b11 && !queue_full;
  assign take = !al_valid || push;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      flushed <= 1'b0;
    end else if (push) begin
      flushed <= 1'b0;
    end else if (flush) begin
      flushed <= 1'b1;
    end
  end

  // ==========================================================================
  // REQUEST PORTS
  // ==========================================================================
  logic [1:0]      request_first;       // request is in its first cycle
  logic [1:0][1:0] skid_bank;
  logic [1:0][7:0] skid_addr;
  logic [1:0][1:0] skid_tag;

  for (genvar s = 0; s < 2; s++) begin : g_port
    logic [1:0] new_bank;
    logic [7:0] new_addr;
    logic [1:0] new_tag;
    logic       head_free;

    assign new_bank  = alloc_word[s][1:0];
    assign new_addr  = (al_half ? 8'd120 : 8'd0) + {1'b0, alloc_word[s][8:2]};
    assign new_tag   = {view_bit, alloc_slot[s]};
    assign head_free = !rd_req[s] || rd_gnt[s];

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        rd_req[s]        <= 1'b0;
        skid_valid[s]    <= 1'b0;
        request_first[s] <= 1'b0;
      end else if (head_free) begin
        rd_req[s]        <= skid_valid[s] || alloc[s];
        skid_valid[s]    <= skid_valid[s] && alloc[s];
        request_first[s] <= skid_valid[s] || alloc[s];
      end else begin
        skid_valid[s]    <= skid_valid[s] || alloc[s];
        request_first[s] <= 1'b0;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (head_free) begin
        if (skid_valid[s]) begin
          rd_bank[s] <= skid_bank[s];
          rd_addr[s] <= skid_addr[s];
          rd_tag[s]  <= skid_tag[s];
        end else if (alloc[s]) begin
          rd_bank[s] <= new_bank;
          rd_addr[s] <= new_addr;
          rd_tag[s]  <= new_tag;
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      if (alloc[s] && (!head_free || skid_valid[s])) begin
        skid_bank[s] <= new_bank;
        skid_addr[s] <= new_addr;
        skid_tag[s]  <= new_tag;
      end
    end
  end : g_port

  // ==========================================================================
  // WORD RETURNS
  // ==========================================================================
  // Each slot selects among the four banks of its side, because two banks
  // can return to one lane in the same cycle.
  logic [7:0]        fill;
  logic [7:0]        fill_word;
  logic [7:0][119:0] fill_data;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      fill[g]      = 1'b0;
      fill_word[g] = 1'b0;
      fill_data[g] = '0;
      for (int b = 0; b < 4; b++) begin
        fill[g] = fill[g] | ret_slot[g / 4][b][g % 4];
        if (ret_fill[g / 4][b][g % 4]) begin
          fill_word[g] = 1'b1;
          fill_data[g] = fill_data[g] | ret_data[g / 4][b];
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int g = 0; g < 8; g++) begin
      if (fill_word[g]) begin
        slot_data[g] <= fill_data[g];
      end
    end
  end

  // ==========================================================================
  // QUEUE TO THE BLEND STAGE
  // ==========================================================================
  typedef struct packed {
    logic [1:0]      c;
    logic [2:0]      v;
    logic            occ_l;
    logic            occ_r;
    logic [1:0]      slot_a;
    logic [1:0]      slot_b;
    logic [1:0][1:0] pixel;
    logic [1:0][3:0] frac;
  } queue_entry_t;

  queue_entry_t [QUEUE-1:0] queue;
  logic [3:0]               queue_write;
  logic [3:0]               queue_read;
  logic                     queue_empty;
  queue_entry_t             head;
  logic [1:0][2:0]          head_slot_a;
  logic [1:0][2:0]          head_slot_b;
  logic                     head_ready;
  logic                     retire;
  logic [3:0]               credit;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {~queue_read[3], queue_read[2:0]};
  assign head        = queue[queue_read[2:0]];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_slot_a[s] = {1'(s), head.v[2], head.slot_a[s]};
      head_slot_b[s] = {1'(s), head.v[2], head.slot_b[s]};
    end
  end

  // A word that arrives in this cycle counts, because the blend stage reads
  // the slots one cycle after the entry leaves the queue.
  logic [7:0] slot_ready;

  assign slot_ready = slot_filled | fill;
  assign head_ready = slot_ready[head_slot_a[0]] && slot_ready[head_slot_b[0]]
                   && slot_ready[head_slot_a[1]] && slot_ready[head_slot_b[1]];
  assign retire     = !queue_empty && head_ready && credit != 4'd0;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + 4'(push);
      queue_read  <= queue_read + 4'(retire);
    end
  end

  // The entry at the write pointer is free unless the queue is full, so it
  // is written in every such cycle and push only moves the pointer.
  always_ff @(posedge lane_clk) begin
    if (!queue_full) begin
      queue[queue_write[2:0]].c      <= al_c;
      queue[queue_write[2:0]].v      <= al_v;
      queue[queue_write[2:0]].occ_l  <= al_occ_l;
      queue[queue_write[2:0]].occ_r  <= al_occ_r;
      queue[queue_write[2:0]].slot_a <= slot_a;
      queue[queue_write[2:0]].slot_b <= slot_b;
      queue[queue_write[2:0]].pixel  <= need_pixel;
      queue[queue_write[2:0]].frac   <= need_frac;
    end
  end

  // SLOT STATE
  logic [7:0]      use_push;
  logic [7:0]      use_retire;
  logic [7:0][3:0] slot_refs_up;
  logic [7:0][3:0] slot_refs_down;

  // Both counts are formed ahead of push and retire, which come late.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      slot_refs_up[g]   = slot_refs[g] + 4'd1;
      slot_refs_down[g] = slot_refs[g] - 4'd1;
    end
  end

  always_comb begin
    use_push   = '0;
    use_retire = '0;
    for (int s = 0; s < 2; s++) begin
      if (push) begin
        use_push[s * 4 + int'(view_bit) * 2 + int'(slot_a[s])] = 1'b1;
        use_push[s * 4 + int'(view_bit) * 2 + int'(slot_b[s])] = 1'b1;
      end
      if (retire) begin
        use_retire[head_slot_a[s]] = 1'b1;
        use_retire[head_slot_b[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot_ok      <= '0;
      slot_pending <= '0;
      slot_filled  <= '0;
      slot_refs    <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (use_push[g] && !use_retire[g]) begin
          slot_refs[g] <= slot_refs_up[g];
        end else if (use_retire[g] && !use_push[g]) begin
          slot_refs[g] <= slot_refs_down[g];
        end
        if (alloc_onehot[g]) begin
          slot_ok[g]      <= 1'b1;
          slot_pending[g] <= 1'b1;
          slot_filled[g]  <= 1'b0;
        end else begin
          if (flush) begin
            slot_ok[g] <= 1'b0;
          end
          if (fill[g]) begin
            slot_pending[g] <= 1'b0;
            slot_filled[g]  <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (alloc[s]) begin
        slot_word[s * 4 + int'(view_bit) * 2 + int'(alloc_slot[s])] <= alloc_word[s];
      end
    end
  end

  // ==========================================================================
  // BLEND
  // ==========================================================================
  // Stage B0: the retired queue entry.
  // The slots are read one cycle after the entry leaves the queue. A freed
  // slot can be allocated again in that cycle, but its new word arrives five
  // cycles later at the earliest.
  // The pixel picks are one-hot over {view bit, slot, pixel} of a side, and
  // the colour one-hot, so that stage B1 selects without a decoder.
  logic             b0_valid;
  logic [1:0][15:0] b0_pick_a;
  logic [1:0][15:0] b0_pick_b;
  logic [1:0][3:0]  b0_frac;
  logic [3:0][2:0]  b0_colour;          // one copy a component select
  logic [2:0]      b0_v;
  logic            b0_occ_l;
  logic            b0_occ_r;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= retire;
    end
  end

  // Loaded in every cycle, so that retire drives only the valid flag.
  always_ff @(posedge lane_clk) begin
    for (int side = 0; side < 2; side++) begin
      b0_pick_a[side] <= 16'd1 << {head.v[2], head.slot_a[side], head.pixel[side]};
      b0_pick_b[side] <= 16'd1 << {head.v[2], head.slot_b[side], 2'(head.pixel[side] + 2'd1)};
    end
    b0_frac   <= head.frac;
    b0_colour <= {4{head.c[1], head.c == 2'd1, head.c == 2'd0}};
    b0_v      <= head.v;
    b0_occ_l  <= head.occ_l;
    b0_occ_r  <= head.occ_r;
  end

  // Stage B1: the four source components.
  logic            b1_valid;
  logic [1:0][9:0] b1_first_px;
  logic [1:0][9:0] b1_second_px;
  logic [1:0][3:0] b1_frac;
  logic [2:0]      b1_v;
  logic            b1_occ_l;
  logic            b1_occ_r;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (b0_valid) begin
      for (int s = 0; s < 2; s++) begin
        b1_first_px[s]  <= component(slot_data[4 * s +: 4], b0_pick_a[s], b0_colour[2 * s]);
        b1_second_px[s] <= component(slot_data[4 * s +: 4], b0_pick_b[s], b0_colour[2 * s + 1]);
      end
      b1_frac  <= b0_frac;
      b1_v     <= b0_v;
      b1_occ_l <= b0_occ_l;
      b1_occ_r <= b0_occ_r;
    end
  end

  // Stage B2: interpolated samples SL and SR.
  logic            b2_valid;
  logic [1:0][9:0] b2_sample;
  logic [8:0]      b2_weight;           // A
  logic [8:0]      b2_weight_left;      // 256 - A
  logic            b2_occ_l;
  logic            b2_occ_r;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (b1_valid) begin
      for (int s = 0; s < 2; s++) begin
        b2_sample[s] <= 10'((15'(b1_first_px[s]) * 15'(5'd16 - 5'(b1_frac[s])) + 15'(b1_second_px[s]) * 15'(b1_frac[s])) >> 4);
      end
      b2_weight      <= weight(b1_v);
      b2_weight_left <= weight(~b1_v);
      b2_occ_l       <= b1_occ_l;
      b2_occ_r       <= b1_occ_r;
    end
  end

  // Stage B3: partial products of SL (256 - A) and SR A.
  logic            b3_valid;
  logic [13:0]     b3_left_low;
  logic [14:0]     b3_left_high;
  logic [13:0]     b3_right_low;
  logic [14:0]     b3_right_high;
  logic [1:0][9:0] b3_sample;
  logic            b3_occ_l;
  logic            b3_occ_r;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (b2_valid) begin
      b3_left_low   <= b2_sample[0] * b2_weight_left[3:0];
      b3_left_high  <= b2_sample[0] * b2_weight_left[8:4];
      b3_right_low  <= b2_sample[1] * b2_weight[3:0];
      b3_right_high <= b2_sample[1] * b2_weight[8:4];
      b3_sample     <= b2_sample;
      b3_occ_l      <= b2_occ_l;
      b3_occ_r      <= b2_occ_r;
    end
  end

  // Stage B4: blend and visibility select.
  logic [9:0] blend;

  assign blend = 10'((18'(b3_left_low) + {b3_left_high, 4'b0000} + 18'(b3_right_low) + {b3_right_high, 4'b0000}) >> 8);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= b3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (b3_valid) begin
      if (b3_occ_r && !b3_occ_l) begin
        sub_data <= b3_sample[0];
      end else if (b3_occ_l && !b3_occ_r) begin
        sub_data <= b3_sample[1];
      end else begin
        sub_data <= blend;
      end
    end
  end

  // OUTPUT CREDITS
  // The returned credits are added ahead of retire, which comes late.
  logic [3:0] credit_returned;

  assign credit_returned = credit + (sub_credit ? 4'd3 : 4'd0);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      credit <= 4'(OUT_BUFFER);
    end else begin
      credit <= retire ? credit_returned - 4'd1 : credit_returned;
    end
  end

  // ==========================================================================
  // ACTIVITY
  // ==========================================================================
  assign busy = active || line_start || ren_frame_go || sub_credit
             || s1_valid || s2_valid || s3_valid || s4_valid || s4_skid_valid || al_valid
             || !queue_empty || b0_valid || b1_valid || b2_valid || b3_valid || sub_valid
             || rd_req != 2'b00 || skid_valid != 2'b00 || slot_pending != 8'd0;

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================
  // Slots used by subpixels in the queue. The state comes in as arguments, so
  // that an assertion sees its sampled values.
  function automatic logic [7:0] queued_slots(input queue_entry_t [QUEUE-1:0] entries,
                                             input logic [3:0] read_ptr, input logic [3:0] write_ptr);
    queued_slots = '0;
    for (int i = 0; i < QUEUE; i++) begin
      logic [2:0] position;
      position = read_ptr[2:0] + 3'(i);
      if (4'(i) < write_ptr - read_ptr) begin
        for (int s = 0; s < 2; s++) begin
          queued_slots[s * 4 + int'(entries[position].v[2]) * 2 + int'(entries[position].slot_a[s])] = 1'b1;
          queued_slots[s * 4 + int'(entries[position].v[2]) * 2 + int'(entries[position].slot_b[s])] = 1'b1;
        end
      end
    end
  endfunction

  // No slot is refilled while a queued subpixel still uses its word.
  as_refill_unused : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0) (alloc_onehot & queued_slots(queue, queue_read, queue_write)) == 8'd0);
  as_fill_copy     : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0) fill_word == fill);
  as_fill_pending  : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0) (fill & ~slot_pending) == 8'd0);
  as_size_copies   : assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_run && !ren_frame_go |->
    bx_last == {ren_w64, 2'b00} - 7'd1 && line_last == {ren_h8, 4'b0000} - 12'd1 && position_limit == {2'b00, ren_w64, 10'd0} - 17'd16);

  // Slots whose request is granted in its first cycle at the port.
  function automatic logic [7:0] granted_at_once(input logic [1:0] request, input logic [1:0] first,
                                                input logic [1:0] grant, input logic [1:0][1:0] tag);
    granted_at_once = '0;
    for (int s = 0; s < 2; s++) begin
      if (request[s] && first[s] && grant[s]) begin
        granted_at_once[s * 4 + int'(tag[s])] = 1'b1;
      end
    end
  endfunction

  // Access bound: a request granted without contention has its word in the
  // slot five cycles after the request register was loaded. Grants from
  // before a reset are not followed.
  as_access_bound : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
    ($past(granted_at_once(rd_req, request_first, rd_gnt, rd_tag), 5) & ~slot_filled) == 8'd0
    || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4));

  // Slots whose request is granted, first cycle or not.
  function automatic logic [7:0] granted(input logic [1:0] request, input logic [1:0] grant,
                                         input logic [1:0][1:0] tag);
    granted = '0;
    for (int s = 0; s < 2; s++) begin
      if (request[s] && grant[s]) begin
        granted[s * 4 + int'(tag[s])] = 1'b1;
      end
    end
  endfunction

  // Every granted read fills the slot that it was issued for, and nothing else
  // fills a slot.
  as_read_fills_slot : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
    fill == $past(granted(rd_req, rd_gnt, rd_tag), 4)
    || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4));

  as_credit : assert property (@(posedge lane_clk) disable iff (rst !== 1'b0) credit <= 4'(OUT_BUFFER));

endmodule
