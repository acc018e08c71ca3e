// Control and status registers, run start and halt, sticky flags and run length.
module soap_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,   // asserts at once, for done
  input  logic        csr_valid,
  input  logic [7:0]  csr_index,
  input  logic [31:0] csr_data,
  output logic        csr_ready,
  output logic        start,
  output logic [11:0] start_addr,
  output logic        halt_req,
  input  logic        running,
  input  logic        halted,
  input  logic        issue,
  input  logic        err_bundle,
  input  logic        err_write,
  input  logic        err_loop,
  input  logic        err_reg,
  input  logic        err_branch,
  input  logic [3:0]  lane_ovf,
  input  logic [3:0]  lane_sat,
  input  logic        err_prog,
  input  logic        err_packet,
  output logic        out_start,
  output logic        out_mem,
  output logic [9:0]  out_word,
  output logic [10:0] out_count,
  output logic [15:0] status_flags,
  output logic [31:0] run_cycles,
  input  logic        out_busy,
  output logic        done
);

  localparam logic [7:0] CTRL = 8'd0;
  localparam logic [7:0] START_ADDR = 8'd1;
  localparam logic [7:0] OUT_ADDR = 8'd2;
  localparam logic [7:0] OUT_COUNT = 8'd3;

  // REGISTER WRITES
  // A start is held at the port while the result engine is still busy with the last halt,
  // including the two cycles before out_busy rises. A start written together with a halt
  // request is also held while the core stops, so that it starts the next run.
  logic        engine_busy;
  logic        write;
  logic        ctrl_offered;
  logic        ctrl_write;
  logic        core_active;
  logic        start_held;
  logic        start_accept;
  logic        start_refused;
  logic        halt_accept;
  logic        flags_clear;
  logic [10:0] out_addr_reg;
  logic [10:0] out_count_reg;

  assign engine_busy = out_busy | out_start | halted;
  assign core_active = running | start;
  assign ctrl_offered = csr_valid & (csr_index == CTRL);
  assign start_held = csr_data[0] & (engine_busy | (csr_data[1] & core_active));
  assign csr_ready = ~((csr_index == CTRL) & start_held);
  assign write = csr_valid & csr_ready;
  assign ctrl_write = write & (csr_index == CTRL);
  assign start_accept = ctrl_write & csr_data[0] & ~core_active;
  assign start_refused = ctrl_write & csr_data[0] & core_active;
  assign flags_clear = ctrl_write & csr_data[2];

  // The halt request acts while its write is still held. Repeats while the core stops
  // are ignored by decode.
  assign halt_accept = ctrl_offered & csr_data[1] & core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_addr <= '0;
      out_addr_reg <= '0;
      out_count_reg <= '0;
      start <= 1'b0;
      halt_req <= 1'b0;
    end else begin
      start <= start_accept;
      halt_req <= halt_accept;
      if (write & (csr_index == START_ADDR)) begin
        start_addr <= csr_data[11:0];
      end
      if (write & (csr_index == OUT_ADDR)) begin
        out_addr_reg <= csr_data[10:0];
      end
      if (write & (csr_index == OUT_COUNT)) begin
        out_count_reg <= csr_data[10:0];
      end
    end
  end

  // STICKY FLAGS
  // A flag set in the same cycle as a clear stays set.
  logic [15:0] flags;
  logic [15:0] flags_next;
  logic [15:0] flags_set;

  assign flags_set = {err_branch, start_refused, err_packet, err_prog, err_reg, err_loop, err_write,
                      err_bundle, lane_sat, lane_ovf};
  assign flags_next = (flags_clear ? 16'd0 : flags) | flags_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flags_next;
    end
  end

  // RUN LENGTH
  // Cycles are counted from the first issue of the run, and the length takes the count of
  // each later issue, so stalls and bubbles between issues are included.
  logic        counting;
  logic [31:0] cycles;
  logic [31:0] cycles_next;

  assign cycles_next = (cycles == '1) ? cycles : cycles + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles <= '0;
      run_cycles <= '0;
    end else if (start) begin
      counting <= 1'b0;
      run_cycles <= '0;
    end else if (issue & ~counting) begin
      counting <= 1'b1;
      cycles <= 32'd1;
      run_cycles <= 32'd1;
    end else if (counting & running) begin
      cycles <= cycles_next;
      if (issue) begin
        run_cycles <= cycles_next;
      end
    end
  end

  // HALT
  // OUT_ADDR, OUT_COUNT and the flags are taken when the core halts and held for the
  // result engine until the next halt.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_mem <= 1'b0;
      out_word <= '0;
      out_count <= '0;
      status_flags <= '0;
    end else begin
      out_start <= halted;
      if (halted) begin
        out_mem <= out_addr_reg[10];
        out_word <= out_addr_reg[9:0];
        out_count <= out_count_reg;
        status_flags <= flags_next;
      end
    end
  end

  // The port reset holds done low from the moment rst_n asserts, while the core reset
  // reaches the rest of control at the clk edges after.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      done <= 1'b0;
    end else if (halted) begin
      done <= 1'b1;
    end else if (start_accept) begin
      done <= 1'b0;
    end
  end

endmodule
