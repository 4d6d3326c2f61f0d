// Bad case for check-xprop, a synchronizer whose output never asserts, so no register is reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  assign rst_n_sync = 1'b1;

endmodule
