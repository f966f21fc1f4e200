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

  // FUNCTIONAL INPUTS
  // Every functional input takes new random values at each falling edge while the chains shift.
  // In shift every scan flop takes its scan input, so no chain may depend on them, and the shift
  // constraints rely on that for their hold exception.
  logic [2015:0] functional = '0;
  logic host_cmd_valid;
  logic [63:0] host_cmd_data;
  logic host_wdata_valid;
  logic [639:0] host_wdata_data;
  logic host_rdata_ready;
  logic host_cpl_ready;
  logic cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [287:0] ring_eastbound_in;
  logic [287:0] ring_westbound_in;
  logic [319:0] dfi_a_rddata;
  logic dfi_a_rddata_valid;
  logic [4:0] dfi_a_rddata_rid;
  logic dfi_a_read_ready;
  logic dfi_a_write_credit;
  logic [319:0] dfi_b_rddata;
  logic dfi_b_rddata_valid;
  logic [4:0] dfi_b_rddata_rid;
  logic dfi_b_read_ready;
  logic dfi_b_write_credit;
  assign {host_cmd_valid, host_cmd_data, host_wdata_valid, host_wdata_data, host_rdata_ready,
         host_cpl_ready, cfg_req, cfg_write, cfg_addr, cfg_wdata, ring_eastbound_in,
         ring_westbound_in, dfi_a_rddata, dfi_a_rddata_valid, dfi_a_rddata_rid,
         dfi_a_read_ready, dfi_a_write_credit, dfi_b_rddata, dfi_b_rddata_valid,
         dfi_b_rddata_rid, dfi_b_read_ready, dfi_b_write_credit} = functional[1985:0];

  task automatic scramble();
    for (int bit_index = 0; bit_index < $bits(functional); bit_index += 32)
      functional[bit_index +: 32] = $urandom;
  endtask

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
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_data      (host_cmd_data),
    .host_wdata_valid   (host_wdata_valid),
    .host_wdata_data    (host_wdata_data),
    .host_rdata_ready   (host_rdata_ready),
    .host_cpl_ready     (host_cpl_ready),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .ring_eastbound_in  (ring_eastbound_in),
    .ring_westbound_in  (ring_westbound_in),
    .dfi_a_rddata       (dfi_a_rddata),
    .dfi_a_rddata_valid (dfi_a_rddata_valid),
    .dfi_a_rddata_rid   (dfi_a_rddata_rid),
    .dfi_a_read_ready   (dfi_a_read_ready),
    .dfi_a_write_credit (dfi_a_write_credit),
    .dfi_b_rddata       (dfi_b_rddata),
    .dfi_b_rddata_valid (dfi_b_rddata_valid),
    .dfi_b_rddata_rid   (dfi_b_rddata_rid),
    .dfi_b_read_ready   (dfi_b_read_ready),
    .dfi_b_write_credit (dfi_b_write_credit)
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
    scramble();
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
      scramble();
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
