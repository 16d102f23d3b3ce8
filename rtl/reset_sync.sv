// Reset synchronizer, asserted asynchronously and released on clk

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic released;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign sync_rst_n = scan_mode ? rst_n : released;

endmodule
