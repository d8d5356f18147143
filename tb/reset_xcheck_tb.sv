// Four-state reset check of medaka_pgc: no unknown output after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real PCLK_PERIOD = 10.0;
    localparam real PCLK_PHASE = 3.37;
    localparam real RESET_NS = 40.0;
    localparam real SETTLE_NS = 100.0;
    localparam real RUN_NS = 300.0;

    // core_rst asserts at the second or third core_clk edge of reset, and the
    // falling-edge DDR flops take it two edges later through their registered
    // copy, so the DAC pins are judged from the sixth rising edge on.
    localparam int DAC_KNOWN_EDGE = 6;

    localparam logic [15:0] ADDR_STATUS = 16'hC004;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fire_valid = 1'b0;
    logic [6:0]  fire_index = '0;
    logic [31:0] fire_time = '0;
    logic        fire_ready;
    logic        sync_load = 1'b0;
    logic [31:0] sync_time = '0;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [15:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [13:0] dac_i_data;
    logic        dac_i_mark;
    logic        dac_i_clk;
    logic [13:0] dac_q_data;
    logic        dac_q_mark;
    logic        dac_q_clk;

    medaka_pgc dut (.*);

    // Clocks
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // Output groups
    wire [31:0] dac_pins = {dac_q_clk, dac_q_mark, dac_q_data, dac_i_clk, dac_i_mark, dac_i_data};
    wire [34:0] control_pins = {fire_ready, pready, pslverr, prdata};

    bit in_reset = 1'b1;
    bit released = 1'b0;
    int core_edges = 0;
    int dac_unknown = 0;
    int control_unknown = 0;
    int dac_samples = 0;
    int control_samples = 0;
    int dac_high = 0;

    // DAC pins on both core_clk edges, from the first edges of reset on
    always @(core_clk) begin
        if (core_clk) begin
            core_edges++;
        end
        if (core_edges >= DAC_KNOWN_EDGE) begin
            #0.1;
            dac_samples++;
            if ($isunknown(dac_pins)) begin
                dac_unknown++;
                if (dac_unknown <= 5) begin
                    $display("UNKNOWN dac pins %b at %0.1f ns", dac_pins, $realtime);
                end
            end
            if (in_reset && dac_pins !== '0) begin
                dac_high++;
            end
        end
    end

    // Control outputs on the edges of their own clock after release
    task automatic check_control(string clock_name);
        control_samples++;
        if ($isunknown(control_pins)) begin
            control_unknown++;
            if (control_unknown <= 5) begin
                $display("UNKNOWN control pins fire_ready=%b pready=%b pslverr=%b prdata=%h after %s at %0.1f ns",
                         fire_ready, pready, pslverr, prdata, clock_name, $realtime);
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (released) begin
            #0.1;
            check_control("core_clk");
        end
    end

    always @(posedge pclk) begin
        if (released) begin
            #0.5;
            check_control("pclk");
        end
    end

    // One STATUS read, so that prdata and pslverr come from a real transfer
    task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        paddr = address;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        do begin
            @(posedge pclk);
        end while (pready !== 1'b1);
        data = prdata;
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    logic [31:0] status;

    initial begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        in_reset = 1'b0;
        released = 1'b1;
        #(SETTLE_NS);
        apb_read(ADDR_STATUS, status);
        $display("STATUS after reset %h", status);
        #(RUN_NS);

        $display("XCHECK dac_samples %0d dac_unknown %0d dac_high_in_reset %0d", dac_samples, dac_unknown, dac_high);
        $display("XCHECK control_samples %0d control_unknown %0d fire_ready %b", control_samples, control_unknown, fire_ready);
        if (dac_unknown != 0 || control_unknown != 0 || dac_high != 0 || $isunknown(status)) begin
            $error("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
