// Carrier generator, run on the gated datapath clock. A release loads the amplitude, the
// start phase and the phase advance of one sample pair (twice the frequency word). The
// CORDIC rotates the amplitude by the running phase to give the even sample's phasor, and
// a complex multiply by the step phasor gives the odd one.
module carrier #(
  parameter int CARRIER_STAGES = 13
) (
  input  logic        clk,
  input  logic        rel_valid,
  input  logic [15:0] rel_amplitude,
  input  logic [15:0] rel_phase,
  input  logic [31:0] rel_freq,
  input  logic [15:0] rel_step_i,
  input  logic [15:0] rel_step_q,
  output logic [31:0] c_even,
  output logic [31:0] c_odd
);

  localparam int MULTIPLIER_STAGES = 3;
  localparam int CORDIC_STAGES = CARRIER_STAGES - 1 - MULTIPLIER_STAGES;

  // Phase accumulator
  logic [15:0] amplitude;
  logic [31:0] pair_advance;
  logic [31:0] accumulator;

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      amplitude <= rel_amplitude;
      pair_advance <= rel_freq << 1;
      accumulator <= {rel_phase, 16'd0};
    end else begin
      accumulator <= accumulator + pair_advance;
    end
  end

  // Even phasor
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;

  cordic #(
    .CORDIC_STAGES(CORDIC_STAGES)
  ) u_cordic (
    .clk(clk),
    .amplitude(amplitude),
    .phase(accumulator[31:12]),
    .out_i(even_i),
    .out_q(even_q)
  );

  // Step phasor delay
  // The step register is loaded with the accumulator and then travels beside the CORDIC,
  // so that the last pairs of a pulse cut short by the next release keep their own step.
  logic [31:0] step_pipe [CORDIC_STAGES + 1];

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      step_pipe[0] <= {rel_step_q, rel_step_i};
    end
  end

  for (genvar n = 1; n <= CORDIC_STAGES; n++) begin : gen_step_delay
    always_ff @(posedge clk) begin
      step_pipe[n] <= step_pipe[n - 1];
    end
  end

  // Odd phasor
  logic signed [32:0] odd_i;
  logic signed [32:0] odd_q;

  complex_multiplier #(
    .MULTIPLIER_STAGES(MULTIPLIER_STAGES)
  ) u_step_multiplier (
    .clk(clk),
    .a_i(even_i),
    .a_q(even_q),
    .b_i(step_pipe[CORDIC_STAGES][15:0]),
    .b_q(step_pipe[CORDIC_STAGES][31:16]),
    .p_i(odd_i),
    .p_q(odd_q)
  );

  assign c_odd = {16'(odd_q >>> 15), 16'(odd_i >>> 15)};

  // Even phasor delay
  logic [31:0] even_pipe [MULTIPLIER_STAGES];

  always_ff @(posedge clk) begin
    even_pipe[0] <= {even_q, even_i};
  end

  for (genvar n = 1; n < MULTIPLIER_STAGES; n++) begin : gen_even_delay
    always_ff @(posedge clk) begin
      even_pipe[n] <= even_pipe[n - 1];
    end
  end

  assign c_even = even_pipe[MULTIPLIER_STAGES - 1];

endmodule
