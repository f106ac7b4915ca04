// ----------------------------------------------------------------------
// sre_reset_sync.sv    Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module sre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] release_stage;

  // Asserts at once with the pin and releases two edges after it rises
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n_out = release_stage[1];

endmodule
