// Saturation and clear on read of the eleven counters and the ID read, on the RTL or on a netlist
`timescale 1ns/1ps

module saturation_tb;

  localparam real CORE_PERIOD = 0.68966;
  localparam real SCAN_PERIOD = 5.0;
  localparam int RESET_CYCLES = 24;
  localparam int WAIT_CYCLES = 64;
  localparam int CLEAR_POLLS = 100;
  localparam int COUNTERS = 11;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam logic [31:0] START = 32'hFFFF_FFFD;

  localparam logic [15:0] ADDRESS [COUNTERS] = '{16'h0400, 16'h0404, 16'h0408, 16'h0424, 16'h0428,
                                                 16'h042C, 16'h0430, 16'h0434, 16'h0438, 16'h043C,
                                                 16'h0440};
  localparam string NAMES [COUNTERS] = '{"CNT_ACCEPTED", "CNT_FORWARDED", "CNT_DROPPED",
                                         "CNT_REASON[1]", "CNT_REASON[2]", "CNT_REASON[3]",
                                         "CNT_REASON[4]", "CNT_REASON[5]", "CNT_REASON[6]",
                                         "CNT_REASON[7]", "CNT_REASON[8]"};

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        in_ready;
  logic        out_valid;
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
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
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

  // deposits by register name
  // Both forms give deposit_counter(counter, value), deposit_event(take, dropped, reason) with
  // take = 0 for an accepted header, and capture_cycle() for read_pending. A deposit returns in
  // the low phase of core_clk in which it was made.
`ifdef GATE_NETLIST
  `include "saturation_map.svh"
`else
`define SATURATION_DEPOSIT(target, value) begin force target = value; release target; end

  task deposit_counter(input int counter, input logic [31:0] value);
    case (counter)
      0: `SATURATION_DEPOSIT(dut.u_control_regs.count_accepted, value)
      1: `SATURATION_DEPOSIT(dut.u_control_regs.count_forwarded, value)
      2: `SATURATION_DEPOSIT(dut.u_control_regs.count_dropped, value)
      3: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[0], value)
      4: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[1], value)
      5: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[2], value)
      6: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[3], value)
      7: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[4], value)
      8: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[5], value)
      9: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[6], value)
      10: `SATURATION_DEPOSIT(dut.u_control_regs.count_reason[7], value)
      default: ;
    endcase
    #0.001;
  endtask

  task deposit_event(input logic take, input logic dropped, input logic [3:0] reason);
    if (take) begin
      `SATURATION_DEPOSIT(dut.u_control_regs.take_q, 1'b1)
      `SATURATION_DEPOSIT(dut.u_control_regs.dropped_q, dropped)
      `SATURATION_DEPOSIT(dut.u_control_regs.reason_q, waterfall_bsid_pkg::reason_t'(reason))
    end else begin
      `SATURATION_DEPOSIT(dut.u_control_regs.accept_q, 1'b1)
    end
    #0.001;
  endtask

  function automatic logic capture_cycle();
    return dut.u_control_regs.read_pending;
  endfunction

  function automatic logic [31:0] counter_state(int counter);
    case (counter)
      0: return dut.u_control_regs.count_accepted;
      1: return dut.u_control_regs.count_forwarded;
      2: return dut.u_control_regs.count_dropped;
      default: return dut.u_control_regs.count_reason[counter - 3];
    endcase
  endfunction

`undef SATURATION_DEPOSIT
`endif

  // AXI4-Lite reads
  // Drive and sample in the core_clk low phase before an axi_clk rising edge, where no output of
  // either domain moves.
  task axi_step();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  int failures = 0;
  int reads = 0;
  string first_failure = "";
  int wrapped_reads = 0;
  int uncleared_reads = 0;
  int other_failures = 0;

  task fail(input string text, input string kind);
    $display("%t: MISMATCH %s", $realtime, text);
    if (failures == 0)
      first_failure = text;
    failures++;
    case (kind)
      "wrapped": wrapped_reads++;
      "not cleared": uncleared_reads++;
      default: other_failures++;
    endcase
  endtask

  task stop(input string reason);
    $display("SATURATION FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (s_axi_arready !== 1'b1) begin
      axi_step();
      if (++cycles > WAIT_CYCLES)
        stop($sformatf("no arready for the read of 0x%04h", address));
    end
    axi_step();
    s_axi_arvalid = 1'b0;

    cycles = 0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
      if (++cycles > WAIT_CYCLES)
        stop($sformatf("no rvalid for the read of 0x%04h", address));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
  endtask

  // reference counters
  // expected follows the revision 2 rule. plain is a counter that wraps and never clears, and
  // tells a wrap or a missing clear apart from any other wrong value.
  logic [31:0] expected;
  logic [31:0] plain;
  bit          plain_wrapped;

  task deposit(input int counter, input logic [31:0] value);
    logic [31:0] state;

    @(negedge core_clk);
    deposit_counter(counter, value);
    state = counter_state(counter);
    if (state !== value)
      stop($sformatf("%s holds 0x%08h after a deposit of 0x%08h", NAMES[counter], state, value));
    expected = value;
    plain = value;
    plain_wrapped = 1'b0;
  endtask

  task event_flops(input int counter);
    case (counter)
      0: deposit_event(1'b0, 1'b0, 4'd0);
      1: deposit_event(1'b1, 1'b0, 4'd0);
      2: deposit_event(1'b1, 1'b1, 4'd0);
      // reasons alternate between forwarded and dropped descriptors
      default: deposit_event(1'b1, 1'(counter), 4'(counter - 2));
    endcase
  endtask

  task count_model();
    expected = expected != ALL_ONES ? expected + 32'd1 : expected;
    plain = plain + 32'd1;
    if (plain == 32'd0)
      plain_wrapped = 1'b1;
  endtask

  // One event in a cycle outside any read's capture cycle
  task step_event(input int counter);
    @(negedge core_clk);
    if (capture_cycle() !== 1'b0)
      stop("read_pending is not low outside a read");
    event_flops(counter);
    @(negedge core_clk);
    count_model();
  endtask

  task check_read(input int counter, input logic [31:0] value, input logic [1:0] response,
                  input logic [31:0] want, input logic [31:0] unchanged, input bit unchanged_wrapped);
    string text;

    reads++;
    text = $sformatf("%s read %0d: 0x%08h, expected 0x%08h", NAMES[counter], reads, value, want);
    if (response !== 2'b00)
      fail($sformatf("%s, response %b", text, response), "response");
    else if (value !== want && value === unchanged && want == ALL_ONES && unchanged_wrapped)
      fail($sformatf("%s (wrapped)", text), "wrapped");
    else if (value !== want && value === unchanged)
      fail($sformatf("%s (not cleared)", text), "not cleared");
    else if (value !== want)
      fail(text, "other");
    else
      $display("%t: %s", $realtime, text);
  endtask

  // A read with no event in its capture cycle
  task read_counter(input int counter);
    logic [31:0] value;
    logic [1:0]  response;

    axi_read(ADDRESS[counter], value, response);
    check_read(counter, value, response, expected, plain, plain_wrapped);
    expected = 32'd0;
  endtask

  // A read with an event in its capture cycle, placed where read_pending is seen high
  task read_counter_with_event(input int counter);
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] want;
    logic [31:0] unchanged;
    bit          unchanged_wrapped;
    int          cycles;

    want = expected;
    unchanged = plain;
    unchanged_wrapped = plain_wrapped;
    fork
      axi_read(ADDRESS[counter], value, response);
      begin
        cycles = 0;
        do begin
          @(negedge core_clk);
          if (++cycles > 4 * WAIT_CYCLES)
            stop($sformatf("read_pending not seen for the read of %s", NAMES[counter]));
        end while (capture_cycle() !== 1'b1);
        event_flops(counter);
      end
    join
    check_read(counter, value, response, want, unchanged, unchanged_wrapped);
    expected = 32'd1;
    plain = plain + 32'd1;
    plain_wrapped |= plain == 32'd0;
  endtask

  // counter sequence
  task check_counter(input int counter);
    deposit(counter, START);
    step_event(counter);
    read_counter(counter);
    read_counter(counter);

    deposit(counter, START);
    repeat (4) step_event(counter);
    read_counter(counter);

    deposit(counter, START);
    repeat (3) step_event(counter);
    read_counter_with_event(counter);
    step_event(counter);
    read_counter(counter);
    read_counter(counter);
  endtask

  // ID register
  // +id=HEX compares the ID with HEX, and +id_only ends the run after that read.
  task read_id();
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] want;

    axi_read(16'h0000, value, response);
    $display("%t: ID 0x%08h, response %b", $realtime, value, response);
    if (!$value$plusargs("id=%h", want))
      return;
    if (response === 2'b00 && value === want) begin
      $display("ID PASS 0x%08h", value);
    end else begin
      $display("ID FAIL reads 0x%08h%s, expected 0x%08h", value,
               response === 2'b00 ? "" : $sformatf(" with response %b", response), want);
      $error("ID differs from 0x%08h", want);
    end
  endtask

  task check_counters();
    string kinds;

    for (int counter = 0; counter < COUNTERS; counter++)
      check_counter(counter);

    if (failures == 0) begin
      $display("SATURATION PASS %0d counters, %0d reads as expected", COUNTERS, reads);
    end else begin
      kinds = "";
      if (wrapped_reads > 0)
        kinds = $sformatf("%s, %0d wrapped", kinds, wrapped_reads);
      if (uncleared_reads > 0)
        kinds = $sformatf("%s, %0d not cleared", kinds, uncleared_reads);
      if (other_failures > 0)
        kinds = $sformatf("%s, %0d other", kinds, other_failures);
      $display("SATURATION FAIL %0d of %0d reads wrong%s; first %s", failures, reads, kinds,
               first_failure);
      $error("counter reads differ from the rule");
    end
  endtask

  logic [31:0] status;
  logic [1:0]  status_response;
  int          polls;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // post-reset clear
    polls = 0;
    do begin
      repeat (16) @(posedge core_clk);
      axi_read(16'h0004, status, status_response);
      if (++polls > CLEAR_POLLS)
        stop($sformatf("STATUS is 0x%08h after %0d reads", status, polls));
    end while (status_response !== 2'b00 || status[0] !== 1'b0);
    $display("%t: clear ended, STATUS 0x%08h after %0d reads", $realtime, status, polls);

    read_id();
    if (!$test$plusargs("id_only"))
      check_counters();
    $finish;
  end

  initial begin
    #50us;
    stop("time-out at 50 us");
  end

endmodule
