// Complex multiplier p = a * b with exact products, in three register stages.
// Each of the four real products is split into two 16x8 partial products by cutting the
// b operand into its signed high byte and unsigned low byte. The second stage adds the
// partial products into exact 32-bit products and the third forms the complex sums.
module complex_multiplier #(
  parameter int MULTIPLIER_STAGES = 3
) (
  input  logic               clk,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] p_i,
  output logic signed [32:0] p_q
);

  // Product operands: ii, qq, iq, qi
  logic signed [15:0] left_operand [4];
  logic signed [15:0] right_operand [4];

  assign left_operand[0] = a_i;
  assign right_operand[0] = b_i;
  assign left_operand[1] = a_q;
  assign right_operand[1] = b_q;
  assign left_operand[2] = a_i;
  assign right_operand[2] = b_q;
  assign left_operand[3] = a_q;
  assign right_operand[3] = b_i;

  logic signed [31:0] product [4];

  for (genvar n = 0; n < 4; n++) begin : gen_product
    logic signed [7:0] right_high;
    logic signed [8:0] right_low;
    logic signed [23:0] high_partial;
    logic signed [23:0] low_partial;
    logic signed [31:0] high_shifted;
    logic signed [31:0] low_extended;

    assign right_high = right_operand[n][15:8];
    assign right_low = {1'b0, right_operand[n][7:0]};

    // Partial products
    always_ff @(posedge clk) begin
      high_partial <= left_operand[n] * right_high;
      low_partial <= left_operand[n] * right_low;
    end

    // Exact product
    assign high_shifted = {high_partial, 8'd0};
    assign low_extended = 32'(low_partial);

    always_ff @(posedge clk) begin
      product[n] <= high_shifted + low_extended;
    end
  end

  // Complex sums
  logic signed [32:0] product_ii;
  logic signed [32:0] product_qq;
  logic signed [32:0] product_iq;
  logic signed [32:0] product_qi;

  assign product_ii = 33'(product[0]);
  assign product_qq = 33'(product[1]);
  assign product_iq = 33'(product[2]);
  assign product_qi = 33'(product[3]);

  always_ff @(posedge clk) begin
    p_i <= product_ii - product_qq;
    p_q <= product_iq + product_qi;
  end

  // Callers align their data to this latency
  stage_count : assert property (@(posedge clk) MULTIPLIER_STAGES == 3);

endmodule
