// Quad-MAC VLIW signal processor with its memories and stream interfaces.
module soapberry #(
  parameter int NUM_DATA_REGS = 48
) (
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic [63:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,
  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        done,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,       // unused until the flow stitches the chains
  output logic [7:0]  scan_out
);

  // SCAN PORTS
  // The flow stitches the chains after placement, so the RTL ties the outputs low.
  assign scan_out = 8'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // RESETS
  // The core reset asserts and releases at clk edges, so that no register in front of a
  // macro pin changes between two edges. The port reset asserts at once and clears only
  // the flags that must fall while rst_n is low.
  logic core_rst_n;
  logic port_rst_n;

  soap_reset_clocked u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  soap_reset_sync u_port_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  // INPUT STREAM
  logic        running;
  logic        start;
  logic        core_active;   // running, or started in the last cycle
  logic        pmem_load_valid;
  logic [9:0]  pmem_load_half;
  logic [63:0] pmem_load_data;
  logic        x_wr_valid;
  logic [9:0]  x_wr_word;
  logic [63:0] x_wr_data;
  logic        x_wr_ready;
  logic        y_wr_valid;
  logic [9:0]  y_wr_word;
  logic [63:0] y_wr_data;
  logic        y_wr_ready;
  logic        csr_valid;
  logic [7:0]  csr_index;
  logic [31:0] csr_data;
  logic        csr_ready;
  logic        err_prog;
  logic        err_packet;

  assign core_active = running | start;

  soap_stream_in u_stream_in (
    .fe_clk          (fe_clk),
    .clk             (clk),
    .fe_rst_n        (fe_rst_n),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .core_running    (core_active),
    .pmem_load_valid (pmem_load_valid),
    .pmem_load_half  (pmem_load_half),
    .pmem_load_data  (pmem_load_data),
    .x_wr_valid      (x_wr_valid),
    .x_wr_word       (x_wr_word),
    .x_wr_data       (x_wr_data),
    .x_wr_ready      (x_wr_ready),
    .y_wr_valid      (y_wr_valid),
    .y_wr_word       (y_wr_word),
    .y_wr_data       (y_wr_data),
    .y_wr_ready      (y_wr_ready),
    .csr_valid       (csr_valid),
    .csr_index       (csr_index),
    .csr_data        (csr_data),
    .csr_ready       (csr_ready),
    .err_prog        (err_prog),
    .err_packet      (err_packet)
  );

  // CONTROL
  logic [11:0] start_addr;
  logic        halt_req;
  logic        halted;
  logic        halt_cause;
  logic        issue;
  logic        err_bundle;
  logic        err_write;
  logic        err_loop;
  logic        err_reg;
  logic        err_branch;
  logic [3:0]  lane_ovf;
  logic [3:0]  lane_sat;
  logic        out_start;
  logic        out_mem;
  logic [9:0]  out_word;
  logic [10:0] out_count;
  logic [15:0] status_flags;
  logic [31:0] run_cycles;
  logic        out_busy;

  soap_control u_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .csr_valid    (csr_valid),
    .csr_index    (csr_index),
    .csr_data     (csr_data),
    .csr_ready    (csr_ready),
    .start        (start),
    .start_addr   (start_addr),
    .halt_req     (halt_req),
    .running      (running),
    .halted       (halted),
    .issue        (issue),
    .err_bundle   (err_bundle),
    .err_write    (err_write),
    .err_loop     (err_loop),
    .err_reg      (err_reg),
    .err_branch   (err_branch),
    .lane_ovf     (lane_ovf),
    .lane_sat     (lane_sat),
    .err_prog     (err_prog),
    .err_packet   (err_packet),
    .out_start    (out_start),
    .out_mem      (out_mem),
    .out_word     (out_word),
    .out_count    (out_count),
    .status_flags (status_flags),
    .run_cycles   (run_cycles),
    .out_busy     (out_busy),
    .done         (done)
  );

  // RESULT STREAM
  logic        x_rd_valid;
  logic [9:0]  x_rd_word;
  logic        x_rd_ready;
  logic        x_rd_data_valid;
  logic [63:0] x_rd_data;
  logic        y_rd_valid;
  logic [9:0]  y_rd_word;
  logic        y_rd_ready;
  logic        y_rd_data_valid;
  logic [63:0] y_rd_data;

  soap_stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .out_start       (out_start),
    .out_mem         (out_mem),
    .out_word        (out_word),
    .out_count       (out_count),
    .halt_cause      (halt_cause),
    .status_flags    (status_flags),
    .run_cycles      (run_cycles),
    .out_busy        (out_busy),
    .x_rd_valid      (x_rd_valid),
    .x_rd_word       (x_rd_word),
    .x_rd_ready      (x_rd_ready),
    .x_rd_data_valid (x_rd_data_valid),
    .x_rd_data       (x_rd_data),
    .y_rd_valid      (y_rd_valid),
    .y_rd_word       (y_rd_word),
    .y_rd_ready      (y_rd_ready),
    .y_rd_data_valid (y_rd_data_valid),
    .y_rd_data       (y_rd_data),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready)
  );

  // PROGRAM MEMORY AND FETCH
  logic         pmem_read;
  logic [8:0]   pmem_line;
  logic         pmem_sequential;
  logic [8:0]   pmem_next_line;
  logic [127:0] pmem_rdata;
  logic         stop;
  logic         redirect;
  logic [11:0]  redirect_addr;
  logic         loop_set;
  logic         loop_level;
  logic [8:0]   loop_start_line;
  logic [11:0]  loop_end;
  logic [15:0]  loop_count;
  logic         loop_clear;
  logic         id_valid;
  logic [127:0] id_bundle;
  logic [3:0]   id_parcels;
  logic [11:0]  id_addr;
  logic         id_overlong;
  logic         id_accept;

  soap_pmem u_pmem (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fetch_read       (pmem_read),
    .fetch_line       (pmem_line),
    .fetch_sequential (pmem_sequential),
    .fetch_next_line  (pmem_next_line),
    .fetch_rdata      (pmem_rdata),
    .load_valid       (pmem_load_valid),
    .load_half        (pmem_load_half),
    .load_data        (pmem_load_data)
  );

  soap_fetch u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .start_addr      (start_addr),
    .stop            (stop),
    .redirect        (redirect),
    .redirect_addr   (redirect_addr),
    .loop_set        (loop_set),
    .loop_level      (loop_level),
    .loop_start_line (loop_start_line),
    .loop_end        (loop_end),
    .loop_count      (loop_count),
    .loop_clear      (loop_clear),
    .pmem_read       (pmem_read),
    .pmem_line       (pmem_line),
    .pmem_sequential (pmem_sequential),
    .pmem_next_line  (pmem_next_line),
    .pmem_rdata      (pmem_rdata),
    .id_valid        (id_valid),
    .id_bundle       (id_bundle),
    .id_parcels      (id_parcels),
    .id_addr         (id_addr),
    .id_overlong     (id_overlong),
    .id_accept       (id_accept)
  );

  // DECODE
  logic [13:0][5:0]  read_addr;
  logic [13:0][4:0]  rr_select;
  logic [3:0][3:0]   rr_select_ex2;
  logic [3:0][4:0]   ex1_select;
  logic [3:0][4:0]   ex2_select;
  logic [3:0]        lane_valid;
  logic [3:0][2:0]   lane_func;
  logic [3:0][1:0]   lane_post;
  logic [3:0][5:0]   lane_shift;
  logic [3:0]        lane_a_high;
  logic [3:0]        lane_b_high;
  logic [3:0]        lane_write;
  logic [3:0][5:0]   lane_dest;
  logic [1:0]        agu_access;
  logic [1:0][1:0]   agu_set;
  logic [1:0][1:0]   agu_mode;
  logic [1:0]        agu_setup;
  logic [1:0][1:0]   agu_setup_reg;
  logic [1:0][1:0]   agu_setup_set;
  logic [1:0][15:0]  agu_setup_value;
  logic [1:0]        mem_load;
  logic [1:0]        mem_store;
  logic [1:0]        mem_round;
  logic [1:0]        load_write;
  logic [1:0][4:0]   load_pair;
  logic [13:0][39:0] rr_operand;

  soap_decode #(
    .NUM_DATA_REGS (NUM_DATA_REGS)
  ) u_decode (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (start),
    .halt_req        (halt_req),
    .running         (running),
    .halted          (halted),
    .halt_cause      (halt_cause),
    .issue           (issue),
    .err_bundle      (err_bundle),
    .err_write       (err_write),
    .err_loop        (err_loop),
    .err_reg         (err_reg),
    .err_branch      (err_branch),
    .id_valid        (id_valid),
    .id_bundle       (id_bundle),
    .id_parcels      (id_parcels),
    .id_addr         (id_addr),
    .id_overlong     (id_overlong),
    .id_accept       (id_accept),
    .stop            (stop),
    .redirect        (redirect),
    .redirect_addr   (redirect_addr),
    .loop_set        (loop_set),
    .loop_level      (loop_level),
    .loop_start_line (loop_start_line),
    .loop_end        (loop_end),
    .loop_count      (loop_count),
    .loop_clear      (loop_clear),
    .read_addr       (read_addr),
    .rr_select       (rr_select),
    .rr_select_ex2   (rr_select_ex2),
    .ex1_select      (ex1_select),
    .ex2_select      (ex2_select),
    .branch_value    (rr_operand[12]),
    .lane_valid      (lane_valid),
    .lane_func       (lane_func),
    .lane_post       (lane_post),
    .lane_shift      (lane_shift),
    .lane_a_high     (lane_a_high),
    .lane_b_high     (lane_b_high),
    .lane_write      (lane_write),
    .lane_dest       (lane_dest),
    .agu_access      (agu_access),
    .agu_set         (agu_set),
    .agu_mode        (agu_mode),
    .agu_setup       (agu_setup),
    .agu_setup_reg   (agu_setup_reg),
    .agu_setup_set   (agu_setup_set),
    .agu_setup_value (agu_setup_value),
    .mem_load        (mem_load),
    .mem_store       (mem_store),
    .mem_round       (mem_round),
    .load_write      (load_write),
    .load_pair       (load_pair)
  );

  // REGISTER FILE AND FORWARDING
  logic [13:0][39:0] read_data;
  logic [1:0][63:0]  load_data;
  logic [3:0][39:0]  ex1_acc;
  logic [3:0][39:0]  ex1_acc_bypass;
  logic [3:0][39:0]  ex2_acc;
  logic [3:0][39:0]  ex2_acc_select;
  logic [3:0][39:0]  ex2_result;
  logic [3:0][39:0]  wb_result;

  soap_regfile #(
    .NUM_DATA_REGS (NUM_DATA_REGS)
  ) u_regfile (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .lane_write (lane_write),
    .lane_dest  (lane_dest),
    .lane_data  (wb_result),
    .load_write (load_write),
    .load_pair  (load_pair),
    .load_data  (load_data)
  );

  soap_forward u_forward (
    .read_data      (read_data),
    .rr_select      (rr_select),
    .rr_select_ex2  (rr_select_ex2),
    .rr_operand     (rr_operand),
    .ex1_acc        (ex1_acc),
    .ex1_select     (ex1_select),
    .ex1_acc_bypass (ex1_acc_bypass),
    .ex2_acc        (ex2_acc),
    .ex2_select     (ex2_select),
    .ex2_acc_select (ex2_acc_select),
    .ex2_result     (ex2_result),
    .wb_result      (wb_result)
  );

  // LANES
  soap_mac_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rr_valid       (lane_valid[0]),
    .rr_func        (lane_func[0]),
    .rr_post        (lane_post[0]),
    .rr_shift       (lane_shift[0]),
    .rr_a_high      (lane_a_high[0]),
    .rr_b_high      (lane_b_high[0]),
    .rr_a           (rr_operand[0]),
    .rr_b           (rr_operand[4]),
    .rr_acc         (rr_operand[8]),
    .ex1_acc        (ex1_acc[0]),
    .ex1_acc_bypass (ex1_acc_bypass[0]),
    .ex2_acc        (ex2_acc[0]),
    .ex2_acc_select (ex2_acc_select[0]),
    .ex2_result     (ex2_result[0]),
    .wb_result      (wb_result[0]),
    .wb_overflow    (lane_ovf[0]),
    .wb_saturate    (lane_sat[0])
  );

  soap_mac_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rr_valid       (lane_valid[1]),
    .rr_func        (lane_func[1]),
    .rr_post        (lane_post[1]),
    .rr_shift       (lane_shift[1]),
    .rr_a_high      (lane_a_high[1]),
    .rr_b_high      (lane_b_high[1]),
    .rr_a           (rr_operand[1]),
    .rr_b           (rr_operand[5]),
    .rr_acc         (rr_operand[9]),
    .ex1_acc        (ex1_acc[1]),
    .ex1_acc_bypass (ex1_acc_bypass[1]),
    .ex2_acc        (ex2_acc[1]),
    .ex2_acc_select (ex2_acc_select[1]),
    .ex2_result     (ex2_result[1]),
    .wb_result      (wb_result[1]),
    .wb_overflow    (lane_ovf[1]),
    .wb_saturate    (lane_sat[1])
  );

  soap_mac_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rr_valid       (lane_valid[2]),
    .rr_func        (lane_func[2]),
    .rr_post        (lane_post[2]),
    .rr_shift       (lane_shift[2]),
    .rr_a_high      (lane_a_high[2]),
    .rr_b_high      (lane_b_high[2]),
    .rr_a           (rr_operand[2]),
    .rr_b           (rr_operand[6]),
    .rr_acc         (rr_operand[10]),
    .ex1_acc        (ex1_acc[2]),
    .ex1_acc_bypass (ex1_acc_bypass[2]),
    .ex2_acc        (ex2_acc[2]),
    .ex2_acc_select (ex2_acc_select[2]),
    .ex2_result     (ex2_result[2]),
    .wb_result      (wb_result[2]),
    .wb_overflow    (lane_ovf[2]),
    .wb_saturate    (lane_sat[2])
  );

  soap_mac_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rr_valid       (lane_valid[3]),
    .rr_func        (lane_func[3]),
    .rr_post        (lane_post[3]),
    .rr_shift       (lane_shift[3]),
    .rr_a_high      (lane_a_high[3]),
    .rr_b_high      (lane_b_high[3]),
    .rr_a           (rr_operand[3]),
    .rr_b           (rr_operand[7]),
    .rr_acc         (rr_operand[11]),
    .ex1_acc        (ex1_acc[3]),
    .ex1_acc_bypass (ex1_acc_bypass[3]),
    .ex2_acc        (ex2_acc[3]),
    .ex2_acc_select (ex2_acc_select[3]),
    .ex2_result     (ex2_result[3]),
    .wb_result      (wb_result[3]),
    .wb_overflow    (lane_ovf[3]),
    .wb_saturate    (lane_sat[3])
  );

  // ADDRESS GENERATORS
  logic [1:0][9:0] mem_word;
  logic [1:0][9:0] mem_next_word;
  logic [1:0][1:0] mem_offset;

  soap_agu u_xagu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access       (agu_access[0]),
    .access_set   (agu_set[0]),
    .access_mode  (agu_mode[0]),
    .setup        (agu_setup[0]),
    .setup_reg    (agu_setup_reg[0]),
    .setup_set    (agu_setup_set[0]),
    .setup_value  (agu_setup_value[0]),
    .rr_word      (mem_word[0]),
    .rr_next_word (mem_next_word[0]),
    .rr_offset    (mem_offset[0])
  );

  soap_agu u_yagu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access       (agu_access[1]),
    .access_set   (agu_set[1]),
    .access_mode  (agu_mode[1]),
    .setup        (agu_setup[1]),
    .setup_reg    (agu_setup_reg[1]),
    .setup_set    (agu_setup_set[1]),
    .setup_value  (agu_setup_value[1]),
    .rr_word      (mem_word[1]),
    .rr_next_word (mem_next_word[1]),
    .rr_offset    (mem_offset[1])
  );

  // DATA MEMORIES
  soap_dmem u_xmem (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .a_load          (mem_load[0]),
    .a_store         (mem_store[0]),
    .a_round         (mem_round[0]),
    .a_word          (mem_word[0]),
    .a_next_word     (mem_next_word[0]),
    .a_offset        (mem_offset[0]),
    .a_store_data    (rr_operand[12]),
    .a_load_data     (load_data[0]),
    .b_wr_valid      (x_wr_valid),
    .b_wr_word       (x_wr_word),
    .b_wr_data       (x_wr_data),
    .b_wr_ready      (x_wr_ready),
    .b_rd_valid      (x_rd_valid),
    .b_rd_word       (x_rd_word),
    .b_rd_ready      (x_rd_ready),
    .b_rd_data_valid (x_rd_data_valid),
    .b_rd_data       (x_rd_data)
  );

  soap_dmem u_ymem (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .a_load          (mem_load[1]),
    .a_store         (mem_store[1]),
    .a_round         (mem_round[1]),
    .a_word          (mem_word[1]),
    .a_next_word     (mem_next_word[1]),
    .a_offset        (mem_offset[1]),
    .a_store_data    (rr_operand[13]),
    .a_load_data     (load_data[1]),
    .b_wr_valid      (y_wr_valid),
    .b_wr_word       (y_wr_word),
    .b_wr_data       (y_wr_data),
    .b_wr_ready      (y_wr_ready),
    .b_rd_valid      (y_rd_valid),
    .b_rd_word       (y_rd_word),
    .b_rd_ready      (y_rd_ready),
    .b_rd_data_valid (y_rd_data_valid),
    .b_rd_data       (y_rd_data)
  );

endmodule
