// Bench of the gate-level bench's tests. It drives the reset as the project's bench does (the
// reset falls before the first edge, and the same process then waits for its release) and
// requires the valid flag low from the second clock edge on while the reset is held.
`timescale 1ns/1ps
module held_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b1;
  wire out_valid;
  int cycle = 0;
  int errors = 0;
  held dut (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .out_valid(out_valid));
  initial forever #0.5 clk = ~clk;
  initial begin
    #(0.2);
    rst_n = 1'b0;
    @(posedge rst_n);
  end
  always @(posedge clk) begin
    cycle++;
    if (cycle >= 2 && out_valid !== 1'b0) begin
      $display("ERROR cycle %0d: valid while reset is held", cycle);
      errors++;
    end
    if (cycle == 8) begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end
endmodule
