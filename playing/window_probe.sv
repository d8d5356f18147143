`timescale 1ns/1ps

// Pin times of the workload's pulse train, around the unchanged testbench
module window_probe;

  medaka_pgc_tb bench ();

  bit fired = 1'b0;
  logic marking = 1'b0;

  // First fire taken
  always @(posedge bench.core_clk) begin
    if (!fired && bench.fire_valid === 1'b1 && bench.fire_ready === 1'b1) begin
      fired = 1'b1;
      $display("WINDOW fire %0.3f", $realtime);
    end
  end

  // Marker falls at the pins
  always @(bench.dac_i_mark or bench.dac_q_mark) begin
    if (bench.dac_i_mark === 1'b1 || bench.dac_q_mark === 1'b1) begin
      marking = 1'b1;
    end else if (marking && bench.dac_i_mark === 1'b0 && bench.dac_q_mark === 1'b0) begin
      marking = 1'b0;
      $display("WINDOW marker_fall %0.3f", $realtime);
    end
  end

endmodule
