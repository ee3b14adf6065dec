// Sizes and field layouts shared by the Beavertail-MVI units.
package mvi_pkg;

  // GEOMETRY LIMITS
  localparam int MAX_W64      = 30;     // 1920 pixels
  localparam int MAX_H8       = 135;    // 1080 rows
  localparam int MAX_NBX      = 120;    // quarter blocks a row
  localparam int MAX_NBY      = 68;     // quarter block rows
  localparam int MAX_NEX      = 60;     // eighth blocks a row
  localparam int MAX_NEY      = 34;     // eighth block rows
  localparam int QWORDS       = 18;     // quarter bank words a row
  localparam int EWORDS       = 8;      // eighth bank words a row
  localparam int FIELD_STRIDE = 60;     // field words per pair of block rows

  // SEARCH RANGES
  localparam int QDMAX = 63;            // quarter pixels
  localparam int EDMAX = 31;            // eighth pixels
  localparam int COST_MAX = 4095;

  // RENDERING
  localparam int LANES = 4;

  // FIELD ENTRY {occ_l, occ_r, amb, dL[7:0], dR[7:0]}
  localparam int ENTRY_W = 19;
  localparam int E_OCC_L = 18;
  localparam int E_OCC_R = 17;
  localparam int E_AMB   = 16;

endpackage
