// Medaka-PGC, one timed pulse generator channel.
// Posted APB writes fill the pulse table and the envelope memory. A fire reads
// one descriptor, clamps its start and pushes it into the envelope, carrier and
// gate queues, each of which releases its part a fixed lead ahead of the start.
// The three parts meet at the mixer and the output stage, and the result leaves
// as double-data-rate lanes with a forwarded clock per DAC group.

module medaka_pgc #(
    parameter int QUEUE_DEPTH = 16
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fire_valid,
    input  logic [6:0]  fire_index,
    input  logic [31:0] fire_time,
    output logic        fire_ready,
    input  logic        sync_load,
    input  logic [31:0] sync_time,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [15:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        scan_en,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,
    output logic [13:0] dac_i_data,
    output logic        dac_i_mark,
    output logic        dac_i_clk,
    output logic [13:0] dac_q_data,
    output logic        dac_q_mark,
    output logic        dac_q_clk
);

    // stage counts along the three paths
    localparam int ENV_READ_STAGES = 3;
    localparam int CARRIER_STAGES = 13;
    localparam int MIXER_STAGES = 3;
    localparam int OUTPUT_STAGES = 1;
    localparam int DDR_STAGES = 1;
    localparam int GATE_LOAD_STAGES = 1;
    localparam int FIRE_PUSH_STAGES = 4;

    // Each lead counts from the queue's compare cycle (one cycle before the
    // release) to the rising edge that launches pair 0 at the pins.
    localparam int LEAD_ENV = ENV_READ_STAGES + MIXER_STAGES + OUTPUT_STAGES + DDR_STAGES + 1;
    localparam int LEAD_CARRIER = LEAD_ENV + CARRIER_STAGES - ENV_READ_STAGES;
    localparam int LEAD_GATE = LEAD_ENV - ENV_READ_STAGES - MIXER_STAGES + GATE_LOAD_STAGES;
    localparam int MIN_LEAD = LEAD_CARRIER + FIRE_PUSH_STAGES;

    assign scan_out = '0;

    // resets
    logic core_own_rst_n;
    logic core_apb_rst_n;
    logic apb_own_rst_n;
    logic apb_core_rst_n;
    logic core_rst;
    logic core_apb_rst;
    logic core_fifo_rst;
    logic apb_rst;
    logic apb_core_rst;
    logic fifo_write_rst;

    reset_sync u_core_own_rst (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (core_own_rst_n)
    );

    reset_stage u_core_own_stage (
        .clk   (core_clk),
        .rst_n (core_own_rst_n),
        .rst   (core_rst)
    );

    reset_sync u_core_apb_rst (
        .clk       (core_clk),
        .arst_n    (presetn),
        .scan_mode (scan_mode),
        .rst_n     (core_apb_rst_n)
    );

    reset_stage u_core_apb_stage (
        .clk   (core_clk),
        .rst_n (core_apb_rst_n),
        .rst   (core_apb_rst)
    );

    reset_sync u_apb_own_rst (
        .clk       (pclk),
        .arst_n    (presetn),
        .scan_mode (scan_mode),
        .rst_n     (apb_own_rst_n)
    );

    reset_stage u_apb_own_stage (
        .clk   (pclk),
        .rst_n (apb_own_rst_n),
        .rst   (apb_rst)
    );

    reset_sync u_apb_core_rst (
        .clk       (pclk),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (apb_core_rst_n)
    );

    reset_stage u_apb_core_stage (
        .clk   (pclk),
        .rst_n (apb_core_rst_n),
        .rst   (apb_core_rst)
    );

    assign core_fifo_rst = core_rst || core_apb_rst;
    assign fifo_write_rst = apb_rst || apb_core_rst;

    // APB and the write path
    logic        fifo_push;
    logic [13:0] fifo_addr;
    logic [31:0] fifo_data;
    logic        fifo_full;
    logic        fifo_empty;
    logic [2:0]  status_core;
    logic        head_valid;
    logic [13:0] head_addr;
    logic [31:0] head_data;
    logic        head_pop;

    apb_slave #(
        .QUEUE_DEPTH  (QUEUE_DEPTH),
        .LEAD_ENV     (LEAD_ENV),
        .LEAD_CARRIER (LEAD_CARRIER),
        .LEAD_GATE    (LEAD_GATE)
    ) u_apb_slave (
        .pclk         (pclk),
        .apb_rst      (apb_rst),
        .apb_core_rst (apb_core_rst),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .fifo_push    (fifo_push),
        .fifo_addr    (fifo_addr),
        .fifo_data    (fifo_data),
        .fifo_full    (fifo_full),
        .fifo_empty   (fifo_empty),
        .status_core  (status_core)
    );

    write_fifo u_write_fifo (
        .pclk       (pclk),
        .wr_rst     (fifo_write_rst),
        .scan_en    (scan_en),
        .push       (fifo_push),
        .push_addr  (fifo_addr),
        .push_data  (fifo_data),
        .full       (fifo_full),
        .empty      (fifo_empty),
        .core_clk   (core_clk),
        .rd_rst     (core_fifo_rst),
        .head_valid (head_valid),
        .head_addr  (head_addr),
        .head_data  (head_data),
        .head_pop   (head_pop)
    );

    logic         env_wr_valid;
    logic [11:0]  env_wr_word;
    logic [63:0]  env_wr_data;
    logic         env_wr_accept;
    logic         tbl_wr_valid;
    logic [6:0]   tbl_wr_index;
    logic [127:0] tbl_wr_data;
    logic         tbl_wr_accept;
    logic         late_event;
    logic         sync_jump_event;
    logic         sync_same_event;

    write_port u_write_port (
        .clk             (core_clk),
        .rst             (core_fifo_rst),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_addr       (head_addr),
        .head_data       (head_data),
        .head_pop        (head_pop),
        .env_wr_valid    (env_wr_valid),
        .env_wr_word     (env_wr_word),
        .env_wr_data     (env_wr_data),
        .env_wr_accept   (env_wr_accept),
        .tbl_wr_valid    (tbl_wr_valid),
        .tbl_wr_index    (tbl_wr_index),
        .tbl_wr_data     (tbl_wr_data),
        .tbl_wr_accept   (tbl_wr_accept),
        .late_event      (late_event),
        .sync_jump_event (sync_jump_event),
        .sync_same_event (sync_same_event),
        .status_core     (status_core)
    );

    // time base
    logic [31:0] count;
    logic        flush;

    time_base u_time_base (
        .clk             (core_clk),
        .rst             (core_rst),
        .sync_load       (sync_load),
        .sync_time       (sync_time),
        .count           (count),
        .flush           (flush),
        .load_event_jump (sync_jump_event),
        .load_event_same (sync_same_event)
    );

    // fire unit and pulse table
    logic         tbl_rd_en;
    logic [6:0]   tbl_rd_index;
    logic [127:0] tbl_rd_data;
    logic [4:0]   env_used;
    logic [4:0]   car_used;
    logic [4:0]   gate_used;
    logic         env_leaving;
    logic         car_leaving;
    logic         gate_leaving;
    logic         push;
    logic [31:0]  env_due;
    logic [31:0]  car_due;
    logic [31:0]  gate_due;
    logic [31:0]  freq;
    logic [15:0]  step_i;
    logic [15:0]  step_q;
    logic [15:0]  amplitude;
    logic [15:0]  phase;
    logic [11:0]  env_start;
    logic [11:0]  env_length;
    logic [3:0]   flags;
    logic         fire_busy;

    pulse_table u_pulse_table (
        .clk       (core_clk),
        .rd_en     (tbl_rd_en),
        .rd_index  (tbl_rd_index),
        .rd_data   (tbl_rd_data),
        .wr_valid  (tbl_wr_valid),
        .wr_index  (tbl_wr_index),
        .wr_data   (tbl_wr_data),
        .wr_accept (tbl_wr_accept)
    );

    fire_unit #(
        .QUEUE_DEPTH  (QUEUE_DEPTH),
        .LEAD_ENV     (LEAD_ENV),
        .LEAD_CARRIER (LEAD_CARRIER),
        .LEAD_GATE    (LEAD_GATE),
        .MIN_LEAD     (MIN_LEAD)
    ) u_fire_unit (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (flush),
        .count        (count),
        .fire_valid   (fire_valid),
        .fire_index   (fire_index),
        .fire_time    (fire_time),
        .fire_ready   (fire_ready),
        .tbl_rd_en    (tbl_rd_en),
        .tbl_rd_index (tbl_rd_index),
        .tbl_rd_data  (tbl_rd_data),
        .env_used     (env_used),
        .car_used     (car_used),
        .gate_used    (gate_used),
        .env_leaving  (env_leaving),
        .car_leaving  (car_leaving),
        .gate_leaving (gate_leaving),
        .push         (push),
        .env_due      (env_due),
        .car_due      (car_due),
        .gate_due     (gate_due),
        .freq         (freq),
        .step_i       (step_i),
        .step_q       (step_q),
        .amplitude    (amplitude),
        .phase        (phase),
        .env_start    (env_start),
        .env_length   (env_length),
        .flags        (flags),
        .late_event   (late_event),
        .busy         (fire_busy)
    );

    // timed queues
    logic        env_pop;
    logic [23:0] env_head;
    logic        env_not_empty;
    logic        car_pop;
    logic [95:0] car_head;
    logic        car_not_empty;
    logic        gate_pop;
    logic [15:0] gate_head;
    logic        gate_not_empty;

    timed_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (24)
    ) u_env_queue (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .count        (count),
        .push         (push),
        .push_due     (env_due),
        .push_data    ({env_start, env_length}),
        .pop          (env_pop),
        .head_data    (env_head),
        .used         (env_used),
        .not_empty    (env_not_empty),
        .head_leaving (env_leaving)
    );

    timed_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (96)
    ) u_carrier_queue (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .count        (count),
        .push         (push),
        .push_due     (car_due),
        .push_data    ({amplitude, phase, freq, step_q, step_i}),
        .pop          (car_pop),
        .head_data    (car_head),
        .used         (car_used),
        .not_empty    (car_not_empty),
        .head_leaving (car_leaving)
    );

    timed_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (16)
    ) u_gate_queue (
        .clk          (core_clk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .count        (count),
        .push         (push),
        .push_due     (gate_due),
        .push_data    ({flags, env_length}),
        .pop          (gate_pop),
        .head_data    (gate_head),
        .used         (gate_used),
        .not_empty    (gate_not_empty),
        .head_leaving (gate_leaving)
    );

    // envelope path
    logic [31:0] env_even;
    logic [31:0] env_odd;

    envelope_reader #(
        .ENV_READ_STAGES (ENV_READ_STAGES)
    ) u_envelope_reader (
        .clk        (core_clk),
        .rst        (core_rst),
        .flush      (flush),
        .rel_valid  (env_pop),
        .rel_start  (env_head[23:12]),
        .rel_length (env_head[11:0]),
        .wr_valid   (env_wr_valid),
        .wr_word    (env_wr_word),
        .wr_data    (env_wr_data),
        .wr_accept  (env_wr_accept),
        .env_even   (env_even),
        .env_odd    (env_odd),
        /* verilator lint_off PINCONNECTEMPTY */
        .reading    ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // carrier and mixer on the gated clock
    logic        datapath_enable;
    logic        datapath_clk;
    logic        gate_active;

    datapath_activity u_datapath_activity (
        .clk            (core_clk),
        .rst            (core_rst),
        .env_not_empty  (env_not_empty),
        .car_not_empty  (car_not_empty),
        .gate_not_empty (gate_not_empty),
        .fire_busy      (fire_busy),
        .gate_active    (gate_active),
        .enable         (datapath_enable)
    );

    clock_gate u_datapath_clock_gate (
        .clk     (core_clk),
        .enable  (datapath_enable),
        .scan_en (scan_en),
        .gclk    (datapath_clk)
    );

    logic [31:0] c_even;
    logic [31:0] c_odd;

    carrier #(
        .CARRIER_STAGES (CARRIER_STAGES)
    ) u_carrier (
        .clk           (datapath_clk),
        .rel_valid     (car_pop),
        .rel_amplitude (car_head[95:80]),
        .rel_phase     (car_head[79:64]),
        .rel_freq      (car_head[63:32]),
        .rel_step_q    (car_head[31:16]),
        .rel_step_i    (car_head[15:0]),
        .c_even        (c_even),
        .c_odd         (c_odd)
    );

    logic signed [32:0] m_even_i;
    logic signed [32:0] m_even_q;
    logic signed [32:0] m_odd_i;
    logic signed [32:0] m_odd_q;

    mixer #(
        .MIXER_STAGES (MIXER_STAGES)
    ) u_mixer (
        .clk      (datapath_clk),
        .env_even (env_even),
        .env_odd  (env_odd),
        .c_even   (c_even),
        .c_odd    (c_odd),
        .m_even_i (m_even_i),
        .m_even_q (m_even_q),
        .m_odd_i  (m_odd_i),
        .m_odd_q  (m_odd_q)
    );

    // gate path and output
    logic [13:0] i_even;
    logic [13:0] i_odd;
    logic [13:0] q_even;
    logic [13:0] q_odd;
    logic        mark_i;
    logic        mark_q;

    output_stage #(
        .OUTPUT_STAGES (OUTPUT_STAGES)
    ) u_output_stage (
        .clk         (core_clk),
        .rst         (core_rst),
        .flush       (flush),
        .rel_valid   (gate_pop),
        .rel_length  (gate_head[11:0]),
        .rel_flags   (gate_head[15:12]),
        .m_even_i    (m_even_i),
        .m_even_q    (m_even_q),
        .m_odd_i     (m_odd_i),
        .m_odd_q     (m_odd_q),
        .i_even      (i_even),
        .i_odd       (i_odd),
        .q_even      (q_even),
        .q_odd       (q_odd),
        .mark_i      (mark_i),
        .mark_q      (mark_q),
        .gate_active (gate_active)
    );

    ddr_out #(
        .DDR_STAGES (DDR_STAGES)
    ) u_ddr_i (
        .clk     (core_clk),
        .rst     (core_rst),
        .even    ({mark_i, i_even}),
        .odd     ({mark_i, i_odd}),
        .data    (dac_i_data),
        .mark    (dac_i_mark),
        .fwd_clk (dac_i_clk)
    );

    ddr_out #(
        .DDR_STAGES (DDR_STAGES)
    ) u_ddr_q (
        .clk     (core_clk),
        .rst     (core_rst),
        .even    ({mark_q, q_even}),
        .odd     ({mark_q, q_odd}),
        .data    (dac_q_data),
        .mark    (dac_q_mark),
        .fwd_clk (dac_q_clk)
    );

    // pulse alignment
    // Carrier pair 0 reaches the mixer CARRIER_STAGES after its release and the
    // envelope pair ENV_READ_STAGES after its own, and the gate must be active
    // when the mixer sum of pair 0 reaches the output stage. A count-changing
    // load ends every pulse in flight, so a load inside the window excuses a
    // missing release. The windows are written out (10 and 5 cycles) because
    // the simulator takes no sequence after an implication.
    localparam int CARRIER_TO_ENVELOPE = CARRIER_STAGES - ENV_READ_STAGES;
    localparam int ENVELOPE_TO_GATE = ENV_READ_STAGES + MIXER_STAGES - GATE_LOAD_STAGES;

    alignment_windows : assert property (@(posedge core_clk)
        CARRIER_TO_ENVELOPE == 10 && ENVELOPE_TO_GATE == 5);
    envelope_after_carrier : assert property (@(posedge core_clk) disable iff (core_rst)
        env_pop |-> $past(car_pop, CARRIER_TO_ENVELOPE));
    gate_after_envelope : assert property (@(posedge core_clk) disable iff (core_rst)
        gate_pop |-> $past(env_pop, ENVELOPE_TO_GATE));
    carrier_meets_envelope : assert property (@(posedge core_clk) disable iff (core_rst)
        $past(car_pop, 10) |-> env_pop ||
        $past(flush, 1) || $past(flush, 2) || $past(flush, 3) || $past(flush, 4) || $past(flush, 5) ||
        $past(flush, 6) || $past(flush, 7) || $past(flush, 8) || $past(flush, 9) || $past(flush, 10));
    envelope_meets_gate : assert property (@(posedge core_clk) disable iff (core_rst)
        $past(env_pop, 5) |-> gate_pop ||
        $past(flush, 1) || $past(flush, 2) || $past(flush, 3) || $past(flush, 4) || $past(flush, 5));

endmodule
