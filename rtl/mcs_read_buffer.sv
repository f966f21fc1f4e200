// Read-return buffer: 128 lines with their completions, written on ck_ctl and read on ck_mesh.
module mcs_read_buffer
  import mcs_pkg::*;
(
  input  logic                 scan_en,

  // WRITE SIDE (CK_CTL)
  input  logic                 write_clk,
  input  logic                 write_clear,       // both halves clear together
  input  logic                 write_en,
  input  logic [LINE_BITS-1:0] write_data,
  input  logic [17:0]          write_cpl,         // op and tag
  input  logic [7:0]           read_gray,         // lines taken, from ck_mesh
  output logic [7:0]           read_count,        // lines taken, synchronized, modulo 256

  // READ SIDE (CK_MESH)
  input  logic                 read_clk,
  input  logic                 read_en,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [LINE_BITS-1:0] read_data,         // the cycle after read_en, held until the next read
  input  logic [SLOT_BITS-1:0] read_tag_slot,
  output logic [17:0]          read_tag,          // op and tag of the line in read_tag_slot
  output logic [7:0]           write_gray_synced
);

  logic [7:0]  write_pointer;
  logic [7:0]  write_gray;
  logic [7:0]  read_gray_synced;
  logic [17:0] tags [BUFFER_LINES];

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // MACROS
  for (genvar k = 0; k < LINE_BITS / 64; k++) begin : g_macro
    mcs_sram_128x64 u_sram (
      .write_clk  (write_clk),
      .write_en   (write_en),
      .write_addr (write_pointer[SLOT_BITS-1:0]),
      .write_data (write_data[64*k +: 64]),
      .read_clk   (read_clk),
      .read_en    (read_en),
      .read_addr  (read_slot),
      .read_data  (read_data[64*k +: 64])
    );
  end

  // TAG FIFO
  // Kept in step with the macros by the same pointers.
  for (genvar slot = 0; slot < BUFFER_LINES; slot++) begin : g_tag
    logic        tag_clk;
    logic [17:0] tag_data;

    mcs_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_en & (write_pointer[SLOT_BITS-1:0] == slot)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_data <= write_cpl;
    end

    assign tags[slot] = tag_data;
  end

  assign read_tag = tags[read_tag_slot];

  // WRITE POINTER
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // POINTER CROSSINGS
  mcs_sync #(.WIDTH(8)) u_write_gray_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  mcs_sync #(.WIDTH(8)) u_read_gray_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign read_count = gray_to_binary(read_gray_synced);

endmodule
