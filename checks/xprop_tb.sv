// Control outputs after reset, from an unknown start, with every input idle
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.68966;
  localparam real SCAN_PERIOD = 5.0;
  localparam int RESET_CYCLES = 24;
  // The clear takes 256 cycles after the core leaves reset, and the AXI slave opens two axi_clk
  // edges later, so the window starts well behind both.
  localparam int SETTLE_CYCLES = 400;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic        in_ready;
  logic        out_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [1023:0] out_desc;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  waterfall_bsid dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_header     ('0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_desc      (out_desc),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  logic [10:0] control;
  assign control = {in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                    s_axi_arready, s_axi_rvalid, s_axi_rresp};

  localparam string NAMES [11] = '{"in_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                                   "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
                                   "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]",
                                   "s_axi_rresp[0]"};

  int unknown = 0;
  int samples = 0;
  bit cleared;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // in_ready high shows that the clear has ended
    @(negedge core_clk);
    cleared = in_ready === 1'b1;
    if (!cleared)
      $display("in_ready is %b %0d cycles after reset", in_ready, SETTLE_CYCLES);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      samples++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if ($isunknown(control[10 - bit_index])) begin
          if (unknown < 10)
            $display("%t: %s is %b", $realtime, NAMES[bit_index], control[10 - bit_index]);
          unknown++;
        end
      end
    end

    if (unknown == 0 && cleared) begin
      $display("XPROP PASS 11 control bits known over %0d cycles", samples);
    end else begin
      $display("XPROP FAIL %0d unknown samples over %0d cycles%s", unknown, samples,
               cleared ? "" : ", clear not ended");
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
