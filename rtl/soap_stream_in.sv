// Sample stream input: skid buffer, clock crossing FIFO and packet parser.
module soap_stream_in (
  input  logic        fe_clk,
  input  logic        clk,
  input  logic        fe_rst_n,
  input  logic        core_rst_n,   // clk side, asserts and releases at clk edges
  input  logic        port_rst_n,   // clk side, asserts at once, for sample_ready
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [63:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        core_running,
  output logic        pmem_load_valid,
  output logic [9:0]  pmem_load_half,
  output logic [63:0] pmem_load_data,
  output logic        x_wr_valid,
  output logic [9:0]  x_wr_word,
  output logic [63:0] x_wr_data,
  input  logic        x_wr_ready,
  output logic        y_wr_valid,
  output logic [9:0]  y_wr_word,
  output logic [63:0] y_wr_data,
  input  logic        y_wr_ready,
  output logic        csr_valid,
  output logic [7:0]  csr_index,
  output logic [31:0] csr_data,
  input  logic        csr_ready,
  output logic        err_prog,
  output logic        err_packet
);

  localparam int DEPTH = 8;

  // RESETS
  // The front end's own logic takes fe_rst_n through a synchronizer that asserts at
  // once. The clk side takes the core reset, and sample_ready also clears at once on
  // the port reset. No asynchronous clear is formed from both resets, since their
  // overlap can be as short as the gap between two edges.
  logic fe_side_rst_n;
  logic clk_side_rst_n;
  logic either_rst_n;
  logic read_enable;    // clk side out of reset, FIFO not being flushed
  logic write_enable;   // read_enable as seen in the fe_clk domain

  assign clk_side_rst_n = core_rst_n;
  assign either_rst_n = fe_side_rst_n & port_rst_n;

  soap_reset_sync u_fe_reset_sync (
    .clk       (fe_clk),
    .arst_n    (fe_rst_n),
    .test_mode (test_mode),
    .rst_n     (fe_side_rst_n)
  );

  soap_sync u_fe_reset_seen (
    .clk   (clk),
    .rst_n (clk_side_rst_n),
    .d     (fe_rst_n),
    .q     (read_enable)
  );

  soap_sync u_read_enable_seen (
    .clk   (fe_clk),
    .rst_n (fe_side_rst_n),
    .d     (read_enable),
    .q     (write_enable)
  );

  // POINTER CLEAR
  // Each side clears its own pointer pair at its clock edges while it sees both
  // resets asserted, so a short overlap clears a whole pair or none of it. A side that
  // misses the overlap keeps its pair, and the read side then follows the write
  // pointer while it flushes. The front end looks at its own reset through four
  // stages, so that a read side that was just released has stopped reading, on fe_rst_n
  // seen through its two stages, before the write pointer moves.
  logic fe_clear_rst_n;
  logic core_reset_seen_n;
  logic fe_reset_level_n;
  logic write_clear;
  logic read_clear;

  soap_reset_clocked #(.STAGES(4)) u_fe_clear_reset (
    .clk       (fe_clk),
    .arst_n    (fe_rst_n),
    .test_mode (test_mode),
    .rst_n     (fe_clear_rst_n)
  );

  soap_sync u_core_reset_seen (
    .clk   (fe_clk),
    .rst_n (1'b1),
    .d     (clk_side_rst_n),
    .q     (core_reset_seen_n)
  );

  soap_sync u_fe_reset_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fe_rst_n),
    .q     (fe_reset_level_n)
  );

  assign write_clear = !fe_clear_rst_n && !core_reset_seen_n;
  assign read_clear = !clk_side_rst_n && !fe_reset_level_n;

  // POINTER CROSSINGS
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;

  soap_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  soap_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (fe_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    gray_to_bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
    end
  endfunction

  // SAMPLE CAPTURE (fe_clk)
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_ready;
  logic        incoming;

  always_ff @(posedge fe_clk or negedge fe_side_rst_n) begin
    if (!fe_side_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_data <= sample_data;
      capture_valid <= sample_valid;
      capture_ready <= sample_ready;
    end
  end

  assign incoming = capture_valid & capture_ready & write_enable;

  // SKID BUFFER (fe_clk)
  logic [63:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        write_go;        // word in write_word goes into the FIFO at the next edge
  logic [63:0] write_word;
  logic [3:0]  filled;
  logic        full;
  logic        fifo_write;
  logic        locked;
  logic        ready_seen;

  assign filled = write_bin + 4'(write_go) - gray_to_bin(read_gray_seen);
  assign full = filled == 4'(DEPTH);
  assign fifo_write = ((skid_count != 2'd0) | incoming) & ~full & write_enable;
  assign skid_count_next = skid_count + 2'(incoming) - 2'(fifo_write);

  always_ff @(posedge fe_clk or negedge fe_side_rst_n) begin
    if (!fe_side_rst_n) begin
      skid_data[0] <= '0;
      skid_data[1] <= '0;
      skid_count <= '0;
    end else if (!write_enable) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (fifo_write & (skid_count == 2'd2)) begin
        skid_data[0] <= skid_data[1];
      end
      if (incoming & (skid_count_next == 2'd1) & ((skid_count == 2'd0) | fifo_write)) begin
        skid_data[0] <= capture_data;
      end
      if (incoming & (skid_count_next == 2'd2)) begin
        skid_data[1] <= capture_data;
      end
    end
  end

  // After rst_n alone, the lock holds sample_ready low until fe_rst_n has been pulsed, so
  // that the stream restarts on a packet boundary.
  always_ff @(posedge fe_clk or negedge fe_side_rst_n) begin
    if (!fe_side_rst_n) begin
      ready_seen <= 1'b0;
      locked <= 1'b0;
    end else begin
      ready_seen <= ready_seen | sample_ready;
      locked <= locked | (ready_seen & ~write_enable);
    end
  end

  // A word may still arrive at each of the next two edges, so ready asks for room for both.
  always_ff @(posedge fe_clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= write_enable & ~locked & ((skid_count_next + 2'(sample_ready)) <= 2'd1);
    end
  end

  // FIFO WRITE SIDE (fe_clk)
  // The write is registered once more, in flops without a reset. A front-end reset
  // can then upset at most the single write_go bit, and the pointer pair changes only
  // at fe_clk edges, by one step or by the clear.
  logic [63:0] fifo_mem [DEPTH];

  always_ff @(posedge fe_clk) begin
    write_go <= fifo_write;
    if (fifo_write) begin
      write_word <= (skid_count != 2'd0) ? skid_data[0] : capture_data;
    end
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_go) begin
      write_bin <= write_bin + 4'd1;
      write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    // FIFO words are read only once written, so this gate is not opened in reset, which
    // would also bring the clk side reset into an fe_clk gate.
    soap_clock_gate u_gate (
      .clk         (fe_clk),
      .rst_n       (1'b1),
      .enable      (write_go & (write_bin[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign fifo_mem[entry] = word;
  end

  // FIFO READ SIDE (clk)
  // While the clk side is in reset or flushing, the read pointer follows the
  // synchronized write pointer, which discards every word in the FIFO.
  logic [3:0]  write_bin_seen;
  logic        fifo_empty;
  logic        pop;
  logic        word_valid;
  logic [63:0] word;
  logic        take;
  logic [3:0]  read_bin_next;

  assign write_bin_seen = gray_to_bin(write_gray_seen);
  assign fifo_empty = read_bin == write_bin_seen;
  assign pop = read_enable & ~fifo_empty & (~word_valid | take);
  assign read_bin_next = read_enable ? read_bin + 4'(pop) : write_bin_seen;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      if (pop) begin
        word <= fifo_mem[read_bin[2:0]];
      end
      if (!read_enable) begin
        word_valid <= 1'b0;
      end else if (pop) begin
        word_valid <= 1'b1;
      end else if (take) begin
        word_valid <= 1'b0;
      end
    end
  end

  // PACKET PARSER (clk)
  typedef enum logic [2:0] {
    KIND_PROGRAM,
    KIND_X,
    KIND_Y,
    KIND_REGISTER,
    KIND_DISCARD
  } kind_t;

  logic [15:0] words_left;
  kind_t       kind;
  kind_t       header_kind;
  logic [9:0]  address;
  logic        header;
  logic        register_known;
  logic        out_hold;
  logic [9:0]  out_address;
  logic [63:0] out_data;

  logic        start_leaving;
  logic        core_claimed;

  assign header = words_left == 16'd0;
  assign register_known = address[7:0] < 8'd4;

  // A start word in the output register is taken by control in the cycle that this header
  // is read, before the core shows as running, so the header counts as arriving while running.
  assign start_leaving = csr_valid & (csr_index == 8'd0) & csr_data[0];
  assign core_claimed = core_running | start_leaving;

  // A word waits while the previous write is held off, so that writes to different
  // targets keep their packet order.
  assign out_hold = x_wr_valid & ~x_wr_ready | y_wr_valid & ~y_wr_ready | csr_valid & ~csr_ready;
  assign take = word_valid & ~out_hold;

  always_comb begin
    case (word[63:60])
      4'd1: header_kind = core_claimed ? KIND_DISCARD : KIND_PROGRAM;
      4'd2: header_kind = KIND_X;
      4'd3: header_kind = KIND_Y;
      4'd4: header_kind = KIND_REGISTER;
      default: header_kind = KIND_DISCARD;
    endcase
  end

  always_ff @(posedge clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      words_left <= '0;
      kind <= KIND_DISCARD;
      address <= '0;
      err_prog <= 1'b0;
      err_packet <= 1'b0;
    end else begin
      err_prog <= 1'b0;
      err_packet <= 1'b0;
      if (!read_enable) begin
        words_left <= '0;
      end else if (take & header) begin
        words_left <= word[47:32];
        kind <= header_kind;
        address <= word[9:0];
        err_prog <= (word[63:60] == 4'd1) & core_claimed;
        err_packet <= (word[63:60] == 4'd0) | (word[63:60] > 4'd4);
      end else if (take) begin
        words_left <= words_left - 16'd1;
        address <= address + 10'd1;
        err_packet <= (kind == KIND_REGISTER) & ~register_known;
      end
    end
  end

  // TARGET PORTS
  always_ff @(posedge clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      pmem_load_valid <= 1'b0;
      x_wr_valid <= 1'b0;
      y_wr_valid <= 1'b0;
      csr_valid <= 1'b0;
      out_address <= '0;
      out_data <= '0;
    end else begin
      if (!read_enable) begin
        pmem_load_valid <= 1'b0;
        x_wr_valid <= 1'b0;
        y_wr_valid <= 1'b0;
        csr_valid <= 1'b0;
      end else if (!out_hold) begin
        pmem_load_valid <= take & ~header & (kind == KIND_PROGRAM);
        x_wr_valid <= take & ~header & (kind == KIND_X);
        y_wr_valid <= take & ~header & (kind == KIND_Y);
        csr_valid <= take & ~header & (kind == KIND_REGISTER) & register_known;
      end
      if (take & ~header) begin
        out_address <= address;
        out_data <= word;
      end
    end
  end

  assign pmem_load_half = out_address;
  assign pmem_load_data = out_data;
  assign x_wr_word = out_address;
  assign x_wr_data = out_data;
  assign y_wr_word = out_address;
  assign y_wr_data = out_data;
  assign csr_index = out_address[7:0];
  assign csr_data = out_data[31:0];

endmodule
