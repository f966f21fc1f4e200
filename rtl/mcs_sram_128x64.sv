// Two-clock two-port 128x64 register file.
module mcs_sram_128x64 (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data   // valid the read_clk cycle after read_en, held until the next read
);

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
