// Reference model of the Soapberry-DSP stream protocol and instruction set.
`timescale 1ns/1ps
package soap_model_pkg;

  // FLAG BITS
  localparam int FLAG_ERR_BUNDLE = 8;
  localparam int FLAG_ERR_WRITE  = 9;
  localparam int FLAG_ERR_LOOP   = 10;
  localparam int FLAG_ERR_REG    = 11;
  localparam int FLAG_ERR_PROG   = 12;
  localparam int FLAG_ERR_PACKET = 13;
  localparam int FLAG_ERR_START  = 14;
  localparam int FLAG_ERR_BRANCH = 15;

  // LANE FUNCTIONS
  localparam bit [2:0] FUNC_MAC   = 0;
  localparam bit [2:0] FUNC_MSU   = 1;
  localparam bit [2:0] FUNC_MPY   = 2;
  localparam bit [2:0] FUNC_ADD   = 3;
  localparam bit [2:0] FUNC_SUB   = 4;
  localparam bit [2:0] FUNC_SHIFT = 5;
  localparam bit [2:0] FUNC_MOV   = 6;

  // CONTROL WORDS
  localparam int CTRL_NONE   = 0;
  localparam int CTRL_NOP    = 1;
  localparam int CTRL_HALT   = 2;
  localparam int CTRL_BR     = 3;
  localparam int CTRL_LOOP   = 4;
  localparam int CTRL_LCOUNT = 5;

  // Memory selectors used by mark_unknown and peek_word.
  localparam int MEM_PROG = 0;
  localparam int MEM_X    = 1;
  localparam int MEM_Y    = 2;

  typedef struct {
    bit [63:0] value;
    bit [63:0] mask;      // bits that must match
    bit        status;
  } expect_word_t;

  typedef struct {
    int        register_index;
    longint    issue;
    bit        lane;      // lane result, else load
    bit        accumulate;
    bit [39:0] value;
  } reg_write_t;

  typedef struct {
    bit       valid;
    bit [2:0] func;
    bit [1:0] post;
    bit [5:0] d;
    bit [5:0] a;
    bit       ah;
    bit [5:0] b;
    bit       bh;
  } lane_op_t;

  typedef struct {
    bit       valid;
    bit [3:0] g;
    bit [2:0] func;
    bit [1:0] post;
    bit [4:0] p;
    bit [5:0] b;
    bit       bh;
  } quad_op_t;

  typedef struct {
    bit       valid;
    bit       store;
    bit       rs;
    bit [5:0] register_index;
    bit [4:0] pair;
    bit [1:0] n;
    bit [1:0] mode;
  } mem_op_t;

  typedef struct {
    bit        valid;
    bit [1:0]  register_kind;   // 0 A, 1 M, 2 L, 3 B
    bit [1:0]  n;
    bit [15:0] value;
  } setup_t;

  typedef struct {
    int        kind;
    bit [1:0]  cond;
    bit [5:0]  r;
    bit [11:0] target;
    bit        level;
    bit [8:0]  start_line;
    bit [11:0] end_parcel;
    bit [15:0] count;
  } control_t;

  typedef struct {
    lane_op_t lane [4];
    quad_op_t quad;
    mem_op_t  mem [2];       // 0 X, 1 Y
    setup_t   setup [2];     // 0 X, 1 Y
    control_t control;
    int       length;
    bit       bad;
  } bundle_t;

  typedef struct {
    bit        active;
    bit [8:0]  start_line;
    bit [11:0] end_parcel;
    int        passes;       // passes copied at LOOP, 1 for a count of 0
    int        remaining;
    bit        distance_open;
    longint    setup_event;
    bit        late;         // set up too close to its end line
    bit        late_passed;  // its straight first pass is over
  } loop_level_t;

  class soap_model;

    int num_regs = 48;
    int budget = 2000000;

    // Set when a program breaks a rule that the model does not cover, or
    // when a run reads memory that the test never wrote.
    bit    bad = 0;
    string problem = "";

    // MEMORIES
    bit [63:0] pmem [1024] = '{default: 0};
    bit [63:0] xmem [1024] = '{default: 0};
    bit [63:0] ymem [1024] = '{default: 0};
    bit        pknown [1024] = '{default: 0};
    bit [3:0]  xknown [1024] = '{default: 0};    // one bit per halfword
    bit [3:0]  yknown [1024] = '{default: 0};

    // PROGRAMMER STATE
    bit [39:0] regs [64] = '{default: 0};
    bit [11:0] agu_a [2][4] = '{default: '{default: 0}};
    bit [11:0] agu_m [2][4] = '{default: '{default: 0}};
    bit [8:0]  agu_l [2][4] = '{default: '{default: 0}};
    bit [8:0]  agu_b [2][4] = '{default: '{default: 0}};
    bit [15:0] loop_count [2] = '{default: 0};
    loop_level_t loops [2] = '{default: '{default: 0}};
    reg_write_t pending [$];

    // CONTROL REGISTERS
    bit [11:0] start_addr = 0;
    bit [10:0] out_addr = 0;
    bit [10:0] out_count = 0;
    bit [15:0] flags = 0;

    // RUN STATE
    bit        running = 0;
    bit        defer_run = 0;     // the bench finishes the run itself
    bit [11:0] pc = 0;
    longint    issue_cycle = 0;
    longint    next_issue = 0;
    longint    last_issue = 0;
    longint    bundles_issued = 0;
    bit        sequential = 0;
    int        last_line = 0;
    longint    line_events = 0;
    bit        run_length_known = 0;
    longint    last_run_length = 0;
    bit        halt_cause = 0;        // HALT_REQ of the next status word

    // PORT B LANDING
    longint    landing_after = -1;    // bundles of the run before the write, -1 for none
    int        landing_memory = 0;
    int        landing_word = 0;
    bit [63:0] landing_value = 0;

    // PARSER STATE
    int        packet_type = 0;
    int        packet_remaining = 0;
    bit [31:0] packet_addr = 0;
    bit        packet_discard = 0;

    expect_word_t expected [$];

    function new();
      for (int i = 0; i < 1024; i++) begin
        pknown[i] = 0;
        xknown[i] = 0;
        yknown[i] = 0;
      end
      reset_core();
    endfunction

    function void fault(string text);
      if (!bad) problem = text;
      bad = 1;
    endfunction

    // RESETS
    function void reset_core();
      for (int i = 0; i < 64; i++) regs[i] = 0;
      for (int u = 0; u < 2; u++) begin
        for (int n = 0; n < 4; n++) begin
          agu_a[u][n] = 0;
          agu_m[u][n] = 0;
          agu_l[u][n] = 0;
          agu_b[u][n] = 0;
        end
        loop_count[u] = 0;
        loops[u].active = 0;
      end
      pending.delete();
      start_addr = 0;
      out_addr = 0;
      out_count = 0;
      flags = 0;
      running = 0;
      halt_cause = 0;
      landing_after = -1;
      packet_remaining = 0;
      packet_discard = 0;
    endfunction

    function void reset_fe();
      packet_remaining = 0;
      packet_discard = 0;
    endfunction

    function void mark_unknown(int memory, int first, int count);
      for (int i = 0; i < count; i++) begin
        int w = (first + i) % 1024;
        case (memory)
          MEM_PROG: pknown[w] = 0;
          MEM_X: xknown[w] = 0;
          default: yknown[w] = 0;
        endcase
      end
    endfunction

    function bit [63:0] peek_word(int memory, int w);
      case (memory)
        MEM_PROG: return pmem[w % 1024];
        MEM_X: return xmem[w % 1024];
        default: return ymem[w % 1024];
      endcase
    endfunction

    // Bits of a word that the model knows; the rest were never written by a packet or store.
    function bit [63:0] known_mask(int memory, int w);
      bit [3:0] halves;
      case (memory)
        MEM_PROG: halves = pknown[w % 1024] ? 4'hF : 4'h0;
        MEM_X: halves = xknown[w % 1024];
        default: halves = yknown[w % 1024];
      endcase
      return {{16{halves[3]}}, {16{halves[2]}}, {16{halves[1]}}, {16{halves[0]}}};
    endfunction

    function void poke_word(int memory, int w, bit [63:0] value);
      case (memory)
        MEM_PROG: begin pmem[w % 1024] = value; pknown[w % 1024] = 1; end
        MEM_X: begin xmem[w % 1024] = value; xknown[w % 1024] = 4'hF; end
        default: begin ymem[w % 1024] = value; yknown[w % 1024] = 4'hF; end
      endcase
    endfunction

    // INPUT STREAM
    function void put_word(bit [63:0] word);
      if (packet_remaining == 0) begin
        packet_type = word[63:60];
        packet_remaining = word[47:32];
        packet_addr = word[31:0];
        packet_discard = 0;
        if (packet_type < 1 || packet_type > 4) begin
          flags[FLAG_ERR_PACKET] = 1;
          packet_discard = 1;
        end else if (packet_type == 1 && running) begin
          flags[FLAG_ERR_PROG] = 1;
          packet_discard = 1;
        end
        return;
      end
      packet_remaining--;
      if (packet_discard) return;
      case (packet_type)
        1: poke_word(MEM_PROG, packet_addr[9:0], word);
        2: poke_word(MEM_X, packet_addr[9:0], word);
        3: poke_word(MEM_Y, packet_addr[9:0], word);
        4: write_register(packet_addr[7:0], word[31:0]);
        default: ;
      endcase
      packet_addr = packet_addr + 1;
    endfunction

    function void write_register(bit [7:0] index, bit [31:0] value);
      case (index)
        // A start written with a halt request waits until the stopped run's status word has
        // gone, and its clear with it. Otherwise the clear comes first, so that an ERR_START
        // of the same write stays set.
        0: begin
          bit start_waits = value[0] && value[1] && running;
          if (value[2] && !start_waits) flags = 0;
          if (value[1] && running) halt_request();
          if (value[2] && start_waits) flags = 0;
          if (value[0]) begin
            if (running) flags[FLAG_ERR_START] = 1;
            else start_run();
          end
        end
        1: start_addr = value[11:0];
        2: out_addr = value[10:0];
        3: out_count = value[10:0];
        default: flags[FLAG_ERR_PACKET] = 1;
      endcase
    endfunction

    // An input write to a word that a running program uses lands between two bundles' port-A
    // accesses and costs no issue cycle. It is placed after the given number of bundles of the
    // run, so that loads before it see the old word, loads after it the new one, and stores
    // after it overwrite their halfwords of the written word.
    function void land_write(int memory, int w, bit [63:0] value, longint after_bundles);
      landing_after = after_bundles;
      landing_memory = memory;
      landing_word = w % 1024;
      landing_value = value;
    endfunction

    // RUN CONTROL
    function void start_run();
      running = 1;
      pc = start_addr;
      issue_cycle = 0;
      next_issue = 0;
      last_issue = -1;
      bundles_issued = 0;
      sequential = 0;
      last_line = -1;
      line_events = 0;
      loops[0].active = 0;
      loops[1].active = 0;
      run_length_known = 1;
      if (!defer_run) finish_run();
    endfunction

    // Runs the program to its HALT. A program that does not halt within the
    // budget is a test fault.
    function void finish_run();
      bit halted;
      if (!running) return;
      execute(budget, halted);
      if (!halted) begin
        fault($sformatf("program did not halt within %0d bundles", budget));
        return;
      end
      halt_cause = 0;
      halt_core();
    endfunction

    // A halt request lets the program run for the given number of bundles
    // and stops it there. The stop point is free, so the run length is left
    // unchecked and the program must leave the same state at every point.
    // A HALT among those bundles came first and stays the cause.
    function void halt_request(int bundles = 4000);
      bit halted;
      if (!running) return;
      execute(bundles, halted);
      run_length_known = 0;
      halt_cause = !halted;
      halt_core();
    endfunction

    // A halt request after which the bundle that issues in the given cycle is the last. If
    // that bundle holds the HALT, the request met it in decode and wins. A HALT that issued
    // in an earlier cycle left the request nothing to stop.
    function void halt_request_at(longint last_cycle);
      bit halted;
      if (!running) return;
      execute(budget, halted, last_cycle);
      halt_cause = !halted || last_issue == last_cycle;
      halt_core();
    endfunction

    function void halt_core();
      bit [63:0] status;
      longint length;
      expect_word_t e = '{default: 0};
      drain();
      running = 0;
      landing_after = -1;
      for (int i = 0; i < out_count; i++) begin
        int w = (out_addr[9:0] + i) % 1024;
        e.value = out_addr[10] ? ymem[w] : xmem[w];
        e.mask = known_mask(out_addr[10] ? MEM_Y : MEM_X, w);
        e.status = 0;
        expected.push_back(e);
      end
      length = last_issue + 1;
      if (length > 64'hFFFF_FFFF) length = 64'hFFFF_FFFF;
      last_run_length = length;
      status = {8'hA5, 7'h00, halt_cause, flags, length[31:0]};
      e.value = status;
      e.mask = run_length_known ? '1 : 64'hFFFF_FFFF_0000_0000;
      e.status = 1;
      expected.push_back(e);
    endfunction

    // REGISTER FILE
    function void drain();
      while (pending.size() > 0) begin
        regs[pending[0].register_index] = pending[0].value;
        void'(pending.pop_front());
      end
    endfunction

    function void retire(longint now);
      while (pending.size() > 0 && pending[0].issue <= now - 4) begin
        regs[pending[0].register_index] = pending[0].value;
        void'(pending.pop_front());
      end
    endfunction

    function bit [39:0] read_reg(int r, longint now);
      if (r >= num_regs) begin
        flags[FLAG_ERR_REG] = 1;
        return 0;
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].register_index == r) begin
          if (pending[i].lane || pending[i].issue <= now - 4) return pending[i].value;
        end
      end
      return regs[r];
    endfunction

    // Issue cycle at which a bundle that reads these registers may go.
    function longint stall_until(longint earliest, bit read_accumulate [64], bit read_other [64]);
      longint when = earliest;
      for (int r = 0; r < 64; r++) begin
        if (!(read_accumulate[r] || read_other[r])) continue;
        if (r >= num_regs) continue;
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (pending[i].register_index != r || !pending[i].lane) continue;
          if (earliest - pending[i].issue >= 4) break;
          if (!(pending[i].accumulate && !read_other[r])) begin
            if (pending[i].issue + 4 > when) when = pending[i].issue + 4;
          end
          break;
        end
      end
      return when;
    endfunction

    // PROGRAM FETCH AND DECODE
    function bit [15:0] parcel(bit [11:0] address);
      if (!pknown[address[11:2]]) fault($sformatf("fetch of unwritten program half-line %0d", address[11:2]));
      return pmem[address[11:2]][16 * address[1:0] +: 16];
    endfunction

    // A limit below 8 cuts the bundle after a loop's end parcel.
    function void decode(bit [11:0] address, output bundle_t bundle, input int limit = 8);
      int position = 0;
      bit ended = 0;
      bit lane_taken [4];
      bit control_taken = 0;
      for (int k = 0; k < 4; k++) begin
        bundle.lane[k].valid = 0;
        lane_taken[k] = 0;
      end
      bundle.quad.valid = 0;
      bundle.mem[0].valid = 0;
      bundle.mem[1].valid = 0;
      bundle.setup[0].valid = 0;
      bundle.setup[1].valid = 0;
      bundle.control.kind = CTRL_NONE;
      bundle.bad = 0;
      while (!ended && position < limit) begin
        bit [15:0] first = parcel(address + position);
        bit [31:0] word;
        bit last = first[15];
        bit wide = first[14];
        bit [1:0] word_class = first[13:12];
        if (wide) begin
          if (position == limit - 1) begin
            if (limit < 8) fault($sformatf("a 32-bit word at parcel %0d crosses the cut after a loop end",
                                           (address + position) % 4096));
            bundle.bad = 1;
            position = limit;
            break;
          end
          word = {parcel(address + position + 1), first};
          position += 2;
        end else begin
          word = {16'h0, first};
          position += 1;
        end
        if (!wide) begin
          case (word_class)
            2'b00, 2'b01: begin
              int u = word_class[0];
              if (bundle.mem[u].valid) bundle.bad = 1;
              else if (!word[11] && word[1:0] != 0) bundle.bad = 1;
              else begin
                bundle.mem[u].valid = 1;
                bundle.mem[u].store = word[11];
                bundle.mem[u].rs = word[0];
                bundle.mem[u].register_index = word[6:1];
                bundle.mem[u].pair = word[6:2];
                bundle.mem[u].n = word[8:7];
                bundle.mem[u].mode = word[10:9];
              end
            end
            2'b10: begin
              if (control_taken || word[11:0] > 1) bundle.bad = 1;
              else begin
                control_taken = 1;
                bundle.control.kind = (word[11:0] == 1) ? CTRL_HALT : CTRL_NOP;
              end
            end
            default: ;
          endcase
        end else begin
          case (word_class)
            2'b00: begin
              int k = word[31:30];
              if (word[8:6] == 7 || word[11]) bundle.bad = 1;
              else if (lane_taken[k]) bundle.bad = 1;
              else begin
                lane_taken[k] = 1;
                bundle.lane[k].valid = 1;
                bundle.lane[k].d = word[5:0];
                bundle.lane[k].func = word[8:6];
                bundle.lane[k].post = word[10:9];
                bundle.lane[k].a = word[21:16];
                bundle.lane[k].ah = word[22];
                bundle.lane[k].b = word[28:23];
                bundle.lane[k].bh = word[29];
              end
            end
            2'b01: begin
              if (word[6:4] > 2 || word[11:9] != 0 || word[31:28] != 0) bundle.bad = 1;
              else if (lane_taken[0] || lane_taken[1] || lane_taken[2] || lane_taken[3]) bundle.bad = 1;
              else begin
                for (int k = 0; k < 4; k++) lane_taken[k] = 1;
                bundle.quad.valid = 1;
                bundle.quad.g = word[3:0];
                bundle.quad.func = word[6:4];
                bundle.quad.post = word[8:7];
                bundle.quad.p = word[20:16];
                bundle.quad.b = word[26:21];
                bundle.quad.bh = word[27];
              end
            end
            2'b10: begin
              bit reserved;
              case (word[11:10])
                0: reserved = (word[1:0] != 0) || (word[31:28] != 0);
                1: reserved = (word[31:28] != 0);
                2: reserved = (word[8:0] != 0);
                default: reserved = 1;
              endcase
              if (control_taken || reserved) bundle.bad = 1;
              else begin
                control_taken = 1;
                case (word[11:10])
                  0: begin
                    bundle.control.kind = CTRL_BR;
                    bundle.control.cond = word[9:8];
                    bundle.control.r = word[7:2];
                    bundle.control.target = word[27:16];
                  end
                  1: begin
                    bundle.control.kind = CTRL_LOOP;
                    bundle.control.level = word[9];
                    bundle.control.start_line = word[8:0];
                    bundle.control.end_parcel = word[27:16];
                  end
                  default: begin
                    bundle.control.kind = CTRL_LCOUNT;
                    bundle.control.level = word[9];
                    bundle.control.count = word[31:16];
                  end
                endcase
              end
            end
            default: begin
              int u = word[11];
              if (word[6:0] != 0 || bundle.setup[u].valid) bundle.bad = 1;
              else begin
                bundle.setup[u].valid = 1;
                bundle.setup[u].register_kind = word[10:9];
                bundle.setup[u].n = word[8:7];
                bundle.setup[u].value = word[31:16];
              end
            end
          endcase
        end
        if (last) ended = 1;
      end
      if (!ended && limit == 8) bundle.bad = 1;
      bundle.length = position;
    endfunction

    // AGU
    function int next_word(int u, int n, int w);
      int lo;
      int hi;
      if (agu_l[u][n] != 0) begin
        lo = 8 * agu_b[u][n];
        hi = 8 * (agu_b[u][n] + agu_l[u][n]) - 1;
        if (w == (hi + 1) / 4 - 1) return (lo / 4) % 1024;
      end
      return (w + 1) % 1024;
    endfunction

    function bit [11:0] reverse12(bit [11:0] value);
      bit [11:0] result;
      for (int i = 0; i < 12; i++) result[i] = value[11 - i];
      return result;
    endfunction

    function bit [11:0] agu_update(int u, int n, bit [1:0] mode);
      int t;
      int lo;
      int hi;
      bit [11:0] a = agu_a[u][n];
      case (mode)
        0: return a;
        1: t = int'(a) + 1;
        2: t = int'(a) + int'($signed(agu_m[u][n]));
        default: begin
          bit [11:0] sum = reverse12(a) + reverse12(agu_m[u][n]);
          return reverse12(sum);
        end
      endcase
      if (agu_l[u][n] != 0) begin
        lo = 8 * agu_b[u][n];
        hi = 8 * (agu_b[u][n] + agu_l[u][n]) - 1;
        if (t > hi) t = t - 8 * agu_l[u][n];
        else if (t < lo) t = t + 8 * agu_l[u][n];
      end
      t = t % 4096;
      if (t < 0) t += 4096;
      return t[11:0];
    endfunction

    function bit [15:0] data_half(int u, int w, int h);
      if (!(u == 0 ? xknown[w][h] : yknown[w][h]))
        fault($sformatf("load of unwritten %s halfword %0d", u == 0 ? "X" : "Y", 4 * w + h));
      return u == 0 ? xmem[w][16 * h +: 16] : ymem[w][16 * h +: 16];
    endfunction

    function void write_half(int u, int w, int h, bit [15:0] value);
      if (u == 0) begin
        xmem[w][16 * h +: 16] = value;
        xknown[w][h] = 1;
      end else begin
        ymem[w][16 * h +: 16] = value;
        yknown[w][h] = 1;
      end
    endfunction

    function bit [63:0] load_window(int u, int n);
      bit [11:0] a = agu_a[u][n];
      int w = a[11:2];
      int offset = a[1:0];
      int w2 = next_word(u, n, w);
      bit [63:0] window;
      for (int i = 0; i < 4; i++) begin
        if (offset + i < 4) window[16 * i +: 16] = data_half(u, w, offset + i);
        else window[16 * i +: 16] = data_half(u, w2, offset + i - 4);
      end
      return window;
    endfunction

    function void store_data(int u, int n, bit rs, bit [39:0] value);
      bit [11:0] a = agu_a[u][n];
      int w = a[11:2];
      int h = a[1:0];
      if (rs) begin
        bit [39:0] rounded = value + 40'h8000;
        longint shifted = longint'($signed(rounded)) >>> 16;
        bit [15:0] half;
        if (shifted > 32767) half = 16'h7FFF;
        else if (shifted < -32768) half = 16'h8000;
        else half = shifted[15:0];
        write_half(u, w, h, half);
      end else begin
        write_half(u, w, h, value[15:0]);
        if (h == 3) write_half(u, next_word(u, n, w), 0, value[31:16]);
        else write_half(u, w, h + 1, value[31:16]);
      end
    endfunction

    // LANE ARITHMETIC
    function bit [39:0] product(bit [39:0] a, bit ah, bit [39:0] b, bit bh);
      bit [15:0] x = ah ? a[31:16] : a[15:0];
      bit [15:0] y = bh ? b[31:16] : b[15:0];
      longint p = longint'($signed(x)) * longint'($signed(y));
      return p[39:0];
    endfunction

    function bit [39:0] add40(bit [39:0] a, bit [39:0] b, bit subtract, inout bit overflow);
      bit [39:0] operand = subtract ? -b : b;
      bit [39:0] sum = subtract ? a - b : a + b;
      bit sign_b = subtract ? !b[39] : b[39];
      if (subtract && b == 40'h80_0000_0000) sign_b = 0;
      if (a[39] == sign_b && sum[39] != a[39]) overflow = 1;
      return sum;
    endfunction

    // Result of one lane function after post; sets the lane flags.
    function bit [39:0] lane_result(int lane, bit [2:0] func, bit [1:0] post, bit [39:0] accumulate,
                                    bit [39:0] first, bit [39:0] second, bit [39:0] mult, bit [5:0] shift_field);
      bit [39:0] value;
      bit overflow = 0;
      case (func)
        FUNC_MAC: value = add40(accumulate, mult, 0, overflow);
        FUNC_MSU: value = add40(accumulate, mult, 1, overflow);
        FUNC_MPY: value = mult;
        FUNC_ADD: value = add40(first, second, 0, overflow);
        FUNC_SUB: value = add40(first, second, 1, overflow);
        FUNC_SHIFT: begin
          int s = $signed(shift_field);
          if (s >= 0) value = first << s;
          else value = $signed(first) >>> (-s);
        end
        default: value = first;
      endcase
      if (overflow) flags[lane] = 1;
      if (post[0]) value = (value + 40'h8000) & ~40'hFFFF;
      if (post[1]) begin
        if ($signed(value) > $signed(40'h00_7FFF_FFFF)) begin
          value = 40'h00_7FFF_FFFF;
          flags[4 + lane] = 1;
        end else if ($signed(value) < $signed(40'hFF_8000_0000)) begin
          value = 40'hFF_8000_0000;
          flags[4 + lane] = 1;
        end
      end
      return value;
    endfunction

    function bit [39:0] load_half_pair(bit [31:0] halves);
      return {{8{halves[31]}}, halves};
    endfunction

    // EXECUTION
    function bit crosses_line(bit [11:0] address);
      bundle_t target;
      decode(address, target);
      return (address[2:0] + target.length) > 8;
    endfunction

    function void note_lines(bit [11:0] address, int length);
      int first_line = address[11:3];
      int last_address = (address + length - 1) % 4096;
      int end_line = last_address / 8;
      int line = first_line;
      if (!(sequential && first_line == last_line)) new_line_event(first_line);
      while (line != end_line) begin
        line = (line + 1) % 512;
        new_line_event(line);
      end
      last_line = end_line;
    endfunction

    // Lines up to the one that holds the given parcel, after those already noted.
    function void extend_lines(bit [11:0] address);
      int end_line = address[11:3];
      while (last_line != end_line) begin
        last_line = (last_line + 1) % 512;
        new_line_event(last_line);
      end
    endfunction

    // A LOOP with fewer than 6 lines between its own bundle and its end line is late.
    function void new_line_event(int line);
      line_events++;
      for (int l = 0; l < 2; l++) begin
        if (loops[l].active && loops[l].distance_open && line == loops[l].end_parcel[11:3]) begin
          if (line_events - loops[l].setup_event - 1 < 6) loops[l].late = 1;
          loops[l].distance_open = 0;
        end
      end
    endfunction

    // Parcels from the address to a loop's end parcel, 0 when the bundle starts on it.
    function int end_offset(int l, bit [11:0] address);
      bit [11:0] offset = loops[l].end_parcel - address;
      return offset;
    endfunction

    // Level whose end parcel lies inside a bundle of this length and which loops back there, else -1.
    // Level 1 loops back first, and an inner body lies inside its outer body.
    function int loop_back_level(bit [11:0] address, int length);
      for (int l = 1; l >= 0; l--) begin
        if (loops[l].active && !loops[l].late && loops[l].remaining > 1
            && end_offset(l, address) < length) return l;
        if (l == 1 && loops[1].active && end_offset(1, address) < length) begin
          if (loops[0].active && end_offset(0, address) < end_offset(1, address))
            fault("an outer loop ends inside its inner body");
        end
      end
      return -1;
    endfunction

    // Bundles that would issue after last_cycle stay in decode and set no flag.
    function void execute(int limit, output bit halted, input longint last_cycle = 64'h7FFF_FFFF_FFFF_FFFF);
      halted = 0;
      for (int count = 0; count < limit && !bad; count++) begin
        bundle_t bundle;
        bit read_accumulate [64];
        bit read_other [64];
        bit [39:0] value [64];
        bit written [64];
        int writer [64];          // priority of the winning writer
        int writers [64];
        bit [39:0] write_value [64];
        bit write_lane [64];
        bit write_accumulate [64];
        bit [39:0] store_value [2];
        bit [63:0] window [2];
        bit [11:0] new_a [2][4];
        bit [11:0] last_parcel;
        bit [11:0] next_pc;
        bit taken = 0;
        bit [15:0] flags_before;
        longint t;

        flags_before = flags;
        decode(pc, bundle);
        if (bad) return;

        // A bundle that holds a loop's end parcel before its last parcel is cut after the end
        // parcel on every pass that loops back. The lines up to the end line decide whether
        // the loop is late, and a late loop's first pass is not cut.
        begin
          int l = loop_back_level(pc, bundle.length);
          int span = bundle.length;
          if (l >= 0 && end_offset(l, pc) < span - 1) begin
            note_lines(pc, end_offset(l, pc) + 1);
            if (loops[l].distance_open) loops[l].late = 1;
            loops[l].distance_open = 0;
            if (!loops[l].late) decode(pc, bundle, end_offset(l, pc) + 1);
            extend_lines(pc + bundle.length - 1);
          end else begin
            note_lines(pc, span);
          end
        end
        if (bad) return;
        if (bundle.bad) flags[FLAG_ERR_BUNDLE] = 1;
        if (bundle.control.kind == CTRL_BR && bundle.control.cond != 0 && bundle.mem[0].valid && bundle.mem[0].store) begin
          bundle.mem[0].valid = 0;
          flags[FLAG_ERR_BUNDLE] = 1;
        end

        // REGISTER READS
        for (int r = 0; r < 64; r++) begin
          read_accumulate[r] = 0;
          read_other[r] = 0;
        end
        for (int k = 0; k < 4; k++) begin
          if (!bundle.lane[k].valid) continue;
          case (bundle.lane[k].func)
            FUNC_MAC, FUNC_MSU: begin
              read_accumulate[bundle.lane[k].d] = 1;
              read_other[bundle.lane[k].a] = 1;
              read_other[bundle.lane[k].b] = 1;
            end
            FUNC_MPY: begin
              read_other[bundle.lane[k].a] = 1;
              read_other[bundle.lane[k].b] = 1;
            end
            FUNC_ADD, FUNC_SUB: begin
              read_accumulate[bundle.lane[k].a] = 1;
              read_other[bundle.lane[k].b] = 1;
            end
            default: read_accumulate[bundle.lane[k].a] = 1;
          endcase
        end
        if (bundle.quad.valid) begin
          for (int k = 0; k < 4; k++) begin
            if (bundle.quad.func != FUNC_MPY) read_accumulate[4 * bundle.quad.g + k] = 1;
          end
          read_other[2 * bundle.quad.p] = 1;
          read_other[2 * bundle.quad.p + 1] = 1;
          read_other[bundle.quad.b] = 1;
        end
        for (int u = 0; u < 2; u++) begin
          if (bundle.mem[u].valid && bundle.mem[u].store) read_other[bundle.mem[u].register_index] = 1;
        end
        if (bundle.control.kind == CTRL_BR && bundle.control.cond != 0) read_other[bundle.control.r] = 1;

        // ISSUE CYCLE
        t = stall_until(next_issue, read_accumulate, read_other);
        if (t > last_cycle) begin
          flags = flags_before;
          return;
        end
        retire(t);
        for (int r = 0; r < 64; r++) begin
          if (read_accumulate[r] || read_other[r]) value[r] = read_reg(r, t);
          else value[r] = 0;
        end
        issue_cycle = t;
        last_issue = t;
        bundles_issued++;

        // LANES
        for (int r = 0; r < 64; r++) begin
          written[r] = 0;
          writers[r] = 0;
          writer[r] = -1;
        end
        for (int k = 0; k < 4; k++) begin
          lane_op_t op = bundle.lane[k];
          bit [39:0] result;
          int priority_value = 10 + k;
          if (!op.valid) continue;
          result = lane_result(k, op.func, op.post, (op.func <= FUNC_MSU) ? value[op.d] : value[op.a],
                               value[op.a], value[op.b], product(value[op.a], op.ah, value[op.b], op.bh), op.b);
          writers[op.d]++;
          if (priority_value > writer[op.d]) begin
            writer[op.d] = priority_value;
            write_value[op.d] = result;
            write_lane[op.d] = 1;
            write_accumulate[op.d] = (op.func != FUNC_SHIFT) && (op.post == 0);
          end
        end
        if (bundle.quad.valid) begin
          quad_op_t q = bundle.quad;
          bit [39:0] source [2];
          source[0] = value[2 * q.p];
          source[1] = value[2 * q.p + 1];
          for (int k = 0; k < 4; k++) begin
            bit [39:0] half_source = source[k / 2];
            int d = 4 * q.g + k;
            bit [39:0] result;
            result = lane_result(k, q.func, q.post, value[d], 0, 0,
                                 product(half_source, k % 2, value[q.b], q.bh), 0);
            writers[d]++;
            writer[d] = 10 + k;
            write_value[d] = result;
            write_lane[d] = 1;
            write_accumulate[d] = (q.post == 0);
          end
        end

        // LOADS AND STORES
        for (int u = 0; u < 2; u++) begin
          for (int n = 0; n < 4; n++) new_a[u][n] = agu_a[u][n];
        end
        for (int u = 0; u < 2; u++) begin
          mem_op_t op = bundle.mem[u];
          if (!op.valid) continue;
          if (op.store) begin
            store_data(u, op.n, op.rs, value[op.register_index]);
          end else begin
            bit [63:0] data = load_window(u, op.n);
            for (int h = 0; h < 2; h++) begin
              int d = 2 * op.pair + h;
              writers[d]++;
              if (u + 1 > writer[d]) begin
                writer[d] = u + 1;
                write_value[d] = load_half_pair(data[32 * h +: 32]);
                write_lane[d] = 0;
                write_accumulate[d] = 0;
              end
            end
          end
          new_a[u][op.n] = agu_update(u, op.n, op.mode);
        end

        // REGISTER WRITES
        for (int d = 0; d < 64; d++) begin
          reg_write_t entry;
          if (writers[d] == 0) continue;
          if (writers[d] > 1) flags[FLAG_ERR_WRITE] = 1;
          if (d >= num_regs) begin
            flags[FLAG_ERR_REG] = 1;
            continue;
          end
          entry.register_index = d;
          entry.issue = t;
          entry.lane = write_lane[d];
          entry.accumulate = write_accumulate[d];
          entry.value = write_value[d];
          pending.push_back(entry);
        end

        // AGU SETUP
        for (int u = 0; u < 2; u++) begin
          setup_t s = bundle.setup[u];
          if (!s.valid) continue;
          case (s.register_kind)
            0: new_a[u][s.n] = s.value[11:0];
            1: agu_m[u][s.n] = s.value[11:0];
            2: agu_l[u][s.n] = s.value[8:0];
            default: agu_b[u][s.n] = s.value[8:0];
          endcase
        end
        for (int u = 0; u < 2; u++) begin
          for (int n = 0; n < 4; n++) agu_a[u][n] = new_a[u][n];
        end

        // CONTROL
        last_parcel = pc + bundle.length - 1;
        next_pc = pc + bundle.length;
        next_issue = t + 1;
        sequential = 1;
        case (bundle.control.kind)
          CTRL_HALT: begin
            halted = 1;
            return;
          end
          CTRL_BR: begin
            bit [39:0] c = value[bundle.control.r];
            case (bundle.control.cond)
              0: taken = 1;
              1: taken = (c == 0);
              2: taken = (c != 0);
              default: taken = c[39];
            endcase
            if (taken) begin
              if ((loops[0].active && loops[0].late_passed) || (loops[1].active && loops[1].late_passed))
                fault("a taken branch after the first pass of a late LOOP, whose ERR_BRANCH is free");
              if (loops[0].active || loops[1].active) flags[FLAG_ERR_BRANCH] = 1;
              loops[0].active = 0;
              loops[1].active = 0;
              next_pc = bundle.control.target;
              next_issue = t + 5 + (crosses_line(next_pc) ? 1 : 0);
              sequential = 0;
            end
          end
          CTRL_LCOUNT: loop_count[bundle.control.level] = bundle.control.count;
          CTRL_LOOP: begin
            int l = bundle.control.level;
            if (bundle.control.end_parcel < {bundle.control.start_line, 3'b000}) begin
              flags[FLAG_ERR_LOOP] = 1;
            end else begin
              loops[l].active = 1;
              loops[l].start_line = bundle.control.start_line;
              loops[l].end_parcel = bundle.control.end_parcel;
              loops[l].passes = (loop_count[l] == 0) ? 1 : loop_count[l];
              loops[l].remaining = loops[l].passes;
              loops[l].distance_open = 1;
              loops[l].setup_event = line_events;
              loops[l].late = 0;
              loops[l].late_passed = 0;
            end
          end
          default: ;
        endcase

        // LOOP ENDS
        // A level ends where its end parcel lies inside the bundle. A late LOOP's first pass runs
        // straight on and leaves the level active, and what follows is free.
        if (!taken) begin
          bit jumped = 0;
          for (int l = 0; l < 2; l++) begin
            if (loops[l].active && end_offset(l, pc) < bundle.length) begin
              if (loops[l].distance_open) loops[l].late = 1;
              loops[l].distance_open = 0;
              if (loops[l].late_passed)
                fault($sformatf("the end of late LOOP level %0d is reached again, which is free", l));
            end
          end
          if (loops[1].active && end_offset(1, pc) < bundle.length) begin
            if (loops[1].late) begin
              loops[1].late_passed = 1;
            end else if (loops[1].remaining > 1) begin
              loops[1].remaining--;
              next_pc = {loops[1].start_line, 3'b000};
              jumped = 1;
            end else if (loops[0].active) begin
              loops[1].remaining = loops[1].passes;
            end else begin
              loops[1].active = 0;
            end
          end
          if (!jumped && loops[0].active && end_offset(0, pc) < bundle.length) begin
            if (loops[0].late) begin
              loops[0].late_passed = 1;
            end else if (loops[0].remaining > 1) begin
              loops[0].remaining--;
              next_pc = {loops[0].start_line, 3'b000};
              jumped = 1;
            end else begin
              loops[0].active = 0;
              loops[1].active = 0;
            end
          end
          if (jumped) sequential = 0;
        end

        // PORT B LANDING
        if (bundles_issued == landing_after) begin
          poke_word(landing_memory, landing_word, landing_value);
          landing_after = -1;
        end
        pc = next_pc;
      end
    endfunction

  endclass

endpackage
