// Scan shift of every chain of the netlist, against the chain table derived from it.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 32;

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  int longest = 0;
  int walk;              // cycles of the walking one, then as many of its complement

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    bits;
    int    inverting;
    int    entries = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, bits, inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || bits <= 0) $fatal(1, "FAIL bad entry for chain %0d in %s", chain, path);
      length[chain] = bits;
      parity[chain] = inverting[0];
      if (bits > longest) longest = bits;
      entries++;
    end
    $fclose(file);
    if (entries != CHAINS) $fatal(1, "FAIL %0d of %0d chains in %s", entries, CHAINS, path);
    walk = longest + 32;
  endtask

  // PATTERN
  // Chain i sees a one every 32 cycles, at the cycles equal to i modulo 32, and then the
  // complement. A length off by a multiple of 32 still fails at the change to the complement.
  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    logic [CHAINS-1:0] word = '0;
    if (cycle < 2 * walk) word[cycle % CHAINS] = 1'b1;
    if (cycle >= walk && cycle < 2 * walk) word = ~word;
    return word;
  endfunction

  // DESIGN
  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  thirsk_mcs dut (
    .ck_ctl             (1'b0),
    .ck_mesh            (1'b0),
    .ck_cfg             (1'b0),
    .scan_clk           (scan_clk),
    .rst_ctl_n          (1'b1),
    .rst_mesh_n         (1'b1),
    .rst_cfg_n          (1'b1),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .host_cmd_valid     (1'b0),
    .host_cmd_data      (64'h0),
    .host_wdata_valid   (1'b0),
    .host_wdata_data    (640'h0),
    .host_rdata_ready   (1'b0),
    .host_cpl_ready     (1'b0),
    .cfg_req            (1'b0),
    .cfg_write          (1'b0),
    .cfg_addr           (12'h0),
    .cfg_wdata          (32'h0),
    .ring_eastbound_in  (288'h0),
    .ring_westbound_in  (288'h0),
    .dfi_a_rddata       (320'h0),
    .dfi_a_rddata_valid (1'b0),
    .dfi_a_rddata_rid   (5'h0),
    .dfi_a_read_ready   (1'b0),
    .dfi_a_write_credit (1'b0),
    .dfi_b_rddata       (320'h0),
    .dfi_b_rddata_valid (1'b0),
    .dfi_b_rddata_rid   (5'h0),
    .dfi_b_read_ready   (1'b0),
    .dfi_b_write_credit (1'b0)
  );

  // SHIFT AND COMPARE
  // scan_out is read at each falling edge before the next bit is driven, so after k rising
  // edges a chain of length L shows the bit driven at cycle k - L, inverted if its parity is odd.
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic expected_bit [CHAINS];
  logic actual_bit [CHAINS];

  initial begin
    int   failed;
    int   cycles;
    int   source;
    logic expected;
    logic [CHAINS-1:0] word;
    read_table();
    failed = 0;
    cycles = 2 * walk + longest;
    for (int chain = 0; chain < CHAINS; chain++) first_wrong[chain] = -1;
    scan_in = pattern(0);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = edge_count - length[chain];
        if (source >= 0 && source < 2 * walk) begin
          word = pattern(source);
          expected = word[chain] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_count;
              expected_bit[chain] = expected;
              actual_bit[chain] = scan_out[chain];
            end
          end
        end
      end
      scan_in = pattern(edge_count);
    end

    $display("SHIFT %0d cycles, %0d pattern bits per chain, longest chain %0d", cycles, 2 * walk, longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == 2 * walk) begin
        $display("CHAIN %02d %0d bits PASS", chain, checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %02d: %0d of %0d bits wrong, first at shift %0d (expected %b, got %b)", chain,
                 wrong[chain], checked[chain], first_wrong[chain], expected_bit[chain], actual_bit[chain]);
      end
    end
    if (failed != 0) $fatal(1, "FAIL %0d chains", failed);
    $finish;
  end

endmodule
