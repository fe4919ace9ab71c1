// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module srr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In test mode the tester owns the reset, so the pin drives it directly
  assign rst_n = test_mode ? rst_n_pin : sync_q;

endmodule
