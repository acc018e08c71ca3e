// Self-checking top-level testbench of the Soapberry-DSP block.
`timescale 1ns/1ps

module soapberry_tb;
  import soap_model_pkg::*;

  localparam real FE_PERIOD     = 10.172;
  localparam int  RESET_CYCLES  = 8;
  localparam int  NUM_DATA_REGS = 48;     // R48 up only for ERR_REG
  localparam int  MAX_FAILURES  = 5;
  localparam int  IMAGE_WORDS   = 16384;
  localparam int  TAG_NONE      = 0;
  localparam int  TAG_START     = 1;
  localparam int  TAG_REQUEST   = 2;
  localparam int  FIR_CYCLE_LIMIT = 4128;
  localparam bit [4:0] READY_PATTERN = 5'b11010;   // 0,1,0,1,1 from bit 0
  localparam bit [63:0] HALT_HALFLINE = 64'hA001_A001_A001_A001;
  localparam int  DUMP_HALFLINE = 1023;

  // PORTS
  logic        clk = 0;
  logic        fe_clk = 0;
  logic        rst_n = 0;
  logic        fe_rst_n = 0;
  logic [63:0] sample_data = 0;
  logic        sample_valid = 0;
  wire         sample_ready;
  wire  [63:0] result_data;
  wire         result_valid;
  logic        result_ready = 0;
  logic        test_mode = 0;
  wire         done;
  wire  [7:0]  scan_out;

  soapberry dut (
    .clk          (clk),
    .fe_clk       (fe_clk),
    .rst_n        (rst_n),
    .fe_rst_n     (fe_rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .done         (done),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  soap_model model;

  // CLOCKS
  real clk_period = 7.69;
  real reset_length = RESET_CYCLES * FE_PERIOD;
  longint clk_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period > FE_PERIOD) reset_length = RESET_CYCLES * clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The seed also sets the phase of fe_clk against clk.
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(FE_PERIOD * ((phase_seed * 37 + 33) % 100) / 100.0);
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  always @(posedge clk) clk_count++;

  // FAILURES
  int failures = 0;
  string test_name = "workload";
  string then_name;
  int seed = 1;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    if (failures >= MAX_FAILURES) $fatal(1, "BENCH FAIL %s: stopped after %0d failures", test_name, failures);
  endfunction

  function automatic void check_model();
    if (model.bad) begin
      fail($sformatf("reference model: %s", model.problem));
      model.bad = 0;
    end
  endfunction

  // RESET TRACKING
  bit      checks_on = 0;
  realtime any_reset_time = -1000.0;
  realtime core_reset_time = -1000.0;
  bit      ready_seen = 0;      // sample_ready high since the last fe_rst_n release
  bit      ready_locked = 0;    // rst_n came after ready_seen, so ready waits for fe_rst_n
  bit      start_since_reset = 0;

  always @(negedge rst_n) begin
    any_reset_time = $realtime;
    core_reset_time = $realtime;
    if (ready_seen) ready_locked = 1;
    start_since_reset = 0;
  end

  always @(negedge fe_rst_n) begin
    any_reset_time = $realtime;
    ready_seen = 0;
    ready_locked = 0;
  end

  // PORT CHECKS IN RESET
  always @(negedge fe_clk) begin
    if (checks_on) begin
      if ($isunknown(sample_ready)) fail("sample_ready is unknown");
      else if (sample_ready) begin
        if ((!rst_n || !fe_rst_n) && $realtime - any_reset_time > 0.05) fail("sample_ready high while a reset is asserted");
        else if (ready_locked) fail("sample_ready rose after rst_n alone, before fe_rst_n was pulsed");
        else ready_seen = 1;
      end
    end
  end

  always @(negedge clk) begin
    if (checks_on) begin
      if ($isunknown({result_valid, done})) fail("result_valid or done is unknown");
      if (!rst_n && $realtime - core_reset_time > 0.05 && result_valid) fail("result_valid high while rst_n is asserted");
      if (!rst_n && $realtime - core_reset_time > 0.05 && done) fail("done high while rst_n is asserted");
      if (rst_n && done && !start_since_reset) fail("done high after rst_n with no start since");
    end
  end

  // SAMPLE STREAM DRIVER
  typedef struct {
    bit [63:0] word;
    int        tag;
  } tx_t;

  tx_t     tx_queue [$];
  int      tx_gap_percent = 0;
  int      tx_gap_max = 0;
  bit      tx_drop = 0;
  longint  tx_words = 0;
  bit      ready_before = 0;     // sample_ready at the last negedge
  realtime drive_time = 0;
  realtime start_time = 0;
  int      start_count = 0;
  realtime request_time = 0;

  function automatic int pick_gap();
    if (tx_gap_max == 0 || $urandom_range(99) >= tx_gap_percent) return 0;
    return $urandom_range(tx_gap_max, 1);
  endfunction

  longint  handshakes = 0;
  realtime handshake_time = 0;
  event    handshake_event;

  // Handshakes are timed at the fe_clk edge itself.
  always @(posedge fe_clk) begin
    if (sample_valid && ready_before && any_reset_time <= drive_time && tx_queue.size() > 0) begin
      handshakes++;
      handshake_time = $realtime;
      if (tx_queue[0].tag == TAG_START) begin
        start_time = $realtime;
        start_count++;
        start_since_reset = 1;
      end
      if (tx_queue[0].tag == TAG_REQUEST) request_time = $realtime;
      ->handshake_event;
    end
  end

  initial begin : sample_driver
    int gap = 0;
    bit transferred = 0;
    forever begin
      @(negedge fe_clk);
      transferred = sample_valid && ready_before && any_reset_time <= drive_time && tx_queue.size() > 0;
      if (transferred) begin
        void'(tx_queue.pop_front());
        tx_words++;
        gap = pick_gap();
      end
      if (tx_drop) begin
        sample_valid = 0;
        tx_drop = 0;
        gap = 0;
      end else if (transferred || !sample_valid) begin
        if (gap > 0) begin
          gap--;
          sample_valid = 0;
        end else if (tx_queue.size() > 0) begin
          sample_valid = 1;
          sample_data = tx_queue[0].word;
        end else begin
          sample_valid = 0;
        end
      end
      ready_before = sample_ready;
      drive_time = $realtime;
    end
  end

  // RESULT STREAM MONITOR
  int        ready_mode = 0;        // 0 always, 1 random, 2 random with 0,1,0,1,1 runs, 3 held low
  int        ready_percent = 100;
  int        pattern_index = 5;
  bit [63:0] rx_log [$];
  longint    rx_words = 0;
  longint    rx_status = 0;
  int        burst_word = 0;        // position in the current burst

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1;
      1: return $urandom_range(99) < ready_percent;
      2: begin
        if (pattern_index < 5) begin
          pattern_index++;
          return READY_PATTERN[pattern_index - 1];
        end
        if ($urandom_range(7) == 0) begin
          pattern_index = 1;
          return READY_PATTERN[0];
        end
        return $urandom_range(99) < ready_percent;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void receive(bit [63:0] word, bit done_now);
    expect_word_t e = '{default: 0};
    rx_words++;
    rx_log.push_back(word);
    if (model.expected.size() == 0) begin
      fail($sformatf("result word %h with none expected", word));
      return;
    end
    e = model.expected.pop_front();
    if (((word ^ e.value) & e.mask) != 0) begin
      string place = $sformatf("burst %0d word %0d", rx_status, burst_word);
      if (e.status) place = {place, " (status)"};
      fail($sformatf("%s: %h, expected %h (mask %h)", place, word, e.value, e.mask));
    end
    burst_word++;
    if (e.status) begin
      rx_status++;
      burst_word = 0;
      if (!done_now) fail("status word sent while done is low");
    end
  endfunction

  initial begin : result_monitor
    bit offered = 0;
    bit [63:0] offered_word = 0;
    bit ready = 0;
    bit [63:0] word = 0;
    bit done_now = 0;
    realtime sample_time = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        offered = 0;
        result_ready = next_ready();
        continue;
      end
      if (checks_on && offered && (result_valid !== 1'b1 || result_data !== offered_word))
        fail($sformatf("result word %h withdrawn or changed before its transfer", offered_word));
      ready = next_ready();
      result_ready = ready;
      if (checks_on && result_valid === 1'b1 && ready) begin
        word = result_data;
        done_now = done;
        sample_time = $realtime;
        if ($isunknown(result_data)) fail("result_data unknown while result_valid is high");
        @(posedge clk);
        if (core_reset_time <= sample_time) receive(word, done_now);
        offered = 0;
      end else begin
        offered = checks_on && (result_valid === 1'b1);
        offered_word = result_data;
      end
    end
  end

  // WATCHDOG
  real watchdog_us = 2000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.1f us", test_name, watchdog_us);
    $fatal(1, "watchdog");
  end

  // PACKETS
  function automatic void send_word(bit [63:0] word, int tag = TAG_NONE, bit to_model = 1);
    tx_t entry = '{default: 0};
    entry.word = word;
    entry.tag = tag;
    tx_queue.push_back(entry);
    if (to_model) model.put_word(word);
  endfunction

  function automatic bit [63:0] header(int kind, int count, int address);
    bit [63:0] word;
    word = 0;
    word[63:60] = kind;
    word[47:32] = count;
    word[31:0] = address;
    return word;
  endfunction

  function automatic void send_packet(int kind, int address, bit [63:0] payload [$], bit to_model = 1);
    send_word(header(kind, payload.size(), address), TAG_NONE, to_model);
    foreach (payload[i]) send_word(payload[i], TAG_NONE, to_model);
  endfunction

  function automatic void write_reg(int index, bit [31:0] value, int tag = TAG_NONE, bit to_model = 1);
    send_word(header(4, 1, index), TAG_NONE, to_model);
    send_word({32'h0, value}, tag, to_model);
  endfunction

  function automatic void start();
    write_reg(0, 1, TAG_START);
  endfunction

  function automatic void clear_flags();
    write_reg(0, 4);
  endfunction

  function automatic void set_out(int memory, int first, int count);
    write_reg(2, (memory == MEM_Y ? 1024 : 0) | first);
    write_reg(3, count);
  endfunction

  function automatic void tx_flush();
    tx_queue.delete();
    tx_drop = 1;
  endfunction

  // CASE FILES
  bit [63:0] image [0:IMAGE_WORDS-1] = '{default: 0};
  int        image_sections [$];       // first word of each program section

  function automatic void read_case(string path);
    int position = 0;
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = 0;
    $readmemh(path, image);
    image_sections.delete();
    position = 0;
    while (position < IMAGE_WORDS && image[position] != 0) begin
      image_sections.push_back(position);
      while (position < IMAGE_WORDS && image[position] != 0) position += image[position][47:32] + 1;
      position++;
    end
  endfunction

  // Sends the packets of one section; the caller starts the run.
  function automatic void send_section(int section, bit to_model = 1);
    int position = image_sections[section];
    while (image[position] != 0) begin
      int count = image[position][47:32];
      for (int j = 0; j <= count; j++) send_word(image[position + j], TAG_NONE, to_model);
      position += count + 1;
    end
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fe_cycles(int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited = 0;
    while ((tx_queue.size() > 0 || sample_valid) && waited < limit) begin
      @(posedge fe_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d input words not taken after %0d cycles", tx_queue.size(), limit));
  endtask

  task automatic wait_results(int limit = 100000);
    int waited = 0;
    while ((tx_queue.size() > 0 || model.expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check_model();
    if (waited >= limit)
      fail($sformatf("timeout with %0d input words unsent and %0d result words outstanding",
                     tx_queue.size(), model.expected.size()));
    cycles(8);
  endtask

  task automatic run_section(int section);
    send_section(section);
    start();
    check_model();
    wait_results();
  endtask

  task automatic run_case(string path);
    read_case(path);
    if (image_sections.size() == 0) fail($sformatf("no program in %s", path));
    for (int s = 0; s < image_sections.size(); s++) run_section(s);
  endtask

  // MEMORY IMAGES
  function automatic void fill_memory(int memory, int first = 0, int count = 1024);
    int done_words = 0;
    while (done_words < count) begin
      bit [63:0] payload [$];
      int length = $urandom_range(200, 1);
      if (length > count - done_words) length = count - done_words;
      for (int i = 0; i < length; i++) payload.push_back({$urandom, $urandom});
      send_packet(memory == MEM_X ? 2 : 3, (first + done_words) % 1024, payload);
      done_words += length;
    end
  endfunction

  // A HALT at the top of program memory, run to read memory out through the result stream.
  task automatic dump(int memory, int first, int count);
    bit [63:0] line [$];
    line.push_back(HALT_HALFLINE);
    send_packet(1, DUMP_HALFLINE, line);
    write_reg(1, DUMP_HALFLINE * 4);
    set_out(memory, first, count);
    start();
    wait_results();
  endtask

  // RESETS
  task automatic wait_ready(int limit);
    int waited = 0;
    while (!sample_ready && waited < limit) begin
      @(negedge fe_clk);
      waited++;
    end
    if (!sample_ready) fail($sformatf("sample_ready still low %0d fe_clk cycles after both resets released", limit));
  endtask

  // Both resets are low from time 0, as at power-up, so they give no edge. Every output is
  // judged only once the first edges of both clocks have passed.
  task automatic power_up(bit fe_first);
    any_reset_time = $realtime;
    core_reset_time = $realtime;
    rst_n = 0;
    fe_rst_n = 0;
    fe_cycles(1);
    cycles(1);
    checks_on = 1;
    model.reset_core();
    model.reset_fe();
    #(reset_length + 2.0);
    if (fe_first) fe_rst_n = 1;
    else rst_n = 1;
    #($urandom_range(150, 1) * 1.0);
    if (sample_ready) fail("sample_ready high with one reset still asserted");
    if (fe_first) rst_n = 1;
    else fe_rst_n = 1;
    wait_ready(16);
  endtask

  // Asserts the chosen resets together for the given time.
  task automatic pulse_reset(bit core, bit front, real length);
    if (core) begin
      rst_n = 0;
      model.reset_core();
      model.expected.delete();
    end
    if (front) begin
      fe_rst_n = 0;
      model.reset_fe();
    end
    #(length);
    if (core) rst_n = 1;
    if (front) fe_rst_n = 1;
  endtask

  // THROUGHPUT RUN
  bit [15:0] fir_data [0:382] = '{default: 0};

  task automatic test_workload();
    int fir_cycles = 0;
    int mismatches = 0;
    power_up($urandom_range(1));
    tx_gap_percent = 20;
    tx_gap_max = 3;
    ready_mode = 1;
    ready_percent = 90;
    read_case("tests/cases/workload.hex");
    $readmemh("tests/cases/fir_data.hex", fir_data);
    send_section(0);
    wait_sent();
    cycles(20);
    rx_log.delete();
    start();
    check_model();

    // Count from the first clk edge after the start handshake to the edge at which done rises.
    while (start_count == 0) @(posedge fe_clk);
    @(posedge clk);
    fir_cycles = 0;
    forever begin
      @(negedge clk);
      if (done) break;
      @(posedge clk);
      fir_cycles++;
      if (fir_cycles > 100000) begin
        fail("done never rose");
        break;
      end
    end
    wait_results();
    $display("FIGURE fir_cycles %0d", fir_cycles);
    if (fir_cycles > FIR_CYCLE_LIMIT) fail($sformatf("fir_cycles %0d above %0d", fir_cycles, FIR_CYCLE_LIMIT));

    // Direct convolution, independent of the model.
    mismatches = 0;
    if (rx_log.size() != 65) fail($sformatf("%0d result words, expected 65", rx_log.size()));
    else begin
      for (int n = 0; n < 256; n++) begin
        longint acc = 0;
        longint y = 0;
        bit [15:0] seen = 0;
        for (int j = 0; j < 64; j++)
          acc += longint'($signed(fir_data[j])) * longint'($signed(fir_data[64 + n - j + 63]));
        y = (acc + 32768) >>> 16;
        if (y > 32767) y = 32767;
        if (y < -32768) y = -32768;
        seen = rx_log[n / 4][16 * (n % 4) +: 16];
        if (seen != y[15:0]) begin
          mismatches++;
          if (mismatches <= 3) fail($sformatf("y[%0d] = %h, convolution gives %h", n, seen, y[15:0]));
        end
      end
      if (rx_log[64][31:0] != model.last_run_length)
        fail($sformatf("run length %0d, model %0d", rx_log[64][31:0], model.last_run_length));
    end
  endtask

  // RANDOM PROGRAMS
  task automatic test_random();
    string path;
    power_up($urandom_range(1));
    tx_gap_percent = 30;
    tx_gap_max = 4;
    ready_mode = 2;
    ready_percent = 70;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);
    path = $sformatf("tests/cases/random%0d.hex", seed);
    read_case(path);
    if (image_sections.size() == 0) fail($sformatf("no program in %s", path));
    for (int s = 0; s < image_sections.size(); s++) begin
      run_section(s);
      dump(MEM_X, 0, 1024);
      read_case(path);
    end
  endtask

  // STREAMS UNDER BACK-PRESSURE
  task automatic test_streams();
    bit [63:0] payload [$];
    power_up($urandom_range(1));
    tx_gap_percent = 50;
    tx_gap_max = 6;
    ready_mode = 2;
    ready_percent = 50;

    // Whole memories in random packet lengths, one packet across the wrap.
    fill_memory(MEM_X, 1000, 1024);
    fill_memory(MEM_Y, 517, 1024);
    dump(MEM_X, 0, 1024);
    ready_mode = 1;
    ready_percent = 25;
    dump(MEM_Y, 0, 1024);

    // Bursts across the end of memory and an empty burst.
    ready_mode = 2;
    ready_percent = 80;
    dump(MEM_X, 1000, 100);
    dump(MEM_Y, 1023, 2);
    dump(MEM_Y, 5, 0);

    // Back-to-back words with ready high, then ready mostly low.
    tx_gap_percent = 0;
    ready_mode = 0;
    fill_memory(MEM_Y, 0, 300);
    dump(MEM_Y, 0, 300);
    tx_gap_percent = 80;
    tx_gap_max = 2;
    ready_mode = 2;
    ready_percent = 10;
    dump(MEM_X, 200, 200);

    // One register packet writes three registers.
    payload.delete();
    payload.push_back(DUMP_HALFLINE * 4);
    payload.push_back(1024 + 700);
    payload.push_back(40);
    send_packet(4, 1, payload);
    start();
    wait_results();

    // A program across the end of program memory.
    read_case("tests/cases/streams.hex");
    for (int s = 0; s < image_sections.size(); s++) run_section(s);
  endtask

  // INTERRUPTED PACKETS
  // The words of a cut packet are each old or new, and the new ones come first.
  task automatic check_prefix(int memory, int first, int count, bit [63:0] old_words [$], bit [63:0] new_words [$],
                              string what);
    bit seen_old = 0;
    int written = 0;
    rx_log.delete();
    model.mark_unknown(memory, first, count);
    dump(memory, first, count);
    if (rx_log.size() != count + 1) begin
      fail($sformatf("%s: %0d words read back, expected %0d", what, rx_log.size(), count + 1));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (rx_log[i] == new_words[i] && !seen_old) written++;
      else if (rx_log[i] == old_words[i]) seen_old = 1;
      else begin
        fail($sformatf("%s: word %0d is %h, neither old %h nor new %h after the written prefix", what, i,
                       rx_log[i], old_words[i], new_words[i]));
        break;
      end
    end
    for (int i = 0; i < count; i++) model.poke_word(memory, first + i, rx_log[i]);
    $display("%s: %0d of %0d words written", what, written, count);
  endtask

  // Queues a data packet of fresh words for the design only.
  function automatic void scratch_packet(int memory, int first, int count, ref bit [63:0] old_words [$],
                                         ref bit [63:0] new_words [$]);
    old_words.delete();
    new_words.delete();
    for (int i = 0; i < count; i++) begin
      old_words.push_back(model.peek_word(memory, first + i));
      new_words.push_back({$urandom, $urandom});
      if (new_words[i] == old_words[i]) new_words[i] = ~old_words[i];
    end
    send_packet(memory == MEM_X ? 2 : 3, first, new_words, 0);
  endfunction

  task automatic wait_handshakes(longint target);
    while (handshakes < target) @(handshake_event);
  endtask

  // rst_n alone. If sample_ready had been high, it must stay low until
  // fe_rst_n is pulsed, so the words offered from the first cycle after
  // release reach the model only after that pulse.
  task automatic core_reset_alone(real length, bit [63:0] words [$]);
    bit locked = ready_seen;
    rst_n = 0;
    model.reset_core();
    model.expected.delete();
    tx_flush();
    #(length);
    rst_n = 1;
    foreach (words[i]) send_word(words[i], TAG_NONE, !locked);
    if (!locked) begin
      wait_ready(16);
      return;
    end
    fe_cycles(40);
    if (tx_queue.size() != words.size()) fail("a word was taken after rst_n alone, before fe_rst_n was pulsed");
    fe_rst_n = 0;
    model.reset_fe();
    #(reset_length);
    fe_rst_n = 1;
    foreach (words[i]) model.put_word(words[i]);
    wait_ready(16);
  endtask

  // fe_rst_n alone, with the next words offered from the first cycle after release.
  task automatic front_reset_alone(real length, bit [63:0] words [$]);
    fe_rst_n = 0;
    model.reset_fe();
    tx_flush();
    foreach (words[i]) send_word(words[i]);
    #(length);
    fe_rst_n = 1;
    wait_ready(16);
  endtask

  task automatic both_reset(real length, bit [63:0] words [$]);
    rst_n = 0;
    fe_rst_n = 0;
    model.reset_core();
    model.reset_fe();
    model.expected.delete();
    tx_flush();
    foreach (words[i]) send_word(words[i]);
    #(length);
    rst_n = 1;
    fe_rst_n = 1;
    wait_ready(16);
  endtask

  // The register read-out program, started from program memory as it stands.
  localparam int REGDUMP_START = 3072;
  localparam int REGDUMP_WORD  = 992;
  localparam int REGDUMP_WORDS = 22;

  task automatic regdump_resident();
    write_reg(1, REGDUMP_START);
    set_out(MEM_X, REGDUMP_WORD, REGDUMP_WORDS);
    start();
    wait_results();
  endtask

  // RESET OF THE CORE ALONE
  task automatic test_reset_core();
    bit [63:0] old_words [$];
    bit [63:0] new_words [$];
    bit [63:0] words [$];
    longint base = 0;
    power_up(1);
    tx_gap_percent = 20;
    tx_gap_max = 3;
    ready_mode = 1;
    ready_percent = 80;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);
    read_case("tests/cases/regdump.hex");
    run_section(0);

    // Mid-packet, then the packet sent again whole.
    scratch_packet(MEM_Y, 200, 300, old_words, new_words);
    base = handshakes;
    wait_handshakes(base + 1 + $urandom_range(200, 5));
    #($urandom_range(99) * 0.05);
    words.delete();
    words.push_back(header(3, 300, 200));
    foreach (new_words[i]) words.push_back(new_words[i]);
    core_reset_alone(reset_length * 1.5, words);
    wait_sent();
    regdump_resident();
    dump(MEM_Y, 0, 1024);

    // Mid-packet, the cut packet checked as a written prefix.
    scratch_packet(MEM_X, 600, 200, old_words, new_words);
    base = handshakes;
    wait_handshakes(base + 1 + $urandom_range(150, 20));
    #($urandom_range(99) * 0.05);
    words.delete();
    words.push_back(header(2, 0, 0));
    core_reset_alone(reset_length, words);
    wait_sent();
    check_prefix(MEM_X, 600, 200, old_words, new_words, "X packet cut by rst_n");

    // Mid-burst, with ready mostly low.
    ready_percent = 30;
    write_reg(1, DUMP_HALFLINE * 4);
    set_out(MEM_X, 0, 1024);
    start();
    base = rx_words;
    while (rx_words < base + 100 && model.expected.size() > 0) @(posedge clk);
    #($urandom_range(99) * 0.05);
    core_reset_alone(reset_length, words);
    cycles(50);
    if (result_valid) fail("result stream sending after rst_n with no run");
    ready_percent = 80;
    dump(MEM_X, 0, 1024);

    // While the core runs its store sequence.
    read_case("tests/cases/spin.hex");
    model.defer_run = 1;
    send_section(0);
    base = start_count;
    start();
    wait_start_accepted(base, 20);
    core_reset_alone(reset_length * 2, words);
    model.defer_run = 0;
    model.mark_unknown(MEM_Y, 896, 128);
    regdump_resident();
    dump(MEM_X, 0, 1024);
    fill_memory(MEM_Y, 896, 128);
    dump(MEM_Y, 0, 1024);
  endtask

  // RESET OF THE FRONT END ALONE
  task automatic test_reset_fe();
    bit [63:0] old_words [$];
    bit [63:0] new_words [$];
    bit [63:0] words [$];
    longint base = 0;
    power_up(0);
    tx_gap_percent = 30;
    tx_gap_max = 3;
    ready_mode = 1;
    ready_percent = 80;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);

    // The core runs a long program while a packet is cut.
    read_case("tests/cases/long.hex");
    model.defer_run = 1;
    send_section(0);
    start();
    wait_sent();
    scratch_packet(MEM_X, 512, 200, old_words, new_words);
    base = handshakes;
    wait_handshakes(base + 1 + $urandom_range(150, 10));
    #($urandom_range(99) * 0.05);
    words.delete();
    words.push_back(header(3, 8, 1000));
    for (int i = 0; i < 8; i++) words.push_back({$urandom, $urandom});
    front_reset_alone(reset_length, words);
    wait_sent();
    if (done === 1'b1) fail("the core halted before the packets sent during its run were taken");
    model.finish_run();
    model.defer_run = 0;
    check_model();
    wait_results();
    check_prefix(MEM_X, 512, 200, old_words, new_words, "X packet cut by fe_rst_n");
    dump(MEM_Y, 990, 20);

    // A program packet cut while halted, then sent whole.
    read_case("tests/cases/loops.hex");
    base = handshakes;
    send_section(0, 0);
    wait_handshakes(base + 2 + $urandom_range(8));
    words.delete();
    front_reset_alone(reset_length, words);
    run_section(0);

    // Cut right after a header: the next word is a header again.
    send_word(header(2, 50, 0), TAG_NONE, 0);
    wait_sent();
    fe_cycles(2);
    front_reset_alone(reset_length, words);
    run_section(1);
    dump(MEM_X, 0, 60);
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic test_reset_min();
    bit [63:0] old_words [$];
    bit [63:0] new_words [$];
    bit [63:0] words [$];
    power_up(1);
    tx_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 90;
    fill_memory(MEM_X, 0, 128);
    fill_memory(MEM_Y, 0, 600);
    read_case("tests/cases/regdump.hex");
    run_section(0);
    words.push_back(header(2, 0, 0));

    // Each reset at every half fe_clk cycle over the crossing of the fourth word of a packet.
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < 13; position++) begin
        longint base = 0;
        int first = 8 * position;
        string what = $sformatf("%s at %0.1f fe_clk after a handshake",
                                kind == 0 ? "fe_rst_n" : (kind == 1 ? "rst_n" : "both resets"), 0.5 * position);
        fill_memory(MEM_Y, 64 + $urandom_range(500), $urandom_range(20, 1));
        wait_sent();
        cycles($urandom_range(12));
        scratch_packet(MEM_X, first, 6, old_words, new_words);
        base = handshakes;
        wait_handshakes(base + 4);
        #(0.5 * position * FE_PERIOD + 0.25);
        case (kind)
          0: front_reset_alone(reset_length, words);
          1: core_reset_alone(reset_length, words);
          default: both_reset(reset_length, words);
        endcase
        wait_sent();
        check_prefix(MEM_X, first, 6, old_words, new_words, what);
        if (kind != 0) regdump_resident();
      end
    end

    // Power-up order with rst_n released first.
    rst_n = 0;
    fe_rst_n = 0;
    model.reset_core();
    model.reset_fe();
    model.expected.delete();
    tx_flush();
    #(reset_length);
    rst_n = 1;
    #($urandom_range(100, 20) * 1.0);
    if (sample_ready) fail("sample_ready high while fe_rst_n is asserted");
    fe_rst_n = 1;
    wait_ready(16);
    regdump_resident();

    // Both resets with test_mode high, which bypasses the release synchronizers. The
    // read-out before left nonzero registers, so the one after shows the reset.
    test_mode = 1;
    cycles(2);
    both_reset(reset_length, words);
    wait_sent();
    regdump_resident();
    fe_cycles(3);
    cycles(3);
    test_mode = 0;
    regdump_resident();
  endtask

  // REQUESTS THAT MEET
  // Waits for the halt of the run whose start word follows the given count. done still
  // stands from the last run until that start has crossed into the core, so it must fall first.
  task automatic wait_halt(int base, int limit = 100000);
    int waited = 0;
    while (start_count <= base && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (done !== 1'b0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (done !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("done did not fall and rise again after the start");
  endtask

  task automatic wait_start_accepted(int base, int after_cycles);
    while (start_count <= base) @(posedge clk);
    while ($realtime < start_time + after_cycles * clk_period) @(posedge clk);
  endtask

  // A deferred run into which an input write landed between two bundles. The model's run
  // without the write gives the first burst word that the write changed, and since each word
  // of the store case logs the loads of two bundles, the landing lies a few bundles before that
  // word's pair. The run with the write landing after one of those bundles, and no issue cycle
  // lost, must give the whole burst and the run length, and it becomes the model.
  localparam int LANDING_BEFORE = 16;
  localparam int LANDING_AFTER  = 32;

  function automatic void fit_landing(soap_model prior, int memory, int w, bit [63:0] value, string what);
    soap_model plain = new prior;
    soap_model trial;
    int first = prior.expected.size();
    int changed = -1;
    longint found = -1;
    plain.finish_run();
    if (rx_log.size() != plain.expected.size() - first) begin
      fail($sformatf("%s: %0d words came, expected %0d", what, rx_log.size(), plain.expected.size() - first));
      return;
    end
    foreach (rx_log[i]) begin
      expect_word_t e = plain.expected[first + i];
      if (changed < 0 && ((rx_log[i] ^ e.value) & e.mask) != 0) changed = i;
    end
    if (changed < 0) begin
      fail($sformatf("%s: the burst is that of a run without the write, so the write never landed", what));
      return;
    end
    for (longint after = 2 * changed - LANDING_BEFORE; after <= 2 * changed + LANDING_AFTER && found < 0; after++) begin
      bit same = 1;
      if (after < 1) continue;
      trial = new prior;
      trial.land_write(memory, w, value, after);
      trial.finish_run();
      if (trial.bad || trial.expected.size() - first != rx_log.size()) continue;
      foreach (rx_log[i]) begin
        expect_word_t e = trial.expected[first + i];
        if (((rx_log[i] ^ e.value) & e.mask) != 0) same = 0;
      end
      if (same) found = after;
    end
    if (found < 0) begin
      fail($sformatf("%s: burst word %0d is the first the write changed, and no landing after bundle %0d to %0d gives the burst",
                     what, changed, 2 * changed - LANDING_BEFORE, 2 * changed + LANDING_AFTER));
      return;
    end
    $display("%s: burst word %0d changed first, the write follows bundle %0d of the run", what, changed, found);
    while (trial.expected.size() > first) void'(trial.expected.pop_back());
    trial.defer_run = 0;
    model = trial;
  endfunction

  task automatic test_collide();
    bit [63:0] payload [$];
    bit [63:0] old_words [$];
    bit [63:0] new_words [$];
    expect_word_t saved [$];
    soap_model prior;
    int switched = 0;
    int base = 0;
    power_up(1);
    tx_gap_percent = 10;
    tx_gap_max = 2;
    ready_mode = 1;
    ready_percent = 90;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);

    // Store then load back to back on both memories.
    run_case("tests/cases/collide_order.hex");

    // Port B writes both words of an unaligned window that port A loads every other cycle.
    read_case("tests/cases/collide_load.hex");
    model.defer_run = 1;
    send_section(0);
    base = start_count;
    start();
    wait_start_accepted(base, 150);
    scratch_packet(MEM_X, 100, 2, old_words, new_words);
    wait_sent();
    model.finish_run();
    model.defer_run = 0;
    // Each logged window is old or new depending on when port B wrote; checked below.
    for (int i = 0; i < 400; i++) model.expected[i].mask = 0;
    for (int i = 0; i < 2; i++) model.poke_word(MEM_X, 100 + i, new_words[i]);
    rx_log.delete();
    wait_results();
    switched = -1;
    if (rx_log.size() != 401) fail($sformatf("collide load: %0d words read, expected 401", rx_log.size()));
    for (int i = 0; i < 400 && i < rx_log.size(); i++) begin
      bit [31:0] low = rx_log[i][31:0];
      bit [31:0] high = rx_log[i][63:32];
      bit low_new = (low == new_words[0][63:32]);
      bit high_new = (high == new_words[1][31:0]);
      if (!low_new && low != old_words[0][63:32]) fail($sformatf("load %0d: first word %h neither old nor new", i, low));
      if (!high_new && high != old_words[1][31:0]) fail($sformatf("load %0d: second word %h neither old nor new", i, high));
      if (high_new && !low_new) fail($sformatf("load %0d: second word new before the first", i));
      if (i > 0) begin
        if (rx_log[i - 1][31:0] == new_words[0][63:32] && !low_new) fail($sformatf("load %0d: first word old again", i));
        if (rx_log[i - 1][63:32] == new_words[1][31:0] && !high_new) fail($sformatf("load %0d: second word old again", i));
      end
      if (low_new && high_new && switched < 0) switched = i;
    end
    $display("collide load: new window from load %0d of 400", switched);
    if (switched < 0) fail("collide load: the input write never reached the loop");
    for (int i = 0; i < 400 && i < rx_log.size(); i++) model.poke_word(MEM_Y, i, rx_log[i]);
    dump(MEM_X, 96, 8);

    // Port A stores and loads one word every cycle, and the input write to that word takes it
    // between two bundles with no cycle lost. The burst is checked once it has come, against
    // the run with the write after the bundle that explains it.
    read_case("tests/cases/collide_store.hex");
    model.defer_run = 1;
    send_section(0);
    base = start_count;
    start();
    wait_start_accepted(base, 150);
    scratch_packet(MEM_Y, 300, 40, old_words, new_words);
    for (int i = 1; i < 40; i++) model.poke_word(MEM_Y, 300 + i, new_words[i]);
    prior = new model;
    model.finish_run();
    model.defer_run = 0;
    foreach (model.expected[i]) model.expected[i].mask = 0;
    rx_log.delete();
    wait_sent();
    wait_results();
    fit_landing(prior, MEM_Y, 300, new_words[0], "collide store");
    dump(MEM_Y, 296, 48);

    // Port A holds both banks of each memory in every cycle, but on other words than the
    // input writes, so these land while the loop runs and the loads after it see them.
    read_case("tests/cases/collide_window.hex");
    model.defer_run = 1;
    send_section(0);
    base = start_count;
    start();
    wait_start_accepted(base, 150);
    scratch_packet(MEM_X, 500, 1, old_words, new_words);
    model.poke_word(MEM_X, 500, new_words[0]);
    scratch_packet(MEM_Y, 500, 1, old_words, new_words);
    model.poke_word(MEM_Y, 500, new_words[0]);
    wait_sent();
    cycles(20);
    if (done === 1'b1) fail("collide window: the loop ended before the input writes could land");
    model.finish_run();
    model.defer_run = 0;
    wait_results();

    // The result engine reads while an input packet writes the same words.
    write_reg(1, DUMP_HALFLINE * 4);
    set_out(MEM_Y, 0, 1024);
    ready_mode = 3;
    start();
    wait_sent();
    saved = model.expected;
    model.expected.delete();
    foreach (saved[i]) begin
      if (!saved[i].status && i >= 500 && i < 520) saved[i].mask = 0;
      model.expected.push_back(saved[i]);
    end
    cycles(40);
    scratch_packet(MEM_Y, 500, 20, old_words, new_words);
    for (int i = 0; i < 20; i++) model.poke_word(MEM_Y, 500 + i, new_words[i]);
    ready_mode = 1;
    ready_percent = 5;
    rx_log.delete();
    wait_results();
    for (int i = 0; i < 20 && 500 + i < rx_log.size(); i++) begin
      if (rx_log[500 + i] != old_words[i] && rx_log[500 + i] != new_words[i])
        fail($sformatf("result word %0d read during an input write is %h, neither old nor new", 500 + i,
                       rx_log[500 + i]));
    end
    ready_percent = 90;
    dump(MEM_Y, 490, 40);

    // A program packet while the core runs is dropped, and the packets after it go ahead.
    // A start while the core runs sets ERR_START.
    // The program packet follows the start word with no gap, so it meets the run's first cycles.
    read_case("tests/cases/long.hex");
    model.defer_run = 1;
    send_section(0);
    wait_sent();
    tx_gap_percent = 0;
    start();
    payload.delete();
    for (int i = 0; i < 8; i++) payload.push_back(HALT_HALFLINE);
    send_packet(1, 256, payload);
    payload.delete();
    for (int i = 0; i < 4; i++) payload.push_back({$urandom, $urandom});
    send_packet(3, 1000, payload);
    start();
    wait_sent();
    if (done === 1'b1) fail("the core halted before the packets sent during its run were taken");
    model.finish_run();
    model.defer_run = 0;
    wait_results();
    tx_gap_percent = 10;
    clear_flags();
    dump(MEM_Y, 996, 8);

    // Halt requests, and a start and halt in one write.
    read_case("tests/cases/spin.hex");
    model.defer_run = 1;
    send_section(0);
    start();
    wait_sent();
    cycles(300);
    write_reg(0, 2);
    wait_results();
    write_reg(0, 2);
    cycles(100);
    start();
    wait_sent();
    cycles(300);
    write_reg(0, 3);
    wait_sent();
    cycles(300);
    write_reg(0, 2);
    wait_results();
    model.defer_run = 0;
    dump(MEM_Y, 896, 64);

    // A start sent while the result burst waits on ready. The second program is loaded
    // first and overwrites the words of the first burst, so it must wait for that burst.
    read_case("tests/cases/collide_burst.hex");
    send_section(1);
    send_section(0);
    wait_sent();
    ready_mode = 3;
    base = start_count;
    start();
    wait_sent();
    wait_halt(base);
    write_reg(1, 512);
    start();
    wait_sent();
    cycles(200);
    if (done !== 1'b1) fail("done low while the first burst is held and the second start waits");
    ready_mode = 2;
    ready_percent = 60;
    wait_results();

    // A program packet while halted, with the burst still held, is written whole.
    write_reg(1, DUMP_HALFLINE * 4);
    set_out(MEM_X, 0, 64);
    ready_mode = 3;
    base = start_count;
    start();
    wait_sent();
    wait_halt(base);
    payload.delete();
    payload.push_back(64'hA001_A001_A001_A001);
    send_packet(1, 900, payload);
    wait_sent();
    cycles(100);
    ready_mode = 1;
    ready_percent = 90;
    wait_results();
    write_reg(1, 3600);
    set_out(MEM_X, 0, 0);
    start();
    wait_results();

    // A program written over the lines after a HALT as soon as done rises, while the burst
    // is still sent, runs from its own first word at the same start address.
    read_case("tests/cases/collide_refetch.hex");
    send_section(0);
    base = start_count;
    start();
    wait_halt(base);
    send_section(1);
    start();
    wait_results();
  endtask

  // DIRECTED PROGRAM SETS
  task automatic test_cases(string name);
    power_up($urandom_range(1));
    tx_gap_percent = 20;
    tx_gap_max = 3;
    ready_mode = 2;
    ready_percent = 70;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);
    run_case($sformatf("tests/cases/%s.hex", name));
  endtask

  // ERROR FLAGS
  task automatic test_errors();
    bit [63:0] payload [$];
    int base = 0;
    test_cases("errors");
    run_case("tests/cases/loop_branch.hex");

    // Unknown packet types; the payload must not be taken as headers.
    payload.delete();
    payload.push_back(header(2, 1, 5));
    payload.push_back(64'hDEAD_BEEF_0000_0001);
    send_packet(0, 0, payload);
    send_packet(7, 3, payload);
    dump(MEM_X, 0, 8);
    clear_flags();
    dump(MEM_X, 0, 1);

    // A register index outside the table.
    write_reg(4, 1);
    write_reg(255, 1);
    dump(MEM_X, 0, 1);
    clear_flags();
    dump(MEM_X, 0, 1);

    // A program packet and a start while running, well after the start.
    read_case("tests/cases/long.hex");
    model.defer_run = 1;
    send_section(0);
    wait_sent();
    base = start_count;
    start();
    wait_start_accepted(base, 30);
    payload.delete();
    payload.push_back(HALT_HALFLINE);
    send_packet(1, 900, payload);
    wait_sent();
    model.finish_run();
    model.defer_run = 0;
    wait_results();
    clear_flags();
    model.defer_run = 1;
    send_section(0);
    start();
    wait_sent();
    start();
    wait_sent();
    model.finish_run();
    model.defer_run = 0;
    wait_results();
    clear_flags();
    dump(MEM_X, 0, 1);
  endtask

  // HALT CAUSE
  // The cause program issues one bundle per cycle. It raises ERR_BUNDLE 11 bundles and
  // lane 2's OVF 6 bundles before its end, and lane 0's SAT in the HALT bundle itself.
  localparam int        CAUSE_HALFLINE = 600;
  localparam int        CAUSE_LONG     = 300;      // bundles, for requests far from the HALT
  localparam int        CAUSE_SHORT    = 40;       // bundles of the first swept program
  localparam bit [63:0] CAUSE_WORD     = 64'h1234_5678_4000_0000;   // X word 0, R0 = 0x40000000
  localparam bit [15:0] NOP_PARCEL     = 16'hA000;
  localparam int        REQUEST_OFFSET = 60;       // fe_clk periods after the start word
  localparam int        SWEEP_PROGRAMS = 4;
  localparam int        SWEEP_LIMIT    = 8;
  localparam real       SWEEP_BEFORE   = 32.0;     // clk periods before done rises
  localparam real       SWEEP_AFTER    = 2.0;
  localparam int        DRAIN_CYCLES   = 3;

  typedef struct {
    int     bundles;
    int     offset;      // fe_clk periods from the start word to the request word
    real    delay;       // the same in clk periods
    longint length;
    bit     cause;
  } request_run_t;

  request_run_t request_runs [$];

  function automatic void send_cause_program(int bundles);
    bit [15:0] parcels [$];
    bit [63:0] payload [$];
    parcels.push_back(16'hF000);                 // set xa0, 0
    parcels.push_back(16'h0000);
    parcels.push_back(16'h8000);                 // xld p0, a0
    repeat (3) parcels.push_back(NOP_PARCEL);
    parcels.push_back(16'hC144);                 // shift l3 r4, r0, 8
    parcels.push_back(16'hC400);
    repeat (bundles - 17) parcels.push_back(NOP_PARCEL);
    parcels.push_back(16'hA002);                 // reserved short control
    repeat (4) parcels.push_back(NOP_PARCEL);
    parcels.push_back(16'hC0C5);                 // add l2 r5, r4, r4
    parcels.push_back(16'h8204);
    repeat (4) parcels.push_back(NOP_PARCEL);
    parcels.push_back(16'h4542);                 // shift.s l0 r2, r0, 1 | halt
    parcels.push_back(16'h0080);
    parcels.push_back(16'hA001);
    while (parcels.size() % 4 != 0) parcels.push_back(16'hA001);
    for (int i = 0; i < parcels.size(); i += 4)
      payload.push_back({parcels[i + 3], parcels[i + 2], parcels[i + 1], parcels[i]});
    send_packet(1, CAUSE_HALFLINE, payload);
    write_reg(1, 4 * CAUSE_HALFLINE);
  endfunction

  // The cause program stores nothing, so the burst of a run that a request stops is known at
  // its start. Its status word is left open until it has come.
  function automatic void expect_open_run();
    soap_model trial = new model;
    int first = trial.expected.size();
    trial.halt_core();
    for (int i = first; i < trial.expected.size(); i++) begin
      expect_word_t e = trial.expected[i];
      if (e.status) e.mask = 0;
      model.expected.push_back(e);
    end
  endfunction

  // A status word with HALT_REQ 1 names the last bundle that issued, and one with HALT_REQ 0
  // says the request came after the HALT. The model stops its run there and must give the
  // word whole.
  function automatic void close_request(bit [63:0] word);
    int first = model.expected.size();
    longint last_cycle = word[48] ? longint'(word[31:0]) - 1 : 64'h7FFF_FFFF_FFFF_FFFF;
    expect_word_t e;
    if (!model.running) begin
      fail($sformatf("status word %h closes no run of the model", word));
      return;
    end
    model.halt_request_at(last_cycle);
    check_model();
    e = model.expected[model.expected.size() - 1];
    while (model.expected.size() > first) void'(model.expected.pop_back());
    if (word != e.value) fail($sformatf("halt request run: status word %h, model %h", word, e.value));
  endfunction

  task automatic wait_status(longint target, int limit = 100000);
    int waited = 0;
    while (rx_status < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rx_status < target) fail("no status word after the halt request");
  endtask

  // Runs the loaded program to its HALT and gives the clk periods from its start word to done.
  task automatic halt_run(output real done_delay);
    int base = start_count;
    write_reg(0, 5, TAG_START);
    wait_halt(base);
    done_delay = ($realtime - start_time) / clk_period;
    $display("halt_cause: run to the HALT, done %0.2f clk after the start", done_delay);
    wait_results();
  endtask

  // Starts the loaded program and sends the request word, for the design alone, so that it is
  // taken the given number of fe_clk periods after the start word. A request that also starts
  // leaves that next run to the caller.
  task automatic request_run(int bundles, int offset, bit [31:0] request = 2);
    int base = start_count;
    longint status_base = rx_status;
    bit [63:0] word;
    request_run_t run;
    model.defer_run = 1;
    write_reg(0, 5, TAG_START);
    model.defer_run = 0;
    expect_open_run();
    wait (start_count > base);
    repeat (offset - 2) @(posedge fe_clk);
    write_reg(0, request, TAG_REQUEST, 0);
    wait_status(status_base + 1);
    wait_sent();
    word = rx_log[rx_log.size() - 1];
    close_request(word);
    run.bundles = bundles;
    run.offset = $rtoi((request_time - start_time) / FE_PERIOD + 0.5);
    run.delay = (request_time - start_time) / clk_period;
    run.length = word[31:0];
    run.cause = word[48];
    request_runs.push_back(run);
    $display("halt_cause: %0d bundles, request %0d fe_clk (%0.2f clk) after the start: status %h, %s",
             bundles, run.offset, run.delay, word, request_kind(run));
    if (!request[0]) wait_results();
  endtask

  function automatic string request_kind(request_run_t run);
    if (!run.cause) return "after the HALT";
    if (run.length == run.bundles) return "met the HALT";
    return "early";
  endfunction

  // Request latency, from the start's first bundle issue to the request's arrival in decode,
  // less the clk periods between the two words. Both words take the same path, so that
  // difference is the floor or the ceiling of those periods. An early stop gives the arrival
  // as its last issue cycle, or one more if the bundle in decode is held; a run that met
  // the HALT gives the HALT's cycle, and a later request only a lower bound.
  function automatic bit fit_latency(bit held, output longint low, output longint high);
    low = -1000000;
    high = 1000000;
    foreach (request_runs[i]) begin
      longint halt_cycle = request_runs[i].bundles - 1;
      longint arrival = request_runs[i].length - 1;
      longint fewest = $rtoi($floor(request_runs[i].delay));
      longint most = $rtoi($ceil(request_runs[i].delay));
      if (!request_runs[i].cause) begin
        if (halt_cycle + 1 - most > low) low = halt_cycle + 1 - most;
        continue;
      end
      if (request_runs[i].length < request_runs[i].bundles) begin
        if (held) arrival++;
        if (arrival >= halt_cycle) return 0;
      end
      if (arrival - most > low) low = arrival - most;
      if (arrival - fewest < high) high = arrival - fewest;
    end
    return low <= high;
  endfunction

  task automatic test_halt_cause();
    bit [63:0] payload [$];
    bit [63:0] word;
    real done_delay = 0;
    int sweep_first = 0;
    int kinds [3] = '{0, 0, 0};     // early, met, after
    int closest = 1000000;
    longint low [2];
    longint high [2];
    bit fits [2];
    power_up($urandom_range(1));
    tx_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 90;
    fill_memory(MEM_X);
    payload.push_back(CAUSE_WORD);
    send_packet(2, 0, payload);
    send_cause_program(CAUSE_LONG);

    // HALT word, request, HALT word, with no burst and with a full one
    for (int burst = 0; burst < 2; burst++) begin
      set_out(MEM_X, 0, burst ? 1024 : 0);
      halt_run(done_delay);
      request_run(CAUSE_LONG, REQUEST_OFFSET);
      halt_run(done_delay);
    end

    // Start and halt request in one write, behind a full burst. The next run halts on its HALT.
    request_run(CAUSE_LONG, REQUEST_OFFSET, 3);
    model.start_run();
    wait_results();

    // The same with no burst, and the next run stopped by a request of its own.
    set_out(MEM_X, 0, 0);
    request_run(CAUSE_LONG, REQUEST_OFFSET, 3);
    model.defer_run = 1;
    model.start_run();
    model.defer_run = 0;
    expect_open_run();
    fe_cycles(20);
    write_reg(0, 2, TAG_NONE, 0);
    wait_status(rx_status + 1);
    word = rx_log[rx_log.size() - 1];
    close_request(word);
    $display("halt_cause: %0d bundles, request after a start that waited: status %h", CAUSE_LONG, word);
    if (!word[48] || word[31:0] >= CAUSE_LONG)
      fail($sformatf("the request after a start that waited left status word %h", word));
    wait_results();

    foreach (request_runs[i]) begin
      if (request_runs[i].length >= CAUSE_LONG || !request_runs[i].cause)
        fail($sformatf("request %0d fe_clk periods after the start did not stop the run: length %0d, HALT_REQ %0d",
                       request_runs[i].offset, request_runs[i].length, request_runs[i].cause));
    end

    // SWEEP
    // Each program is run to its HALT first, and the requests then go from well before done
    // rises to after it. Programs one bundle longer move the HALT against the fe_clk grid.
    sweep_first = request_runs.size();
    for (int step = 0; step < SWEEP_LIMIT; step++) begin
      int bundles = CAUSE_SHORT + step;
      int first = 0;
      int last = 0;
      if (step >= SWEEP_PROGRAMS && kinds[1] > 0) break;
      send_cause_program(bundles);
      halt_run(done_delay);
      first = $rtoi($floor((done_delay - SWEEP_BEFORE) * clk_period / FE_PERIOD));
      last = $rtoi($ceil((done_delay + SWEEP_AFTER) * clk_period / FE_PERIOD));
      if (first < 2) first = 2;
      for (int offset = first; offset <= last; offset++) begin
        request_run_t run;
        request_run(bundles, offset);
        run = request_runs[request_runs.size() - 1];
        if (!run.cause) kinds[2]++;
        else if (run.length == bundles) kinds[1]++;
        else kinds[0]++;
      end
    end
    $display("halt_cause: %0d requests swept, %0d early, %0d met the HALT, %0d after it",
             request_runs.size() - sweep_first, kinds[0], kinds[1], kinds[2]);
    if (kinds[0] == 0) fail("no swept request stopped a run early");
    if (kinds[1] == 0) fail("no swept request met the HALT");
    if (kinds[2] == 0) fail("no swept request came after the HALT");

    // LATENCY
    for (int held = 0; held < 2; held++) begin
      string decode_bundle = "issued";
      if (held) decode_bundle = "held";
      fits[held] = fit_latency(held, low[held], high[held]);
      if (fits[held])
        $display("halt_cause: bundle in decode %s, a request reaches decode in issue cycle d + (%0d) to d + (%0d), %s",
                 decode_bundle, low[held], high[held], "d its clk periods after the start word rounded either way");
      else
        $display("halt_cause: bundle in decode %s, no request latency fits every run", decode_bundle);
    end
    if (!fits[0] && !fits[1]) begin
      fail("no request latency fits every run, so a cause does not match its time");
      return;
    end

    // A request after the HALT, while the HALT bundle still drains
    for (int i = sweep_first; i < request_runs.size(); i++) begin
      int latest = -1000000;
      for (int held = 0; held < 2; held++) begin
        if (fits[held] && high[held] + $rtoi($ceil(request_runs[i].delay)) > latest)
          latest = high[held] + $rtoi($ceil(request_runs[i].delay));
      end
      latest -= request_runs[i].bundles - 1;
      if (!request_runs[i].cause && latest < closest) closest = latest;
    end
    $display("halt_cause: the closest request after the HALT reached decode at most %0d cycles after it", closest);
    if (closest > DRAIN_CYCLES) fail($sformatf("no request reached decode within %0d cycles after the HALT", DRAIN_CYCLES));
  endtask

  // BLOCKED HALT
  // The blocked case reads X word 300 on port A in every cycle of a loop far longer than the
  // bench runs. An input write to that word, a halt request and a Y packet follow the start.
  // The write does not wait for port A, so the request and every word behind it go through,
  // and the allowance below still keeps PORT_B_WAIT cycles for it. In the halt cause runs a
  // HALT run of 300 bundles raises done about 317 clk periods after its start word, so the
  // word's crossing and the drain take about 17. A request takes the same path, and
  // REQUEST_CYCLES allows over three times that.
  localparam int PORT_B_WAIT     = 5;      // cycles allowed for the write to wait
  localparam int REQUEST_CYCLES  = 64;     // request taken to done, the held write aside
  localparam int STATUS_CYCLES   = 16;     // done to the status word, one data word first
  localparam int TAKEN_CYCLES    = 64;     // fe_clk periods for the request word to be taken
  localparam int BLOCKED_DELAY   = 300;    // clk periods from the start word to the packets
  localparam int BLOCKED_WORD    = 300;
  localparam int BLOCKED_Y_FIRST = 600;
  localparam int BLOCKED_Y_WORDS = 100;

  task automatic test_blocked_halt();
    bit [63:0] payload [$];
    longint words_before = 0;
    longint status_base = 0;
    int base = 0;
    int waited = 0;
    real done_delay = 0;
    real request_delay = 0;
    bit stuck = 0;
    power_up(1);
    tx_gap_percent = 0;
    tx_gap_max = 0;
    ready_mode = 0;
    read_case("tests/cases/blocked_halt.hex");
    run_section(0);

    model.defer_run = 1;
    send_section(1);
    wait_sent();
    base = start_count;
    start();
    model.defer_run = 0;
    wait_start_accepted(base, BLOCKED_DELAY);
    if (done !== 1'b0) fail("done high while the blocked case runs");

    // X word, request, Y packet, back to back
    words_before = handshakes;
    status_base = rx_status;
    payload.push_back({$urandom, $urandom});
    send_packet(2, BLOCKED_WORD, payload);
    write_reg(0, 2, TAG_REQUEST);
    payload.delete();
    for (int i = 0; i < BLOCKED_Y_WORDS; i++) payload.push_back({$urandom, $urandom});
    send_packet(3, BLOCKED_Y_FIRST, payload);

    while (handshakes < words_before + 4 && waited < TAKEN_CYCLES) begin
      @(posedge fe_clk);
      waited++;
    end
    if (handshakes < words_before + 4) begin
      fail($sformatf("halt request not taken %0d fe_clk periods after the X word was offered", TAKEN_CYCLES));
      stuck = 1;
    end else begin
      request_delay = (request_time - start_time) / clk_period;
      while (done !== 1'b1 && $realtime - request_time < (PORT_B_WAIT + REQUEST_CYCLES) * clk_period) @(posedge clk);
      done_delay = ($realtime - request_time) / clk_period;
      if (done !== 1'b1) begin
        fail($sformatf("done still low %0.2f clk periods after the halt request was taken", done_delay));
        stuck = 1;
      end
    end

    // Status word, and every word behind the request
    if (!stuck) begin
      waited = 0;
      while (rx_status == status_base && waited < STATUS_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (rx_status == status_base) fail($sformatf("no status word %0d clk periods after done rose", STATUS_CYCLES));
    end
    waited = 0;
    while (handshakes < words_before + 5 + BLOCKED_Y_WORDS && waited < BLOCKED_Y_WORDS + TAKEN_CYCLES) begin
      @(posedge fe_clk);
      waited++;
    end
    if (handshakes < words_before + 5 + BLOCKED_Y_WORDS) begin
      fail($sformatf("%0d of the %0d words behind the halt request taken", handshakes - words_before - 4,
                     BLOCKED_Y_WORDS + 1));
      stuck = 1;
    end

    // A stuck run is ended by both resets, so that the next test finds the block idle.
    if (stuck) begin
      tx_flush();
      pulse_reset(1, 1, reset_length);
      wait_ready(16);
    end else begin
      $display("blocked_halt: request taken %0.2f clk periods after the start, done %0.2f after the request",
               request_delay, done_delay);
      wait_results();
      $display("blocked_halt: status %h", rx_log[rx_log.size() - 1]);
      dump(MEM_Y, BLOCKED_Y_FIRST, BLOCKED_Y_WORDS);
    end

    // The test after this one in the same run draws as it does alone.
    void'($urandom(seed));
  endtask

  // UNCHANGED INPUT WRITES
  // Single-word data packets that carry the value their word already holds, sent while a
  // program runs that reads or stores those words. Such a write changes nothing that the
  // program computes and costs no issue cycle, so the burst and the status word must be those
  // of the run without the writes, which the model gives. The model's words are kept aside and
  // their masks cleared, so that a run with other results comes to the checks below whole.
  localparam int FIR_WRITE_DELAY   = 100;    // clk periods from the start word to the first write
  localparam int FIR_COEFF_WRITES  = 60;
  localparam int FIR_SAMPLE_WRITES = 20;
  localparam int FIR_COEFF_WORDS   = 16;     // Y words 0 to 15, the modulo buffer
  localparam int FIR_SAMPLE_WORDS  = 80;     // X words 0 to 79, x[-63] to x[255]
  localparam int FIR_GAP_MAX       = 34;     // fe_clk periods between packets, at least 4
  localparam int LOOP_WRITE_DELAY  = 60;
  localparam int LOOP_WRITES       = 20;
  localparam int LOOP_GAP_MAX      = 20;
  localparam int LOOP_WORD         = 500;
  localparam int SUM_WORD          = 900;
  localparam int LANDED_CYCLES     = 20;     // clk periods for a word taken at the port to reach memory

  typedef struct {
    int memory;
    int word;
  } rewrite_t;

  // Each packet is queued 4 to gap_max fe_clk periods after the one before, and the last one
  // must reach memory while the program still runs.
  task automatic send_rewrites(rewrite_t writes [$], int gap_max, string what);
    foreach (writes[i]) begin
      bit [63:0] payload [$];
      fe_cycles($urandom_range(gap_max, 4));
      payload.push_back(model.peek_word(writes[i].memory, writes[i].word));
      send_packet(writes[i].memory == MEM_X ? 2 : 3, writes[i].word, payload);
    end
    wait_sent();
    cycles(LANDED_CYCLES);
    if (done !== 1'b0) fail($sformatf("%s: the run ended before the last of %0d writes had landed", what, writes.size()));
  endtask

  function automatic void set_aside(ref expect_word_t planned [$]);
    planned = model.expected;
    foreach (model.expected[i]) model.expected[i].mask = 0;
  endfunction

  // Findings are gathered and reported in one failure, since a simulator may stop at the first.
  function automatic void report_findings(string findings [$], string what);
    string text = "";
    foreach (findings[i]) text = (i == 0) ? findings[i] : {text, ", and ", findings[i]};
    if (findings.size() > 0) fail($sformatf("%s: %s", what, text));
  endfunction

  // Burst words against the model's, the run length aside, and the run length on its own.
  function automatic void check_planned(expect_word_t planned [$], ref string findings [$]);
    int misses = 0;
    int first = -1;
    if (rx_log.size() != planned.size()) begin
      findings.push_back($sformatf("%0d result words came, expected %0d", rx_log.size(), planned.size()));
      return;
    end
    foreach (planned[i]) begin
      bit [63:0] mask = planned[i].mask;
      if (planned[i].status) mask[31:0] = 0;
      if (((rx_log[i] ^ planned[i].value) & mask) != 0) begin
        misses++;
        if (first < 0) first = i;
      end
    end
    if (misses > 0)
      findings.push_back($sformatf("%0d of %0d result words differ from the model, the first is word %0d: %h, model %h",
                                   misses, planned.size(), first, rx_log[first], planned[first].value));
    if (rx_log[rx_log.size() - 1][31:0] != planned[planned.size() - 1].value[31:0])
      findings.push_back($sformatf("the run length is %0d, the run without the writes takes %0d",
                                   rx_log[rx_log.size() - 1][31:0], planned[planned.size() - 1].value[31:0]));
  endfunction

  // The 64 burst words of the FIR against the direct convolution of fir_data.
  function automatic void check_convolution(ref string findings [$]);
    int mismatches = 0;
    string first = "";
    for (int n = 0; n < 256; n++) begin
      longint acc = 0;
      longint y = 0;
      bit [15:0] seen = 0;
      for (int j = 0; j < 64; j++)
        acc += longint'($signed(fir_data[j])) * longint'($signed(fir_data[64 + n - j + 63]));
      y = (acc + 32768) >>> 16;
      if (y > 32767) y = 32767;
      if (y < -32768) y = -32768;
      seen = rx_log[n / 4][16 * (n % 4) +: 16];
      if (seen != y[15:0]) begin
        if (mismatches == 0) first = $sformatf("y[%0d] = %0d where the convolution gives %0d", n, $signed(seen),
                                               $signed(y[15:0]));
        mismatches++;
      end
    end
    if (mismatches > 0) findings.push_back($sformatf("%0d of 256 outputs differ from the convolution, first %s",
                                                     mismatches, first));
  endfunction

  // The FIR of the workload, with 60 writes to coefficient words and 20 to sample words.
  task automatic test_rewrite_fir();
    rewrite_t writes [$];
    expect_word_t planned [$];
    string findings [$];
    int base = 0;
    power_up($urandom_range(1));
    tx_gap_percent = 0;
    tx_gap_max = 0;
    ready_mode = 1;
    ready_percent = 90;
    read_case("tests/cases/workload.hex");
    $readmemh("tests/cases/fir_data.hex", fir_data);
    send_section(0);
    wait_sent();
    cycles(20);

    for (int i = 0; i < FIR_COEFF_WRITES; i++) writes.push_back('{MEM_Y, $urandom_range(FIR_COEFF_WORDS - 1)});
    for (int i = 0; i < FIR_SAMPLE_WRITES; i++) writes.push_back('{MEM_X, $urandom_range(FIR_SAMPLE_WORDS - 1)});
    for (int i = writes.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      rewrite_t swap = writes[i];
      writes[i] = writes[j];
      writes[j] = swap;
    end

    rx_log.delete();
    base = start_count;
    start();
    check_model();
    set_aside(planned);
    wait_start_accepted(base, FIR_WRITE_DELAY);
    send_rewrites(writes, FIR_GAP_MAX, "rewrite_fir");
    wait_results();
    if (rx_log.size() == 65) begin
      check_convolution(findings);
      $display("rewrite_fir: %0d writes during the run, status %h", writes.size(), rx_log[64]);
    end
    check_planned(planned, findings);
    report_findings(findings, "rewrite_fir");
  endtask

  // The one-bundle loop that stores to Y word 500 in every pass, with 20 writes to that word.
  task automatic test_rewrite_loop();
    rewrite_t writes [$];
    expect_word_t planned [$];
    string findings [$];
    int base = 0;
    power_up($urandom_range(1));
    tx_gap_percent = 0;
    tx_gap_max = 0;
    ready_mode = 1;
    ready_percent = 90;
    read_case("tests/cases/rewrite_loop.hex");
    send_section(0);
    wait_sent();
    cycles(20);

    for (int i = 0; i < LOOP_WRITES; i++) writes.push_back('{MEM_Y, LOOP_WORD});
    rx_log.delete();
    base = start_count;
    start();
    check_model();
    set_aside(planned);
    wait_start_accepted(base, LOOP_WRITE_DELAY);
    send_rewrites(writes, LOOP_GAP_MAX, "rewrite_loop");
    wait_results();
    if (rx_log.size() == 2) begin
      if (rx_log[0][31:0] != planned[0].value[31:0])
        findings.push_back($sformatf("X word %0d holds the sum %h where the program gives %h", SUM_WORD,
                                     rx_log[0][31:0], planned[0].value[31:0]));
      $display("rewrite_loop: %0d writes during the run, sum %h, status %h", writes.size(), rx_log[0][31:0], rx_log[1]);
    end
    planned[0].mask = 0;
    check_planned(planned, findings);
    report_findings(findings, "rewrite_loop");
    dump(MEM_Y, LOOP_WORD, 1);
  endtask

  // RESULT BURST AGAINST AN INPUT WRITE
  // A halt sends all 1024 words of Y memory while an input packet writes Y words 1000 to 1023
  // and an X packet follows it. With result_ready high the engine reads in every cycle of the
  // burst (design review, row M11), so the first write waits: the burst must show the old
  // words, and the input stream must stall for at least STALL_MIN fe_clk periods, which fills
  // the input FIFO and its skid buffer. The write lands right after the burst's reads at the
  // latest, and the stalled words must go on within RESUME_CYCLES fe_clk periods of the status
  // word. In these runs they go on up to one period before it, and a write that waited until
  // the status word had been sent would put them about four periods after it. With
  // result_ready low the engine stops reading once its output FIFO is full, so the writes land
  // in that gap: every word must be taken within HELD_CYCLES while the burst waits, and the
  // burst must then show the new words. Dumps after each burst check that no input word was
  // lost.
  localparam int BURST_FIRST   = 1000;
  localparam int BURST_WRITES  = 24;
  localparam int BEHIND_FIRST  = 200;
  localparam int BEHIND_WORDS  = 40;
  localparam int STALL_MIN     = 200;     // fe_clk periods
  localparam int RESUME_CYCLES = 2;       // fe_clk periods
  localparam int HELD_CYCLES   = 300;     // clk periods
  localparam int BURST_WORDS   = 1024;

  // Queues the Y packet and the X packet behind it, both of new words, and gives the Y words.
  // The burst words that the Y packet writes are left to the checks of the test.
  function automatic void burst_packets(ref bit [63:0] old_words [$], ref bit [63:0] new_words [$]);
    bit [63:0] payload [$];
    int first = model.expected.size() - (BURST_WORDS + 1);
    old_words.delete();
    new_words.delete();
    for (int i = 0; i < BURST_WRITES; i++) begin
      old_words.push_back(model.peek_word(MEM_Y, BURST_FIRST + i));
      new_words.push_back({$urandom, $urandom});
      if (new_words[i] == old_words[i]) new_words[i] = ~old_words[i];
      model.expected[first + BURST_FIRST + i].mask = 0;
    end
    send_packet(3, BURST_FIRST, new_words);
    for (int i = 0; i < BEHIND_WORDS; i++) payload.push_back({$urandom, $urandom});
    send_packet(2, BEHIND_FIRST, payload);
  endfunction

  function automatic void check_burst_words(bit [63:0] words [$], string what);
    int misses = 0;
    int first = -1;
    if (rx_log.size() != BURST_WORDS + 1) begin
      fail($sformatf("burst_wait: %0d result words came, expected %0d", rx_log.size(), BURST_WORDS + 1));
      return;
    end
    foreach (words[i]) begin
      if (rx_log[BURST_FIRST + i] != words[i]) begin
        misses++;
        if (first < 0) first = BURST_FIRST + i;
      end
    end
    if (misses > 0) fail($sformatf("burst_wait: %0d of burst words %0d to %0d are not %s, the first is word %0d",
                                   misses, BURST_FIRST, BURST_FIRST + BURST_WRITES - 1, what, first));
  endfunction

  task automatic test_burst_wait();
    bit [63:0] line [$];
    bit [63:0] old_words [$];
    bit [63:0] new_words [$];
    longint words_before = 0;
    longint status_base = 0;
    realtime status_time = 0;
    realtime resume_time = 0;
    int stall = 0;
    int longest = 0;
    int waited = 0;
    power_up(1);
    tx_gap_percent = 0;
    tx_gap_max = 0;
    ready_mode = 0;
    fill_memory(MEM_X);
    fill_memory(MEM_Y);
    line.push_back(HALT_HALFLINE);
    send_packet(1, DUMP_HALFLINE, line);
    write_reg(1, DUMP_HALFLINE * 4);
    set_out(MEM_Y, 0, BURST_WORDS);
    wait_sent();
    cycles(20);

    // READS IN EVERY CYCLE
    rx_log.delete();
    words_before = rx_words;
    status_base = rx_status;
    start();
    while (rx_words == words_before) @(posedge clk);
    burst_packets(old_words, new_words);
    fork
      begin
        while (rx_status == status_base) @(posedge clk);
        status_time = $realtime;
      end
      begin
        while (tx_queue.size() > 0 || sample_valid) begin
          @(posedge fe_clk);
          if (sample_valid && !ready_before) begin
            stall++;
          end else if (stall > 0) begin
            if (stall > longest) begin
              longest = stall;
              resume_time = $realtime;
            end
            stall = 0;
          end
        end
      end
    join
    wait_results();
    if (longest > 0)
      $display("burst_wait: stream stalled %0d fe_clk periods, went on %0.2f fe_clk periods after the status word",
               longest, (resume_time - status_time) / FE_PERIOD);
    check_burst_words(old_words, "the old words");
    if (longest < STALL_MIN)
      fail($sformatf("burst_wait: the input stream stalled only %0d fe_clk periods behind the write during the burst",
                     longest));
    else if (resume_time > status_time + RESUME_CYCLES * FE_PERIOD)
      fail($sformatf("burst_wait: the words behind the write went on %0.2f fe_clk periods after the status word",
                     (resume_time - status_time) / FE_PERIOD));
    dump(MEM_Y, BURST_FIRST, BURST_WRITES);
    dump(MEM_X, BEHIND_FIRST, BEHIND_WORDS);

    // READS HELD BY result_ready
    set_out(MEM_Y, 0, BURST_WORDS);
    wait_sent();
    ready_mode = 3;
    rx_log.delete();
    start();
    while (result_valid !== 1'b1) @(posedge clk);
    cycles(40);
    burst_packets(old_words, new_words);
    waited = 0;
    while ((tx_queue.size() > 0 || sample_valid) && waited < HELD_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (tx_queue.size() > 0 || sample_valid)
      fail($sformatf("burst_wait: %0d input words still wait %0d clk periods into a burst held by result_ready",
                     tx_queue.size(), HELD_CYCLES));
    else
      $display("burst_wait: every input word taken %0d clk periods into the held burst", waited);
    cycles(LANDED_CYCLES);
    ready_mode = 0;
    wait_results();
    check_burst_words(new_words, "the new words");
    dump(MEM_X, BEHIND_FIRST, BEHIND_WORDS);
  endtask

  // MAIN
  initial begin
    model = new();
    model.num_regs = NUM_DATA_REGS;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    $display("soapberry_tb: test %s, seed %0d, clk %0.3f ns, fe_clk %0.3f ns", test_name, seed, clk_period, FE_PERIOD);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "streams": test_streams();
      "reset_core": test_reset_core();
      "reset_fe": test_reset_fe();
      "reset_min": test_reset_min();
      "collide": test_collide();
      "loops": test_cases("loops");
      "hazards": test_cases("hazards");
      "modulo": test_cases("modulo");
      "errors": test_errors();
      "halt_cause": test_halt_cause();
      "blocked_halt": test_blocked_halt();
      "rewrite_fir": test_rewrite_fir();
      "rewrite_loop": test_rewrite_loop();
      "burst_wait": test_burst_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A second test in the same run, from a new power-up, keeps the run count
    if ($value$plusargs("then=%s", then_name)) begin
      wait_results();
      check_model();
      cycles(20);
      $display("soapberry_tb: then test %s", then_name);
      case (then_name)
        "errors": test_errors();
        "collide": test_collide();
        "loops": test_cases("loops");
        "rewrite_fir": test_rewrite_fir();
        "rewrite_loop": test_rewrite_loop();
        "burst_wait": test_burst_wait();
        default: fail($sformatf("unknown test %s", then_name));
      endcase
    end
    wait_results();
    check_model();
    cycles(20);
    if (model.expected.size() != 0) fail($sformatf("%0d result words never came", model.expected.size()));
    $display("soapberry_tb: %0d words in, %0d words out, %0d bursts, %0d clk cycles", tx_words, rx_words,
             rx_status, clk_count);
    if (failures == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
