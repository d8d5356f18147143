// Fire handshake, pulse-table read, start clamp and due times for the three queues.
// An accepted fire reads its descriptor, is clamped once to the earliest on-time
// start and to at least 4 cycles after the previous start, and is pushed into all
// three queues four edges after acceptance. fire_ready is granted only while every
// queue keeps an entry for each fire in flight and for one more accepted at the
// coming edge, and a count-changing sync discards the fires accepted before it.

module fire_unit #(
    parameter int QUEUE_DEPTH  = 8,
    parameter int LEAD_ENV     = 9,
    parameter int LEAD_CARRIER = 19,
    parameter int LEAD_GATE    = 4,
    parameter int MIN_LEAD     = 23
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,
    input  logic [31:0]  count,

    input  logic         fire_valid,
    input  logic [6:0]   fire_index,
    input  logic [31:0]  fire_time,
    output logic         fire_ready,

    output logic         tbl_rd_en,
    output logic [6:0]   tbl_rd_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] tbl_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [4:0]   env_used,
    input  logic [4:0]   car_used,
    input  logic [4:0]   gate_used,
    input  logic         env_leaving,
    input  logic         car_leaving,
    input  logic         gate_leaving,
    output logic         push,
    output logic [31:0]  env_due,
    output logic [31:0]  car_due,
    output logic [31:0]  gate_due,
    output logic [31:0]  freq,
    output logic [15:0]  step_i,
    output logic [15:0]  step_q,
    output logic [15:0]  amplitude,
    output logic [15:0]  phase,
    output logic [11:0]  env_start,
    output logic [11:0]  env_length,
    output logic [3:0]   flags,

    output logic         late_event,
    output logic         busy
);

    localparam logic [31:0] SPACING = 32'd4;

    // stage 0: input registers, the fire accepted at the last edge
    logic        fire_valid_q;
    logic [6:0]  fire_index_q;
    logic [31:0] fire_time_q;
    logic        ready_sampled;
    logic        valid_accept;

    always_ff @(posedge clk) begin
        if (rst) begin
            fire_valid_q <= 1'b0;
            ready_sampled <= 1'b0;
        end else begin
            fire_valid_q <= fire_valid;
            ready_sampled <= fire_ready;
        end
    end

    always_ff @(posedge clk) begin
        fire_index_q <= fire_index;
        fire_time_q <= fire_time;
    end

    assign valid_accept = fire_valid_q && ready_sampled;

    // stage 1: table read and on-time test
    // A fire accepted at the sync sampling edge is kept, and its count is already
    // the loaded one here, so it is timed against the new count.
    logic               valid_read;
    logic [6:0]         index_read;
    logic [31:0]        time_read;
    logic signed [31:0] lead_read;
    logic               on_time_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_read <= 1'b0;
        end else begin
            valid_read <= valid_accept;
        end
    end

    always_ff @(posedge clk) begin
        index_read <= fire_index_q;
        time_read <= fire_time_q;
    end

    assign tbl_rd_en = valid_read;
    assign tbl_rd_index = index_read;

    assign lead_read = time_read - (count - 32'd1);
    assign on_time_read = lead_read >= MIN_LEAD;

    // stage 2: clamp
    logic               valid_clamp;
    logic [31:0]        time_clamp;
    logic               on_time_clamp;
    logic [31:0]        earliest;
    logic               previous_valid;
    logic [31:0]        previous_plus_spacing;
    logic signed [31:0] time_margin;
    logic signed [31:0] earliest_margin;
    logic               wanted_clear;
    logic               hold_back;
    logic [31:0]        start_clamp;
    logic               late_clamp;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            valid_clamp <= 1'b0;
        end else begin
            valid_clamp <= valid_read;
        end
    end

    always_ff @(posedge clk) begin
        time_clamp <= time_read;
        on_time_clamp <= on_time_read;
    end

    // Earliest on-time start of a fire in the clamp stage, kept in every cycle
    // because the previous-start flag is retired against it even when idle.
    always_ff @(posedge clk) begin
        earliest <= count + 32'(MIN_LEAD - 1);
    end

    assign time_margin = time_clamp - previous_plus_spacing;
    assign earliest_margin = earliest - previous_plus_spacing;
    assign wanted_clear = on_time_clamp ? (time_margin >= 0) : (earliest_margin >= 0);
    assign hold_back = previous_valid && !wanted_clear;

    always_comb begin
        if (hold_back) begin
            start_clamp = previous_plus_spacing;
        end else if (on_time_clamp) begin
            start_clamp = time_clamp;
        end else begin
            start_clamp = earliest;
        end
    end

    assign late_clamp = hold_back ? (previous_plus_spacing != time_clamp) : !on_time_clamp;

    // previous start
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            previous_valid <= 1'b0;
        end else if (valid_clamp) begin
            previous_valid <= 1'b1;
        end else if (earliest_margin >= 0) begin
            previous_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_clamp) begin
            previous_plus_spacing <= start_clamp + SPACING;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            late_event <= 1'b0;
        end else begin
            late_event <= valid_clamp && !flush && late_clamp;
        end
    end

    // stage 3: descriptor and due times, pushed at the next edge
    logic        valid_push;
    logic [31:0] start_push;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            valid_push <= 1'b0;
        end else begin
            valid_push <= valid_clamp;
        end
    end

    always_ff @(posedge clk) begin
        start_push <= start_clamp;
        freq <= tbl_rd_data[31:0];
        step_i <= tbl_rd_data[47:32];
        step_q <= tbl_rd_data[63:48];
        amplitude <= tbl_rd_data[79:64];
        phase <= tbl_rd_data[95:80];
        env_start <= tbl_rd_data[107:96];
        env_length <= tbl_rd_data[119:108];
        flags <= tbl_rd_data[123:120];
    end

    assign push = valid_push;
    assign env_due = start_push - 32'(LEAD_ENV);
    assign car_due = start_push - 32'(LEAD_CARRIER);
    assign gate_due = start_push - 32'(LEAD_GATE);

    // credits
    // Every queue must keep an entry for the fires in flight, for one that may
    // be accepted at the coming edge (the current fire_ready) and for the one
    // this register would admit. A head that its queue reports as leaving is
    // gone by the push of that last fire, so its entry is counted free.
    // Without that, one fire every 4 cycles would need a seventh entry.
    logic [2:0] in_flight;
    logic [5:0] entries_needed;
    logic       room_env;
    logic       room_car;
    logic       room_gate;

    assign in_flight = 3'(valid_accept) + 3'(valid_read) + 3'(valid_clamp) + 3'(valid_push);
    assign entries_needed = 6'(in_flight) + 6'(fire_ready) + 6'd1;
    assign room_env = 6'(env_used) - 6'(env_leaving) + entries_needed <= 6'(QUEUE_DEPTH);
    assign room_car = 6'(car_used) - 6'(car_leaving) + entries_needed <= 6'(QUEUE_DEPTH);
    assign room_gate = 6'(gate_used) - 6'(gate_leaving) + entries_needed <= 6'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
        if (rst) begin
            fire_ready <= 1'b0;
        end else begin
            fire_ready <= room_env && room_car && room_gate;
        end
    end

    assign busy = valid_accept || valid_read || valid_clamp || valid_push;

    // checks
    due_times_consistent : assert property (@(posedge clk) disable iff (rst)
        push |-> (env_due + 32'(LEAD_ENV) == car_due + 32'(LEAD_CARRIER)) && (gate_due + 32'(LEAD_GATE) == car_due + 32'(LEAD_CARRIER)));
    carrier_not_late : assert property (@(posedge clk) disable iff (rst)
        push && !flush |-> signed'(car_due - count) > 0);

endmodule
