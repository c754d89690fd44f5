// ----------------------------------------------------------------
// video_skid.sv    Two-entry skid buffer, registered ready
// ----------------------------------------------------------------

module video_skid #(
  parameter int WIDTH       = 32,
  parameter bit READY_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold_next,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_load,
  output logic [WIDTH-1:0] out_next
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_open;
  logic             skid_valid_next;

  // transfer terms
  assign in_take         = in_valid & in_ready;
  assign out_open        = ~out_valid | out_ready;
  assign out_load        = out_open & (skid_valid | in_take);
  assign out_next        = skid_valid ? skid_data : in_data;
  assign skid_valid_next = ~out_open & (skid_valid | in_take);

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= READY_RESET;
    end else begin
      if (out_open) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & ~hold_next;
    end
  end

  // Both data registers load on register state only, never on in_valid,
  // so the input port reaches nothing but the data multiplexer.
  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= out_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
