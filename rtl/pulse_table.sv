// Descriptor memory, two macros read and written as one 128-bit row

module pulse_table (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [6:0]   rd_index,
  output logic [127:0] rd_data,
  input  logic         wr_valid,
  input  logic [6:0]   wr_index,
  input  logic [127:0] wr_data,
  output logic         wr_accept
);

  logic       enable;
  logic [6:0] index;

  // Reads always win
  assign wr_accept = wr_valid && !rd_en;
  assign enable = rd_en || wr_valid;
  assign index = rd_en ? rd_index : wr_index;

  sram_table u_table_lo (
    .clk   (clk),
    .ce    (enable),
    .we    (wr_accept),
    .addr  (index),
    .wdata (wr_data[63:0]),
    .rdata (rd_data[63:0])
  );

  sram_table u_table_hi (
    .clk   (clk),
    .ce    (enable),
    .we    (wr_accept),
    .addr  (index),
    .wdata (wr_data[127:64]),
    .rdata (rd_data[127:64])
  );

endmodule
