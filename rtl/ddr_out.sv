// Double-data-rate output register of one DAC group: 15 data-like lanes and the forwarded
// clock, each the exclusive OR of a rising flop and a falling flop (Clash.Explicit.DDR,
// ddrOut). Every flop has a complementary twin, and the lane is written over all four so
// that the layout can build it as two NOR2 stages on the flops' QN outputs. The clock lane
// is the same structure with even = 1 and odd = 0, low in reset.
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
  logic [14:0] rise_q_n;
  logic [14:0] hold_q;
  logic [14:0] fall_q;
  logic [14:0] fall_q_n;

  always_ff @(posedge clk) begin
    if (rise_rst) begin
      rise_q   <= '0;
      rise_q_n <= '1;
      hold_q   <= '0;
    end else begin
      rise_q   <= even ^ fall_q;
      rise_q_n <= ~(even ^ fall_q);
      hold_q   <= odd;
    end
  end

  always_ff @(negedge clk) begin
    if (fall_rst) begin
      fall_q   <= '0;
      fall_q_n <= '1;
    end else begin
      fall_q   <= hold_q ^ rise_q;
      fall_q_n <= ~(hold_q ^ rise_q);
    end
  end

  // Lane over the four flops
  // The sign-off timing report of run xor_lanes missed the timed DAC window at SS by 6.5 ps,
  // because with one XOR of the two flops a pin edge could come from either output edge of a
  // flop through either sense of the gate. Over the twins each pin edge has one source edge.
  logic [14:0] lane;
  assign lane = (~rise_q | ~fall_q) & (~rise_q_n | ~fall_q_n);
  assign data = lane[13:0];
  assign mark = lane[14];

  // Forwarded clock
  logic clock_rise_q;
  logic clock_rise_q_n;
  logic clock_fall_q;
  logic clock_fall_q_n;

  always_ff @(posedge clk) begin
    if (rise_rst) begin
      clock_rise_q   <= 1'b0;
      clock_rise_q_n <= 1'b1;
    end else begin
      clock_rise_q   <= !clock_fall_q;
      clock_rise_q_n <= clock_fall_q;
    end
  end

  always_ff @(negedge clk) begin
    if (fall_rst) begin
      clock_fall_q   <= 1'b0;
      clock_fall_q_n <= 1'b1;
    end else begin
      clock_fall_q   <= clock_rise_q;
      clock_fall_q_n <= !clock_rise_q;
    end
  end

  assign fwd_clk = (!clock_rise_q | !clock_fall_q) & (!clock_rise_q_n | !clock_fall_q_n);

  // The lead arithmetic counts the rising launch as one stage
  stage_count : assert property (@(posedge clk) DDR_STAGES == 1);

  // Every twin holds the complement of its flop from its first edge on, so each lane
  // equals rise ^ fall
  twins_rise : assert property (@(posedge clk) 1'b1 |=>
    (rise_q_n === ~rise_q) && (clock_rise_q_n === !clock_rise_q));
  twins_fall : assert property (@(negedge clk) 1'b1 |=>
    (fall_q_n === ~fall_q) && (clock_fall_q_n === !clock_fall_q));

endmodule
