// Applies posted writes from the head of the write FIFO in the core domain.
// Even envelope samples, table words 0 to 2 and STATUS writes are taken in
// one cycle. An odd sample or a table word 3 is first loaded into the commit
// registers and then waits until its macro is not read, and the FIFO entry
// is popped in the cycle the write goes out. The core sticky status bits
// live here because their clear arrives through the FIFO, in APB order.

module write_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [13:0]  head_addr,
  input  logic [31:0]  head_data,
  output logic         head_pop,
  output logic         env_wr_valid,
  output logic [11:0]  env_wr_word,
  output logic [63:0]  env_wr_data,
  input  logic         env_wr_accept,
  output logic         tbl_wr_valid,
  output logic [6:0]   tbl_wr_index,
  output logic [127:0] tbl_wr_data,
  input  logic         tbl_wr_accept,
  input  logic         late_event,
  input  logic         sync_jump_event,
  input  logic         sync_same_event,
  output logic [2:0]   status_core
);

  logic        envelope_entry;
  logic        table_entry;
  logic        status_entry;
  logic        commit_entry;
  logic        take;
  logic        load_even;
  logic [2:0]  load_word;
  logic        load_commit;
  logic        status_clear;
  logic        commit_done;
  logic        env_pending;
  logic        table_pending;
  logic [11:0] commit_address;
  logic [31:0] commit_data;
  logic [31:0] even_sample;
  logic [31:0] table_word [3];
  logic        even_clk;
  logic [2:0]  word_clk;
  logic        commit_clk;
  logic        late;
  logic        sync_jump;
  logic        sync_same;

  // Head decode
  // The APB slave posts only valid addresses, so two address bits tell
  // the three kinds apart.
  assign envelope_entry = !head_addr[13];
  assign table_entry = head_addr[13:12] == 2'b10;
  assign status_entry = head_addr[13:12] == 2'b11;
  assign commit_entry = envelope_entry ? head_addr[0] : (table_entry && head_addr[1:0] == 2'd3);

  assign take = head_valid && !env_pending && !table_pending && !rst;
  assign load_even = take && envelope_entry && !head_addr[0];
  assign load_commit = take && commit_entry;
  assign status_clear = take && status_entry;

  for (genvar word = 0; word < 3; word++) begin : gen_load_word
    assign load_word[word] = take && table_entry && head_addr[1:0] == word;
  end

  // Pending commit
  assign env_wr_valid = env_pending && !rst;
  assign tbl_wr_valid = table_pending && !rst;
  assign commit_done = (env_wr_valid && env_wr_accept) || (tbl_wr_valid && tbl_wr_accept);
  assign head_pop = (take && !commit_entry) || commit_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      env_pending <= 1'b0;
      table_pending <= 1'b0;
    end else if (load_commit) begin
      env_pending <= envelope_entry;
      table_pending <= table_entry;
    end else if (commit_done) begin
      env_pending <= 1'b0;
      table_pending <= 1'b0;
    end
  end

  // Staging registers
  // A reset of either domain clears the held words, so that a commit after
  // the reset never picks up a half of a word written before it.
  clock_gate u_even_gate (
    .clk     (clk),
    .enable  (load_even || rst),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (rst) begin
      even_sample <= '0;
    end else begin
      even_sample <= head_data;
    end
  end

  for (genvar word = 0; word < 3; word++) begin : gen_table_word
    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (load_word[word] || rst),
      .scan_en (scan_en),
      .gclk    (word_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge word_clk[word]) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= head_data;
      end
    end

    assign table_word[word] = value;
  end

  clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (load_commit),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_address <= envelope_entry ? head_addr[12:1] : {5'd0, head_addr[8:2]};
    commit_data <= head_data;
  end

  // Commit outputs
  assign env_wr_word = commit_address;
  assign env_wr_data = {commit_data, even_sample};
  assign tbl_wr_index = commit_address[6:0];
  assign tbl_wr_data = {commit_data, table_word[2], table_word[1], table_word[0]};

  // Core sticky status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      late <= 1'b0;
      sync_jump <= 1'b0;
      sync_same <= 1'b0;
    end else begin
      late <= late_event || (late && !(status_clear && head_data[1]));
      sync_jump <= sync_jump_event || (sync_jump && !(status_clear && head_data[2]));
      sync_same <= sync_same_event || (sync_same && !(status_clear && head_data[3]));
    end
  end

  assign status_core = {sync_same, sync_jump, late};

  // Head checks
  valid_address: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    head_valid |-> !head_addr[13] || head_addr[13:9] == 5'b10000 || head_addr == 14'h3001);
  one_commit: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(env_pending && table_pending));

endmodule
