// Wrapped 32-bit time counter, loaded by the chip-wide sync.

module time_base (
    input  logic        clk,
    input  logic        rst,
    input  logic        sync_load,
    input  logic [31:0] sync_time,
    output logic [31:0] count,
    output logic        flush,
    output logic        load_event_jump,
    output logic        load_event_same
);

    logic        sync_load_q;
    logic [31:0] sync_time_q;
    logic        time_differs;

    // sync input registers
    always_ff @(posedge clk) begin
        if (rst) begin
            sync_load_q <= 1'b0;
        end else begin
            sync_load_q <= sync_load;
        end
    end

    always_ff @(posedge clk) begin
        sync_time_q <= sync_time;
    end

    // load decision
    assign time_differs = sync_time_q != count;
    assign flush = sync_load_q && !rst && time_differs;
    assign load_event_jump = flush;
    assign load_event_same = sync_load_q && !rst && !time_differs;

    // A load takes effect as if the sampling cycle had held sync_time, so the
    // counter steps to sync_time + 1 whether or not the value changed.
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else if (sync_load_q) begin
            count <= sync_time_q + 32'd1;
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
