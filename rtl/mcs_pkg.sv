// Shared sizes, encodings and configuration of the channel scheduler.
package mcs_pkg;

  // SIZES
  localparam int LINE_BITS = 640;
  localparam int HALF_BITS = 320;
  localparam int CMD_BITS = 64;
  localparam int CPL_BITS = 32;
  localparam int SLOT_BITS = 7;          // write-buffer and read-buffer slot
  localparam int BUFFER_LINES = 128;
  localparam int READ_IDS = 32;
  localparam int RID_BITS = 5;
  localparam int ROW_BITS = 17;
  localparam int COLUMN_BITS = 7;
  localparam int TAG_BITS = 16;
  localparam int CA_BITS = 14;
  localparam int PHASES = 4;

  // HOST COMMAND FIELDS
  localparam int CMD_OP_LSB = 0;         // 2 bits
  localparam int CMD_COLUMN_LSB = 8;     // 7 bits
  localparam int CMD_BANK_LSB = 15;      // 2 bits
  localparam int CMD_GROUP_LSB = 17;     // 3 bits
  localparam int CMD_SUBCHANNEL_BIT = 20;
  localparam int CMD_ROW_LSB = 21;       // 17 bits
  localparam int CMD_TAG_LSB = 48;       // 16 bits

  typedef enum logic [1:0] {
    OP_RD     = 2'd0,
    OP_WR     = 2'd1,
    OP_XREAD  = 2'd2,
    OP_XWRITE = 2'd3
  } op_t;

  // COMPLETION FIELDS
  localparam int CPL_TAG_LSB = 0;        // 16 bits
  localparam int CPL_OP_LSB = 16;        // 2 bits
  localparam int CPL_STATUS_LSB = 18;    // 2 bits

  typedef enum logic [1:0] {
    STATUS_OK            = 2'd0,
    STATUS_CHANNEL_RESET = 2'd1
  } status_t;

  // CA FIRST-UI CODES, CA[4:0]
  localparam logic [4:0] CA_RD    = 5'b11101;
  localparam logic [4:0] CA_WR    = 5'b01101;
  localparam logic [4:0] CA_PREPB = 5'b11011;
  localparam logic [4:0] CA_PREAB = 5'b01011;
  localparam logic [4:0] CA_REFAB = 5'b10011;
  localparam logic [4:0] CA_SEND  = 5'b10111;

  // CK_CTL WORKING COPY OF THE CONFIGURATION
  typedef struct packed {
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [6:0]  t_ras;
    logic [5:0]  t_rtp;
    logic [5:0]  t_wr;
    logic [4:0]  t_ccd_l;
    logic [4:0]  t_ccd_l_wr;
    logic [3:0]  t_rrd_s;
    logic [4:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [4:0]  t_rtw;
    logic [9:0]  t_rfc;
    logic [15:0] t_refi;
    logic [5:0]  read_latency;
    logic [5:0]  write_latency;
    logic [5:0]  send_latency;
    logic [1:0]  read_phase;
    logic [1:0]  write_phase;
    logic [9:0]  age_limit;
  } timing_t;

endpackage
