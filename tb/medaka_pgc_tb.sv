// Self-checking top-level testbench of medaka_pgc, one run per +test=NAME
`timescale 1ns/1ps

module medaka_pgc_tb;

    // register map
    localparam logic [15:0] ADDR_ID = 16'hC000;
    localparam logic [15:0] ADDR_STATUS = 16'hC004;
    localparam logic [15:0] ADDR_CONFIG = 16'hC008;
    localparam logic [15:0] ADDR_TABLE = 16'h8000;
    localparam logic [31:0] ID_VALUE = 32'h4D50_4743;

    // status bits
    localparam int WRITE_IDLE = 0;
    localparam int LATE = 1;
    localparam int SYNC_JUMP = 2;
    localparam int SYNC_SAME = 3;
    localparam int LOST = 4;
    localparam int ERROR = 5;
    localparam int CORE_RESET = 6;
    localparam logic [31:0] STICKY_BITS = 32'h0000_003E;

    localparam int MIN_LEAD = 23;
    localparam real RESET_NS = 40.0;

    // pclk is asynchronous: its edges never meet a core_clk edge at the default period
    localparam real PCLK_PERIOD = 10.0;
    localparam real PCLK_PHASE = 3.37;
    localparam real APB_DRIVE = 2.0;
    localparam real APB_SAMPLE = 1.0;

    localparam int PIN_DEPTH = 1 << 16;
    localparam int SETUP_DEPTH = 1 << 14;
    localparam int TIMED_DEPTH = 1 << 13;
    localparam int EXPECT_DEPTH = 1 << 16;
    localparam int REQUEST_DEPTH = 1 << 12;

    // ports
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

    // run state
    string test_name = "workload";
    real period_ns = 1.0;
    bit clocks_ready = 1'b0;
    bit core_clk_hold = 1'b0;
    real watchdog_ns = 400_000.0;
    int errors = 0;
    bit verbose = 1'b0;
    bit keep_going = 1'b0;
    int queue_depth = 0;
    logic [31:0] config_value = '0;
    int lead_env = 0;
    int lead_carrier = 0;
    int lead_gate = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
        if (!keep_going) $error("%s", message);
    endtask

    // clocks
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        verbose = $test$plusargs("verbose");
        keep_going = $test$plusargs("keep_going");
        clocks_ready = 1'b1;
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
            while (core_clk_hold) #(period_ns / 2.0);
        end
    end

    initial begin
        #(PCLK_PHASE);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    initial begin
        wait (clocks_ready);
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) fail($sformatf("watchdog: run %s still busy", test_name));
        end
    end

    // Pin monitor. pins[] holds one word of the expect format per rising edge.
    logic [63:0] pins [PIN_DEPTH];
    int cycle = 0;
    bit monitor_on = 1'b0;
    bit in_core_reset = 1'b0;
    bit fwd_running = 1'b0;
    bit fwd_hold = 1'b0;
    realtime fwd_i_last = 0.0;
    realtime fwd_q_last = 0.0;

    function automatic int slot(input int clock_edge);
        return clock_edge & (PIN_DEPTH - 1);
    endfunction

    function automatic bit lanes_unknown();
        return $isunknown({dac_i_data, dac_i_mark, dac_i_clk, dac_q_data, dac_q_mark, dac_q_clk});
    endfunction

    initial begin
        logic [63:0] word;
        wait (clocks_ready);
        forever begin
            @(posedge core_clk);
            cycle++;
            #(0.2 * period_ns);
            word = '0;
            word[13:0] = dac_i_data;
            word[41:28] = dac_q_data;
            word[56] = dac_i_mark;
            word[57] = dac_q_mark;
            pins[slot(cycle)] = word;
            if (monitor_on) begin
                if (lanes_unknown()) fail($sformatf("unknown value on a DAC pin after edge %0d", cycle));
                if (dac_i_clk !== dac_q_clk) fail($sformatf("forwarded clocks differ after edge %0d", cycle));
                if (in_core_reset) begin
                    if (word != 0 || dac_i_clk || dac_q_clk)
                        fail($sformatf("DAC pins not quiet in core reset after edge %0d", cycle));
                    if (fire_ready !== 1'b0) fail($sformatf("fire_ready high in core reset after edge %0d", cycle));
                end else if (fwd_hold) begin
                    fwd_running = 1'b0;
                end else if (fwd_running) begin
                    if (dac_i_clk !== 1'b1) fail($sformatf("forwarded clock low after rising edge %0d", cycle));
                end else if (dac_i_clk === 1'b1) begin
                    fwd_running = 1'b1;
                end
            end
        end
    end

    initial begin
        int index;
        wait (clocks_ready);
        forever begin
            @(negedge core_clk);
            #(0.2 * period_ns);
            index = slot(cycle);
            pins[index][27:14] = dac_i_data;
            pins[index][55:42] = dac_q_data;
            if (monitor_on) begin
                if (lanes_unknown()) fail($sformatf("unknown value on a DAC pin after edge %0d", cycle));
                if ({dac_q_mark, dac_i_mark} != pins[index][57:56])
                    fail($sformatf("marker changed within the pair of edge %0d", cycle));
                if (in_core_reset && (dac_i_data != 0 || dac_q_data != 0 || dac_i_mark || dac_q_mark || dac_i_clk))
                    fail($sformatf("DAC pins not quiet in core reset after falling edge %0d", cycle));
                if (fwd_running && !fwd_hold && dac_i_clk !== 1'b0)
                    fail($sformatf("forwarded clock high after falling edge %0d", cycle));
            end
        end
    end

    // forwarded clock phases
    always @(dac_i_clk) begin
        if (monitor_on && $realtime - fwd_i_last < 0.47 * period_ns)
            fail($sformatf("dac_i_clk phase of %0.3f ns", $realtime - fwd_i_last));
        fwd_i_last = $realtime;
    end

    always @(dac_q_clk) begin
        if (monitor_on && $realtime - fwd_q_last < 0.47 * period_ns)
            fail($sformatf("dac_q_clk phase of %0.3f ns", $realtime - fwd_q_last));
        fwd_q_last = $realtime;
    end

    // core stimulus

    // Inputs change 0.35 of a period after a rising edge, for the edge after.
    task automatic core_step();
        @(posedge core_clk);
        #(0.35 * period_ns);
    endtask

    task automatic core_steps(input int count);
        repeat (count) core_step();
    endtask

    task automatic wait_edge(input int clock_edge);
        while (cycle < clock_edge) core_step();
    endtask

    // Load the counter: count(edge + k) = value + k. Returns the sampling edge.
    task automatic sync_to(input logic [31:0] value, output int clock_edge);
        sync_load = 1'b1;
        sync_time = value;
        core_step();
        sync_load = 1'b0;
        clock_edge = cycle;
    endtask

    // Hold fire_valid until accepted; returns the accepting edge.
    task automatic fire_hold(input int index, input logic [31:0] start, input int limit, output int clock_edge);
        int waited;
        fire_valid = 1'b1;
        fire_index = 7'(index);
        fire_time = start;
        waited = 0;
        clock_edge = -1;
        while (clock_edge < 0) begin
            if (fire_ready === 1'b1) begin
                core_step();
                clock_edge = cycle;
            end else begin
                waited++;
                if (waited > limit) begin
                    fire_valid = 1'b0;
                    fail($sformatf("fire of descriptor %0d not accepted in %0d cycles", index, limit));
                    return;
                end
                core_step();
            end
        end
        fire_valid = 1'b0;
    endtask

    // APB master, serving posted requests in order
    int apb_queue [$];
    int apb_posted = 0;
    bit request_write [REQUEST_DEPTH];
    logic [15:0] request_addr [REQUEST_DEPTH];
    logic [31:0] request_data [REQUEST_DEPTH];
    realtime request_not_before [REQUEST_DEPTH];
    bit request_check [REQUEST_DEPTH];
    bit request_okay [REQUEST_DEPTH];
    logic [31:0] request_mask [REQUEST_DEPTH];
    logic [31:0] request_value [REQUEST_DEPTH];
    int request_edge [REQUEST_DEPTH];
    bit result_done [REQUEST_DEPTH];
    bit result_started [REQUEST_DEPTH];
    bit result_ready [REQUEST_DEPTH];
    bit result_error [REQUEST_DEPTH];
    logic [31:0] result_data [REQUEST_DEPTH];
    int result_waits [REQUEST_DEPTH];
    realtime result_start [REQUEST_DEPTH];
    realtime result_end [REQUEST_DEPTH];
    event apb_done_event;
    event apb_ready_event;
    realtime blackout_from = -1.0;
    realtime blackout_to = -1.0;

    function automatic int apb_post(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                    input realtime not_before = 0.0);
        int request;
        request = apb_posted % REQUEST_DEPTH;
        apb_posted++;
        request_write[request] = write;
        request_addr[request] = addr;
        request_data[request] = data;
        request_not_before[request] = not_before;
        request_check[request] = 1'b0;
        request_okay[request] = 1'b0;
        result_done[request] = 1'b0;
        result_started[request] = 1'b0;
        result_ready[request] = 1'b0;
        apb_queue.push_back(request);
        return request;
    endfunction

    task automatic apb_wait(input int request);
        while (!result_done[request]) @(apb_done_event);
    endtask

    // Every read, in every run: reserved bits, constants, and prdata of refused reads
    task automatic check_read(input int request);
        logic [15:0] addr;
        logic [31:0] data;
        addr = request_addr[request];
        data = result_data[request];
        case (addr)
            ADDR_STATUS: begin
                if (data[31:7] != 0) fail($sformatf("STATUS reads %h, bits 31:7 set", data));
            end
            ADDR_ID: begin
                if (data != ID_VALUE && data != 0) fail($sformatf("ID reads %h", data));
                if (!result_error[request] && data != ID_VALUE) fail($sformatf("ID reads %h with OKAY", data));
            end
            ADDR_CONFIG: begin
                if (data & 32'hE0E0_E0E0) fail($sformatf("CONFIG reserved bits set: %h", data));
                if (config_value != 0 && data != 0 && data != config_value)
                    fail($sformatf("CONFIG reads %h, at power-on %h", data, config_value));
            end
            default: begin
                if (!result_error[request]) fail($sformatf("read of %h completed OKAY", addr));
                if (data != 0) fail($sformatf("refused read of %h returned %h", addr, data));
            end
        endcase
    endtask

    task automatic apb_transfer(input int request);
        int waits;
        result_start[request] = $realtime - APB_DRIVE;
        result_started[request] = 1'b1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request_write[request];
        paddr = request_addr[request];
        pwdata = request_write[request] ? request_data[request] : $urandom();
        @(posedge pclk);
        #(APB_DRIVE);
        penable = 1'b1;
        waits = 0;
        forever begin
            #(APB_SAMPLE);
            if ($isunknown(pready)) fail("pready unknown in an access phase");
            if (pready === 1'b1) break;
            waits++;
            if (waits > 400) begin
                fail($sformatf("APB transfer to %h hung", request_addr[request]));
                break;
            end
            @(posedge pclk);
            #(APB_DRIVE);
        end
        result_data[request] = prdata;
        result_error[request] = pslverr;
        result_waits[request] = waits;
        result_ready[request] = 1'b1;
        ->apb_ready_event;
        @(posedge pclk);
        result_end[request] = $realtime;
        #(APB_DRIVE);
        penable = 1'b0;
        result_done[request] = 1'b1;
        ->apb_done_event;
        if (!request_write[request]) check_read(request);
        if (request_okay[request] && result_error[request])
            fail($sformatf("write of %h to %h completed with PSLVERR", request_data[request], request_addr[request]));
        if (request_check[request]) begin
            if (result_error[request])
                fail($sformatf("STATUS read of edge %0d completed with PSLVERR", request_edge[request]));
            else if ((result_data[request] & request_mask[request]) != request_value[request])
                fail($sformatf("STATUS at edge %0d is %h, expected %h under mask %h", request_edge[request],
                               result_data[request], request_value[request], request_mask[request]));
        end
    endtask

    function automatic bit apb_may_start(input realtime edge_time);
        if (apb_queue.size() == 0) return 1'b0;
        if (edge_time < request_not_before[apb_queue[0]]) return 1'b0;
        if (edge_time >= blackout_from && edge_time < blackout_to) return 1'b0;
        return 1'b1;
    endfunction

    initial begin
        wait (clocks_ready);
        forever begin
            @(posedge pclk);
            #(APB_DRIVE);
            while (apb_may_start($realtime - APB_DRIVE)) apb_transfer(apb_queue.pop_front());
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
        end
    end

    task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
        int request;
        request = apb_post(1'b1, addr, data);
        apb_wait(request);
        error = result_error[request];
    endtask

    task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
        int request;
        request = apb_post(1'b0, addr, '0);
        apb_wait(request);
        data = result_data[request];
        error = result_error[request];
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        bit error;
        apb_write(addr, data, error);
        if (error) fail($sformatf("write of %h to %h completed with PSLVERR", data, addr));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        bit error;
        int request;
        request = apb_post(1'b0, addr, '0);
        apb_wait(request);
        data = result_data[request];
        if (result_error[request]) fail($sformatf("read of %h completed with PSLVERR", addr));
        if (result_waits[request] != 0) fail($sformatf("read of %h took %0d wait states", addr, result_waits[request]));
    endtask

    task automatic read_status(output logic [31:0] status);
        read_ok(ADDR_STATUS, status);
    endtask

    // Poll STATUS until the write path is idle.
    task automatic wait_idle();
        logic [31:0] status;
        bit error;
        for (int poll = 0; poll < 400; poll++) begin
            apb_read(ADDR_STATUS, status, error);
            if (!error && status[WRITE_IDLE]) return;
        end
        fail("write path never became idle");
    endtask

    // Poll STATUS until transfers complete OKAY and the core side is out of reset.
    task automatic wait_apb_usable();
        logic [31:0] status;
        bit error;
        for (int poll = 0; poll < 100; poll++) begin
            apb_read(ADDR_STATUS, status, error);
            if (!error && !status[CORE_RESET]) return;
        end
        fail("APB never left reset");
    endtask

    task automatic clear_status();
        write_ok(ADDR_STATUS, STICKY_BITS);
        wait_idle();
    endtask

    // resets
    function automatic realtime pclk_edge_after(input realtime moment, input int count);
        realtime clock_edge;
        clock_edge = PCLK_PHASE + PCLK_PERIOD * $floor((moment - PCLK_PHASE) / PCLK_PERIOD);
        while (clock_edge <= moment) clock_edge += PCLK_PERIOD;
        return clock_edge + PCLK_PERIOD * (count - 1);
    endfunction

    // Assert the chosen reset pins now, for exactly the minimum length.
    task automatic reset_pulse(input bit core, input bit apb, output realtime asserted, output realtime released);
        asserted = $realtime;
        if (core) begin
            core_rst_n = 1'b0;
            fwd_hold = 1'b1;
            fork
                begin
                    #(6.0 * period_ns);
                    in_core_reset = 1'b1;
                end
            join_none
        end
        if (apb) presetn = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        released = $realtime;
        if (core) begin
            fork
                begin
                    #(2.0 * period_ns);
                    in_core_reset = 1'b0;
                    fwd_hold = 1'b0;
                end
            join_none
        end
    endtask

    task automatic power_on();
        logic [31:0] value;
        realtime asserted;
        realtime released;
        core_rst_n = 1'b0;
        presetn = 1'b0;
        #(100.13);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        wait_apb_usable();
        monitor_on = 1'b1;
        read_ok(ADDR_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
        read_ok(ADDR_CONFIG, value);
        config_value = value;
        queue_depth = int'(value[4:0]);
        lead_env = int'(value[12:8]);
        lead_carrier = int'(value[20:16]);
        lead_gate = int'(value[28:24]);
        $display("CONFIG %h: QUEUE_DEPTH %0d, LEAD_ENV %0d, LEAD_CARRIER %0d, LEAD_GATE %0d",
                 value, queue_depth, lead_env, lead_carrier, lead_gate);
        read_status(value);
        if (value != 32'h0000_0001) fail($sformatf("STATUS after reset reads %h", value));
    endtask

    // model cases
    logic [47:0] setup_mem [SETUP_DEPTH];
    logic [127:0] timed_mem [TIMED_DEPTH];
    logic [63:0] expect_mem [EXPECT_DEPTH];
    string case_name;
    int setup_count;
    int timed_count;
    int case_end;
    int case_base;
    int case_requests [$];

    task automatic read_hex(input string path, input int kind);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        $fclose(handle);
        case (kind)
            0: $readmemh(path, setup_mem);
            1: $readmemh(path, timed_mem);
            default: $readmemh(path, expect_mem);
        endcase
    endtask

    task automatic load_case(input string name);
        string stem;
        case_name = name;
        stem = {"tests/cases/", name};
        for (int i = 0; i < SETUP_DEPTH; i++) setup_mem[i] = '1;
        for (int i = 0; i < TIMED_DEPTH; i++) timed_mem[i] = '1;
        for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '1;
        read_hex({stem, "_setup.hex"}, 0);
        read_hex({stem, "_timed.hex"}, 1);
        read_hex({stem, "_expect.hex"}, 2);

        setup_count = -1;
        for (int i = 0; i < SETUP_DEPTH; i++) begin
            if (setup_mem[i] == 48'hFFFF_FFFF_FFFF) begin
                setup_count = i;
                break;
            end
        end
        if (setup_count < 0) fail($sformatf("case %s: setup has no end entry", name));

        case_end = -1;
        timed_count = 0;
        for (int i = 0; i < TIMED_DEPTH; i++) begin
            if (timed_mem[i][95:64] > 4) begin
                fail($sformatf("case %s: timed entry %0d has op %0d", name, i, timed_mem[i][95:64]));
                break;
            end
            if (i > 0 && timed_mem[i][127:96] < timed_mem[i - 1][127:96])
                fail($sformatf("case %s: timed entry %0d out of order", name, i));
            if (timed_mem[i][95:64] == 0) begin
                case_end = int'(timed_mem[i][127:96]);
                timed_count = i;
                break;
            end
        end
        if (timed_mem[0][127:64] != {32'd0, 32'd2}) fail($sformatf("case %s: timed part does not open with a sync at 0", name));
        if (case_end <= 0 || case_end >= EXPECT_DEPTH || case_end >= PIN_DEPTH)
            fail($sformatf("case %s: bad end %0d", name, case_end));
        for (int k = 0; k < case_end; k++) begin
            if (expect_mem[k][63:58] != 0) begin
                fail($sformatf("case %s: expect file ends at %0d, before the end %0d", name, k, case_end));
                break;
            end
        end
        $display("case %s: %0d setup writes, %0d timed entries, %0d edges", name, setup_count, timed_count, case_end);
    endtask

    task automatic apply_setup();
        int request;
        for (int i = 0; i < setup_count; i++) begin
            request = apb_post(1'b1, setup_mem[i][47:32], setup_mem[i][31:0]);
            request_okay[request] = 1'b1;
            if (i % 512 == 511) apb_wait(request);
        end
        if (setup_count > 0) apb_wait(request);
        wait_idle();
    endtask

    // Play the timed part; edge 0 is the first rising edge after the call.
    task automatic play_timed();
        int pointer;
        int request;
        logic [31:0] k;
        logic [31:0] op;
        logic [31:0] a;
        logic [31:0] b;
        int pending_write [$];
        int pending_status [$];

        case_requests.delete();
        core_step();
        case_base = cycle + 1;
        pointer = 0;
        for (int clock_edge = 0; clock_edge < case_end; clock_edge++) begin
            fire_valid = 1'b0;
            sync_load = 1'b0;
            pending_write.delete();
            pending_status.delete();
            while (pointer < timed_count && int'(timed_mem[pointer][127:96]) == clock_edge) begin
                {k, op, a, b} = timed_mem[pointer];
                case (op)
                    1: begin
                        if (fire_valid) fail($sformatf("case %s: two fires at edge %0d", case_name, clock_edge));
                        fire_valid = 1'b1;
                        fire_index = a[6:0];
                        fire_time = b;
                        if (fire_ready !== 1'b1)
                            fail($sformatf("case %s: fire_ready low at edge %0d", case_name, clock_edge));
                    end
                    2: begin
                        sync_load = 1'b1;
                        sync_time = a;
                    end
                    3: pending_write.push_back(pointer);
                    4: pending_status.push_back(pointer);
                    default: ;
                endcase
                pointer++;
            end
            @(posedge core_clk);
            foreach (pending_write[i]) begin
                {k, op, a, b} = timed_mem[pending_write[i]];
                request = apb_post(1'b1, a[15:0], b, $realtime);
                request_okay[request] = 1'b1;
                case_requests.push_back(request);
            end
            foreach (pending_status[i]) begin
                {k, op, a, b} = timed_mem[pending_status[i]];
                request = apb_post(1'b0, ADDR_STATUS, '0, $realtime);
                request_check[request] = 1'b1;
                request_mask[request] = a;
                request_value[request] = b;
                request_edge[request] = clock_edge;
                case_requests.push_back(request);
            end
            #(0.35 * period_ns);
        end
        fire_valid = 1'b0;
        sync_load = 1'b0;
        #(0.5 * period_ns);
        foreach (case_requests[i]) apb_wait(case_requests[i]);
    endtask

    function automatic string pin_text(input logic [63:0] word);
        return $sformatf("I %0d/%0d Q %0d/%0d marks %b", $signed(word[13:0]), $signed(word[27:14]),
                         $signed(word[41:28]), $signed(word[55:42]), word[57:56]);
    endfunction

    task automatic compare_case();
        int mismatches;
        logic [63:0] seen;
        mismatches = 0;
        for (int k = 0; k < case_end; k++) begin
            seen = pins[slot(case_base + k)];
            if (seen[57:0] != expect_mem[k][57:0]) begin
                mismatches++;
                if (mismatches <= 10)
                    $display("case %s edge %0d: expected %s, seen %s", case_name, k, pin_text(expect_mem[k]), pin_text(seen));
            end
        end
        if (mismatches != 0) fail($sformatf("case %s: %0d of %0d edges differ from the model", case_name, mismatches, case_end));
        else $display("case %s: %0d edges match the model", case_name, case_end);
    endtask

    task automatic play_case(input string name);
        load_case(name);
        apply_setup();
        clear_status();
        play_timed();
        compare_case();
    endtask

    // Scoring of posted writes at the pins. We take the descriptor and the first
    // four envelope words of the after_reset case's first pulse, whose pin values
    // the model has computed. A copy of that descriptor plays the words after they
    // were zeroed and rewritten, and each sample must show zero or its case value.
    logic [63:0] env_image [4096];
    logic [127:0] table_image [128];
    bit table_used [128];
    logic [127:0] score_descriptor;
    int score_words;
    int score_word0;
    logic [63:0] score_pins [4];
    int index_score;
    int index_long;
    int index_short;
    int index_pair;
    localparam int LONG_LENGTH = 150;
    localparam int SHORT_LENGTH = 8;

    function automatic logic [31:0] marker_word3(input int length);
        return (32'd3 << 26) | (32'(length) << 12);
    endfunction

    task automatic build_images();
        logic [31:0] held_even;
        logic [31:0] held_table [3];
        logic [15:0] addr;
        logic [31:0] data;
        int sample;
        int word;
        held_even = '0;
        held_table = '{default: '0};
        for (int i = 0; i < 128; i++) table_used[i] = 1'b0;
        for (int i = 0; i < setup_count; i++) begin
            {addr, data} = setup_mem[i];
            if (addr < 16'h8000) begin
                sample = int'(addr[14:2]);
                if (sample % 2 == 0) held_even = data;
                else env_image[sample / 2] = {data, held_even};
            end else if (addr < 16'h8800) begin
                word = int'(addr[3:2]);
                if (word < 3) held_table[word] = data;
                else begin
                    table_image[addr[10:4]] = {data, held_table[2], held_table[1], held_table[0]};
                    table_used[addr[10:4]] = 1'b1;
                end
            end
        end
    endtask

    // Derive the scoring descriptor from the loaded after_reset case.
    task automatic prepare_scoring();
        int first;
        int spare [$];
        logic [31:0] sync_value;
        logic [31:0] now;
        logic [31:0] start;
        logic [31:0] fire_edge;
        int length;
        int pair0;

        build_images();
        first = -1;
        for (int i = 0; i < timed_count; i++) begin
            if (timed_mem[i][95:64] == 1) begin
                first = i;
                break;
            end
            if (i > 0 && timed_mem[i][95:64] == 2) break;
        end
        if (first < 0) begin
            fail("after_reset case has no fire after its first sync");
            return;
        end
        sync_value = timed_mem[0][63:32];
        fire_edge = timed_mem[first][127:96];
        now = sync_value + fire_edge;
        start = timed_mem[first][31:0];
        if ($signed(start - now) < MIN_LEAD) start = now + MIN_LEAD;
        pair0 = int'(start - sync_value);
        score_descriptor = table_image[timed_mem[first][38:32]];
        length = int'(score_descriptor[119:108]);
        score_words = length < 4 ? length : 4;
        score_word0 = int'(score_descriptor[107:96]);
        score_descriptor[119:108] = 12'(score_words);
        for (int i = 0; i < timed_count; i++) begin
            if (timed_mem[i][95:64] == 2 && i > 0 && int'(timed_mem[i][127:96]) < pair0 + score_words)
                fail("after_reset case syncs again before its first pulse has played");
        end
        if (score_words == 0 || pair0 + score_words > case_end) fail("after_reset case has no usable first pulse");
        for (int p = 0; p < score_words; p++) score_pins[p] = expect_mem[pair0 + p];

        for (int i = 127; i >= 0; i--) if (!table_used[i]) spare.push_back(i);
        if (spare.size() < 4) begin
            fail("after_reset case leaves no spare descriptors");
            return;
        end
        index_score = spare[0];
        index_long = spare[1];
        index_short = spare[2];
        index_pair = spare[3];
        $display("scoring: descriptor %0d (copy of %0d), words %0d..%0d, pins from edge %0d",
                 index_score, timed_mem[first][38:32], score_word0, score_word0 + score_words - 1, pair0);
    endtask

    task automatic write_descriptor(input int index, input logic [127:0] bits);
        for (int word = 0; word < 4; word++)
            write_ok(ADDR_TABLE + 16'(16 * index + 4 * word), bits[32 * word +: 32]);
    endtask

    task automatic write_own_descriptors();
        write_descriptor(index_score, score_descriptor);
        write_descriptor(index_long, {marker_word3(LONG_LENGTH), 96'd0});
        write_descriptor(index_short, {marker_word3(SHORT_LENGTH), 96'd0});
        write_descriptor(index_pair, {marker_word3(2), 96'd0});
        wait_idle();
    endtask

    function automatic logic [15:0] sample_addr(input int word, input bit odd);
        return 16'((((score_word0 + word) % 4096) * 2 + int'(odd)) * 4);
    endfunction

    function automatic logic [31:0] good_sample(input int word, input bit odd);
        logic [63:0] value;
        value = env_image[(score_word0 + word) % 4096];
        return odd ? value[63:32] : value[31:0];
    endfunction

    task automatic write_score_words(input bit good);
        for (int w = 0; w < score_words; w++) begin
            write_ok(sample_addr(w, 1'b0), good ? good_sample(w, 1'b0) : '0);
            write_ok(sample_addr(w, 1'b1), good ? good_sample(w, 1'b1) : '0);
        end
        wait_idle();
    endtask

    // Rules for one sample of the scoring pulse
    localparam int MUST_ZERO = 0;
    localparam int ZERO_OR_GOOD = 1;
    localparam int MUST_GOOD = 2;

    function automatic bit sample_fits(input logic [27:0] seen, input logic [27:0] good, input int rule);
        case (rule)
            MUST_ZERO: return seen == 0;
            MUST_GOOD: return seen == good;
            default: return seen == 0 || seen == good;
        endcase
    endfunction

    // Play the scoring descriptor and check each sample against its rule.
    task automatic score_play(input int even_rule [4], input int odd_rule [4], input string label, output int good_count);
        int sync_edge;
        int accepted;
        int first;
        logic [63:0] seen;
        logic [63:0] good;
        logic [27:0] seen_even;
        logic [27:0] seen_odd;
        logic [27:0] good_even;
        logic [27:0] good_odd;

        good_count = 0;
        sync_to(32'd0, sync_edge);
        core_steps(3);
        fire_hold(index_score, 32'd60, 20, accepted);
        first = sync_edge + 60;
        wait_edge(first + score_words + 4);
        for (int clock_edge = first - 3; clock_edge < first + score_words + 3; clock_edge++) begin
            seen = pins[slot(clock_edge)];
            if (clock_edge < first || clock_edge >= first + score_words) begin
                if (seen != 0) fail($sformatf("%s: pins not quiet around the scoring pulse at %0d: %s", label, clock_edge - first, pin_text(seen)));
                continue;
            end
            good = score_pins[clock_edge - first];
            seen_even = {seen[41:28], seen[13:0]};
            seen_odd = {seen[55:42], seen[27:14]};
            good_even = {good[41:28], good[13:0]};
            good_odd = {good[55:42], good[27:14]};
            good_count += int'(seen_even == good_even) + int'(seen_odd == good_odd);
            if (seen[57:56] != good[57:56]) fail($sformatf("%s: scoring pulse markers at pair %0d", label, clock_edge - first));
            if (!sample_fits(seen_even, good_even, even_rule[clock_edge - first]) || !sample_fits(seen_odd, good_odd, odd_rule[clock_edge - first]))
                fail($sformatf("%s: word %0d shows %s, its value is %s, rules even %0d odd %0d (0 zero, 1 either, 2 value)",
                               label, clock_edge - first, pin_text(seen), pin_text(good), even_rule[clock_edge - first], odd_rule[clock_edge - first]));
        end
    endtask

    task automatic score_all_good(input string label);
        int rule [4] = '{default: MUST_GOOD};
        int good_count;
        score_play(rule, rule, label, good_count);
    endtask

    // Check the markers of a marker-only pulse (lanes stay 0) over a window of edges.
    task automatic check_markers(input int from, input int to, input int on_from, input int on_to, input string label);
        logic [63:0] seen;
        bit on;
        for (int clock_edge = from; clock_edge < to; clock_edge++) begin
            seen = pins[slot(clock_edge)];
            on = clock_edge >= on_from && clock_edge < on_to;
            if (seen[55:0] != 0 || seen[57:56] != (on ? 2'b11 : 2'b00))
                fail($sformatf("%s: edge %0d shows %s, markers expected %0d", label, clock_edge - on_from, pin_text(seen), on));
        end
    endtask

    // Reset event. The reset lands at a fixed offset after the completion edge of
    // one write in a stream that rewrites the zeroed scoring words.
    int events_lost = 0;
    int events_words_lost = 0;
    int events_run = 0;

    task automatic reset_event(input bit core, input bit apb, input real offset, input int reference,
                               input bit long_pulse, input string label);
        int stream [8];
        int count;
        int after;
        int sync_edge;
        int long_start;
        int fire_edge;
        int reset_edge;
        realtime asserted;
        realtime released;
        realtime certain_error_from;
        realtime certain_error_to;
        realtime certain_okay_from;
        logic [31:0] status;
        int even_rule [4];
        int odd_rule [4];
        bit maybe_lost;
        int good_count;
        bit even_ok;
        bit odd_ok;
        bit even_after;
        bit odd_after;
        bit in_flight;

        events_run++;
        write_score_words(1'b0);
        clear_status();
        count = 2 * score_words;

        long_start = -1;
        if (long_pulse) begin
            sync_to(32'd0, sync_edge);
            fire_hold(index_long, 32'd40, 20, fire_edge);
            long_start = sync_edge + 40;
        end

        // The access for the first pclk cycle after the reset goes ahead of the rest of the stream.
        for (int i = 0; i < count; i++) stream[i] = apb_post(1'b1, sample_addr(i / 2, i % 2 == 1), good_sample(i / 2, i % 2 == 1));
        while (!result_ready[stream[reference]]) @(apb_ready_event);
        @(posedge pclk);
        #(offset);
        reset_edge = cycle;
        blackout_from = $realtime + RESET_NS - 25.0;
        blackout_to = $realtime + RESET_NS;
        after = apb_post(1'b0, ADDR_STATUS, '0, blackout_to);
        void'(apb_queue.pop_back());
        apb_queue.push_front(after);
        in_flight = 1'b0;
        for (int i = 0; i < count; i++) begin
            if (result_started[stream[i]] && (!result_done[stream[i]] || result_end[stream[i]] > $realtime - PCLK_PERIOD))
                in_flight = 1'b1;
        end
        reset_pulse(core, apb, asserted, released);
        certain_error_from = pclk_edge_after(asserted, 2);
        certain_error_to = pclk_edge_after(released, 3);
        certain_okay_from = pclk_edge_after(released, 5);

        // fire from the first core cycle after the reset
        if (core) begin
            if (fire_ready !== 1'b0) fail($sformatf("%s: fire_ready high as the core reset ends", label));
            fire_hold(index_short, 32'hFFFF_F000, 40, fire_edge);
        end

        for (int i = 0; i < count; i++) apb_wait(stream[i]);
        apb_wait(after);
        blackout_from = -1.0;
        blackout_to = -1.0;
        if (!result_error[after]) fail($sformatf("%s: access in the first pclk cycle after the reset completed OKAY", label));
        if (apb && result_data[after] != 0) fail($sformatf("%s: read in APB reset returned %h", label, result_data[after]));
        wait_apb_usable();
        wait_idle();
        read_status(status);
        if (status[CORE_RESET]) fail($sformatf("%s: STATUS.core_reset still set", label));
        if (core && !status[LATE]) fail($sformatf("%s: late fire after the reset left STATUS.late clear", label));
        if (status[ERROR] != (core && !apb)) fail($sformatf("%s: STATUS.error reads %0d", label, status[ERROR]));
        if (apb && status[LOST]) fail($sformatf("%s: STATUS.lost set through an APB reset", label));
        if (core && !apb && in_flight && !status[LOST])
            fail($sformatf("%s: core reset during a posted write left STATUS.lost clear", label));

        // marker pulses
        if (core) begin
            wait_edge(fire_edge + 23 + SHORT_LENGTH + 6);
            check_markers(fire_edge + 23 - 5, fire_edge + 23 + SHORT_LENGTH + 5, fire_edge + 23,
                          fire_edge + 23 + SHORT_LENGTH, {label, ": fire after reset"});
            if (long_pulse) check_markers(reset_edge + 7, fire_edge + 18, 0, 0, {label, ": long pulse after reset"});
        end else if (long_pulse) begin
            wait_edge(long_start + LONG_LENGTH + 4);
            check_markers(long_start - 3, long_start + LONG_LENGTH + 3, long_start, long_start + LONG_LENGTH,
                          {label, ": pulse through the APB reset"});
        end

        // responses around the reset
        for (int i = 0; i < count; i++) begin
            if (result_start[stream[i]] >= certain_error_from && result_start[stream[i]] <= certain_error_to && !result_error[stream[i]])
                fail($sformatf("%s: write %0d started in reset completed OKAY", label, i));
            if (result_start[stream[i]] >= certain_okay_from && result_error[stream[i]])
                fail($sformatf("%s: write %0d after the reset completed with PSLVERR", label, i));
        end

        // Every OKAY write is visible, unless it was posted before the reset and a loss was possible:
        // a core reset must then have set STATUS.lost, and an APB reset clears that bit itself.
        maybe_lost = apb || status[LOST];
        for (int w = 0; w < score_words; w++) begin
            even_ok = !result_error[stream[2 * w]];
            odd_ok = !result_error[stream[2 * w + 1]];
            even_after = even_ok && result_start[stream[2 * w]] >= certain_okay_from;
            odd_after = odd_ok && result_start[stream[2 * w + 1]] >= certain_okay_from;
            if (!odd_ok) begin
                even_rule[w] = MUST_ZERO;
                odd_rule[w] = MUST_ZERO;
            end else begin
                odd_rule[w] = (odd_after || !maybe_lost) ? MUST_GOOD : ZERO_OR_GOOD;
                even_rule[w] = (even_ok && ((even_after && odd_after) || !maybe_lost)) ? MUST_GOOD : ZERO_OR_GOOD;
            end
        end
        for (int w = score_words; w < 4; w++) begin
            even_rule[w] = ZERO_OR_GOOD;
            odd_rule[w] = ZERO_OR_GOOD;
        end
        if (verbose) begin
            $display("%s: asserted %0.3f released %0.3f, error window %0.3f..%0.3f, okay from %0.3f, STATUS %h",
                     label, asserted, released, certain_error_from, certain_error_to, certain_okay_from, status);
            for (int i = 0; i < count; i++)
                $display("  write %0d to %h: start %0.3f end %0.3f PSLVERR %0d", i, request_addr[stream[i]],
                         result_start[stream[i]], result_end[stream[i]], result_error[stream[i]]);
            for (int w = 0; w < score_words; w++) $display("  word %0d rules %0d %0d value %s", w, even_rule[w], odd_rule[w], pin_text(score_pins[w]));
        end
        score_play(even_rule, odd_rule, label, good_count);
        if (status[LOST]) events_lost++;
        if (good_count < 2 * score_words) events_words_lost++;
    endtask

    // STATUS reads back to back across a presetn pulse, starting one pclk cycle
    // apart from one call to the next, so that some read has its setup phase in
    // each of the first cycles out of reset.
    task automatic status_across_apb_reset(input int skip);
        int reads [$];
        int okay_count;
        bit seen_okay;
        realtime asserted;
        realtime released;
        logic [31:0] data;

        clear_status();
        repeat (4) @(posedge pclk);
        #(1.0);
        for (int i = 0; i < 12; i++) reads.push_back(apb_post(1'b0, ADDR_STATUS, '0, $realtime + skip * PCLK_PERIOD));
        reset_pulse(1'b0, 1'b1, asserted, released);
        foreach (reads[i]) apb_wait(reads[i]);

        okay_count = 0;
        seen_okay = 1'b0;
        foreach (reads[i]) begin
            data = result_data[reads[i]];
            if (result_error[reads[i]]) begin
                if (data != 0) fail($sformatf("STATUS read %0d in APB reset returned %h", i, data));
                if (seen_okay && result_start[reads[i]] > asserted + PCLK_PERIOD)
                    fail($sformatf("STATUS read %0d refused after an OKAY one", i));
            end else begin
                if (result_start[reads[i]] > asserted + PCLK_PERIOD) begin
                    seen_okay = 1'b1;
                    okay_count++;
                end
                if (data != 32'h0000_0001)
                    fail($sformatf("STATUS read %0d around an APB reset reads %h, expected 00000001", i, data));
            end
        end
        if (okay_count < 2) fail($sformatf("only %0d STATUS reads OKAY after the APB reset", okay_count));
    endtask

    // A write waiting on a full FIFO when the core reset reaches pclk completes
    // with PSLVERR and sets STATUS.error. core_clk stops so that nothing drains,
    // and starts again once the write is answered, before the reset ends. The
    // delay moves the reset over the access cycles of the waiting write.
    task automatic waiting_write_in_core_reset(input int delay);
        int stream [5];
        int waited;
        logic [31:0] status;

        clear_status();
        @(negedge core_clk);
        core_clk_hold = 1'b1;
        for (int i = 0; i < 5; i++) stream[i] = apb_post(1'b1, sample_addr(i / 2, i % 2 == 1), good_sample(i / 2, i % 2 == 1));
        while (!result_started[stream[4]]) @(posedge pclk);
        repeat (delay) @(posedge pclk);
        #(0.5);
        core_rst_n = 1'b0;
        fwd_hold = 1'b1;
        waited = 0;
        while (!result_done[stream[4]] && waited < 10) begin
            @(posedge pclk);
            waited++;
        end
        core_clk_hold = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        #(2.0 * period_ns);
        fwd_hold = 1'b0;
        #(120.0);

        for (int i = 0; i < 5; i++) apb_wait(stream[i]);
        if (!result_error[stream[4]] || result_waits[stream[4]] < delay)
            fail($sformatf("write waiting %0d cycles at a core reset: PSLVERR %0d after %0d waits",
                           delay, result_error[stream[4]], result_waits[stream[4]]));
        read_status(status);
        if (!status[ERROR] || !status[LOST] || status[CORE_RESET])
            fail($sformatf("STATUS %h after a core reset met a waiting write (delay %0d)", status, delay));
    endtask

    // runs
    task automatic run_workload();
        int first_fire;
        int first_marker;
        int last_marker;
        int active;
        int release_edge;
        int latency;
        logic [31:0] status;
        logic [31:0] start;
        logic [31:0] now;
        logic [63:0] seen;

        play_case("workload");
        read_status(status);
        if (status[LATE]) fail("workload: STATUS.late set");

        // throughput over the pulse train, at the pins
        first_marker = -1;
        last_marker = -1;
        active = 0;
        for (int k = 0; k < case_end; k++) begin
            seen = pins[slot(case_base + k)];
            if (seen[57:56] != 0) begin
                if (first_marker < 0) first_marker = k;
                last_marker = k;
                active++;
            end
        end
        if (first_marker < 0) begin
            fail("workload: no marker at the pins");
            return;
        end
        $display("workload: %0d samples per lane in %0d cycles", 2 * active, last_marker - first_marker + 1);
        $display("FIGURE samples_per_cycle %0.2f", 2.0 * active / real'(last_marker - first_marker + 1));

        // envelope latency of the first pulse
        first_fire = -1;
        for (int i = 0; i < timed_count; i++) begin
            if (timed_mem[i][95:64] == 1) begin
                first_fire = i;
                break;
            end
        end
        now = timed_mem[0][63:32] + timed_mem[first_fire][127:96];
        start = timed_mem[first_fire][31:0];
        if ($signed(start - now) < MIN_LEAD) fail("workload: first fire is late");
        release_edge = int'(start - 32'(lead_env) + 1 - timed_mem[0][63:32]);
        latency = -1;
        for (int k = release_edge; k < case_end; k++) begin
            seen = pins[slot(case_base + k)];
            if (seen[57:0] != 0) begin
                latency = k - release_edge;
                break;
            end
        end
        if (latency < 0) fail("workload: first pulse never reached the pins");
        $display("FIGURE envelope_latency_cycles %0d", latency);
    endtask

    task automatic run_reset_core();
        logic [31:0] status;
        realtime asserted;
        realtime released;
        int release_edge;
        int fire_edge;
        int first_marker;
        load_case("after_reset");
        prepare_scoring();
        apply_setup();
        write_own_descriptors();
        clear_status();
        play_timed();
        compare_case();

        // mid-pulse and mid-write, then at a few more offsets
        reset_event(1'b1, 1'b0, 0.45, 2, 1'b1, "core reset at 0.45 ns");
        reset_event(1'b1, 1'b0, 4.75, 3, 1'b1, "core reset at 4.75 ns");
        reset_event(1'b1, 1'b0, 8.15, 4, 1'b1, "core reset at 8.15 ns");
        reset_event(1'b1, 1'b0, 13.55, 1, 1'b1, "core reset at 13.55 ns");

        // lost bit is sticky and write-1-to-clear
        $display("reset_core: STATUS.lost set in %0d of %0d events", events_lost, events_run);
        read_status(status);
        if (!status[LOST]) fail("STATUS.lost clear after a core reset during a posted write");
        write_ok(ADDR_STATUS, 32'h10);
        read_status(status);
        if (status[LOST]) fail("STATUS.lost not cleared by writing 1");

        // A sync during the reset is ignored and the count restarts, so count(B) = 1 with B the
        // fifth or sixth edge after the pin rises, and a fire for 200 plays at B + 199.
        clear_status();
        core_step();
        fork
            begin
                core_steps(5);
                sync_load = 1'b1;
                sync_time = 32'h4000_0000;
                while ($realtime < released + 2.5 * period_ns) core_step();
                sync_load = 1'b0;
            end
        join_none
        released = $realtime + RESET_NS;
        reset_pulse(1'b1, 1'b0, asserted, released);
        release_edge = cycle;
        core_steps(3);
        fire_hold(index_short, 32'd200, 40, fire_edge);
        wait_edge(release_edge + 220);
        first_marker = -1;
        for (int clock_edge = release_edge; clock_edge < release_edge + 220; clock_edge++) begin
            if (pins[slot(clock_edge)][57:56] != 0) begin
                first_marker = clock_edge - release_edge;
                break;
            end
        end
        if (first_marker != 204 && first_marker != 205)
            fail($sformatf("fire for count 200 after a core reset played %0d edges after the release", first_marker));
        wait_apb_usable();
        read_status(status);
        if (status[LATE] || status[SYNC_JUMP] || status[SYNC_SAME]) fail($sformatf("STATUS %h after the reset with a sync", status));

        for (int delay = 0; delay < 4; delay++) waiting_write_in_core_reset(delay);

        load_case("after_reset");
        apply_setup();
        clear_status();
        play_timed();
        compare_case();
    endtask

    task automatic run_reset_apb();
        load_case("after_reset");
        prepare_scoring();
        apply_setup();
        write_own_descriptors();
        clear_status();
        play_timed();
        compare_case();

        reset_event(1'b0, 1'b1, 0.45, 2, 1'b1, "APB reset at 0.45 ns");
        reset_event(1'b0, 1'b1, 4.75, 3, 1'b1, "APB reset at 4.75 ns");
        reset_event(1'b0, 1'b1, 8.15, 4, 1'b1, "APB reset at 8.15 ns");
        reset_event(1'b0, 1'b1, 13.55, 1, 1'b1, "APB reset at 13.55 ns");
        status_across_apb_reset(0);
        status_across_apb_reset(1);

        load_case("after_reset");
        apply_setup();
        clear_status();
        play_timed();
        compare_case();
    endtask

    function automatic int random_index();
        int pick;
        for (int tries = 0; tries < 64; tries++) begin
            pick = $urandom_range(127);
            if (table_used[pick]) return pick;
        end
        return index_long;
    endfunction

    // Random fires, syncs and writes, so that the reset finds a random state.
    // Fires use written descriptors only, since unwritten rows are undefined.
    task automatic random_traffic(input int cycles);
        int stop;
        int request;
        stop = cycle + cycles;
        while (cycle < stop) begin
            case ($urandom_range(9))
                0: begin
                    sync_load = 1'b1;
                    sync_time = $urandom();
                end
                1, 2, 3: if (fire_ready) begin
                    fire_valid = 1'b1;
                    fire_index = 7'($urandom_range(2) == 0 ? index_long : random_index());
                    fire_time = $urandom_range(1) == 0 ? $urandom() : 32'(cycle) + $urandom_range(200);
                end
                4: if (apb_queue.size() < 2) void'(apb_post(1'b1, 16'(4 * $urandom_range(8191)), $urandom()));
                5: if (apb_queue.size() < 2) begin
                    request = apb_post(1'b1, ADDR_TABLE + 16'(16 * index_short + 4 * $urandom_range(2)), $urandom());
                end
                6: if (apb_queue.size() < 2) void'(apb_post(1'b0, 16'hC000 + 16'(4 * $urandom_range(2)), '0));
                7: if (apb_queue.size() < 2) void'(apb_post(1'b1, ADDR_STATUS, $urandom()));
                default: ;
            endcase
            core_step();
            fire_valid = 1'b0;
            sync_load = 1'b0;
        end
    endtask

    task automatic run_reset_both();
        realtime asserted;
        realtime released;
        int reset_edge;
        int request;
        logic [31:0] data;
        real offsets [$];

        load_case("after_reset");
        prepare_scoring();
        apply_setup();
        write_own_descriptors();

        // both resets from a random state, with the access in the first pclk cycle after them
        random_traffic(1500);
        #($urandom_range(999) * 0.001 * period_ns);
        reset_edge = cycle;
        apb_queue.delete();
        fork
            begin
                #(20.0);
                request = apb_post(1'b0, ADDR_STATUS, '0, $realtime + 20.0);
            end
        join_none
        reset_pulse(1'b1, 1'b1, asserted, released);
        if (fire_ready !== 1'b0) fail("fire_ready high as both resets end");
        apb_wait(request);
        if (!result_error[request] || result_data[request] != 0)
            fail($sformatf("read in the first pclk cycle after both resets: PSLVERR %0d, data %h", result_error[request], result_data[request]));
        check_markers(reset_edge + 7, cycle, 0, 0, "after both resets");
        wait_apb_usable();
        read_status(data);
        if (data[6:0] != 7'b000_0001) fail($sformatf("STATUS after both resets reads %h", data));
        apply_setup();
        write_own_descriptors();
        clear_status();
        play_timed();
        compare_case();

        // sweep across a pclk period in 100 ps steps, and over the return of the read pointer
        for (int step = 0; step < 100; step++) offsets.push_back(0.05 + 0.1 * step);
        offsets.push_back(11.05);
        offsets.push_back(15.55);
        offsets.push_back(21.25);
        offsets.push_back(26.65);
        offsets.push_back(31.85);
        foreach (offsets[i]) begin
            reset_event(1'b1, 1'b0, offsets[i], 3, 1'b0, $sformatf("core reset at %0.2f ns", offsets[i]));
            reset_event(1'b0, 1'b1, offsets[i], 3, 1'b0, $sformatf("APB reset at %0.2f ns", offsets[i]));
            reset_event(1'b1, 1'b1, offsets[i], 3, 1'b0, $sformatf("both resets at %0.2f ns", offsets[i]));
        end
        $display("reset_both: %0d events, STATUS.lost in %0d, words lost in %0d", events_run, events_lost, events_words_lost);

        write_score_words(1'b1);
        load_case("after_reset");
        apply_setup();
        clear_status();
        play_timed();
        compare_case();
    endtask

    task automatic run_queue_full();
        int sync_edge;
        int accepted [$];
        int idle;
        int last;
        logic [31:0] status;
        logic [31:0] start;
        logic [31:0] next_start;

        load_case("after_reset");
        prepare_scoring();
        apply_setup();
        write_own_descriptors();
        clear_status();

        // fire_valid held high from an empty queue until fire_ready stays low
        sync_to(32'd0, sync_edge);
        next_start = 32'd400;
        fire_valid = 1'b1;
        fire_index = 7'(index_pair);
        fire_time = next_start;
        idle = 0;
        while (idle < 60) begin
            if (fire_ready === 1'b1) begin
                core_step();
                accepted.push_back(cycle);
                next_start += 4;
                fire_time = next_start;
                idle = 0;
            end else begin
                core_step();
                idle++;
            end
        end
        if (accepted.size() != queue_depth)
            fail($sformatf("queue_full: %0d fires accepted into queues of %0d", accepted.size(), queue_depth));

        // keep it high: entries free as the pulses start
        while (accepted.size() < 4 * queue_depth) begin
            if (cycle - sync_edge > 400 + 8 * queue_depth * 4) begin
                fail("queue_full: fires not accepted as the queue drains");
                break;
            end
            if (fire_ready === 1'b1) begin
                core_step();
                accepted.push_back(cycle);
                next_start += 4;
                fire_time = next_start;
            end else core_step();
        end
        fire_valid = 1'b0;

        last = sync_edge + int'(next_start);
        wait_edge(last + 8);
        check_markers(sync_edge + 390, sync_edge + 400, 0, 0, "queue_full before the train");
        for (int i = 0; i < accepted.size(); i++) begin
            start = 32'd400 + 32'(4 * i);
            check_markers(sync_edge + int'(start), sync_edge + int'(start) + 4, sync_edge + int'(start),
                          sync_edge + int'(start) + 2, $sformatf("queue_full pulse %0d", i));
        end
        check_markers(last, last + 6, 0, 0, "queue_full after the train");
        read_status(status);
        if (status[LATE]) fail("queue_full: a held fire was moved late");
        $display("queue_full: %0d fires accepted at QUEUE_DEPTH %0d, all played at their start", accepted.size(), queue_depth);

        play_case("queue_spacing");
    endtask

    task automatic run_apb();
        logic [31:0] data;
        logic [31:0] status;
        bit error;
        int sync_edge;
        int fire_edge;
        int request;
        int stream [8];
        logic [15:0] bad_reads [$];
        logic [15:0] bad_writes [$];

        // constants
        if (lead_env != 9 || lead_carrier != 19 || lead_gate != 4)
            fail($sformatf("CONFIG leads %0d/%0d/%0d", lead_env, lead_carrier, lead_gate));
        if (queue_depth < 6 || queue_depth > 16) fail($sformatf("CONFIG QUEUE_DEPTH %0d", queue_depth));
        read_ok(ADDR_CONFIG, data);
        if (data & 32'hE0E0_E0E0) fail($sformatf("CONFIG reserved bits set: %h", data));

        // PSLVERR cases
        bad_reads = '{16'h0000, 16'h4000, 16'h7FFC, 16'h8000, 16'h8404, 16'h87FC,
                      16'hC001, 16'hC002, 16'hC003, 16'hC006, 16'h8800, 16'hA000, 16'hC00C, 16'hC010, 16'hFFFC};
        foreach (bad_reads[i]) begin
            apb_read(bad_reads[i], data, error);
            if (!error) fail($sformatf("read of %h completed OKAY", bad_reads[i]));
        end
        read_status(status);
        if (!status[ERROR]) fail("STATUS.error not set after PSLVERR");
        write_ok(ADDR_STATUS, 32'h20);
        wait_idle();
        read_status(status);
        if (status[ERROR]) fail("STATUS.error not cleared by writing 1");

        bad_writes = '{ADDR_ID, ADDR_CONFIG, 16'hC005, 16'hC00C, 16'h8800, 16'hBFFC, 16'hF000};
        foreach (bad_writes[i]) begin
            apb_write(bad_writes[i], 32'hFFFF_FFFF, error);
            if (!error) fail($sformatf("write to %h completed OKAY", bad_writes[i]));
        end
        read_ok(ADDR_ID, data);
        if (data != ID_VALUE) fail("ID changed by a write");
        read_ok(ADDR_CONFIG, data);
        if (data[4:0] != 5'(queue_depth) || data[12:8] != 5'(lead_env)) fail("CONFIG changed by a write");
        read_status(status);
        if (!status[ERROR]) fail("STATUS.error not set by a bad write");
        write_ok(ADDR_STATUS, 32'h20);

        // scoring pulse from case data; misaligned writes into its words have no effect
        load_case("after_reset");
        prepare_scoring();
        apply_setup();
        write_own_descriptors();
        for (int w = 0; w < score_words; w++) begin
            apb_write(sample_addr(w, 1'b0) + 16'd1, 32'd0, error);
            if (!error) fail("misaligned envelope write completed OKAY");
            apb_write(sample_addr(w, 1'b1) + 16'd2, 32'd0, error);
            if (!error) fail("misaligned envelope write completed OKAY");
        end
        apb_write(ADDR_TABLE + 16'(16 * index_score + 12 + 3), 32'd0, error);
        if (!error) fail("misaligned table write completed OKAY");
        wait_idle();
        score_all_good("after misaligned writes");

        // FIFO full: stop core_clk so that nothing drains
        write_score_words(1'b0);
        clear_status();
        @(negedge core_clk);
        core_clk_hold = 1'b1;
        for (int i = 0; i < 2 * score_words; i++)
            stream[i] = apb_post(1'b1, sample_addr(i / 2, i % 2 == 1), good_sample(i / 2, i % 2 == 1));
        apb_wait(stream[3]);
        for (int i = 0; i < 4; i++)
            if (result_waits[stream[i]] != 0) fail($sformatf("write %0d into a free FIFO waited", i));
        #(300.0);
        if (result_done[stream[4]]) fail("write into a full FIFO completed");
        core_clk_hold = 1'b0;
        apb_wait(stream[2 * score_words - 1]);
        if (result_waits[stream[4]] < 25) fail($sformatf("write into a full FIFO waited only %0d cycles", result_waits[stream[4]]));
        for (int i = 0; i < 2 * score_words; i++)
            if (result_error[stream[i]]) fail("write through a full FIFO completed with PSLVERR");
        wait_idle();
        score_all_good("after a full FIFO");

        // write_idle while writes are pending
        @(negedge core_clk);
        core_clk_hold = 1'b1;
        write_ok(sample_addr(0, 1'b0), good_sample(0, 1'b0));
        read_ok(ADDR_STATUS, status);
        if (status[WRITE_IDLE]) fail("STATUS.write_idle set with a write pending");
        core_clk_hold = 1'b0;
        wait_idle();

        // sticky core bits, each cleared alone
        sync_to(32'd0, sync_edge);
        core_steps(10);
        sync_to(32'(cycle - sync_edge + 1), fire_edge);
        fire_hold(index_short, 32'(cycle - sync_edge + 5), 20, fire_edge);
        core_steps(40);
        read_status(status);
        if (status[3:1] != 3'b111) fail($sformatf("STATUS after late fire and syncs reads %h", status));
        write_ok(ADDR_STATUS, 32'h0);
        wait_idle();
        read_status(status);
        if (status[3:1] != 3'b111) fail("writing 0 to STATUS cleared a bit");
        for (int bit_index = 1; bit_index <= 3; bit_index++) begin
            write_ok(ADDR_STATUS, 32'(1) << bit_index);
            wait_idle();
            repeat (3) @(posedge pclk);
            read_status(status);
            for (int other = 1; other <= 3; other++)
                if (status[other] != (other > bit_index))
                    fail($sformatf("STATUS %h after clearing bit %0d", status, bit_index));
        end

        // a fire far in the future after the previous start has aged out is on time and plays nothing soon
        fire_hold(index_short, 32'(cycle - sync_edge + 30), 20, fire_edge);
        core_steps(200);
        fire_hold(index_short, 32'(cycle - sync_edge + 1) + 32'h7FFF_FFF6, 20, fire_edge);
        core_steps(120);
        check_markers(fire_edge, fire_edge + 120, 0, 0, "fire at now + 2^31 - 10");
        read_status(status);
        if (status[LATE]) fail("fire at now + 2^31 - 10 set STATUS.late");
        sync_to(32'h1234_0000, sync_edge);
        clear_status();

        play_case("collide");
    endtask

    initial begin
        int seed;
        seed = 1;
        wait (clocks_ready);
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("run %s, core_clk period %0.3f ns", test_name, period_ns);
        case (test_name)
            "reset_both": watchdog_ns = 1_500_000.0;
            "workload": watchdog_ns = 600_000.0;
            default: watchdog_ns = 400_000.0;
        endcase
        power_on();
        case (test_name)
            "workload": run_workload();
            "ramp", "leads", "sync", "random": play_case(test_name);
            "reset_core": run_reset_core();
            "reset_apb": run_reset_apb();
            "reset_both": run_reset_both();
            "queue_full": run_queue_full();
            "apb": run_apb();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_steps(4);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
