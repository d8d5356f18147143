// Testbench top that sets the design's queue depth from the simulator's command line

module depth_top #(
  parameter int QUEUE_DEPTH = 16
);

  medaka_pgc_tb bench ();

  defparam bench.dut.QUEUE_DEPTH = QUEUE_DEPTH;

endmodule
