// ABRAXAS-AQ shared constants

package aq_pkg;

  // Stream geometry
  localparam int LANES = 4;
  localparam int SAMPLE_W = 16;
  localparam int BEATS_PER_ROW = 256;
  localparam int BLOCKS_PER_ROW = 64;

  // Operands and codes
  localparam int OPERAND_W = 10;
  localparam int CODE_W = 12;
  localparam int SUM_W = 32;
  localparam int ENERGY_W = 24;

  // Threshold set fields, packed low to high
  localparam int COH_TH_LSB = 0;
  localparam int ACORR_TH_LSB = 12;
  localparam int FLOOR_LO_LSB = 24;
  localparam int FLOOR_HI_LSB = 36;
  localparam int QP_FLAT_LSB = 48;
  localparam int QP_GRAIN_LSB = 54;
  localparam int QP_TEXTURE_LSB = 60;
  localparam int QP_BUSY_LSB = 66;
  localparam int STRENGTH_LSB = 72;
  localparam int THRESH_W = 78;

  // Reset defaults of every threshold set
  localparam logic [THRESH_W-1:0] THRESH_DEFAULT = {
    6'd8,
    6'sd3,
    6'sd1,
    -6'sd1,
    -6'sd3,
    12'h900,
    12'h500,
    12'h700,
    12'h780
  };

endpackage
