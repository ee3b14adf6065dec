`timescale 1ns / 1ps

// Test pictures, panel line CRC and register map shared by the Beavertail-MVI benches.
package mvi_tb_pkg;

  // STREAMS
  localparam int EST_L = 0;
  localparam int EST_R = 1;
  localparam int REN_L = 2;
  localparam int REN_R = 3;

  // MALFORMATION KINDS
  localparam int SHORT_ROW   = 0;
  localparam int LONG_ROW    = 1;
  localparam int SHORT_FRAME = 2;
  localparam int LONG_FRAME  = 3;

  // REGISTERS
  localparam logic [7:0] R_ID          = 8'h00;
  localparam logic [7:0] R_CTRL        = 8'h04;
  localparam logic [7:0] R_FRAME_SIZE  = 8'h08;
  localparam logic [7:0] R_EST_PARAM   = 8'h0C;
  localparam logic [7:0] R_PAIR_WAIT   = 8'h10;
  localparam logic [7:0] R_STATUS      = 8'h20;
  localparam logic [7:0] R_FRAME_COUNT = 8'h24;
  localparam logic [7:0] R_FIELD_STATE = 8'h28;
  localparam logic [7:0] R_DEBUG_ADDR  = 8'h30;
  localparam logic [7:0] R_DEBUG_DATA  = 8'h34;

  localparam logic [31:0] ID_VALUE          = 32'h4D564901;
  localparam logic [31:0] CTRL_RESET        = 32'h00000011;
  localparam logic [31:0] FRAME_SIZE_RESET  = 32'h04380780;
  localparam logic [31:0] EST_PARAM_RESET   = 32'h00001002;
  localparam logic [31:0] PAIR_WAIT_RESET   = 32'h00001000;
  localparam logic [31:0] FIELD_STATE_RESET = 32'h00000010;

  // TEXTURE
  function automatic logic [29:0] texel(int x, int y, int frame);
    logic [31:0] h;
    h = 32'(x >> 2) * 32'h9E3779B1 + 32'(y >> 2) * 32'h7FEB352D + 32'(frame) * 32'h846CA68B;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[29:0];
  endfunction

  // Profile numbers follow the order of the case header: zero, uniform112,
  // step, ramp, ramp_edges.
  function automatic int disparity(int profile, int x, int y, int width);
    case (profile)
      0: return 0;
      1: return 112;
      2: return (y < 16) ? 0 : 112;
      3: return (x / 256) * 16;
      4: return (x < 128 || x >= width - 128) ? 240 : (x / 256) * 16;
      default: return -1;
    endcase
  endfunction

  function automatic logic [29:0] pixel(int view, int profile, int x, int y, int frame, int width);
    if (view == 0)
      return texel(x, y, frame);
    return texel(x + disparity(profile, x, y, width), y, frame);
  endfunction

  // PANEL LINE CRC
  // CRC-32 as zlib computes it, bytes of a beat lowest first. Start from
  // 32'hFFFFFFFF and invert the result at the end of the line.
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] data);
    for (int i = 0; i < 128; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

endpackage
