// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  localparam int RESET_CFG_CYCLES = 8;      // reset pins held before the check starts
  localparam int RUN_CTL_CYCLES = 600;      // checked after rst_ctl_n is released
  localparam int READS = 4;
  localparam int WRITES = 2;
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LOAD = 12'h00B;
  localparam logic [31:0] CTRL_START = 32'h3;  // channel enable, DFI reset release

  // CLOCKS
  logic ck_ctl = 0;
  logic ck_mesh = 0;
  logic ck_cfg = 0;
  logic scan_clk = 0;

  always #0.588 ck_ctl = ~ck_ctl;

  initial begin
    #0.237;
    forever #0.4545 ck_mesh = ~ck_mesh;
  end

  initial begin
    #1.31;
    forever #5.0 ck_cfg = ~ck_cfg;
  end

  // PORTS
  logic          rst_ctl_n = 0;
  logic          rst_mesh_n = 0;
  logic          rst_cfg_n = 0;
  logic          scan_mode = 0;
  logic          scan_en = 0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;
  logic          host_cmd_valid = 0;
  logic [63:0]   host_cmd_data = '0;
  logic          host_cmd_ready;
  logic          host_wdata_valid = 0;
  logic [639:0]  host_wdata_data = '0;
  logic          host_wdata_ready;
  logic          host_rdata_valid;
  logic [639:0]  host_rdata_data;
  logic          host_rdata_ready = 0;
  logic          host_cpl_valid;
  logic [31:0]   host_cpl_data;
  logic          host_cpl_ready = 0;
  logic          cfg_req = 0;
  logic          cfg_write = 0;
  logic [11:0]   cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [287:0]  ring_eastbound_in = '0;
  logic [287:0]  ring_eastbound_out;
  logic [287:0]  ring_westbound_in = '0;
  logic [287:0]  ring_westbound_out;
  logic [13:0]   address [2][4];
  logic [1:0]    cs [2][4];
  logic [1:0]    wrdata_en;
  logic [1:0]    rddata_en;
  logic [319:0]  wrdata [2];
  logic [1:0]    rddata_valid = '0;
  logic [319:0]  rddata [2];
  logic          dfi_reset_n;

  assign rddata[0] = {10{32'h0123_4567}};
  assign rddata[1] = {10{32'h89ab_cdef}};

  thirsk_mcs dut (
    .ck_ctl             (ck_ctl),
    .ck_mesh            (ck_mesh),
    .ck_cfg             (ck_cfg),
    .scan_clk           (scan_clk),
    .rst_ctl_n          (rst_ctl_n),
    .rst_mesh_n         (rst_mesh_n),
    .rst_cfg_n          (rst_cfg_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_data      (host_cmd_data),
    .host_cmd_ready     (host_cmd_ready),
    .host_wdata_valid   (host_wdata_valid),
    .host_wdata_data    (host_wdata_data),
    .host_wdata_ready   (host_wdata_ready),
    .host_rdata_valid   (host_rdata_valid),
    .host_rdata_data    (host_rdata_data),
    .host_rdata_ready   (host_rdata_ready),
    .host_cpl_valid     (host_cpl_valid),
    .host_cpl_data      (host_cpl_data),
    .host_cpl_ready     (host_cpl_ready),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .ring_eastbound_in  (ring_eastbound_in),
    .ring_eastbound_out (ring_eastbound_out),
    .ring_westbound_in  (ring_westbound_in),
    .ring_westbound_out (ring_westbound_out),
    .dfi_a_address_p0   (address[0][0]),
    .dfi_a_address_p1   (address[0][1]),
    .dfi_a_address_p2   (address[0][2]),
    .dfi_a_address_p3   (address[0][3]),
    .dfi_a_cs_p0        (cs[0][0]),
    .dfi_a_cs_p1        (cs[0][1]),
    .dfi_a_cs_p2        (cs[0][2]),
    .dfi_a_cs_p3        (cs[0][3]),
    .dfi_a_wrdata_en    (wrdata_en[0]),
    .dfi_a_wrdata       (wrdata[0]),
    .dfi_a_rddata_en    (rddata_en[0]),
    .dfi_a_rddata       (rddata[0]),
    .dfi_a_rddata_valid (rddata_valid[0]),
    .dfi_a_rddata_rid   (5'd0),
    .dfi_a_read_ready   (1'b0),
    .dfi_a_write_credit (1'b0),
    .dfi_b_address_p0   (address[1][0]),
    .dfi_b_address_p1   (address[1][1]),
    .dfi_b_address_p2   (address[1][2]),
    .dfi_b_address_p3   (address[1][3]),
    .dfi_b_cs_p0        (cs[1][0]),
    .dfi_b_cs_p1        (cs[1][1]),
    .dfi_b_cs_p2        (cs[1][2]),
    .dfi_b_cs_p3        (cs[1][3]),
    .dfi_b_wrdata_en    (wrdata_en[1]),
    .dfi_b_wrdata       (wrdata[1]),
    .dfi_b_rddata_en    (rddata_en[1]),
    .dfi_b_rddata       (rddata[1]),
    .dfi_b_rddata_valid (rddata_valid[1]),
    .dfi_b_rddata_rid   (5'd0),
    .dfi_b_read_ready   (1'b0),
    .dfi_b_write_credit (1'b0),
    .dfi_reset_n        (dfi_reset_n)
  );

  // PHY READ LOOPBACK
  // Read data returns three cycles after rddata_en, as from a PHY with a fixed delay.
  logic [1:0] rddata_en_delayed [3];

  always @(posedge ck_ctl) begin
    rddata_en_delayed[0] <= rddata_en;
    rddata_en_delayed[1] <= rddata_en_delayed[0];
    rddata_en_delayed[2] <= rddata_en_delayed[1];
    rddata_valid <= rst_ctl_n ? rddata_en_delayed[2] : 2'b00;
  end

  // CONTROL OUTPUTS
  bit      checking = 0;
  int      failures = 0;
  int      unknown_samples = 0;
  int      bad_bits = 0;
  int      ctl_cycle = 0;
  int      mesh_cycle = 0;
  int      cfg_cycle = 0;
  int      release_cycle = 0;
  realtime first_seen [string];

  task automatic check(input string name, input logic [31:0] value, input int width, input string clock,
                       input int cycle);
    string bit_name;
    for (int index = 0; index < width; index++) begin
      bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, index);
      if ($isunknown(value[index])) begin
        unknown_samples++;
        if (!first_seen.exists(bit_name)) begin
          first_seen[bit_name] = $realtime;
          bad_bits++;
          $display("FAIL %s is %b at %s cycle %0d (%0.3f ns)", bit_name, value[index], clock, cycle, $realtime);
        end
      end
    end
  endtask

  // Outputs come from registers, so each group is sampled at the falling edge of its own clock.
  always @(negedge ck_ctl) begin
    if (checking) begin
      ctl_cycle++;
      for (int sub = 0; sub < 2; sub++) begin
        for (int phase = 0; phase < 4; phase++) begin
          check($sformatf("dfi_%s_cs_p%0d", sub ? "b" : "a", phase), 32'(cs[sub][phase]), 2, "ck_ctl", ctl_cycle);
        end
        check($sformatf("dfi_%s_wrdata_en", sub ? "b" : "a"), 32'(wrdata_en[sub]), 1, "ck_ctl", ctl_cycle);
        check($sformatf("dfi_%s_rddata_en", sub ? "b" : "a"), 32'(rddata_en[sub]), 1, "ck_ctl", ctl_cycle);
      end
      check("dfi_reset_n", 32'(dfi_reset_n), 1, "ck_ctl", ctl_cycle);
    end
  end

  always @(negedge ck_mesh) begin
    if (checking) begin
      mesh_cycle++;
      check("host_cmd_ready", 32'(host_cmd_ready), 1, "ck_mesh", mesh_cycle);
      check("host_wdata_ready", 32'(host_wdata_ready), 1, "ck_mesh", mesh_cycle);
      check("host_rdata_valid", 32'(host_rdata_valid), 1, "ck_mesh", mesh_cycle);
      check("host_cpl_valid", 32'(host_cpl_valid), 1, "ck_mesh", mesh_cycle);
    end
  end

  always @(negedge ck_cfg) begin
    if (checking) begin
      cfg_cycle++;
      check("cfg_ack", 32'(cfg_ack), 1, "ck_cfg", cfg_cycle);
    end
  end

  // REGISTER PORT
  task automatic write_register(input logic [11:0] register, input logic [31:0] data);
    int waited = 0;
    @(negedge ck_cfg);
    cfg_req = 1;
    cfg_write = 1;
    cfg_addr = register;
    cfg_wdata = data;
    do begin
      @(posedge ck_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    @(negedge ck_cfg);
    cfg_req = 0;
    do begin
      @(posedge ck_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
    if (waited >= 400) begin
      $display("FAIL no acknowledge for the write of %h to register %h", data, register);
      failures++;
    end
  endtask

  // HOST PORT
  // Two writes and two reads of the same lines in bank 0 of A, and two reads in bank 1 of B.
  function automatic logic [63:0] command(input logic [1:0] op, input int sub, input int bank,
                                          input int column, input logic [15:0] tag);
    logic [63:0] word = '0;
    word[1:0] = op;
    word[14:8] = 7'(column);
    word[16:15] = 2'(bank);
    word[20] = 1'(sub);
    word[37:21] = 17'h00155;
    word[63:48] = tag;
    return word;
  endfunction

  logic [63:0] commands [READS + WRITES];
  int          accepted = 0;
  int          lines_sent = 0;
  int          completions = 0;
  int          lines_returned = 0;

  initial begin
    commands[0] = command(2'd1, 0, 0, 3, 16'h0010);
    commands[1] = command(2'd1, 0, 0, 4, 16'h0011);
    commands[2] = command(2'd0, 0, 0, 3, 16'h0012);
    commands[3] = command(2'd0, 0, 0, 4, 16'h0013);
    commands[4] = command(2'd0, 1, 1, 9, 16'h0014);
    commands[5] = command(2'd0, 1, 1, 10, 16'h0015);
  end

  always @(posedge ck_mesh) begin
    if (host_cmd_valid && host_cmd_ready === 1'b1) accepted++;
    if (host_wdata_valid && host_wdata_ready === 1'b1) lines_sent++;
    if (host_cpl_valid === 1'b1 && host_cpl_data[19:18] === 2'd0) completions++;
    if (host_rdata_valid === 1'b1) lines_returned++;
  end

  bit traffic = 0;

  always @(negedge ck_mesh) begin
    host_cmd_valid <= traffic && accepted < READS + WRITES;
    host_cmd_data <= accepted < READS + WRITES ? commands[accepted] : '0;
    host_wdata_valid <= traffic && lines_sent < WRITES;
    host_wdata_data <= {20{32'(lines_sent + 32'h5a00)}};
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge ck_cfg);
    checking = 1;
    @(negedge ck_cfg);
    rst_cfg_n = 1;
    @(negedge ck_mesh);
    rst_mesh_n = 1;
    @(negedge ck_ctl);
    rst_ctl_n = 1;
    release_cycle = ctl_cycle;

    write_register(REG_LOAD, 32'h1);
    write_register(REG_CTRL, CTRL_START);

    // The host holds both ready inputs low until now, so a valid register must keep its own value.
    @(negedge ck_mesh);
    host_rdata_ready = 1;
    host_cpl_ready = 1;
    traffic = 1;

    while (ctl_cycle < release_cycle + RUN_CTL_CYCLES) @(posedge ck_ctl);
    checking = 0;

    $display("FOURSTATE %0d ck_ctl, %0d ck_mesh and %0d ck_cfg cycles checked, rst_ctl_n released at ck_ctl cycle %0d",
             ctl_cycle, mesh_cycle, cfg_cycle, release_cycle);
    $display("FOURSTATE %0d of %0d commands accepted, %0d completions, %0d read lines returned", accepted,
             READS + WRITES, completions, lines_returned);
    if (completions != READS + WRITES) begin
      $display("FAIL only %0d of %0d completions before the end of the run", completions, READS + WRITES);
      failures++;
    end
    if (failures == 0 && unknown_samples == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d control bits unknown in %0d samples, %0d other failures", bad_bits,
               unknown_samples, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
