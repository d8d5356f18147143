// Rotation-mode CORDIC that turns an amplitude and a phase into the carrier phasor.
// The first stage pre-rotates by the quadrant in phase[31:30], so the iterations only have
// to cover a quarter turn. Eight stages follow with two iterations each, and the last one
// shifts the result right by 2 against the CORDIC gain and registers it as 16 bits.
// The phase port starts at bit 12, which is the angle resolution.
module cordic #(
  parameter int CORDIC_STAGES = 9
) (
  input  logic               clk,
  input  logic        [15:0] amplitude,
  input  logic       [31:12] phase,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int DOUBLE_STAGES = CORDIC_STAGES - 1;

  // Angle table in units of 2^-20 turn
  function automatic logic signed [19:0] atan_step(input int iteration);
    case (iteration)
      0: atan_step = 20'sd131072;
      1: atan_step = 20'sd77376;
      2: atan_step = 20'sd40884;
      3: atan_step = 20'sd20753;
      4: atan_step = 20'sd10417;
      5: atan_step = 20'sd5213;
      6: atan_step = 20'sd2607;
      7: atan_step = 20'sd1304;
      8: atan_step = 20'sd652;
      9: atan_step = 20'sd326;
      10: atan_step = 20'sd163;
      11: atan_step = 20'sd81;
      12: atan_step = 20'sd41;
      13: atan_step = 20'sd20;
      14: atan_step = 20'sd10;
      default: atan_step = 20'sd5;
    endcase
  endfunction

  logic signed [18:0] x_pipe [DOUBLE_STAGES];
  logic signed [18:0] y_pipe [DOUBLE_STAGES];
  logic signed [19:0] z_pipe [DOUBLE_STAGES];

  // Quadrant pre-rotation
  logic signed [18:0] amplitude_wide;
  logic signed [18:0] x_start;
  logic signed [18:0] y_start;

  assign amplitude_wide = {3'b000, amplitude};

  always_comb begin
    case (phase[31:30])
      2'd0: begin
        x_start = amplitude_wide;
        y_start = '0;
      end
      2'd1: begin
        x_start = '0;
        y_start = amplitude_wide;
      end
      2'd2: begin
        x_start = -amplitude_wide;
        y_start = '0;
      end
      default: begin
        x_start = '0;
        y_start = -amplitude_wide;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    x_pipe[0] <= x_start;
    y_pipe[0] <= y_start;
    z_pipe[0] <= {2'b00, phase[29:12]};
  end

  // Two iterations per stage
  for (genvar s = 0; s < DOUBLE_STAGES; s++) begin : gen_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic first_negative;
    logic second_negative;
    logic signed [18:0] x_middle;
    logic signed [18:0] y_middle;
    logic signed [18:0] x_next;
    logic signed [18:0] y_next;

    // The second direction is the sign of z after the first iteration, taken as a compare
    assign first_negative = z_pipe[s][19];

    always_comb begin
      if (first_negative) begin
        second_negative = z_pipe[s] < -atan_step(FIRST);
      end else begin
        second_negative = z_pipe[s] < atan_step(FIRST);
      end
    end

    always_comb begin
      if (first_negative) begin
        x_middle = x_pipe[s] + (y_pipe[s] >>> FIRST);
        y_middle = y_pipe[s] - (x_pipe[s] >>> FIRST);
      end else begin
        x_middle = x_pipe[s] - (y_pipe[s] >>> FIRST);
        y_middle = y_pipe[s] + (x_pipe[s] >>> FIRST);
      end
    end

    always_comb begin
      if (second_negative) begin
        x_next = x_middle + (y_middle >>> SECOND);
        y_next = y_middle - (x_middle >>> SECOND);
      end else begin
        x_next = x_middle - (y_middle >>> SECOND);
        y_next = y_middle + (x_middle >>> SECOND);
      end
    end

    if (s < DOUBLE_STAGES - 1) begin : gen_middle
      logic signed [19:0] first_turn;
      logic signed [19:0] second_turn;

      assign first_turn = first_negative ? atan_step(FIRST) : -atan_step(FIRST);
      assign second_turn = second_negative ? atan_step(SECOND) : -atan_step(SECOND);

      always_ff @(posedge clk) begin
        x_pipe[s + 1] <= x_next;
        y_pipe[s + 1] <= y_next;
        z_pipe[s + 1] <= z_pipe[s] + first_turn + second_turn;
      end
    end else begin : gen_last
      // Divide by 4 for the gain, the result always fits 16 bits
      always_ff @(posedge clk) begin
        out_i <= 16'(x_next >>> 2);
        out_q <= 16'(y_next >>> 2);
      end
    end
  end

endmodule
