// APB3 slave for the register block and the write side of the posted
// write FIFO. The address is decoded in the setup phase and prdata and
// pslverr are registered at its end, so reads finish in their first access
// cycle. Writes to the memory windows and to STATUS go into the FIFO, and
// pready is held low while it is full.

module apb_slave #(
  parameter int QUEUE_DEPTH = 8,
  parameter int LEAD_ENV = 9,
  parameter int LEAD_CARRIER = 19,
  parameter int LEAD_GATE = 4
) (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_core_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        fifo_push,
  output logic [13:0] fifo_addr,
  output logic [31:0] fifo_data,
  input  logic        fifo_full,
  input  logic        fifo_empty,
  input  logic [2:0]  status_core
);

  localparam logic [31:0] ID_VALUE = 32'h4D50_4743;
  localparam logic [31:0] CONFIG_VALUE = {
    3'd0, 5'(LEAD_GATE),
    3'd0, 5'(LEAD_CARRIER),
    3'd0, 5'(LEAD_ENV),
    3'd0, 5'(QUEUE_DEPTH)
  };

  localparam logic [15:0] ID_ADDR = 16'hC000;
  localparam logic [15:0] STATUS_ADDR = 16'hC004;
  localparam logic [15:0] CONFIG_ADDR = 16'hC008;

  logic        in_reset;
  logic        setup;
  logic        access;
  logic        complete;
  logic        aligned;
  logic        memory_window;
  logic        id_select;
  logic        status_select;
  logic        config_select;
  logic        write_allowed;
  logic        read_allowed;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [2:0]  status_core_apb;
  logic        lost;
  logic        error;
  logic        lost_event;
  logic        error_event;
  logic        lost_clear;
  logic        error_clear;
  logic        core_rst_delayed;
  logic        fifo_occupied;

  // Transfer registers
  logic [31:0] read_data_q;
  logic        error_q;
  logic        post_q;
  logic        status_write_q;
  logic        setup_in_reset_q;

  assign in_reset = apb_rst || apb_core_rst;
  assign setup = psel && !penable;
  assign access = psel && penable;

  // Address decode
  assign aligned = paddr[1:0] == 2'b00;
  assign memory_window = !paddr[15] || paddr[15:11] == 5'b10000;
  assign id_select = paddr == ID_ADDR;
  assign status_select = paddr == STATUS_ADDR;
  assign config_select = paddr == CONFIG_ADDR;
  assign write_allowed = pwrite && aligned && (memory_window || status_select);
  assign read_allowed = !pwrite && (id_select || status_select || config_select);

  assign status_value = {
    25'd0,
    apb_core_rst,
    error,
    lost,
    status_core_apb,
    fifo_empty
  };

  always_comb begin
    read_value = 32'd0;
    if (id_select) begin
      read_value = ID_VALUE;
    end
    if (status_select) begin
      read_value = status_value;
    end
    if (config_select) begin
      read_value = CONFIG_VALUE;
    end
  end

  // Setup phase
  // A core reset alone still returns the register value with the error,
  // so that software can read the core_reset status bit.
  always_ff @(posedge pclk) begin
    if (setup) begin
      error_q <= in_reset || !(write_allowed || read_allowed);
      read_data_q <= (read_allowed && !apb_rst) ? read_value : 32'd0;
      post_q <= write_allowed && !in_reset;
      status_write_q <= status_select;
      setup_in_reset_q <= apb_rst;
    end else if (apb_rst) begin
      error_q <= 1'b0;
      read_data_q <= 32'd0;
      post_q <= 1'b0;
      status_write_q <= 1'b0;
      setup_in_reset_q <= 1'b0;
    end
  end

  // Access phase
  // A reset that asserts during the access phase ends the transfer at once
  // with an error and without a push.
  assign pready = in_reset || !(post_q && fifo_full);
  assign pslverr = error_q || in_reset;
  assign prdata = apb_rst ? 32'd0 : read_data_q;
  assign complete = access && pready;

  assign fifo_push = access && post_q && !fifo_full && !in_reset;
  assign fifo_addr = paddr[15:2];
  assign fifo_data = pwdata;

  // Sticky error and lost bits
  // A core reset empties the core side first, so the read pointer seen here
  // may jump back in the cycle the reset arrives. The occupancy is therefore
  // taken from the cycle before, with a push in that cycle counted too.
  // The read pointer seen here lags by up to three cycles, so a write that
  // the core applied just before its reset can still set lost.
  always_ff @(posedge pclk) begin
    core_rst_delayed <= apb_core_rst;
    fifo_occupied <= !fifo_empty || fifo_push;
  end

  assign lost_event = apb_core_rst && !core_rst_delayed && fifo_occupied;
  assign error_event = complete && pslverr && !apb_rst && !setup_in_reset_q;
  assign lost_clear = fifo_push && status_write_q && pwdata[4];
  assign error_clear = fifo_push && status_write_q && pwdata[5];

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      lost <= 1'b0;
      error <= 1'b0;
    end else begin
      lost <= lost_event || (lost && !lost_clear);
      error <= error_event || (error && !error_clear);
    end
  end

  sync_2ff #(.WIDTH(3)) u_status_sync (
    .clk      (pclk),
    .rst      (apb_rst),
    .data_in  (status_core),
    .data_out (status_core_apb)
  );

endmodule
