// Write buffer: 128 lines written on ck_mesh and read on ck_ctl.
module mcs_write_buffer
  import mcs_pkg::*;
(
  input  logic                 scan_en,

  // WRITE SIDE (CK_MESH)
  input  logic                 write_clk,
  input  logic                 write_en,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [LINE_BITS-1:0] write_data,

  // READ SIDE (CK_CTL)
  input  logic                 read_clk,
  input  logic                 read_clear,        // both halves clear together
  input  logic [7:0]           clear_base,        // retire pointer after the clear, held by ck_mesh
  input  logic                 read_en,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [LINE_BITS-1:0] read_data,         // the cycle after read_en
  input  logic                 free,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic [7:0]           retire_gray        // in-order retire pointer, to ck_mesh
);

  logic [BUFFER_LINES-1:0] done;
  logic [7:0]              retire_pointer;
  logic                    retire;
  logic                    done_clk;

  // MACROS
  // Macro k holds bits 64k+63 to 64k of every line.
  for (genvar k = 0; k < LINE_BITS / 64; k++) begin : g_macro
    mcs_sram_128x64 u_sram (
      .write_clk  (write_clk),
      .write_en   (write_en),
      .write_addr (write_slot),
      .write_data (write_data[64*k +: 64]),
      .read_clk   (read_clk),
      .read_en    (read_en),
      .read_addr  (read_slot),
      .read_data  (read_data[64*k +: 64])
    );
  end

  // DONE MAP AND RETIRE POINTER
  // Slots are freed out of order and retired in order, one per cycle,
  // which keeps up with at most one free per cycle.
  assign retire = done[retire_pointer[SLOT_BITS-1:0]];

  mcs_clock_gate u_done_gate (
    .clk         (read_clk),
    .enable      (read_clear | free | retire),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (read_clear) begin
      done <= '0;
      retire_pointer <= clear_base;
      retire_gray <= clear_base ^ (clear_base >> 1);
    end else begin
      for (int slot = 0; slot < BUFFER_LINES; slot++) begin
        if (free & (free_slot == SLOT_BITS'(slot))) begin
          done[slot] <= 1'b1;
        end else if (retire & (retire_pointer[SLOT_BITS-1:0] == SLOT_BITS'(slot))) begin
          done[slot] <= 1'b0;
        end
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
        retire_gray <= (retire_pointer + 1'b1) ^ ((retire_pointer + 1'b1) >> 1);
      end
    end
  end

endmodule
