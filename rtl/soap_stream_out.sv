// Result engine: reads the selected data memory and sends the words and a status word.
module soap_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,   // asserts at once, for result_valid
  input  logic        scan_en,
  input  logic        out_start,
  input  logic        out_mem,
  input  logic [9:0]  out_word,
  input  logic [10:0] out_count,
  input  logic        halt_cause,
  input  logic [15:0] status_flags,
  input  logic [31:0] run_cycles,
  output logic        out_busy,
  output logic        x_rd_valid,
  output logic [9:0]  x_rd_word,
  input  logic        x_rd_ready,
  input  logic        x_rd_data_valid,
  input  logic [63:0] x_rd_data,
  output logic        y_rd_valid,
  output logic [9:0]  y_rd_word,
  input  logic        y_rd_ready,
  input  logic        y_rd_data_valid,
  input  logic [63:0] y_rd_data,
  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready
);

  localparam int DEPTH = 8;   // covers the data memory read latency at one word per cycle

  // READ REQUESTS
  logic        read_pending;
  logic [9:0]  read_word;
  logic [10:0] reads_left;
  logic [3:0]  in_flight;
  logic        status_pending;
  logic        read_done;
  logic        returned;
  logic [63:0] returned_data;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  stored;
  logic        push_data;
  logic        push_status;
  logic [3:0]  in_flight_next;
  logic [10:0] reads_left_next;

  assign x_rd_valid = read_pending & ~out_mem;
  assign y_rd_valid = read_pending & out_mem;
  assign x_rd_word = read_word;
  assign y_rd_word = read_word;
  assign read_done = read_pending & (out_mem ? y_rd_ready : x_rd_ready);
  assign returned = out_mem ? y_rd_data_valid : x_rd_data_valid;
  assign returned_data = out_mem ? y_rd_data : x_rd_data;

  // Credits count every word stored, in flight or requested against the FIFO depth.
  // Words leaving through the output register are credited one cycle late.
  assign stored = write_ptr - read_ptr;
  assign in_flight_next = in_flight + 4'(read_done) - 4'(returned);
  assign reads_left_next = reads_left - 11'(read_done);
  assign push_data = returned;
  assign push_status = status_pending & (reads_left == 11'd0) & ~read_pending &
                       (in_flight == 4'd0) & (stored != 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word <= '0;
      reads_left <= '0;
      in_flight <= '0;
      status_pending <= 1'b0;
    end else if (out_start) begin
      read_pending <= out_count != 11'd0;
      read_word <= out_word;
      reads_left <= out_count;
      status_pending <= 1'b1;
    end else begin
      read_pending <= (reads_left_next != 11'd0) &
                      ((stored + 4'(push_data) + in_flight_next) < 4'(DEPTH));
      if (read_done) begin
        read_word <= read_word + 10'd1;
      end
      reads_left <= reads_left_next;
      in_flight <= in_flight_next;
      if (push_status) begin
        status_pending <= 1'b0;
      end
    end
  end

  // OUTPUT FIFO
  logic [64:0] fifo_mem [DEPTH];   // bit 64 marks the status word
  logic [64:0] fifo_word;
  logic        push;

  assign push = push_data | push_status;
  assign fifo_word = push_status ? {1'b1, 8'hA5, 7'h00, halt_cause, status_flags, run_cycles} : {1'b0, returned_data};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    soap_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push & (write_ptr[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= fifo_word;
      end
    end

    assign fifo_mem[entry] = word;
  end

  // OUTPUT REGISTER
  // result_ready passes one gate into load. Everything it steers is precomputed from
  // flops and only selected by load, to keep the 3.26 ns input budget.
  logic        load;
  logic        result_last;
  logic        have_word;
  logic [3:0]  read_ptr_after;
  logic        busy_after;

  assign load = ~result_valid | result_ready;
  assign have_word = stored != 4'd0;
  assign read_ptr_after = read_ptr + 4'(have_word);
  assign busy_after = out_busy & ~(result_valid & result_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      result_last <= 1'b0;
      result_data <= '0;
      out_busy <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (load) begin
        read_ptr <= read_ptr_after;
        result_last <= fifo_mem[read_ptr[2:0]][64];
        result_data <= fifo_mem[read_ptr[2:0]][63:0];
      end
      if (out_start) begin
        out_busy <= 1'b1;
      end else if (load) begin
        out_busy <= busy_after;
      end
    end
  end

  // The port reset holds the valid flag low from the moment rst_n asserts, while the
  // core reset reaches the rest of the engine at the clk edges after.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      result_valid <= 1'b0;
    end else if (load) begin
      result_valid <= have_word;
    end
  end

endmodule
