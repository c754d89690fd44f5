// ----------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, async assert, sync release
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_en,
  output logic rst_n_out
);

  logic rst_meta;
  logic rst_sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_meta <= 1'b0;
      rst_sync <= 1'b0;
    end else begin
      rst_meta <= 1'b1;
      rst_sync <= rst_meta;
    end
  end

  // scan mode hands the reset port straight to the flops
  assign rst_n_out = test_en ? rst_n_in : rst_sync;

endmodule
