// Envelope times carrier, one complex multiplier for each sample of the pair.
module mixer #(
  parameter int MIXER_STAGES = 3
) (
  input  logic               clk,
  input  logic        [31:0] env_even,
  input  logic        [31:0] env_odd,
  input  logic        [31:0] c_even,
  input  logic        [31:0] c_odd,
  output logic signed [32:0] m_even_i,
  output logic signed [32:0] m_even_q,
  output logic signed [32:0] m_odd_i,
  output logic signed [32:0] m_odd_q
);

  // Even sample
  complex_multiplier #(
    .MULTIPLIER_STAGES(MIXER_STAGES)
  ) u_even_multiplier (
    .clk(clk),
    .a_i(env_even[15:0]),
    .a_q(env_even[31:16]),
    .b_i(c_even[15:0]),
    .b_q(c_even[31:16]),
    .p_i(m_even_i),
    .p_q(m_even_q)
  );

  // Odd sample
  complex_multiplier #(
    .MULTIPLIER_STAGES(MIXER_STAGES)
  ) u_odd_multiplier (
    .clk(clk),
    .a_i(env_odd[15:0]),
    .a_q(env_odd[31:16]),
    .b_i(c_odd[15:0]),
    .b_q(c_odd[31:16]),
    .p_i(m_odd_i),
    .p_q(m_odd_q)
  );

endmodule
