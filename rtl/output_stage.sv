// Gate path and output register in front of the DDR cells, on the free-running clock.
// A gate release loads the pulse length and flags, and the gate stays active while the
// remaining count is not zero. Mixer sums are rounded half up to 14 bits with saturation,
// and a lane or marker carries a value only while the gate is active and its flag is set.
// The output registers reset to zero, so they mask the unreset datapath from the DAC lanes.
module output_stage #(
  parameter int OUTPUT_STAGES = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               rel_valid,
  input  logic        [11:0] rel_length,
  input  logic         [3:0] rel_flags,
  input  logic signed [32:0] m_even_i,
  input  logic signed [32:0] m_even_q,
  input  logic signed [32:0] m_odd_i,
  input  logic signed [32:0] m_odd_q,
  output logic        [13:0] i_even,
  output logic        [13:0] i_odd,
  output logic        [13:0] q_even,
  output logic        [13:0] q_odd,
  output logic               mark_i,
  output logic               mark_q,
  output logic               gate_active
);

  // Round half up and saturate to 14 bits
  function automatic logic [13:0] round_saturate(input logic signed [32:0] sum);
    logic signed [33:0] biased;
    logic signed [16:0] rounded;
    biased = 34'(sum) + 34'sd65536;
    rounded = 17'(biased >>> 17);
    if (rounded > 17'sd8191) begin
      round_saturate = 14'h1fff;
    end else if (rounded < -17'sd8192) begin
      round_saturate = 14'h2000;
    end else begin
      round_saturate = rounded[13:0];
    end
  endfunction

  // Gate state
  logic [11:0] remaining;
  logic [3:0] flags;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      remaining <= '0;
    end else if (rel_valid) begin
      remaining <= rel_length;
    end else if (gate_active) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else if (rel_valid) begin
      flags <= rel_flags;
    end
  end

  assign gate_active = remaining != '0;

  // Lane enables, flags are {mark_q, mark_i, enable_q, enable_i}
  logic lane_i;
  logic lane_q;

  assign lane_i = gate_active && flags[0];
  assign lane_q = gate_active && flags[1];

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      i_even <= '0;
      i_odd <= '0;
      q_even <= '0;
      q_odd <= '0;
      mark_i <= 1'b0;
      mark_q <= 1'b0;
    end else begin
      i_even <= lane_i ? round_saturate(m_even_i) : '0;
      i_odd <= lane_i ? round_saturate(m_odd_i) : '0;
      q_even <= lane_q ? round_saturate(m_even_q) : '0;
      q_odd <= lane_q ? round_saturate(m_odd_q) : '0;
      mark_i <= gate_active && flags[2];
      mark_q <= gate_active && flags[3];
    end
  end

  // Gate and output line up on this latency
  stage_count : assert property (@(posedge clk) OUTPUT_STAGES == 1);

endmodule
