// Enable of the carrier and mixer clock gate, held 31 cycles past the last activity.

module datapath_activity (
    input  logic clk,
    input  logic rst,
    input  logic env_not_empty,
    input  logic car_not_empty,
    input  logic gate_not_empty,
    input  logic fire_busy,
    input  logic gate_active,
    output logic enable
);

    localparam logic [4:0] HOLD_CYCLES = 5'd31;

    logic       active;
    logic [4:0] hold_count;

    assign active = env_not_empty || car_not_empty || gate_not_empty || fire_busy || gate_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_count <= '0;
        end else if (active) begin
            hold_count <= HOLD_CYCLES;
        end else if (hold_count != '0) begin
            hold_count <= hold_count - 5'd1;
        end
    end

    assign enable = active || (hold_count != '0);

endmodule
