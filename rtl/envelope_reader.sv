// Envelope memory of sixteen single-port banks and the pulse read sequencer. Word w lies in
// bank w[3:0] at row w[11:4], so a pulse reads consecutive banks, one word a cycle. The read
// is addressed straight from the release and the queue head, and a write gets its bank only
// in a cycle in which that bank is not read. The read data passes a first mux level per
// channel (banks 0 to 7 and banks 8 to 15) and a second one that picks the channel.
module envelope_reader #(
  parameter int ENV_READ_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        rel_valid,
  input  logic [11:0] rel_start,
  input  logic [11:0] rel_length,
  input  logic        wr_valid,
  input  logic [11:0] wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_accept,
  output logic [31:0] env_even,
  output logic [31:0] env_odd,
  output logic        reading
);

  localparam int BANKS = 16;

  // Read sequencer
  logic [11:0] next_word;
  logic [11:0] remaining;
  logic [11:0] read_count;
  logic [11:0] read_word;
  logic read_active;

  assign read_count = rel_valid ? rel_length : remaining;
  assign read_word = rel_valid ? rel_start : next_word;
  assign read_active = read_count != '0;
  assign reading = read_active;

  always_ff @(posedge clk) begin
    if (rst || flush || !read_active) begin
      remaining <= '0;
    end else begin
      remaining <= read_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_word <= '0;
    end else if (read_active) begin
      next_word <= read_word + 1'b1;
    end
  end

  // Write arbitration, the read wins its bank
  assign wr_accept = wr_valid && !(read_active && read_word[3:0] == wr_word[3:0]);

  // Banks
  logic [63:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_active && read_word[3:0] == 4'(b);
    assign bank_write = wr_valid && wr_word[3:0] == 4'(b) && !bank_read;

    sram_env_bank u_bank (
      .clk(clk),
      .ce(bank_read || bank_write),
      .we(bank_write),
      .addr(bank_read ? read_word[11:4] : wr_word[11:4]),
      .wdata(wr_data),
      .rdata(bank_data[b])
    );
  end

  // First mux level, one per channel
  logic [3:0] read_bank;
  logic [63:0] channel_word [2];
  logic channel_select;

  always_ff @(posedge clk) begin
    read_bank <= read_word[3:0];
  end

  always_ff @(posedge clk) begin
    channel_word[0] <= bank_data[{1'b0, read_bank[2:0]}];
    channel_word[1] <= bank_data[{1'b1, read_bank[2:0]}];
    channel_select <= read_bank[3];
  end

  // Second mux level
  always_ff @(posedge clk) begin
    env_even <= channel_word[channel_select][31:0];
    env_odd <= channel_word[channel_select][63:32];
  end

  // Address cycle and two mux levels
  stage_count : assert property (@(posedge clk) ENV_READ_STAGES == 3);

endmodule
