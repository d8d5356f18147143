// Posted APB writes cross from pclk into core_clk through this four-entry
// FIFO. Each side keeps a binary count and a registered Gray copy, and only
// the Gray copy crosses, through two-flop synchronizers. Entries are written
// on pclk and read on core_clk once the synchronized write pointer shows
// them, so their registers carry no reset. Either side's reset holds its own
// pointer and its copy of the other pointer at zero.

module write_fifo (
  input  logic        pclk,
  input  logic        wr_rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [13:0] push_addr,
  input  logic [31:0] push_data,
  output logic        full,
  output logic        empty,
  input  logic        core_clk,
  input  logic        rd_rst,
  output logic        head_valid,
  output logic [13:0] head_addr,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 46;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [2:0]       write_count;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_core;
  logic [2:0]       read_count;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_apb;
  logic             write_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  // Write side
  assign full = write_gray == {~read_gray_apb[2:1], read_gray_apb[0]};
  assign empty = write_gray == read_gray_apb;
  assign write_enable = push && !full && !wr_rst;

  always_ff @(posedge pclk) begin
    if (wr_rst) begin
      write_count <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_enable) begin
      write_count <= write_count + 3'd1;
      write_gray <= to_gray(write_count + 3'd1);
    end
  end

  sync_2ff #(.WIDTH(3)) u_read_sync (
    .clk      (pclk),
    .rst      (wr_rst),
    .data_in  (read_gray),
    .data_out (read_gray_apb)
  );

  // Entry registers
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    clock_gate u_gate (
      .clk     (pclk),
      .enable  (write_enable && write_count[1:0] == index),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= {push_addr, push_data};
    end

    assign entry[index] = value;
  end

  // Read side
  sync_2ff #(.WIDTH(3)) u_write_sync (
    .clk      (core_clk),
    .rst      (rd_rst),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign head_valid = read_gray != write_gray_core;
  assign {head_addr, head_data} = entry[read_count[1:0]];

  always_ff @(posedge core_clk) begin
    if (rd_rst) begin
      read_count <= 3'd0;
      read_gray <= 3'd0;
    end else if (head_pop) begin
      read_count <= read_count + 3'd1;
      read_gray <= to_gray(read_count + 3'd1);
    end
  end

  // Pointer checks
  no_overflow: assert property (@(posedge pclk) disable iff (wr_rst !== 1'b0) push |-> !full);
  no_underflow: assert property (@(posedge core_clk) disable iff (rd_rst !== 1'b0) head_pop |-> head_valid);

endmodule
