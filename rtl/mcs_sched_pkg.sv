// Sizes, encodings and record types local to the ck_ctl scheduler.
package mcs_sched_pkg;

  // SIZES
  localparam int BANKS = 64;                 // subchannel x group x bank
  localparam int GROUP_SLOTS = 16;           // subchannel x group
  localparam int BUS_SLOTS = 68;             // data-bus cycles tracked ahead of the command
  localparam int WRITE_FIFO_DEPTH = 16;      // issued writes per subchannel waiting for their line
  localparam int READ_FIFO_DEPTH = 32;       // issued reads per subchannel waiting for data
  localparam int COMPLETION_FIFO_LINES = 32;
  localparam int INDEX_BITS = 6;             // queue entry index, up to 64 entries

  // COLUMN CLASSES
  localparam int CLASS_RD = 0;
  localparam int CLASS_WR = 1;
  localparam int CLASS_XREAD = 2;
  localparam int CLASS_XWRITE = 3;

  // DATA-BUS OWNERS (DIMM and direction)
  localparam int BUS_RDIMM_READ = 0;
  localparam int BUS_RDIMM_WRITE = 1;
  localparam int BUS_PM_READ = 2;
  localparam int BUS_PM_WRITE = 3;

  // SEARCHED FIELDS OF ONE QUEUE ENTRY
  typedef struct packed {
    logic        sub;
    logic [2:0]  group;
    logic [1:0]  bank;
    logic [16:0] row;
    logic [1:0]  op;
  } entry_key_t;

  // PAYLOAD WORD IN THE 64x64 MACRO
  localparam int PAYLOAD_TAG_LSB = 0;        // 16 bits
  localparam int PAYLOAD_COLUMN_LSB = 16;    // 7 bits
  localparam int PAYLOAD_SLOT_LSB = 23;      // 7 bits
  localparam int PAYLOAD_OP_LSB = 30;        // 2 bits

  // COMMAND KINDS BETWEEN PICK AND DFI
  typedef enum logic [3:0] {
    KIND_NONE   = 4'd0,
    KIND_ACT    = 4'd1,
    KIND_PRE    = 4'd2,
    KIND_RD     = 4'd3,
    KIND_WR     = 4'd4,
    KIND_XREAD  = 4'd5,
    KIND_XWRITE = 4'd6,
    KIND_SEND   = 4'd7,
    KIND_PREAB  = 4'd8,
    KIND_REFAB  = 4'd9
  } kind_t;

  // One command on its way from the pick to the DFI stage.
  typedef struct packed {
    kind_t       kind;
    logic [2:0]  group;
    logic [1:0]  bank;
    logic [16:0] row;
    logic [4:0]  read_id;
  } command_t;

endpackage
