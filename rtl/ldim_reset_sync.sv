module ldim_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic stage;
  logic synced;

  // the reset pins must not clear the synchronizer stages while they shift as part of a chain
  assign reset_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // resets are held inactive while the chains shift
  assign rst_out_n = synced | scan_mode;

endmodule
