// Render path bench: row writer, crossbar, lanes, vector fetch and panel output against the rendering formulas.
module render_tb #(
  parameter bit CONTENDED = 1'b0        // bank model that refuses grants at random instead of the crossbar
);
  import mvi_pkg::*;

  // SETTINGS
  int w64;
  int h8;
  int slant;
  int profile;          // field: 0 zero, 1 uniform dL 28, 2 random, 3 random with occlusions, 4 random 8-bit dL
  int picture;          // disparity profile of the pictures as in the case files, 0 zero to 4 ramp_edges
  int texture_frame;
  string case_dir;      // expected field and line CRCs of a model case
  int use_case;
  int formula;          // compare every subpixel with the formulas below
  int reset_at;         // core reset this many cycles into the first frame, then start again
  int row_period;       // source row y is sent from cycle y * row_period of the frame on
  longint frame_start_cycle;
  int field_valid;
  int frames;
  int stall_panel;      // percent of cycles with pnl_tready low
  int stall_stream;     // percent of cycles without a stream beat
  int stall_field;      // percent of cycles the field port refuses
  int seed;
  int stall_banks;      // percent of bank cycles refused to every lane in the bank model
  int gates_open;       // clock gates held open through their test enable
  int width;
  int lines;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en;

  always #5 clk = ~clk;

  // ==========================================================================
  // PICTURES AND FIELD
  // ==========================================================================
  function automatic logic [29:0] tex(input int x, input int y, input int f);
    logic [31:0] h;
    h = 32'(x >> 2) * 32'h9E3779B1 + 32'(y >> 2) * 32'h7FEB352D + 32'(f) * 32'h846CA68B;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[29:0];
  endfunction

  function automatic int disparity(input int x, input int y);
    case (picture)
      1:       return 112;
      2:       return y < 16 ? 0 : 112;
      3:       return (x / 256) * 16;
      4:       return (x < 128 || x >= width - 128) ? 240 : (x / 256) * 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [29:0] source(input int side, input int x, input int y);
    return side == 0 ? tex(x, y, texture_frame) : tex(x + disparity(x, y), y, texture_frame);
  endfunction

  logic [18:0] entry [MAX_NBY][MAX_NBX];

  function automatic logic [38:0] field_word(input int bank, input int address);
    int by;
    int bx;
    by = (address / FIELD_STRIDE) * 2 + bank;
    bx = (address % FIELD_STRIDE) * 2;
    if (by >= MAX_NBY) begin
      return '0;
    end
    return {1'b0, entry[by][bx + 1], entry[by][bx]};
  endfunction

  // ==========================================================================
  // MODEL OF THE RENDERING FORMULAS
  // ==========================================================================
  int weight_table [8] = '{0, 37, 73, 110, 146, 183, 219, 256};

  function automatic int sample(input int side, input int y, input int p, input int c);
    int i;
    int f;
    int i1;
    int a;
    int b;
    i  = p >> 4;
    f  = p & 15;
    i1 = i + 1 < width - 1 ? i + 1 : width - 1;
    a  = int'(source(side, i, y) >> (10 * (2 - c))) & 1023;
    b  = int'(source(side, i1, y) >> (10 * (2 - c))) & 1023;
    return (a * (16 - f) + b * f) >> 4;
  endfunction

  function automatic int clamp_position(input int p);
    if (p < 0) return 0;
    if (p > 16 * (width - 1)) return 16 * (width - 1);
    return p;
  endfunction

  function automatic int expected(input int yp, input int s);
    int x;
    int c;
    int v;
    int a;
    int y;
    int dl;
    int d;
    int occ_l;
    int occ_r;
    int pl;
    int pr;
    int sl;
    int sr;
    x = s / 3;
    c = s % 3;
    v = (s + slant * yp) % 8;
    a = weight_table[v];
    y = yp / 2;
    dl = 0;
    occ_l = 0;
    occ_r = 0;
    if (field_valid != 0) begin
      dl    = int'(entry[y / 16][x / 32][15:8]);
      occ_l = int'(entry[y / 16][x / 32][E_OCC_L]);
      occ_r = int'(entry[y / 16][x / 32][E_OCC_R]);
    end
    d  = 4 * dl;
    pl = clamp_position(8 * x + ((a * d) >> 4));
    pr = clamp_position(8 * x - (((256 - a) * d) >> 4));
    sl = sample(0, y, pl, c);
    sr = sample(1, y, pr, c);
    if (occ_r != 0 && occ_l == 0) return sl;
    if (occ_l != 0 && occ_r == 0) return sr;
    return (sl * (256 - a) + sr * a) >> 8;
  endfunction

  // ==========================================================================
  // DEVICE
  // ==========================================================================
  logic                          ren_frame_go;
  logic [4:0]                    ren_w64;
  logic [7:0]                    ren_h8;
  logic [2:0]                    ren_slant;
  logic                          ren_field_valid;

  logic [1:0]                    px_valid;
  logic [1:0]                    px_ready;
  logic [1:0][59:0]              px_data;
  logic [1:0]                    px_row_last;
  logic [1:0][10:0]              px_row;

  logic [1:0][3:0]               wr_req;
  logic [1:0][3:0][7:0]          wr_addr;
  logic [1:0][3:0][119:0]        wr_data;
  logic [1:0][3:0]               wr_gnt;
  logic [10:0]                   rows_complete;
  logic [11:0]                   lines_done;

  logic [1:0][LANES-1:0]         rd_req;
  logic [1:0][LANES-1:0][1:0]    rd_bank;
  logic [1:0][LANES-1:0][7:0]    rd_addr;
  logic [1:0][LANES-1:0][1:0]    rd_tag;
  logic [1:0][LANES-1:0]         rd_gnt;
  logic [1:0][3:0][LANES-1:0][3:0] ret_slot;
  logic [1:0][3:0][LANES-1:0][3:0] ret_fill;
  logic [1:0][3:0][119:0]        ret_data;

  logic                          vf_req;
  logic                          vf_bank;
  logic [10:0]                   vf_addr;
  logic                          vf_gnt;
  logic [38:0]                   vf_rdata;
  logic                          vf_rvalid;
  logic [LANES-1:0]              vec_valid;
  logic [LANES-1:0][7:0]         vec_dl;
  logic [LANES-1:0]              vec_occ_l;
  logic [LANES-1:0]              vec_occ_r;
  logic [LANES-1:0]              vec_take;

  logic [LANES-1:0]              sub_valid;
  logic [LANES-1:0][9:0]         sub_data;
  logic                          sub_credit;

  logic                          pnl_tvalid;
  logic                          pnl_tready;
  logic [127:0]                  pnl_tdata;
  logic                          pnl_tlast;
  logic                          pnl_tuser;
  logic                          ren_frame_done;

  mvi_row_writer u_row_writer (
    .clk             (clk),
    .rst             (rst),
    .ren_frame_go (ren_frame_go),
    .ren_w64         (ren_w64),
    .lines_done      (lines_done),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_row_last     (px_row_last),
    .px_row          (px_row),
    .wr_req          (wr_req),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_gnt          (wr_gnt),
    .rows_complete   (rows_complete)
  );

  if (!CONTENDED) begin : g_crossbar
    mvi_row_crossbar u_row_crossbar (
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
  end else begin : g_bank_model
    // Same latency as the crossbar, a random winner, and bank cycles taken
    // away at random, so that requests wait in any pattern.
    logic [119:0]                 memory [2][4][256];
    logic [1:0][3:0]              refuse;
    logic [1:0][3:0][LANES-1:0]   served;
    logic [1:0][3:0][LANES-1:0]   lanes_pipe [4];
    logic [1:0][3:0][LANES-1:0][1:0] tag_pipe [4];
    logic [1:0][3:0][119:0]       data_pipe [4];

    always @(negedge clk) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          refuse[s][b] = $urandom_range(99) < stall_banks;
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          int winner;
          winner = -1;
          served[s][b] = '0;
          if (!refuse[s][b]) begin
            for (int k = 0; k < LANES; k++) begin
              int l;
              l = (k + int'(cycle % LANES)) % LANES;
              if (winner < 0 && rd_req[s][l] && rd_bank[s][l] == 2'(b)) winner = l;
            end
            for (int l = 0; l < LANES && winner >= 0; l++) begin
              if (rd_req[s][l] && rd_bank[s][l] == 2'(b) && rd_addr[s][l] == rd_addr[s][winner]) served[s][b][l] = 1'b1;
            end
          end
          wr_gnt[s][b] = wr_req[s][b] && winner < 0 && !refuse[s][b];
        end
        for (int l = 0; l < LANES; l++) begin
          rd_gnt[s][l] = 1'b0;
          for (int b = 0; b < 4; b++) rd_gnt[s][l] = rd_gnt[s][l] | served[s][b][l];
        end
      end
    end

    always @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          lanes_pipe[0][s][b] <= rst ? '0 : served[s][b];
          for (int l = 0; l < LANES; l++) tag_pipe[0][s][b][l] <= rd_tag[s][l];
          for (int l = 0; l < LANES; l++) begin
            if (served[s][b][l]) data_pipe[0][s][b] <= memory[s][b][rd_addr[s][l]];
          end
          if (wr_gnt[s][b]) memory[s][b][wr_addr[s][b]] <= wr_data[s][b];
        end
      end
      for (int i = 1; i < 4; i++) begin
        lanes_pipe[i] <= rst ? '0 : lanes_pipe[i - 1];
        tag_pipe[i]   <= tag_pipe[i - 1];
        data_pipe[i]  <= data_pipe[i - 1];
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 4; b++)
          for (int l = 0; l < LANES; l++)
            for (int k = 0; k < 4; k++)
              ret_slot[s][b][l][k] = lanes_pipe[3][s][b][l] && tag_pipe[3][s][b][l] == 2'(k);
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 4; b++)
          for (int l = 0; l < LANES; l++)
            ret_fill[s][b][l] = ret_slot[s][b][l];
    end
    assign ret_data  = data_pipe[3];
  end

  mvi_vector_fetch u_vector_fetch (
    .clk             (clk),
    .rst             (rst),
    .ren_frame_go (ren_frame_go),
    .ren_w64         (ren_w64),
    .ren_h8          (ren_h8),
    .ren_field_valid (ren_field_valid),
    .vf_req          (vf_req),
    .vf_bank         (vf_bank),
    .vf_addr         (vf_addr),
    .vf_gnt          (vf_gnt),
    .vf_rdata        (vf_rdata),
    .vf_rvalid       (vf_rvalid),
    .vec_valid       (vec_valid),
    .vec_dl          (vec_dl),
    .vec_occ_l       (vec_occ_l),
    .vec_occ_r       (vec_occ_r),
    .vec_take        (vec_take)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0]            lane_req;
    logic [1:0][1:0]       lane_bank;
    logic [1:0][7:0]       lane_addr;
    logic [1:0][1:0]       lane_tag;
    logic [1:0]            lane_gnt;
    logic [1:0][3:0][3:0]  lane_ret_slot;
    logic [1:0][3:0][3:0]  lane_ret_fill;

    for (genvar s = 0; s < 2; s++) begin : g_side
      assign rd_req[s][k]  = lane_req[s];
      assign rd_bank[s][k] = lane_bank[s];
      assign rd_addr[s][k] = lane_addr[s];
      assign rd_tag[s][k]  = lane_tag[s];
      assign lane_gnt[s]   = rd_gnt[s][k];
      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign lane_ret_slot[s][b] = ret_slot[s][b][k];
        assign lane_ret_fill[s][b] = ret_fill[s][b][k];
      end
    end

    mvi_lane #(.LANE(k)) u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .ren_frame_go (ren_frame_go),
      .ren_w64         (ren_w64),
      .ren_h8          (ren_h8),
      .ren_slant       (ren_slant),
      .rows_complete   (rows_complete),
      .vec_valid       (vec_valid[k]),
      .vec_dl          (vec_dl[k]),
      .vec_occ_l       (vec_occ_l[k]),
      .vec_occ_r       (vec_occ_r[k]),
      .vec_take        (vec_take[k]),
      .rd_req          (lane_req),
      .rd_bank         (lane_bank),
      .rd_addr         (lane_addr),
      .rd_tag          (lane_tag),
      .rd_gnt          (lane_gnt),
      .ret_slot        (lane_ret_slot),
      .ret_fill        (lane_ret_fill),
      .ret_data        (ret_data),
      .sub_valid       (sub_valid[k]),
      .sub_data        (sub_data[k]),
      .sub_credit      (sub_credit)
    );
  end

  mvi_panel_out u_panel_out (
    .clk             (clk),
    .rst             (rst),
    .ren_frame_go (ren_frame_go),
    .ren_w64         (ren_w64),
    .ren_h8          (ren_h8),
    .sub_valid       (sub_valid),
    .sub_data        (sub_data),
    .sub_credit      (sub_credit),
    .pnl_tvalid      (pnl_tvalid),
    .pnl_tready      (pnl_tready),
    .pnl_tdata       (pnl_tdata),
    .pnl_tlast       (pnl_tlast),
    .pnl_tuser       (pnl_tuser),
    .lines_done      (lines_done),
    .ren_frame_done  (ren_frame_done)
  );

  // ==========================================================================
  // FIELD STORE PORT
  // ==========================================================================
  logic        field_accept;
  logic        read_1;
  logic        bank_1;
  logic [10:0] addr_1;

  assign vf_gnt = vf_req && field_accept;

  always @(posedge clk) begin
    field_accept <= $urandom_range(99) >= stall_field;
    read_1       <= vf_gnt && !rst;
    bank_1       <= vf_bank;
    addr_1       <= vf_addr;
    vf_rvalid    <= read_1;
    vf_rdata     <= read_1 ? field_word(int'(bank_1), int'(addr_1)) : 'x;
  end

  // ==========================================================================
  // RENDER STREAMS
  // ==========================================================================
  int stream_row [2];
  int stream_beat [2];
  logic streams_on;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    always @(posedge clk) begin
      if (rst || !streams_on) begin
        px_valid[s] <= 1'b0;
      end else begin
        if (px_valid[s] && px_ready[s]) begin
          if (stream_beat[s] == width / 2 - 1) begin
            stream_beat[s] = 0;
            stream_row[s]  = stream_row[s] + 1;
          end else begin
            stream_beat[s] = stream_beat[s] + 1;
          end
        end
        if (stream_row[s] < lines / 2 && $urandom_range(99) >= stall_stream
            && cycle - frame_start_cycle >= longint'(stream_row[s]) * longint'(row_period)) begin
          px_valid[s]    <= 1'b1;
          px_data[s]     <= {source(s, 2 * stream_beat[s] + 1, stream_row[s]), source(s, 2 * stream_beat[s], stream_row[s])};
          px_row_last[s] <= stream_beat[s] == width / 2 - 1;
          px_row[s]      <= 11'(stream_row[s]);
        end else begin
          px_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // PANEL CHECK
  // ==========================================================================
  int errors;
  int beat_in_line;

  // ==========================================================================
  // LANE CLOCK GATES
  // ==========================================================================
  // With scan_en low, a lane's gated clock may rise only when its enable
  // (busy or reset) was high through the low phase before the edge. The
  // enable is registered on the rising edge, so its value at the falling edge
  // is the one that the gate latches.
  int gate_leaks [LANES];
  longint gate_closed_cycles [LANES];
  for (genvar k = 0; k < LANES; k++) begin : g_gate_check
    logic enable_low_phase = 1'b1;
    always @(negedge clk) begin
      enable_low_phase <= g_lane[k].u_lane.busy | g_lane[k].u_lane.rst;
      if (!scan_en && !(g_lane[k].u_lane.busy | g_lane[k].u_lane.rst))
        gate_closed_cycles[k] <= gate_closed_cycles[k] + 1;
    end
    always @(posedge g_lane[k].u_lane.lane_clk) begin
      if (!scan_en && !enable_low_phase) begin
        if (gate_leaks[k] == 0)
          $display("lane %0d: gated clock rose with its enable and scan_en low at %0t", k, $time);
        gate_leaks[k] <= gate_leaks[k] + 1;
      end
    end
  end
  int line_out;
  int frames_done;
  longint cycle;
  longint line_start_cycle;
  real min_rate;
  real min_rate_first;
  real sum_rate;
  int rate_lines;

  int debug;

  always @(posedge clk) begin
    if (debug != 0 && cycle % longint'(debug) == 0) begin
      $display("cycle %0d rows %0d lines %0d px_valid %b px_ready %b vec_valid %b sub_valid %b rd_req %b active %b run %b",
               cycle, rows_complete, lines_done, px_valid, px_ready, vec_valid, sub_valid, rd_req,
               {g_lane[3].u_lane.active, g_lane[2].u_lane.active, g_lane[1].u_lane.active, g_lane[0].u_lane.active},
               {g_lane[3].u_lane.frame_run, g_lane[2].u_lane.frame_run, g_lane[1].u_lane.frame_run, g_lane[0].u_lane.frame_run});
    end
  end

  // EVENTS OF INTEREST
  int combined_reads;       // one bank read served two or more lanes
  int double_returns;       // two banks returned to one lane side in one cycle
  int prompt_grants;        // requests granted in their first cycle

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          int count;
          count = 0;
          for (int k = 0; k < LANES; k++) begin
            if (rd_gnt[s][k] && rd_bank[s][k] == 2'(b)) count++;
          end
          if (count >= 2) combined_reads++;
        end
        for (int k = 0; k < LANES; k++) begin
          int count;
          count = 0;
          for (int b = 0; b < 4; b++) begin
            if (ret_slot[s][b][k] != 4'd0) count++;
          end
          if (count >= 2) double_returns++;
        end
      end
      prompt_grants += $countones(g_lane[0].u_lane.granted_at_once(g_lane[0].lane_req, g_lane[0].u_lane.request_first, g_lane[0].lane_gnt, g_lane[0].lane_tag)) + $countones(g_lane[1].u_lane.granted_at_once(g_lane[1].lane_req, g_lane[1].u_lane.request_first, g_lane[1].lane_gnt, g_lane[1].lane_tag))
                     + $countones(g_lane[2].u_lane.granted_at_once(g_lane[2].lane_req, g_lane[2].u_lane.request_first, g_lane[2].lane_gnt, g_lane[2].lane_tag)) + $countones(g_lane[3].u_lane.granted_at_once(g_lane[3].lane_req, g_lane[3].u_lane.request_first, g_lane[3].lane_gnt, g_lane[3].lane_tag));
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pnl_tready <= $urandom_range(99) >= stall_panel;
  end

  logic [31:0] case_header [64];
  logic [31:0] case_field [MAX_NBX * MAX_NBY];
  logic [31:0] case_crc [2 * 8 * MAX_H8];
  logic [31:0] crc;
  int crc_checked;

  function automatic logic [31:0] crc_beat(input logic [31:0] value, input logic [127:0] data);
    for (int i = 0; i < 128; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst && pnl_tvalid && pnl_tready) begin
      crc = crc_beat(beat_in_line == 0 ? 32'hFFFFFFFF : crc, pnl_tdata);
      if (pnl_tlast && use_case != 0) begin
        if (~crc != case_crc[line_out]) begin
          if (errors < 20) begin
            $display("CRC MISMATCH frame %0d line %0d: got %08x expected %08x", frames_done, line_out, ~crc, case_crc[line_out]);
          end
          errors++;
        end
        crc_checked++;
      end
      for (int q = 0; q < 4 && formula != 0; q++) begin
        for (int c = 0; c < 3; c++) begin
          int want;
          int got;
          want = expected(line_out, 3 * (4 * beat_in_line + q) + c);
          got  = int'(pnl_tdata[32 * q + 10 * (2 - c) +: 10]);
          if (want != got) begin
            if (errors < 20) begin
              $display("MISMATCH frame %0d line %0d beat %0d pixel %0d colour %0d: got %0d expected %0d",
                       frames_done, line_out, beat_in_line, q, c, got, want);
            end
            errors++;
          end
        end
        if (pnl_tdata[32 * q + 30 +: 2] != 2'b00) begin
          errors++;
        end
      end
      if (pnl_tlast != (beat_in_line == width / 2 - 1)) begin
        $display("TLAST wrong at line %0d beat %0d", line_out, beat_in_line);
        errors++;
      end
      if (pnl_tuser != (beat_in_line == 0 && line_out == 0)) begin
        $display("TUSER wrong at line %0d beat %0d", line_out, beat_in_line);
        errors++;
      end
      if (pnl_tlast) begin
        real rate;
        rate = real'(6 * width) / real'(cycle - line_start_cycle);
        if (line_out == 0) begin
          if (rate < min_rate_first) min_rate_first = rate;
        end else begin
          if (rate < min_rate) min_rate = rate;
          sum_rate += rate;
          rate_lines++;
        end
        line_start_cycle = cycle;
        beat_in_line = 0;
        line_out++;
      end else begin
        beat_in_line++;
      end
    end
  end

  // ==========================================================================
  // SEQUENCE
  // ==========================================================================
  task automatic load_case_frame(input int k);
    string name;
    w64 = int'(case_header[9 + 3 * k]);
    h8 = int'(case_header[10 + 3 * k]);
    texture_frame = int'(case_header[11 + 3 * k]);
    width = 64 * w64;
    lines = 16 * h8;
    name = $sformatf("%s/field_%0d.hex", case_dir, k);
    $readmemh(name, case_field);
    for (int by = 0; by < (lines / 2 + 15) / 16; by++) begin
      for (int bx = 0; bx < width / 16; bx++) begin
        entry[by][bx] = case_field[by * (width / 16) + bx][18:0];
      end
    end
    name = $sformatf("%s/crc_%0d.hex", case_dir, k);
    $readmemh(name, case_crc);
  endtask

  task automatic run_frame(input int f, input int stop_after);
    stream_row[0] = 0;
    stream_row[1] = 0;
    stream_beat[0] = 0;
    stream_beat[1] = 0;
    beat_in_line = 0;
    line_out = 0;
    ren_w64 = 5'(w64);
    ren_h8 = 8'(h8);
    ren_slant = 3'(slant);
    ren_field_valid = field_valid != 0;
    ren_frame_go = 1'b1;
    streams_on = 1'b1;
    line_start_cycle = cycle;
    frame_start_cycle = cycle;
    @(negedge clk);
    ren_frame_go = 1'b0;
    fork
      begin
        while (!ren_frame_done) @(posedge clk);
      end
      begin
        repeat (stop_after > 0 ? stop_after : lines * 6 * width + 100000) @(posedge clk);
        if (stop_after == 0) begin
          $display("TIMEOUT in frame %0d at line %0d beat %0d", f, line_out, beat_in_line);
          errors++;
        end
      end
    join_any
    disable fork;
    @(negedge clk);
    streams_on = 1'b0;
    if (stop_after == 0) begin
      if (line_out != lines) begin
        $display("FRAME %0d ended after %0d of %0d lines", f, line_out, lines);
        errors++;
      end
      frames_done++;
    end
  endtask

  initial begin
    if (!$value$plusargs("w64=%d", w64)) w64 = 30;
    if (!$value$plusargs("h8=%d", h8)) h8 = 2;
    if (!$value$plusargs("slant=%d", slant)) slant = 1;
    if (!$value$plusargs("profile=%d", profile)) profile = 0;
    if (!$value$plusargs("picture=%d", picture)) picture = profile == 1 ? 1 : 0;
    if (!$value$plusargs("field_valid=%d", field_valid)) field_valid = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("stall_panel=%d", stall_panel)) stall_panel = 0;
    if (!$value$plusargs("stall_stream=%d", stall_stream)) stall_stream = 0;
    if (!$value$plusargs("stall_field=%d", stall_field)) stall_field = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_banks=%d", stall_banks)) stall_banks = 0;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("gates_open=%d", gates_open)) gates_open = 0;
    if (!$value$plusargs("formula=%d", formula)) formula = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("row_period=%d", row_period)) row_period = 0;
    use_case = $value$plusargs("case=%s", case_dir);
    scan_en = gates_open != 0;
    void'($urandom(seed));
    texture_frame = 0;
    width = 64 * w64;
    lines = 16 * h8;

    for (int by = 0; by < MAX_NBY; by++) begin
      for (int bx = 0; bx < MAX_NBX; bx++) begin
        logic [7:0] dl;
        logic [1:0] occ;
        case (profile)
          1:       dl = 8'd28;
          2, 3:    dl = 8'($urandom_range(63));
          4:       dl = 8'($urandom_range(255));
          default: dl = 8'd0;
        endcase
        occ = profile == 3 ? 2'($urandom_range(3)) : 2'b00;
        entry[by][bx] = {occ, 1'b0, dl, 8'($urandom_range(63))};
      end
    end

    if (use_case != 0) begin
      $readmemh({case_dir, "/header.hex"}, case_header);
      if (case_header[0] != 32'd1 || case_header[7] != 32'd0) begin
        $display("FAIL render_tb: case %s has format %0d and %0d malformations", case_dir, case_header[0], case_header[7]);
        $finish;
      end
      picture = int'(case_header[1]);
      frames = int'(case_header[3]);
      slant = int'(case_header[4]);
      field_valid = 1;
    end

    errors = 0;
    crc_checked = 0;
    combined_reads = 0;
    double_returns = 0;
    prompt_grants = 0;
    cycle = 0;
    frame_start_cycle = 0;
    min_rate = 1.0e9;
    min_rate_first = 1.0e9;
    sum_rate = 0.0;
    rate_lines = 0;
    frames_done = 0;
    streams_on = 1'b0;
    ren_frame_go = 1'b0;

    // Stimulus from this block changes at the falling edge, away from the
    // gated lane clocks.
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Core reset in mid-frame, and a frame start in the first cycle after it.
    if (reset_at > 0) begin
      if (use_case != 0) load_case_frame(0);
      run_frame(0, reset_at);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      $display("reset after %0d cycles of frame 0, at line %0d", reset_at, line_out);
    end

    for (int f = 0; f < frames; f++) begin
      if (use_case != 0) load_case_frame(f);
      run_frame(f, 0);
      repeat (20) @(negedge clk);
    end

    if (use_case != 0) begin
      $display("FIGURE line_subpixels_per_cycle %0.3f (lines after the first, width %0d, case %s)", min_rate, width, case_dir);
    end else begin
      $display("FIGURE line_subpixels_per_cycle %0.3f (lines after the first, width %0d, field %0d, picture %0d, slant %0d)",
               min_rate, width, profile, picture, slant);
    end
    $display("mean %0.3f over %0d lines, first line %0.3f", sum_rate / real'(rate_lines), rate_lines, min_rate_first);
    $display("events: %0d combined reads, %0d double returns, %0d requests granted at once", combined_reads, double_returns, prompt_grants);
    if (use_case != 0) begin
      $display("%0d line CRCs compared with %s", crc_checked, case_dir);
    end
    for (int k = 0; k < LANES; k++) begin
      if (gate_leaks[k] != 0) begin
        $display("lane %0d: %0d gated clock edges without enable", k, gate_leaks[k]);
        errors++;
      end
    end
    if (scan_en == 1'b0) begin
      $display("gate check: cycles with the lane gate closed %0d, %0d, %0d, %0d", gate_closed_cycles[0],
               gate_closed_cycles[1], gate_closed_cycles[2], gate_closed_cycles[3]);
      for (int k = 0; k < LANES; k++) begin
        if (gate_closed_cycles[k] == 0) begin
          $display("lane %0d: the gate check had no cycle with the gate closed", k);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS render_tb");
    end else begin
      $display("FAIL render_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
