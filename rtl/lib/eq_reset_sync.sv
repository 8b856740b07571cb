// Reset synchronizer, asynchronous assertion and synchronous release
module eq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_n     <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      stage_n     <= 1'b1;
      reset_out_n <= stage_n;
    end
  end

endmodule
