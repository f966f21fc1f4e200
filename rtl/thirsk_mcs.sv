// Channel scheduler and line buffers of one DDR5-6800 channel.
module thirsk_mcs #(
  parameter int QUEUE_ENTRIES = 48
) (
  // CLOCKS AND RESETS
  input  logic          ck_ctl,
  input  logic          ck_mesh,
  input  logic          ck_cfg,
  input  logic          scan_clk,
  input  logic          rst_ctl_n,
  input  logic          rst_mesh_n,
  input  logic          rst_cfg_n,

  // SCAN
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // HOST PORT
  input  logic          host_cmd_valid,
  input  logic [63:0]   host_cmd_data,
  output logic          host_cmd_ready,
  input  logic          host_wdata_valid,
  input  logic [639:0]  host_wdata_data,
  output logic          host_wdata_ready,
  output logic          host_rdata_valid,
  output logic [639:0]  host_rdata_data,
  input  logic          host_rdata_ready,
  output logic          host_cpl_valid,
  output logic [31:0]   host_cpl_data,
  input  logic          host_cpl_ready,

  // REGISTER PORT
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // RING
  input  logic [287:0]  ring_eastbound_in,
  output logic [287:0]  ring_eastbound_out,
  input  logic [287:0]  ring_westbound_in,
  output logic [287:0]  ring_westbound_out,

  // DFI SUBCHANNEL A
  output logic [13:0]   dfi_a_address_p0,
  output logic [13:0]   dfi_a_address_p1,
  output logic [13:0]   dfi_a_address_p2,
  output logic [13:0]   dfi_a_address_p3,
  output logic [1:0]    dfi_a_cs_p0,
  output logic [1:0]    dfi_a_cs_p1,
  output logic [1:0]    dfi_a_cs_p2,
  output logic [1:0]    dfi_a_cs_p3,
  output logic          dfi_a_wrdata_en,
  output logic [319:0]  dfi_a_wrdata,
  output logic          dfi_a_rddata_en,
  input  logic [319:0]  dfi_a_rddata,
  input  logic          dfi_a_rddata_valid,
  input  logic [4:0]    dfi_a_rddata_rid,
  input  logic          dfi_a_read_ready,
  input  logic          dfi_a_write_credit,

  // DFI SUBCHANNEL B
  output logic [13:0]   dfi_b_address_p0,
  output logic [13:0]   dfi_b_address_p1,
  output logic [13:0]   dfi_b_address_p2,
  output logic [13:0]   dfi_b_address_p3,
  output logic [1:0]    dfi_b_cs_p0,
  output logic [1:0]    dfi_b_cs_p1,
  output logic [1:0]    dfi_b_cs_p2,
  output logic [1:0]    dfi_b_cs_p3,
  output logic          dfi_b_wrdata_en,
  output logic [319:0]  dfi_b_wrdata,
  output logic          dfi_b_rddata_en,
  input  logic [319:0]  dfi_b_rddata,
  input  logic          dfi_b_rddata_valid,
  input  logic [4:0]    dfi_b_rddata_rid,
  input  logic          dfi_b_read_ready,
  input  logic          dfi_b_write_credit,

  output logic          dfi_reset_n
);

endmodule
