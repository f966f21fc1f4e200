// Host sink of read lines and completions on ck_mesh.
`timescale 1ns/1ps
module mcs_host_sink (
  input  logic  ck_mesh,
  input  logic  rst_mesh_n,
  input  logic  host_rdata_valid,
  output logic  host_rdata_ready,
  input  logic  host_cpl_valid,
  output logic  host_cpl_ready
);

  // KNOBS
  int  drop_percent;     // chance that a ready falls for one cycle
  bit  hold_completions; // keep host_cpl_ready low
  bit  hold_lines;       // keep host_rdata_ready low
  int  drops;

  logic rdata_dropped;
  logic cpl_dropped;

  initial begin
    drop_percent = 0;
    hold_completions = 0;
    hold_lines = 0;
    drops = 0;
    rdata_dropped = 0;
    cpl_dropped = 0;
    host_rdata_ready = 0;
    host_cpl_ready = 0;
  end

  // A ready never falls for two cycles in a row, so each drop is a single cycle.
  always @(negedge ck_mesh) begin
    logic rdata_next;
    logic cpl_next;
    rdata_next = 1;
    cpl_next = 1;
    if (!rdata_dropped && $urandom_range(99) < drop_percent) rdata_next = 0;
    if (!cpl_dropped && $urandom_range(99) < drop_percent) cpl_next = 0;
    if (!rdata_next || !cpl_next) drops++;
    rdata_dropped = !rdata_next;
    cpl_dropped = !cpl_next;
    if (hold_lines) rdata_next = 0;
    if (hold_completions) cpl_next = 0;
    if (!rst_mesh_n) begin
      rdata_next = 0;
      cpl_next = 0;
    end
    host_rdata_ready <= rdata_next;
    host_cpl_ready <= cpl_next;
  end

endmodule
