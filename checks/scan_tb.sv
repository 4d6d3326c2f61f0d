// Shift test of the stitched chains on the placed netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 64;
  localparam real HALF_PERIOD = 5.0;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  waterfall_bsid dut (
    .core_clk      (1'b0),
    .axi_clk       (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_header     ('0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_desc      (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          longest;
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          position;
  logic        expected;
  int          total;
  int          flops;
  int          value;

  function automatic logic [30:0] step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    // chain map
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length or polarity for chain %0d", chain);
        $error("chain map incomplete");
        $finish;
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      // Each chain gets its own LFSR stream, so a chain one flop short or long, or one that takes
      // another chain's input, mismatches within a few bits.
      lfsr[chain] = 31'h0123_4567 + 31'(chain) * 31'h0101_0101;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // The clock gates' enable latches open while scan_clk is low, so it starts low.
    #(4 * HALF_PERIOD);

    // shift
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position >= 0 && checked[chain] < CHECKED_BITS) begin
          expected = sent[chain][position] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: edge %0d gave %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
    end

    // results
    total = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d checked %0d mismatches %0d",
               chain, length[chain], invert[chain], checked[chain], mismatches[chain]);
      total += mismatches[chain];
      flops += length[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d bits checked on each", CHAINS, flops, CHECKED_BITS);
    end else begin
      $display("SCAN FAIL %0d mismatches", total);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
