// Asynchronous FIFO with flop storage and Gray-coded pointers.
module mcs_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 3
) (
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 write_clk,
  input  logic                 write_clear,       // held together with read_clear by the reset sequence
  input  logic                 write_en,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic [ADDR_BITS:0]   write_read_count,  // entries taken by the read side, synchronized

  // READ SIDE
  input  logic                 read_clk,
  input  logic                 read_clear,
  input  logic                 read_en,
  output logic                 read_valid,
  output logic [WIDTH-1:0]     read_data
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] write_pointer_synced;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_pointer_synced;
  logic [WIDTH-1:0]   storage [DEPTH];
  logic               write_accept;
  logic               read_accept;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // WRITE POINTER
  assign write_accept = write_en & ~write_full;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  mcs_sync #(.WIDTH(ADDR_BITS + 1)) u_read_gray_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign read_pointer_synced = gray_to_binary(read_gray_synced);
  assign write_read_count = read_pointer_synced;
  assign write_full = (write_pointer[ADDR_BITS] != read_pointer_synced[ADDR_BITS])
                    & (write_pointer[ADDR_BITS-1:0] == read_pointer_synced[ADDR_BITS-1:0]);

  // STORAGE
  // One clock gate per entry, so the entry flops need no load mux.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    mcs_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept & (write_pointer[ADDR_BITS-1:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // READ POINTER
  mcs_sync #(.WIDTH(ADDR_BITS + 1)) u_write_gray_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign write_pointer_synced = gray_to_binary(write_gray_synced);
  assign read_valid = (read_pointer != write_pointer_synced);
  assign read_data = storage[read_pointer[ADDR_BITS-1:0]];
  assign read_accept = read_en & read_valid;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

endmodule
