// Sizes, formats and address maps shared by the epilogue's units.
package epi_pkg;

  // SIZING
  parameter int LANES = 4;                  // lanes in one slice, 2 to 4
  parameter int SLICES = 4;
  parameter int TOTAL_LANES = SLICES * LANES;
  parameter int MAX_COLUMNS = (256 * TOTAL_LANES < 4096) ? 256 * TOTAL_LANES : 4096;
  parameter int MAX_BLOCKS = MAX_COLUMNS / TOTAL_LANES;
  parameter int JOB_BLOCKS = 16 / TOTAL_LANES;       // column blocks in an exponent job
  parameter int OUTLIERS = 8;
  parameter int TOKENS_PER_GROUP = 4;
  parameter int CREDITS = 15;

  // NUMBER FORMATS
  parameter int BF16_W = 16;
  parameter int MAG_W = 15;                 // BF16 without its sign
  parameter int PSUM_W = 32;
  parameter int EXP_W = 8;                  // signed smoothing exponent
  parameter logic [15:0] BF16_NAN = 16'h7FC0;
  parameter logic [14:0] BF16_MAX_MAG = 15'h7F7F;

  // COLUMN WORD FIELDS
  parameter int CW_FACTOR_LSB = 0;
  parameter int CW_EXP_LSB = 16;
  parameter int CW_EXCLUDE_BIT = 24;

  // TABLE ADDRESS MAP (west_tbl_addr[15:12])
  parameter logic [3:0] TBL_COLUMN = 4'h0;
  parameter logic [3:0] TBL_WEIGHT = 4'h1;
  parameter logic [3:0] TBL_STAT = 4'h2;
  parameter logic [3:0] TBL_LIST = 4'h3;

  // REGISTER MAP (byte addresses)
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_COMMAND = 16'h0004;
  parameter logic [15:0] REG_STATUS = 16'h0008;
  parameter logic [15:0] REG_ERROR = 16'h000C;
  parameter logic [15:0] REG_COLUMNS = 16'h0010;
  parameter logic [15:0] REG_TOKENS = 16'h0014;
  parameter logic [15:0] REG_OUTLIERS = 16'h0018;
  parameter logic [15:0] REG_LAYER = 16'h001C;
  parameter logic [15:0] REG_BANK = 16'h0020;
  parameter logic [15:0] REG_ALPHA = 16'h0024;
  parameter logic [15:0] REG_STAT_INDEX = 16'h0028;
  parameter logic [15:0] REG_STAT_DATA = 16'h002C;
  parameter logic [15:0] REG_BEATS = 16'h0030;
  parameter logic [15:0] REG_GROUPS = 16'h0034;
  parameter logic [31:0] ID_VALUE = 32'h4550_4901;

  // ERROR BITS
  parameter int ERR_OVERRUN = 0;
  parameter int ERR_START_REFUSED = 1;
  parameter int ERR_BEAT_WITHOUT_CREDIT = 2;
  parameter int ERR_COMMAND = 3;

endpackage
