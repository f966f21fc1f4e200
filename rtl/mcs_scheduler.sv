// ck_ctl scheduler: queue, bank state, picker, persistent-DIMM tracker and DFI stage.
module mcs_scheduler
  import mcs_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 48
) (
  input  logic                 clk,                // ck_ctl after the scan clock mux
  input  logic                 rst,                // channel reset, synchronous, active high
  input  logic                 scan_en,            // test enable of the clock gates

  // WORKING CONFIGURATION (from mcs_regs, ck_ctl side)
  input  timing_t              timing,
  input  logic                 channel_enable,
  input  logic                 refresh_enable,
  input  logic                 dfi_reset_release,
  input  logic                 hold_picker,        // stop picking, for LOAD and CREDITS
  output logic                 quiet,              // picker stopped, no data phase or SEND pending
  input  logic                 credit_load,        // pulse, while quiet
  input  logic [6:0]           credit_load_a,
  input  logic [6:0]           credit_load_b,
  input  logic                 inject_valid,       // pulse, only while channel_enable is 0
  input  logic [31:0]          inject_word,
  output logic [7:0]           queue_used,
  output logic [5:0]           ids_outstanding,

  // HOST RESET DRAIN
  input  logic                 host_drain,         // level: drop unissued, orphan IDs, discard returns
  output logic                 drain_done,         // level: nothing of the old host in flight
  input  logic                 crossing_clear,     // pulse: buffers and FIFOs cleared on both sides

  // COMMAND FIFO READ SIDE
  input  logic                 cmd_valid,
  input  logic [CMD_BITS-1:0]  cmd_data,
  input  logic [SLOT_BITS-1:0] cmd_slot,           // write-buffer slot of a WR or XWRITE
  output logic                 cmd_pop,

  // WRITE BUFFER READ SIDE
  output logic                 wbuf_read,
  output logic [SLOT_BITS-1:0] wbuf_read_slot,
  input  logic [LINE_BITS-1:0] wbuf_read_data,     // the cycle after wbuf_read
  output logic                 wbuf_free,          // the slot's line has been read for the last time
  output logic [SLOT_BITS-1:0] wbuf_free_slot,

  // READ BUFFER WRITE SIDE
  input  logic [7:0]           rbuf_host_count,    // lines taken by the host, synchronized, modulo 256
  output logic                 rbuf_write,
  output logic [LINE_BITS-1:0] rbuf_write_data,
  output logic [CPL_BITS-1:0]  rbuf_write_cpl,

  // WRITE COMPLETION FIFO WRITE SIDE (16 entries)
  input  logic [4:0]           wcpl_host_count,    // completions taken by the host, synchronized, modulo 32
  output logic                 wcpl_write,
  output logic [CPL_BITS-1:0]  wcpl_write_data,

  // DFI SUBCHANNEL A
  output logic [13:0]          dfi_a_address_p0,
  output logic [13:0]          dfi_a_address_p1,
  output logic [13:0]          dfi_a_address_p2,
  output logic [13:0]          dfi_a_address_p3,
  output logic [1:0]           dfi_a_cs_p0,
  output logic [1:0]           dfi_a_cs_p1,
  output logic [1:0]           dfi_a_cs_p2,
  output logic [1:0]           dfi_a_cs_p3,
  output logic                 dfi_a_wrdata_en,
  output logic [319:0]         dfi_a_wrdata,
  output logic                 dfi_a_rddata_en,
  input  logic [319:0]         dfi_a_rddata,
  input  logic                 dfi_a_rddata_valid,
  input  logic [4:0]           dfi_a_rddata_rid,
  input  logic                 dfi_a_read_ready,
  input  logic                 dfi_a_write_credit,

  // DFI SUBCHANNEL B
  output logic [13:0]          dfi_b_address_p0,
  output logic [13:0]          dfi_b_address_p1,
  output logic [13:0]          dfi_b_address_p2,
  output logic [13:0]          dfi_b_address_p3,
  output logic [1:0]           dfi_b_cs_p0,
  output logic [1:0]           dfi_b_cs_p1,
  output logic [1:0]           dfi_b_cs_p2,
  output logic [1:0]           dfi_b_cs_p3,
  output logic                 dfi_b_wrdata_en,
  output logic [319:0]         dfi_b_wrdata,
  output logic                 dfi_b_rddata_en,
  input  logic [319:0]         dfi_b_rddata,
  input  logic                 dfi_b_rddata_valid,
  input  logic [4:0]           dfi_b_rddata_rid,
  input  logic                 dfi_b_read_ready,
  input  logic                 dfi_b_write_credit,

  output logic                 dfi_reset_n
);

endmodule
