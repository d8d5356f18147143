// Scan shift through the eight chains of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 10.0;
    localparam real DRIVE = 2.0;
    localparam real SAMPLE = 9.0;

    logic        core_clk = 1'b0;
    logic        pclk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        fire_valid = 1'b0;
    logic [6:0]  fire_index = '0;
    logic [31:0] fire_time = '0;
    logic        fire_ready;
    logic        sync_load = 1'b0;
    logic [31:0] sync_time = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [15:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [13:0] dac_i_data;
    logic        dac_i_mark;
    logic        dac_i_clk;
    logic [13:0] dac_q_data;
    logic        dac_q_mark;
    logic        dac_q_clk;

    medaka_pgc dut (.*);

    // Both clocks run at the tester's 100 MHz, in phase.
    always #(PERIOD / 2) begin
        core_clk = ~core_clk;
        pclk = ~pclk;
    end

    int cycles = 2000;

    // Each cycle: new scan inputs shortly after the rising edge, scan
    // outputs read just before the next one.
    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(7));
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(DRIVE);
            scan_in = 8'($urandom);
            #(SAMPLE - DRIVE);
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            @(posedge core_clk);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
