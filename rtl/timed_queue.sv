// Timed queue of one path: entries hold a due time and the path's payload.
// The head is compared with the time counter in every cycle, and the pop
// register is set at the next edge once the head is due. The head advances at
// the end of the pop cycle, and that cycle does not compare, so two pops are
// always at least two cycles apart and one entry is never popped twice.

module timed_queue #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 24
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,
    input  logic             scan_en,
    input  logic [31:0]      count,
    input  logic             push,
    input  logic [31:0]      push_due,
    input  logic [WIDTH-1:0] push_data,
    output logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic [4:0]       used,
    output logic             not_empty,
    output logic             head_leaving
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [31:0]              entry_due [DEPTH];
    logic [WIDTH-1:0]         entry_data [DEPTH];
    logic                     push_accept;
    logic [31:0]              head_due;
    logic signed [31:0]       head_wait;
    logic                     head_due_now;

    assign push_accept = push && !flush;

    // entry storage, one clock gate per entry
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_load;
        logic             entry_clk;
        logic [31:0]      due_q;
        logic [WIDTH-1:0] data_q;

        assign entry_load = push_accept && (write_pointer == POINTER_WIDTH'(index));

        clock_gate u_clock_gate (
            .clk     (clk),
            .enable  (entry_load),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            due_q <= push_due;
            data_q <= push_data;
        end

        assign entry_due[index] = due_q;
        assign entry_data[index] = data_q;
    end

    // pointers and fill level
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            write_pointer <= '0;
        end else if (push_accept) begin
            write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            read_pointer <= '0;
        end else if (pop) begin
            read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            used <= '0;
        end else begin
            used <= used + 5'(push_accept) - 5'(pop);
        end
    end

    assign not_empty = used != '0;

    // head compare
    assign head_due = entry_due[read_pointer];
    assign head_data = entry_data[read_pointer];
    assign head_wait = count - head_due;
    assign head_due_now = not_empty && !pop && head_wait >= 0;

    // A head due within three cycles pops by the fourth cycle from now and is
    // gone from used one cycle later. The fire credits count on that entry.
    assign head_leaving = not_empty && head_wait >= -3;

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            pop <= 1'b0;
        end else begin
            pop <= head_due_now;
        end
    end

    // checks
    push_into_full : assert property (@(posedge clk) disable iff (rst) push_accept |-> used < 5'(DEPTH));
    pop_spacing : assert property (@(posedge clk) disable iff (rst) pop |=> !pop);

endmodule
