// Pulse stretcher whose phase register has no reset, so its valid is unknown after reset
module pulse (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid
);

  logic phase;
  logic held;

  always_ff @(posedge clk) begin
    phase <= !phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= in_valid;
    end
  end

  assign out_valid = held & phase;

endmodule
