// Feeder buffer bank: one fakeregfile_128x64 holding 54-bit feed words
module eq_feed_ram (
  input  logic                           clk,
  input  logic                           write_enable,
  input  logic [6:0]                     write_address,
  input  logic [eq_pkg::FEED_DATA_W-1:0] write_data,
  input  logic                           read_enable,
  input  logic [6:0]                     read_address,
  output logic [eq_pkg::FEED_DATA_W-1:0] read_data
);

  localparam int SPARE_W = 64 - eq_pkg::FEED_DATA_W;

  logic [63:0] read_word;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({{SPARE_W{1'b0}}, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word)
  );

  assign read_data = read_word[eq_pkg::FEED_DATA_W-1:0];

  // Spare bits are written as zero and never read
  logic unused_spare;
  assign unused_spare = ^read_word[63:eq_pkg::FEED_DATA_W];

endmodule
