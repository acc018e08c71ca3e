--- a/tb/soap_model.sv
+++ b/tb/soap_model.sv
@@ -166,6 +166,7 @@
     longint    line_events = 0;
     bit        run_length_known = 0;
     longint    last_run_length = 0;
+    bit        halt_cause = 0;        // HALT_REQ of the next status word
 
     // PARSER STATE
     int        packet_type = 0;
@@ -208,6 +209,7 @@
       out_count = 0;
       flags = 0;
       running = 0;
+      halt_cause = 0;
       packet_remaining = 0;
       packet_discard = 0;
     endfunction
@@ -332,17 +334,31 @@
         fault($sformatf("program did not halt within %0d bundles", budget));
         return;
       end
+      halt_cause = 0;
       halt_core();
     endfunction
 
     // A halt request lets the program run for the given number of bundles
     // and stops it there. The stop point is free, so the run length is left
     // unchecked and the program must leave the same state at every point.
+    // A HALT among those bundles came first and stays the cause.
     function void halt_request(int bundles = 4000);
       bit halted;
       if (!running) return;
       execute(bundles, halted);
       run_length_known = 0;
+      halt_cause = !halted;
+      halt_core();
+    endfunction
+
+    // A halt request after which the bundle that issues in the given cycle is the last. If
+    // that bundle holds the HALT, the request met it in decode and wins. A HALT that issued
+    // in an earlier cycle left the request nothing to stop.
+    function void halt_request_at(longint last_cycle);
+      bit halted;
+      if (!running) return;
+      execute(budget, halted, last_cycle);
+      halt_cause = !halted || last_issue == last_cycle;
       halt_core();
     endfunction
 
@@ -362,7 +378,7 @@
       length = last_issue + 1;
       if (length > 64'hFFFF_FFFF) length = 64'hFFFF_FFFF;
       last_run_length = length;
-      status = {8'hA5, 8'h00, flags, length[31:0]};
+      status = {8'hA5, 7'h00, halt_cause, flags, length[31:0]};
       e.value = status;
       e.mask = run_length_known ? '1 : 64'hFFFF_FFFF_0000_0000;
       e.status = 1;
@@ -769,7 +785,8 @@
       return -1;
     endfunction
 
-    function void execute(int limit, output bit halted);
+    // Bundles that would issue after last_cycle stay in decode and set no flag.
+    function void execute(int limit, output bit halted, input longint last_cycle = 64'h7FFF_FFFF_FFFF_FFFF);
       halted = 0;
       for (int count = 0; count < limit && !bad; count++) begin
         bundle_t bundle;
@@ -788,8 +805,10 @@
         bit [11:0] last_parcel;
         bit [11:0] next_pc;
         bit taken = 0;
+        bit [15:0] flags_before;
         longint t;
 
+        flags_before = flags;
         decode(pc, bundle);
         if (bad) return;
 
@@ -855,6 +874,10 @@
 
         // ISSUE CYCLE
         t = stall_until(next_issue, read_accumulate, read_other);
+        if (t > last_cycle) begin
+          flags = flags_before;
+          return;
+        end
         retire(t);
         for (int r = 0; r < 64; r++) begin
           if (read_accumulate[r] || read_other[r]) value[r] = read_reg(r, t);
--- a/tb/soapberry_tb.sv
+++ b/tb/soapberry_tb.sv
@@ -11,6 +11,7 @@
   localparam int  IMAGE_WORDS   = 16384;
   localparam int  TAG_NONE      = 0;
   localparam int  TAG_START     = 1;
+  localparam int  TAG_REQUEST   = 2;
   localparam int  FIR_CYCLE_LIMIT = 4128;
   localparam bit [4:0] READY_PATTERN = 5'b11010;   // 0,1,0,1,1 from bit 0
   localparam bit [63:0] HALT_HALFLINE = 64'hA001_A001_A001_A001;
@@ -75,6 +76,7 @@
   // FAILURES
   int failures = 0;
   string test_name = "workload";
+  string then_name;
   int seed = 1;
 
   function automatic void fail(string reason);
@@ -148,6 +150,7 @@
   realtime drive_time = 0;
   realtime start_time = 0;
   int      start_count = 0;
+  realtime request_time = 0;
 
   function automatic int pick_gap();
     if (tx_gap_max == 0 || $urandom_range(99) >= tx_gap_percent) return 0;
@@ -168,6 +171,7 @@
         start_count++;
         start_since_reset = 1;
       end
+      if (tx_queue[0].tag == TAG_REQUEST) request_time = $realtime;
       ->handshake_event;
     end
   end
@@ -319,9 +323,9 @@
     foreach (payload[i]) send_word(payload[i], TAG_NONE, to_model);
   endfunction
 
-  function automatic void write_reg(int index, bit [31:0] value, int tag = TAG_NONE);
-    send_word(header(4, 1, index));
-    send_word({32'h0, value}, tag);
+  function automatic void write_reg(int index, bit [31:0] value, int tag = TAG_NONE, bit to_model = 1);
+    send_word(header(4, 1, index), TAG_NONE, to_model);
+    send_word({32'h0, value}, tag, to_model);
   endfunction
 
   function automatic void start();
@@ -1221,6 +1225,283 @@
     dump(MEM_X, 0, 1);
   endtask
 
+  // HALT CAUSE
+  // The cause program issues one bundle per cycle. It raises ERR_BUNDLE 11 bundles and
+  // lane 2's OVF 6 bundles before its end, and lane 0's SAT in the HALT bundle itself.
+  localparam int        CAUSE_HALFLINE = 600;
+  localparam int        CAUSE_LONG     = 300;      // bundles, for requests far from the HALT
+  localparam int        CAUSE_SHORT    = 40;       // bundles of the first swept program
+  localparam bit [63:0] CAUSE_WORD     = 64'h1234_5678_4000_0000;   // X word 0, R0 = 0x40000000
+  localparam bit [15:0] NOP_PARCEL     = 16'hA000;
+  localparam int        REQUEST_OFFSET = 60;       // fe_clk periods after the start word
+  localparam int        SWEEP_PROGRAMS = 4;
+  localparam int        SWEEP_LIMIT    = 8;
+  localparam real       SWEEP_BEFORE   = 32.0;     // clk periods before done rises
+  localparam real       SWEEP_AFTER    = 2.0;
+  localparam int        DRAIN_CYCLES   = 3;
+
+  typedef struct {
+    int     bundles;
+    int     offset;      // fe_clk periods from the start word to the request word
+    real    delay;       // the same in clk periods
+    longint length;
+    bit     cause;
+  } request_run_t;
+
+  request_run_t request_runs [$];
+
+  function automatic void send_cause_program(int bundles);
+    bit [15:0] parcels [$];
+    bit [63:0] payload [$];
+    parcels.push_back(16'hF000);                 // set xa0, 0
+    parcels.push_back(16'h0000);
+    parcels.push_back(16'h8000);                 // xld p0, a0
+    repeat (3) parcels.push_back(NOP_PARCEL);
+    parcels.push_back(16'hC144);                 // shift l3 r4, r0, 8
+    parcels.push_back(16'hC400);
+    repeat (bundles - 17) parcels.push_back(NOP_PARCEL);
+    parcels.push_back(16'hA002);                 // reserved short control
+    repeat (4) parcels.push_back(NOP_PARCEL);
+    parcels.push_back(16'hC0C5);                 // add l2 r5, r4, r4
+    parcels.push_back(16'h8204);
+    repeat (4) parcels.push_back(NOP_PARCEL);
+    parcels.push_back(16'h4542);                 // shift.s l0 r2, r0, 1 | halt
+    parcels.push_back(16'h0080);
+    parcels.push_back(16'hA001);
+    while (parcels.size() % 4 != 0) parcels.push_back(16'hA001);
+    for (int i = 0; i < parcels.size(); i += 4)
+      payload.push_back({parcels[i + 3], parcels[i + 2], parcels[i + 1], parcels[i]});
+    send_packet(1, CAUSE_HALFLINE, payload);
+    write_reg(1, 4 * CAUSE_HALFLINE);
+  endfunction
+
+  // The cause program stores nothing, so the burst of a run that a request stops is known at
+  // its start. Its status word is left open until it has come.
+  function automatic void expect_open_run();
+    soap_model trial = new model;
+    int first = trial.expected.size();
+    trial.halt_core();
+    for (int i = first; i < trial.expected.size(); i++) begin
+      expect_word_t e = trial.expected[i];
+      if (e.status) e.mask = 0;
+      model.expected.push_back(e);
+    end
+  endfunction
+
+  // A status word with HALT_REQ 1 names the last bundle that issued, and one with HALT_REQ 0
+  // says the request came after the HALT. The model stops its run there and must give the
+  // word whole.
+  function automatic void close_request(bit [63:0] word);
+    int first = model.expected.size();
+    longint last_cycle = word[48] ? longint'(word[31:0]) - 1 : 64'h7FFF_FFFF_FFFF_FFFF;
+    expect_word_t e;
+    if (!model.running) begin
+      fail($sformatf("status word %h closes no run of the model", word));
+      return;
+    end
+    model.halt_request_at(last_cycle);
+    check_model();
+    e = model.expected[model.expected.size() - 1];
+    while (model.expected.size() > first) void'(model.expected.pop_back());
+    if (word != e.value) fail($sformatf("halt request run: status word %h, model %h", word, e.value));
+  endfunction
+
+  task automatic wait_status(longint target, int limit = 100000);
+    int waited = 0;
+    while (rx_status < target && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (rx_status < target) fail("no status word after the halt request");
+  endtask
+
+  // Runs the loaded program to its HALT and gives the clk periods from its start word to done.
+  task automatic halt_run(output real done_delay);
+    int base = start_count;
+    write_reg(0, 5, TAG_START);
+    wait_halt(base);
+    done_delay = ($realtime - start_time) / clk_period;
+    $display("halt_cause: run to the HALT, done %0.2f clk after the start", done_delay);
+    wait_results();
+  endtask
+
+  // Starts the loaded program and sends the request word, for the design alone, so that it is
+  // taken the given number of fe_clk periods after the start word. A request that also starts
+  // leaves that next run to the caller.
+  task automatic request_run(int bundles, int offset, bit [31:0] request = 2);
+    int base = start_count;
+    longint status_base = rx_status;
+    bit [63:0] word;
+    request_run_t run;
+    model.defer_run = 1;
+    write_reg(0, 5, TAG_START);
+    model.defer_run = 0;
+    expect_open_run();
+    wait (start_count > base);
+    repeat (offset - 2) @(posedge fe_clk);
+    write_reg(0, request, TAG_REQUEST, 0);
+    wait_status(status_base + 1);
+    wait_sent();
+    word = rx_log[rx_log.size() - 1];
+    close_request(word);
+    run.bundles = bundles;
+    run.offset = $rtoi((request_time - start_time) / FE_PERIOD + 0.5);
+    run.delay = (request_time - start_time) / clk_period;
+    run.length = word[31:0];
+    run.cause = word[48];
+    request_runs.push_back(run);
+    $display("halt_cause: %0d bundles, request %0d fe_clk (%0.2f clk) after the start: status %h, %s",
+             bundles, run.offset, run.delay, word, request_kind(run));
+    if (!request[0]) wait_results();
+  endtask
+
+  function automatic string request_kind(request_run_t run);
+    if (!run.cause) return "after the HALT";
+    if (run.length == run.bundles) return "met the HALT";
+    return "early";
+  endfunction
+
+  // Request latency, from the start's first bundle issue to the request's arrival in decode,
+  // less the clk periods between the two words. Both words take the same path, so that
+  // difference is the floor or the ceiling of those periods. An early stop gives the arrival
+  // as its last issue cycle, or one more if the bundle in decode is held; a run that met
+  // the HALT gives the HALT's cycle, and a later request only a lower bound.
+  function automatic bit fit_latency(bit held, output longint low, output longint high);
+    low = -1000000;
+    high = 1000000;
+    foreach (request_runs[i]) begin
+      longint halt_cycle = request_runs[i].bundles - 1;
+      longint arrival = request_runs[i].length - 1;
+      longint fewest = $rtoi($floor(request_runs[i].delay));
+      longint most = $rtoi($ceil(request_runs[i].delay));
+      if (!request_runs[i].cause) begin
+        if (halt_cycle + 1 - most > low) low = halt_cycle + 1 - most;
+        continue;
+      end
+      if (request_runs[i].length < request_runs[i].bundles) begin
+        if (held) arrival++;
+        if (arrival >= halt_cycle) return 0;
+      end
+      if (arrival - most > low) low = arrival - most;
+      if (arrival - fewest < high) high = arrival - fewest;
+    end
+    return low <= high;
+  endfunction
+
+  task automatic test_halt_cause();
+    bit [63:0] payload [$];
+    bit [63:0] word;
+    real done_delay = 0;
+    int sweep_first = 0;
+    int kinds [3] = '{0, 0, 0};     // early, met, after
+    int closest = 1000000;
+    longint low [2];
+    longint high [2];
+    bit fits [2];
+    power_up($urandom_range(1));
+    tx_gap_percent = 0;
+    ready_mode = 1;
+    ready_percent = 90;
+    fill_memory(MEM_X);
+    payload.push_back(CAUSE_WORD);
+    send_packet(2, 0, payload);
+    send_cause_program(CAUSE_LONG);
+
+    // HALT word, request, HALT word, with no burst and with a full one
+    for (int burst = 0; burst < 2; burst++) begin
+      set_out(MEM_X, 0, burst ? 1024 : 0);
+      halt_run(done_delay);
+      request_run(CAUSE_LONG, REQUEST_OFFSET);
+      halt_run(done_delay);
+    end
+
+    // Start and halt request in one write, behind a full burst. The next run halts on its HALT.
+    request_run(CAUSE_LONG, REQUEST_OFFSET, 3);
+    model.start_run();
+    wait_results();
+
+    // The same with no burst, and the next run stopped by a request of its own.
+    set_out(MEM_X, 0, 0);
+    request_run(CAUSE_LONG, REQUEST_OFFSET, 3);
+    model.defer_run = 1;
+    model.start_run();
+    model.defer_run = 0;
+    expect_open_run();
+    fe_cycles(20);
+    write_reg(0, 2, TAG_NONE, 0);
+    wait_status(rx_status + 1);
+    word = rx_log[rx_log.size() - 1];
+    close_request(word);
+    $display("halt_cause: %0d bundles, request after a start that waited: status %h", CAUSE_LONG, word);
+    if (!word[48] || word[31:0] >= CAUSE_LONG)
+      fail($sformatf("the request after a start that waited left status word %h", word));
+    wait_results();
+
+    foreach (request_runs[i]) begin
+      if (request_runs[i].length >= CAUSE_LONG || !request_runs[i].cause)
+        fail($sformatf("request %0d fe_clk periods after the start did not stop the run: length %0d, HALT_REQ %0d",
+                       request_runs[i].offset, request_runs[i].length, request_runs[i].cause));
+    end
+
+    // SWEEP
+    // Each program is run to its HALT first, and the requests then go from well before done
+    // rises to after it. Programs one bundle longer move the HALT against the fe_clk grid.
+    sweep_first = request_runs.size();
+    for (int step = 0; step < SWEEP_LIMIT; step++) begin
+      int bundles = CAUSE_SHORT + step;
+      int first = 0;
+      int last = 0;
+      if (step >= SWEEP_PROGRAMS && kinds[1] > 0) break;
+      send_cause_program(bundles);
+      halt_run(done_delay);
+      first = $rtoi($floor((done_delay - SWEEP_BEFORE) * clk_period / FE_PERIOD));
+      last = $rtoi($ceil((done_delay + SWEEP_AFTER) * clk_period / FE_PERIOD));
+      if (first < 2) first = 2;
+      for (int offset = first; offset <= last; offset++) begin
+        request_run_t run;
+        request_run(bundles, offset);
+        run = request_runs[request_runs.size() - 1];
+        if (!run.cause) kinds[2]++;
+        else if (run.length == bundles) kinds[1]++;
+        else kinds[0]++;
+      end
+    end
+    $display("halt_cause: %0d requests swept, %0d early, %0d met the HALT, %0d after it",
+             request_runs.size() - sweep_first, kinds[0], kinds[1], kinds[2]);
+    if (kinds[0] == 0) fail("no swept request stopped a run early");
+    if (kinds[1] == 0) fail("no swept request met the HALT");
+    if (kinds[2] == 0) fail("no swept request came after the HALT");
+
+    // LATENCY
+    for (int held = 0; held < 2; held++) begin
+      string decode_bundle = "issued";
+      if (held) decode_bundle = "held";
+      fits[held] = fit_latency(held, low[held], high[held]);
+      if (fits[held])
+        $display("halt_cause: bundle in decode %s, a request reaches decode in issue cycle d + (%0d) to d + (%0d), %s",
+                 decode_bundle, low[held], high[held], "d its clk periods after the start word rounded either way");
+      else
+        $display("halt_cause: bundle in decode %s, no request latency fits every run", decode_bundle);
+    end
+    if (!fits[0] && !fits[1]) begin
+      fail("no request latency fits every run, so a cause does not match its time");
+      return;
+    end
+
+    // A request after the HALT, while the HALT bundle still drains
+    for (int i = sweep_first; i < request_runs.size(); i++) begin
+      int latest = -1000000;
+      for (int held = 0; held < 2; held++) begin
+        if (fits[held] && high[held] + $rtoi($ceil(request_runs[i].delay)) > latest)
+          latest = high[held] + $rtoi($ceil(request_runs[i].delay));
+      end
+      latest -= request_runs[i].bundles - 1;
+      if (!request_runs[i].cause && latest < closest) closest = latest;
+    end
+    $display("halt_cause: the closest request after the HALT reached decode at most %0d cycles after it", closest);
+    if (closest > DRAIN_CYCLES) fail($sformatf("no request reached decode within %0d cycles after the HALT", DRAIN_CYCLES));
+  endtask
+
   // MAIN
   initial begin
     model = new();
@@ -1242,8 +1523,22 @@
       "hazards": test_cases("hazards");
       "modulo": test_cases("modulo");
       "errors": test_errors();
+      "halt_cause": test_halt_cause();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second test in the same run, from a new power-up, keeps the run count
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_results();
+      check_model();
+      cycles(20);
+      $display("soapberry_tb: then test %s", then_name);
+      case (then_name)
+        "errors": test_errors();
+        "collide": test_collide();
+        default: fail($sformatf("unknown test %s", then_name));
+      endcase
+    end
     wait_results();
     check_model();
     cycles(20);
