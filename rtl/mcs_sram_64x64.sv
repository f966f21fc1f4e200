// One-clock two-port 64x64 register file.
module mcs_sram_64x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data   // valid the cycle after read_en
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
