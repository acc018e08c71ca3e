// Bundle decode, interlock, issue, branch and halt control of the core.
module soap_decode #(
  parameter int NUM_DATA_REGS = 48
) (
  input  logic              clk,
  input  logic              rst_n,

  // CONTROL
  input  logic              start,
  input  logic              halt_req,
  output logic              running,
  output logic              halted,
  output logic              halt_cause,
  output logic              issue,
  output logic              err_bundle,
  output logic              err_write,
  output logic              err_loop,
  output logic              err_reg,
  output logic              err_branch,

  // FETCH
  input  logic              id_valid,
  input  logic [127:0]      id_bundle,
  input  logic [3:0]        id_parcels,
  input  logic [11:0]       id_addr,
  input  logic              id_overlong,
  output logic              id_accept,
  output logic              stop,
  output logic              redirect,
  output logic [11:0]       redirect_addr,
  output logic              loop_set,
  output logic              loop_level,
  output logic [8:0]        loop_start_line,
  output logic [11:0]       loop_end,
  output logic [15:0]       loop_count,
  output logic              loop_clear,

  // REGISTER READ AND BYPASS
  output logic [13:0][5:0]  read_addr,       // RR
  output logic [13:0][4:0]  rr_select,       // RR
  output logic [3:0][3:0]   rr_select_ex2,   // RR
  output logic [3:0][4:0]   ex1_select,      // EX1
  output logic [3:0][4:0]   ex2_select,      // EX2
  input  logic [39:0]       branch_value,    // RR, X store port after bypass

  // LANES
  output logic [3:0]        lane_valid,      // RR
  output logic [3:0][2:0]   lane_func,
  output logic [3:0][1:0]   lane_post,
  output logic [3:0][5:0]   lane_shift,
  output logic [3:0]        lane_a_high,
  output logic [3:0]        lane_b_high,
  output logic [3:0]        lane_write,      // WB
  output logic [3:0][5:0]   lane_dest,       // WB

  // AGUS (ID), index 0 for X and 1 for Y
  output logic [1:0]        agu_access,
  output logic [1:0][1:0]   agu_set,
  output logic [1:0][1:0]   agu_mode,
  output logic [1:0]        agu_setup,
  output logic [1:0][1:0]   agu_setup_reg,
  output logic [1:0][1:0]   agu_setup_set,
  output logic [1:0][15:0]  agu_setup_value,

  // DATA MEMORIES
  output logic [1:0]        mem_load,        // RR
  output logic [1:0]        mem_store,       // RR
  output logic [1:0]        mem_round,       // RR
  output logic [1:0]        load_write,      // EX3
  output logic [1:0][4:0]   load_pair        // EX3
);

  localparam logic [2:0] FUNC_MSU   = 3'd1;
  localparam logic [2:0] FUNC_MPY   = 3'd2;
  localparam logic [2:0] FUNC_SUB   = 3'd4;
  localparam logic [2:0] FUNC_SHIFT = 3'd5;

  localparam int PORT_X_STORE = 12;
  localparam int PORT_Y_STORE = 13;

  function automatic logic [7:0] first_of(input logic [7:0] flags);
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < 8; j++) begin
      first_of[j] = flags[j] && !seen;
      seen = seen || flags[j];
    end
  endfunction

  function automatic logic [31:0] pick(input logic [7:0] select, input logic [7:0][31:0] words);
    pick = '0;
    for (int j = 0; j < 8; j++) begin
      pick = pick | ({32{select[j]}} & words[j]);
    end
  endfunction

  function automatic logic exists(input logic [5:0] register);
    exists = (32'(register) < NUM_DATA_REGS);
  endfunction

  // STATE
  logic        halting;
  logic [1:0]  branch_wait;
  logic        rr_valid;
  logic        ex1_valid;
  logic        ex2_valid;
  logic        ex3_valid;
  logic        rr_branch;
  logic [1:0]  rr_branch_condition;
  logic [11:0] rr_branch_target;
  logic        rr_loop_active;

  // PARCELS AND WORD BOUNDARIES
  logic [8:0][15:0] parcel;
  logic [7:0][31:0] word;
  logic [7:0]       word_start;
  logic [7:0]       word_valid;

  assign parcel = {16'd0, id_bundle};

  always_comb begin
    logic starting;

    starting = 1'b1;
    for (int j = 0; j < 8; j++) begin
      word_start[j] = starting;
      starting = !(starting && parcel[j][14]);
    end
    for (int j = 0; j < 8; j++) begin
      word[j] = {parcel[j+1], parcel[j]};
      word_valid[j] = word_start[j] && (4'(j) < id_parcels)
                      && (!parcel[j][14] || (4'(j + 1) < id_parcels));
    end
  end

  // WORD CLASSES
  logic [7:0]      is_x;
  logic [7:0]      is_y;
  logic [7:0]      is_control;
  logic [7:0]      is_quad;
  logic [7:0]      is_setup_x;
  logic [7:0]      is_setup_y;
  logic [7:0]      is_reserved;
  logic [3:0][7:0] is_lane;

  always_comb begin
    is_x = '0;
    is_y = '0;
    is_control = '0;
    is_quad = '0;
    is_setup_x = '0;
    is_setup_y = '0;
    is_reserved = '0;
    is_lane = '0;
    for (int j = 0; j < 8; j++) begin
      if (word_valid[j] && !word[j][14]) begin
        case (word[j][13:12])
          2'd0: begin
            is_reserved[j] = !word[j][11] && (word[j][1:0] != 2'd0);
            is_x[j] = !is_reserved[j];
          end
          2'd1: begin
            is_reserved[j] = !word[j][11] && (word[j][1:0] != 2'd0);
            is_y[j] = !is_reserved[j];
          end
          2'd2: begin
            is_reserved[j] = (word[j][11:0] > 12'd1);
            is_control[j] = !is_reserved[j];
          end
          default: ;
        endcase
      end else if (word_valid[j]) begin
        case (word[j][13:12])
          2'd0: begin
            is_reserved[j] = word[j][11] || (word[j][8:6] == 3'd7);
            is_lane[word[j][31:30]][j] = !is_reserved[j];
          end
          2'd1: begin
            is_reserved[j] = (word[j][6:4] > 3'd2) || (word[j][11:9] != 3'd0) || (word[j][31:28] != 4'd0);
            is_quad[j] = !is_reserved[j];
          end
          2'd2: begin
            case (word[j][11:10])
              2'd0: is_reserved[j] = (word[j][1:0] != 2'd0) || (word[j][31:28] != 4'd0);
              2'd1: is_reserved[j] = (word[j][31:28] != 4'd0);
              2'd2: is_reserved[j] = (word[j][8:0] != 9'd0);
              default: is_reserved[j] = 1'b1;
            endcase
            is_control[j] = !is_reserved[j];
          end
          default: begin
            is_reserved[j] = (word[j][6:0] != 7'd0);
            is_setup_x[j] = !is_reserved[j] && !word[j][11];
            is_setup_y[j] = !is_reserved[j] && word[j][11];
          end
        endcase
      end
    end
  end

  // SLOT ASSIGNMENT
  // The first word for a slot takes it. A quad takes all four lanes, so it only wins as the first lane word.
  logic [7:0]      x_select;
  logic [7:0]      y_select;
  logic [7:0]      control_select;
  logic [7:0]      setup_x_select;
  logic [7:0]      setup_y_select;
  logic [7:0]      lane_class;
  logic [7:0]      quad_select;
  logic            quad;
  logic [3:0][7:0] lane_select;
  logic            duplicate;

  always_comb begin
    x_select = first_of(is_x);
    y_select = first_of(is_y);
    control_select = first_of(is_control);
    setup_x_select = first_of(is_setup_x);
    setup_y_select = first_of(is_setup_y);
    lane_class = is_quad | is_lane[0] | is_lane[1] | is_lane[2] | is_lane[3];
    quad_select = first_of(lane_class) & is_quad;
    quad = |quad_select;
    for (int k = 0; k < 4; k++) begin
      lane_select[k] = quad ? 8'd0 : first_of(is_lane[k]);
    end
    duplicate = (|(is_x & ~x_select)) || (|(is_y & ~y_select))
                || (|(is_control & ~control_select)) || (|(is_setup_x & ~setup_x_select))
                || (|(is_setup_y & ~setup_y_select))
                || (|(lane_class & ~(quad_select | lane_select[0] | lane_select[1]
                                     | lane_select[2] | lane_select[3])));
  end

  // CONTROL WORD
  logic [31:0] control_word;
  logic        halt_word;
  logic        branch_word;
  logic        loop_word;
  logic        count_word;
  logic        loop_bad;
  logic        branch_on_register;
  logic [5:0]  branch_reg;

  assign control_word = pick(control_select, word);
  assign halt_word = (|control_select) && !control_word[14] && control_word[0];
  assign branch_word = (|control_select) && control_word[14] && (control_word[11:10] == 2'd0);
  assign loop_word = (|control_select) && control_word[14] && (control_word[11:10] == 2'd1);
  assign count_word = (|control_select) && control_word[14] && (control_word[11:10] == 2'd2);
  assign loop_bad = loop_word && (control_word[27:19] < control_word[8:0]);
  assign branch_on_register = branch_word && (control_word[9:8] != 2'd0);
  assign branch_reg = control_word[7:2];

  // LOADS AND STORES
  logic [1:0][15:0] mem_word;
  logic [1:0]       mem_slot;
  logic [1:0]       load_op;
  logic [1:0]       store_op;
  logic [1:0][4:0]  mem_pair;
  logic [1:0][5:0]  store_reg;
  logic [1:0]       x_store_dropped;

  logic [1:0][31:0] mem_pick;

  assign mem_pick[0] = pick(x_select, word);
  assign mem_pick[1] = pick(y_select, word);

  always_comb begin
    mem_word[0] = mem_pick[0][15:0];
    mem_word[1] = mem_pick[1][15:0];
    mem_slot = {|y_select, |x_select};

    // A register branch reads its condition through the X store port, so the X store gives way.
    x_store_dropped = {1'b0, mem_slot[0] && mem_word[0][11] && branch_on_register};
    for (int m = 0; m < 2; m++) begin
      load_op[m] = mem_slot[m] && !mem_word[m][11];
      store_op[m] = mem_slot[m] && mem_word[m][11] && !x_store_dropped[m];
      mem_pair[m] = mem_word[m][6:2];
      store_reg[m] = mem_word[m][6:1];
    end
  end

  // LANE OPERATIONS
  logic [3:0]      op_valid;
  logic [3:0][2:0] op_func;
  logic [3:0][1:0] op_post;
  logic [3:0][5:0] op_dest;
  logic [3:0][5:0] op_a;
  logic [3:0]      op_a_high;
  logic [3:0][5:0] op_b;
  logic [3:0]      op_b_high;
  logic [3:0]      uses_b;
  logic [3:0]      accumulate;

  logic [31:0]      quad_word;
  logic [3:0][31:0] lane_words;

  always_comb begin
    quad_word = pick(quad_select, word);
    for (int k = 0; k < 4; k++) begin
      lane_words[k] = pick(lane_select[k], word);
      if (quad) begin
        op_valid[k] = 1'b1;
        op_func[k] = quad_word[6:4];
        op_post[k] = quad_word[8:7];
        op_dest[k] = {quad_word[3:0], 2'(k)};
        op_a[k] = {quad_word[20:16], 1'(k / 2)};
        op_a_high[k] = 1'(k % 2);
        op_b[k] = quad_word[26:21];
        op_b_high[k] = quad_word[27];
      end else begin
        op_valid[k] = |lane_select[k];
        op_func[k] = lane_words[k][8:6];
        op_post[k] = lane_words[k][10:9];
        op_dest[k] = lane_words[k][5:0];
        op_a[k] = lane_words[k][21:16];
        op_a_high[k] = lane_words[k][22];
        op_b[k] = lane_words[k][28:23];
        op_b_high[k] = lane_words[k][29];
      end
      uses_b[k] = op_valid[k] && (op_func[k] != FUNC_SHIFT) && (op_func[k] <= FUNC_SUB);
      accumulate[k] = (op_post[k] == 2'd0) && (op_func[k] != FUNC_SHIFT);
    end
  end

  // REGISTER READS
  // Ports 0-3 read multiplier operand a, 4-7 operand b, 8-11 the accumulate operand, 12-13 store data.
  logic [13:0][5:0] read_reg;
  logic [13:0]      read_used;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_reg[k] = op_a[k];
      read_used[k] = op_valid[k] && (op_func[k] <= FUNC_MPY);
      read_reg[4+k] = op_b[k];
      read_used[4+k] = uses_b[k];
      read_reg[8+k] = (op_func[k] <= FUNC_MSU) ? op_dest[k] : op_a[k];
      read_used[8+k] = op_valid[k] && (op_func[k] != FUNC_MPY);
    end
    read_reg[PORT_X_STORE] = branch_on_register ? branch_reg : store_reg[0];
    read_used[PORT_X_STORE] = branch_on_register || store_op[0];
    read_reg[PORT_Y_STORE] = store_reg[1];
    read_used[PORT_Y_STORE] = store_op[1];
  end

  // WRITES AND SAME-BUNDLE CONFLICTS
  // The higher lane beats the lower and the Y load the X load. A lane beats a load by writing later.
  logic [3:0] lane_writes;
  logic [3:0] lane_kept;
  logic [1:0] load_writes;
  logic [1:0] load_kept;
  logic       write_conflict;

  always_comb begin
    write_conflict = 1'b0;
    for (int m = 0; m < 2; m++) begin
      load_writes[m] = load_op[m] && exists({mem_pair[m], 1'b0});
    end
    for (int k = 0; k < 4; k++) begin
      lane_writes[k] = op_valid[k] && exists(op_dest[k]);
    end
    for (int k = 0; k < 4; k++) begin
      lane_kept[k] = lane_writes[k];
      for (int j = k + 1; j < 4; j++) begin
        if (lane_writes[j] && (op_dest[j] == op_dest[k])) begin
          lane_kept[k] = 1'b0;
        end
      end
      write_conflict = write_conflict || (lane_writes[k] && !lane_kept[k]);
      for (int m = 0; m < 2; m++) begin
        write_conflict = write_conflict
                         || (lane_writes[k] && load_writes[m] && (op_dest[k][5:1] == mem_pair[m]));
      end
    end
    load_kept[1] = load_writes[1];
    load_kept[0] = load_writes[0] && !(load_writes[1] && (mem_pair[0] == mem_pair[1]));
    write_conflict = write_conflict || (load_writes[0] && !load_kept[0]);
  end

  // REGISTER INDEX ERRORS
  logic register_error;

  always_comb begin
    register_error = 1'b0;
    for (int k = 0; k < 4; k++) begin
      register_error = register_error
                       || (op_valid[k] && (!exists(op_dest[k]) || !exists(op_a[k])))
                       || (uses_b[k] && !exists(op_b[k]));
    end
    for (int m = 0; m < 2; m++) begin
      register_error = register_error
                       || (load_op[m] && !exists({mem_pair[m], 1'b1}))
                       || (store_op[m] && !exists(store_reg[m]));
    end
    register_error = register_error || (branch_on_register && !exists(branch_reg));
  end

  logic bundle_error;

  assign bundle_error = (|is_reserved) || duplicate || id_overlong
                        || (mem_slot[0] && mem_word[0][11] && branch_on_register);

  // SCOREBOARD
  // Stage 0 is RR (distance 1) up to stage 4, WB. Only kept lane writes enter it, and the
  // accumulate flag is needed up to EX2 only.
  logic [4:0][3:0]      board_write;
  logic [4:0][3:0][5:0] board_dest;
  logic [2:0][3:0]      board_accumulate;

  // INTERLOCK AND BYPASS SELECTS
  // A lane result reaches another bundle at distance 4 through the WB bypass. Closer than that it
  // stalls the reader, unless the youngest writer is an accumulate operation and the read is an
  // accumulate operand, which then takes the EX2, EX1 or RR forwarding path by distance.
  logic             stall;
  logic [13:0][4:0] rr_select_next;
  logic [3:0][3:0]  rr_select_ex2_next;
  logic [3:0][4:0]  ex1_select_next;
  logic [3:0][4:0]  ex2_select_next;

  always_comb begin
    logic [3:0][3:0] hit;
    logic            near;
    logic            young_accumulate;

    stall = 1'b0;
    for (int p = 0; p < 14; p++) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 4; j++) begin
          hit[s][j] = read_used[p] && board_write[s][j] && (board_dest[s][j] == read_reg[p]);
        end
      end
      near = (|hit[0]) || (|hit[1]) || (|hit[2]);
      if (|hit[0]) begin
        young_accumulate = |(hit[0] & board_accumulate[0]);
      end else if (|hit[1]) begin
        young_accumulate = |(hit[1] & board_accumulate[1]);
      end else begin
        young_accumulate = |(hit[2] & board_accumulate[2]);
      end
      if (near && !((p >= 8) && (p < 12) && young_accumulate)) begin
        stall = 1'b1;
      end
      if (!near && (|hit[3])) begin
        rr_select_next[p] = {hit[3], 1'b0};
      end else begin
        rr_select_next[p] = 5'b00001;
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 4; j++) begin
          hit[s][j] = read_used[8+k] && board_write[s][j] && (board_dest[s][j] == read_reg[8+k]);
        end
      end
      ex2_select_next[k] = (|hit[0]) ? {hit[0], 1'b0} : 5'b00001;
      ex1_select_next[k] = (!(|hit[0]) && (|hit[1])) ? {hit[1], 1'b0} : 5'b00001;
      rr_select_ex2_next[k] = (!(|hit[0]) && !(|hit[1])) ? hit[2] : 4'd0;
      if (|rr_select_ex2_next[k]) begin
        rr_select_next[8+k] = 5'd0;
      end
    end
  end

  // BRANCH RESOLUTION (RR)
  logic branch_taken;

  always_comb begin
    case (rr_branch_condition)
      2'd0: branch_taken = rr_branch;
      2'd1: branch_taken = rr_branch && (branch_value == 40'd0);
      2'd2: branch_taken = rr_branch && (branch_value != 40'd0);
      default: branch_taken = rr_branch && branch_value[39];
    endcase
  end

  // ISSUE
  // A taken branch in RR holds back the bundle in ID at once, and the wait counter covers the
  // cycles until the target reaches ID.
  logic halt_begin;

  assign issue = running && !halting && id_valid && !stall
                 && !branch_taken && (branch_wait == 2'd0);
  assign id_accept = issue;
  assign halt_begin = running && !halting && ((issue && halt_word) || halt_req);

  // PROGRAM-ORDER LOOP STATE
  // Decode follows the loop levels in issue order to judge whether a taken branch meets an active loop.
  logic [1:0]       loop_active;
  logic [1:0][11:0] loop_last;
  logic [1:0][15:0] loop_left;
  logic [1:0][15:0] loop_copy;
  logic [1:0][15:0] count_reg;
  logic [1:0]       loop_active_next;
  logic [1:0][11:0] loop_last_next;
  logic [1:0][15:0] loop_left_next;
  logic [1:0][15:0] loop_copy_next;

  always_comb begin
    logic        inner_end;
    logic        outer_end;
    logic        inner_back;
    logic        level;

    loop_active_next = loop_active;
    loop_last_next = loop_last;
    loop_left_next = loop_left;
    loop_copy_next = loop_copy;

    // Fetch cuts a bundle after the end parcel only on passes that loop back, so the last pass
    // can carry the end parcel anywhere inside its bundle.
    inner_end = loop_active[1] && ((loop_last[1] - id_addr) < 12'(id_parcels));
    outer_end = loop_active[0] && ((loop_last[0] - id_addr) < 12'(id_parcels));
    inner_back = inner_end && (loop_left[1] > 16'd1);
    level = control_word[9];

    if (inner_end) begin
      if (inner_back) begin
        loop_left_next[1] = loop_left[1] - 16'd1;
      end else if (loop_active[0]) begin
        loop_left_next[1] = (loop_copy[1] == 16'd0) ? 16'd1 : loop_copy[1];
      end else begin
        loop_active_next[1] = 1'b0;
      end
    end
    if (outer_end && !inner_back) begin
      if (loop_left[0] > 16'd1) begin
        loop_left_next[0] = loop_left[0] - 16'd1;
      end else begin
        loop_active_next = 2'b00;
      end
    end
    if (loop_word && !loop_bad) begin
      loop_active_next[level] = 1'b1;
      loop_last_next[level] = control_word[27:16];
      loop_left_next[level] = (count_reg[level] == 16'd0) ? 16'd1 : count_reg[level];
      loop_copy_next[level] = count_reg[level];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= '0;
      loop_last   <= '0;
      loop_left   <= '0;
      loop_copy   <= '0;
      count_reg   <= '0;
    end else if (start || halt_begin || branch_taken) begin
      loop_active <= '0;
      if (start) begin
        count_reg <= '0;
      end
    end else if (issue) begin
      loop_active <= loop_active_next;
      loop_last   <= loop_last_next;
      loop_left   <= loop_left_next;
      loop_copy   <= loop_copy_next;
      if (count_word) begin
        count_reg[control_word[9]] <= control_word[31:16];
      end
    end
  end

  // RUN STATE
  logic pipe_drained;

  assign pipe_drained = !rr_valid && !ex1_valid && !ex2_valid && !ex3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      halting <= 1'b0;
      halted  <= 1'b0;
    end else begin
      halted <= 1'b0;
      if (start) begin
        running <= 1'b1;
        halting <= 1'b0;
      end else if (halting && pipe_drained) begin
        running <= 1'b0;
        halting <= 1'b0;
        halted  <= 1'b1;
      end else if (halt_begin) begin
        halting <= 1'b1;
      end
    end
  end

  // The cause is taken when a halt begins and held for the status word until the next halt.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_cause <= 1'b0;
    end else if (halt_begin) begin
      halt_cause <= halt_req;
    end
  end

  // BRANCH AND LOOP REQUESTS TO FETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_wait     <= '0;
      redirect        <= 1'b0;
      redirect_addr   <= '0;
      loop_clear      <= 1'b0;
      stop            <= 1'b0;
      loop_set        <= 1'b0;
      loop_level      <= 1'b0;
      loop_start_line <= '0;
      loop_end        <= '0;
      loop_count      <= '0;
    end else begin
      if (branch_taken) begin
        branch_wait <= 2'd3;
      end else if (branch_wait != 2'd0) begin
        branch_wait <= branch_wait - 2'd1;
      end
      redirect        <= branch_taken;
      redirect_addr   <= rr_branch_target;
      loop_clear      <= branch_taken || halt_begin;
      stop            <= halt_begin;
      loop_set        <= issue && loop_word && !loop_bad;
      loop_level      <= control_word[9];
      loop_start_line <= control_word[8:0];
      loop_end        <= control_word[27:16];
      loop_count      <= count_reg[control_word[9]];
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_bundle <= 1'b0;
      err_write  <= 1'b0;
      err_loop   <= 1'b0;
      err_reg    <= 1'b0;
      err_branch <= 1'b0;
    end else begin
      err_bundle <= issue && bundle_error;
      err_write  <= issue && write_conflict;
      err_loop   <= issue && loop_bad;
      err_reg    <= issue && register_error;
      err_branch <= branch_taken && rr_loop_active;
    end
  end

  // ID TO RR
  logic [3:0][4:0] ex1_select_rr;
  logic [3:0][4:0] ex2_select_rr;
  logic [3:0][4:0] ex2_select_ex1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid            <= 1'b0;
      rr_branch           <= 1'b0;
      rr_branch_condition <= '0;
      rr_branch_target    <= '0;
      rr_loop_active      <= 1'b0;
      read_addr           <= '0;
      rr_select           <= '0;
      rr_select_ex2       <= '0;
      ex1_select_rr       <= '0;
      ex2_select_rr       <= '0;
      lane_valid          <= '0;
      lane_func           <= '0;
      lane_post           <= '0;
      lane_shift          <= '0;
      lane_a_high         <= '0;
      lane_b_high         <= '0;
      mem_load            <= '0;
      mem_store           <= '0;
      mem_round           <= '0;
    end else begin
      rr_valid            <= issue;
      rr_branch           <= issue && branch_word;
      rr_branch_condition <= control_word[9:8];
      rr_branch_target    <= control_word[27:16];
      rr_loop_active      <= |loop_active;
      read_addr           <= read_reg;
      rr_select           <= rr_select_next;
      rr_select_ex2       <= rr_select_ex2_next;
      ex1_select_rr       <= ex1_select_next;
      ex2_select_rr       <= ex2_select_next;
      lane_valid          <= issue ? op_valid : 4'd0;
      lane_func           <= op_func;
      lane_post           <= op_post;
      lane_shift          <= op_b;
      lane_a_high         <= op_a_high;
      lane_b_high         <= op_b_high;
      mem_load            <= issue ? load_op : 2'd0;
      mem_store           <= issue ? store_op : 2'd0;
      mem_round           <= {mem_word[1][0], mem_word[0][0]};
    end
  end

  // PIPELINE BEYOND RR
  logic [3:0][1:0]      load_stage_write;
  logic [3:0][1:0][4:0] load_stage_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex1_valid        <= 1'b0;
      ex2_valid        <= 1'b0;
      ex3_valid        <= 1'b0;
      ex1_select       <= '0;
      ex2_select_ex1   <= '0;
      ex2_select       <= '0;
      board_write      <= '0;
      board_dest       <= '0;
      board_accumulate <= '0;
      load_stage_write <= '0;
      load_stage_pair  <= '0;
    end else begin
      ex1_valid        <= rr_valid;
      ex2_valid        <= ex1_valid;
      ex3_valid        <= ex2_valid;
      ex1_select       <= ex1_select_rr;
      ex2_select_ex1   <= ex2_select_rr;
      ex2_select       <= ex2_select_ex1;
      board_write      <= {board_write[3:0], issue ? lane_kept : 4'd0};
      board_dest       <= {board_dest[3:0], op_dest};
      board_accumulate <= {board_accumulate[1:0], accumulate};
      load_stage_write <= {load_stage_write[2:0], issue ? load_kept : 2'd0};
      load_stage_pair  <= {load_stage_pair[2:0], mem_pair};
    end
  end

  assign lane_write = board_write[4];
  assign lane_dest = board_dest[4];
  assign load_write = load_stage_write[3];
  assign load_pair = load_stage_pair[3];

  // UNUSED WORD BITS
  logic unused_bits;

  always_comb begin
    unused_bits = ^{control_word[15], control_word[13:12], mem_pick[0][31:16], mem_pick[1][31:16],
                    quad_word[31:28], quad_word[15:9]};
    for (int k = 0; k < 4; k++) begin
      unused_bits = unused_bits ^ (^{lane_words[k][31:30], lane_words[k][15:11]});
    end
  end

  // AGU REQUESTS
  logic [1:0][31:0] setup_word;

  always_comb begin
    setup_word[0] = pick(setup_x_select, word);
    setup_word[1] = pick(setup_y_select, word);
    agu_access = issue ? (load_op | store_op) : 2'd0;
    agu_setup = issue ? {|setup_y_select, |setup_x_select} : 2'd0;
    for (int m = 0; m < 2; m++) begin
      agu_set[m] = mem_word[m][8:7];
      agu_mode[m] = mem_word[m][10:9];
      agu_setup_reg[m] = setup_word[m][10:9];
      agu_setup_set[m] = setup_word[m][8:7];
      agu_setup_value[m] = setup_word[m][31:16];
    end
  end

endmodule
