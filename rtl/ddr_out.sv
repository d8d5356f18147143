// Double-data-rate output register of one DAC group: 15 data-like lanes and the forwarded
// clock. Each lane is the XOR of a rising flop and a falling flop, so only one XOR input
// changes at each edge (Clash.Explicit.DDR, ddrOut). The rising flop takes even ^ fall and a
// hold flop takes the odd half of the same pair, which the falling flop then XORs with rise.
// The clock lane is the same cell with even = 1 and odd = 0, low in reset.
module ddr_out #(
  parameter int DDR_STAGES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [14:0] even,
  input  logic [14:0] odd,
  output logic [13:0] data,
  output logic        mark,
  output logic        fwd_clk
);

  // Local reset copies
  // The falling flops take their reset one rising edge after the rising flops, so the
  // forwarded clock finishes its last period whole when reset asserts.
  logic rise_rst;
  logic fall_rst;

  always_ff @(posedge clk) begin
    rise_rst <= rst;
    fall_rst <= rise_rst;
  end

  // Lanes
  logic [14:0] rise_q;
  logic [14:0] hold_q;
  logic [14:0] fall_q;

  always_ff @(posedge clk) begin
    if (rise_rst) begin
      rise_q <= '0;
      hold_q <= '0;
    end else begin
      rise_q <= even ^ fall_q;
      hold_q <= odd;
    end
  end

  always_ff @(negedge clk) begin
    if (fall_rst) begin
      fall_q <= '0;
    end else begin
      fall_q <= hold_q ^ rise_q;
    end
  end

  assign data = rise_q[13:0] ^ fall_q[13:0];
  assign mark = rise_q[14] ^ fall_q[14];

  // Forwarded clock
  logic clock_rise_q;
  logic clock_fall_q;

  always_ff @(posedge clk) begin
    if (rise_rst) begin
      clock_rise_q <= 1'b0;
    end else begin
      clock_rise_q <= !clock_fall_q;
    end
  end

  always_ff @(negedge clk) begin
    if (fall_rst) begin
      clock_fall_q <= 1'b0;
    end else begin
      clock_fall_q <= clock_rise_q;
    end
  end

  assign fwd_clk = clock_rise_q ^ clock_fall_q;

  // The lead arithmetic counts the rising launch as one stage
  stage_count : assert property (@(posedge clk) DDR_STAGES == 1);

endmodule
