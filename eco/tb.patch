Functional ECO 1 testbench: the failing cases of the configuration crossing after a core
reset (+test=core_reset_sweep) and of the status crossing after a ring reset
(+test=status_reset), with the checks of both crossings in a module bound to the
testbench (tb/ring_crossing_checks.sv). Without that module the sweep finds the ring's
status captures at the ports, so the sign-off's bench runs it as well, after the idle
watch, and the back-pressure run bounds the age of a status read. Applied by make eco1
to a copy of tb/.

--- a/tb/lopperon_spu_tb.sv
+++ b/tb/lopperon_spu_tb.sv
@@ -12,6 +12,14 @@
   localparam longint NEVER = 64'sd1 << 60;
   localparam int ALL_BLOCKS = -2;
   localparam int RUN_STOP_EDGES = 8;
+  localparam longint RING_PERIOD_PS = 10000;
+
+  // The ring's configuration must be in force in the core within this many ring periods plus as
+  // many core periods after edge m + 3 of a core reset, 43 ns at the specified clocks.
+  localparam int CONFIG_BOUND_PERIODS = 4;
+
+  // Core reset lengths in cycles for the sweep, besides one cycle
+  localparam longint SWEEP_LENGTHS [3] = '{2, 14, 41};
 
   // Ports
   logic         core_clk = 1'b0;
@@ -113,6 +121,34 @@
   always @(posedge core_clk) edge_num <= edge_num + 1;
   always @(posedge ring_clk) ring_edge <= ring_edge + 1;
 
+  // Time of the last edge of each clock. Verilator scales $realtime as an integer inside a
+  // product, so it is copied to a variable first.
+  function automatic longint now_ps();
+    realtime t;
+    t = $realtime;
+    return longint'(t * 1000.0);
+  endfunction
+
+  longint core_edge_ps = 0;
+  longint ring_edge_ps = 0;
+  always @(posedge core_clk) core_edge_ps <= now_ps();
+  always @(posedge ring_clk) ring_edge_ps <= now_ps();
+
+  function automatic longint core_edge_time(longint number);
+    return core_edge_ps + (number - edge_num) * longint'(period_ps);
+  endfunction
+
+  function automatic longint ring_edge_time(longint number);
+    return ring_edge_ps + (number - ring_edge) * RING_PERIOD_PS;
+  endfunction
+
+  // Bound of the configuration crossing in core edges, rounded up
+  function automatic longint config_bound_edges();
+    longint bound_ps;
+    bound_ps = CONFIG_BOUND_PERIODS * (RING_PERIOD_PS + longint'(period_ps));
+    return (bound_ps + longint'(period_ps) - 1) / longint'(period_ps);
+  endfunction
+
   // Misses and the end of a run
   int misses = 0;
 
@@ -251,6 +287,7 @@
   int limit = 0;
   int repeat_to = 0;
   bit quiet = 1'b0;
+  bit res_pulse = 1'b0;
 
   // Requests to the core process, which alone changes the stream state
   int start_req = -1;
@@ -288,6 +325,20 @@
   longint reset_k = 1;
   longint reset_m = NEVER;
 
+  // First configuration load after the last core reset, and the traffic taken before it
+  longint config_edge = -1;
+  int     window_words = 0;
+  int     template_beats = 0;
+
+  // Set by the crossing checks when they are bound. Without them the status captures come from
+  // the phase that find_status_phase measures at the ports, or else every ring edge counts as one,
+  // and the configuration counts as in force at the bound.
+  bit     crossing_checker = 1'b0;
+  bit     status_capture_next = 1'b1;
+  int     status_phase = -1;
+  int     state_requests = 0;
+  longint template_error_edge = -1;
+
   // Outputs as they stood at the last edge
   logic        p_win_ready = 1'b0;
   logic        p_tpl_ready = 1'b0;
@@ -438,7 +489,10 @@
       end
     end
 
-    if (res_hold) res_ready = 1'b0;
+    if (res_pulse) begin
+      res_pulse = 1'b0;
+      res_ready = 1'b1;
+    end else if (res_hold) res_ready = 1'b0;
     else if (stall_left > 0) begin
       stall_left--;
       res_ready = 1'b0;
@@ -486,6 +540,7 @@
     if (win_xfer) begin
       if (w_item) begin
         if (win_last) win_last_edge[w_blk] = e;
+        window_words++;
         w_pos++;
         if (w_pos == blk_words[data_of(w_blk)]) begin
           w_pos = 0;
@@ -499,6 +554,7 @@
     if (tpl_xfer) begin
       if (t_item) begin
         if (tpl_last) tpl_last_edge[t_blk] = e;
+        template_beats++;
         t_pos++;
         if (t_pos == blk_beats[data_of(t_blk)]) begin
           t_pos = 0;
@@ -577,6 +633,8 @@
     if (outstanding > 2) miss($sformatf("%0d results outstanding", outstanding));
     if (streams_on && desc_ready && outstanding >= 2)
       miss($sformatf("desc_ready after edge %0d with two results outstanding", e));
+    if (desc_ready && reset_m != NEVER && e > reset_m + 2 && e <= reset_m + 4)
+      miss($sformatf("desc_ready after edge %0d, before the earliest configuration load at edge m + 4", e));
     if (streams_on && desc_ready && d_blk < MAX_SENT
         && (d_blk >= ep_end || win_last_edge[d_blk] < 0 || e + 1 < win_last_edge[d_blk] + 2))
       miss($sformatf("desc_ready after edge %0d before the windows of block %0d are complete", e, d_blk));
@@ -603,12 +661,16 @@
       reset_active = 1'b1;
       reset_k = e + 1;
       reset_m = NEVER;
+      config_edge = -1;
       streams_on = 1'b0;
       note($sformatf("core reset low from edge %0d", reset_k));
     end else if (reset_release_req && reset_active) begin
       reset_release_req = 1'b0;
       core_rst_n = 1'b1;
       reset_m = e + 1;
+      window_words = 0;
+      template_beats = 0;
+      if (!crossing_checker) config_edge = reset_m + 3 + config_bound_edges();
       note($sformatf("core reset high from edge %0d", reset_m));
     end
 
@@ -648,6 +710,63 @@
     if (ring_out !== seen) miss("ring_out changed between ring edges");
   end
 
+  // Ring configurations in the order written
+  logic [1:0] ring_history [$];
+
+  // Ring resets and status reads, as seen at the ports
+  bit          status_checked = 1'b0;
+  bit          ring_low = 1'b0;
+  int          ring_resets = 0;
+  longint      ring_fence_edge = -1;
+  longint      ring_high_edge = -NEVER;
+  longint      read_edge = -1;
+  longint      read_ps = 0;
+  int          read_resets = 0;
+  int          status_reads = 0;
+  logic [14:0] read_word = '0;
+
+  always @(posedge ring_clk) begin : ring_resets_seen
+    longint number;
+    number = ring_edge + 1;
+
+    // Follow ring_rst_n. Low at edge r takes effect at edge r + 3.
+    if (ring_rst_n === 1'b0 && !ring_low) begin
+      ring_low = 1'b1;
+      ring_fence_edge = number + 3;
+      status_phase = -1;
+    end else if (ring_rst_n === 1'b1 && ring_low) begin
+      ring_low = 1'b0;
+      ring_high_edge = number;
+    end
+    if (number == ring_fence_edge) begin
+      status_checked = 1'b1;
+      ring_resets++;
+    end
+
+    // Mark a capture for the read that takes it
+    if (ring_capture === 1'b1 && number >= ring_high_edge + 6) begin
+      read_edge = number;
+      read_ps = now_ps();
+      read_resets = ring_resets;
+    end
+  end
+
+  // Pass a status read on to the crossing checks
+  task automatic check_sent(logic [14:0] word);
+    if (!status_checked || read_resets != ring_resets) begin
+      miss($sformatf("status %h read without a capture since the last ring reset", word));
+      return;
+    end
+    read_word = word;
+    status_reads++;
+  endtask
+
+  // Whether the next ring edge captures the status
+  function automatic bit capture_next();
+    if (crossing_checker || status_phase < 0) return status_capture_next;
+    return (ring_edge + 1) % 3 == status_phase;
+  endfunction
+
   // Waits
   task automatic wait_cycles(int count);
     repeat (count) @(negedge core_clk);
@@ -706,6 +825,7 @@
     #1;
     ring_shift = 1'b0;
     ring_in = 1'b0;
+    check_sent(value[16:2]);
   endtask
 
   task automatic ring_shift_in(logic [16:0] value);
@@ -739,6 +859,7 @@
     ring_updates++;
     if (config_bits != ring_config) ring_changes++;
     ring_config = config_bits;
+    ring_history.push_back(config_bits);
     note($sformatf("ring update %0d, change %0d: run %0d clear_errors %0d", ring_updates, ring_changes,
                    config_bits[0], config_bits[1]));
   endtask
@@ -808,6 +929,7 @@
     @(negedge ring_clk);
     #1;
     ring_rst_n = 1'b0;
+    ring_history.push_back(2'b01);
     note($sformatf("ring reset low from ring edge %0d", ring_edge + 1));
     ring_wait(low_cycles);
     #1;
@@ -846,6 +968,8 @@
     end else if (seen[1:0] !== 2'b01)
       miss($sformatf("ring reset high from ring edge %0d, updates at edges %0d to %0d, capture at %0d: configuration %b, expected 01",
                      high_edge, high_edge + 3, high_edge + 5, high_edge + 6, seen[1:0]));
+
+    if (!shift_probe) check_sent(seen[16:2]);
     if (shift_probe)
       note($sformatf("ring reset high from ring edge %0d, shifts at edges %0d to %0d ignored, shift at edge %0d taken",
                      high_edge, high_edge + 3, high_edge + 5, high_edge + 6));
@@ -890,6 +1014,10 @@
 
   task automatic run_idle();
     reset_all();
+    watch_idle();
+  endtask
+
+  task automatic watch_idle();
     wait_cycles(16);
     idle_snapshot = {win_ready, tpl_ready, desc_ready, res_valid, res_data};
     if ({win_ready, tpl_ready, desc_ready, res_valid} !== 4'b1100)
@@ -977,6 +1105,53 @@
     end
   endtask
 
+  // Take one held result just after ring edge r - 1 and read the status with a capture at ring
+  // edge r + 2. The ring loads a status word two synchronizer edges after the core's request
+  // toggle, so that read must still show the count from before the take. The handshake repeats
+  // every three ring cycles, so the trials put r at each phase of it.
+  task automatic status_age(int phase);
+    longint target;
+    logic [16:0] v;
+    int count, cycles;
+    bit early;
+
+    // Wait for a held result and a ring edge of the given phase
+    cycles = 0;
+    while (!(res_valid && outstanding > 0) && cycles < 4000) begin
+      @(negedge core_clk);
+      cycles++;
+    end
+    if (!res_valid) begin
+      miss($sformatf("status age, phase %0d: no result held", phase));
+      return;
+    end
+    do @(negedge ring_clk); while ((ring_edge + 1) % 3 != phase);
+    target = ring_edge + 1;
+    count = taken;
+
+    // Take it at the core edge after the next falling edge
+    res_pulse = 1'b1;
+    wait (!res_pulse);
+    @(negedge core_clk);
+    early = ring_edge < target;
+    #1;
+    if (taken != count + 1 || !early)
+      miss($sformatf("status age, phase %0d: %0d results taken, expected %0d before ring edge %0d", phase, taken,
+                     count + 1, target));
+
+    // Capture at ring edge r + 2
+    while (ring_edge < target) @(negedge ring_clk);
+    ring_read(v);
+    note($sformatf("status age, phase %0d: result %0d taken before ring edge %0d, read at ring edge %0d shows count %0d",
+                   phase, count + 1, target, read_edge, v[16:9]));
+    if (read_edge != target + 2)
+      miss($sformatf("status age, phase %0d: capture planned at ring edge %0d, taken at %0d", phase, target + 2,
+                     read_edge));
+    if (v[16:9] !== 8'(count))
+      miss($sformatf("status age, phase %0d: result count %0d at ring edge %0d, expected %0d from before ring edge %0d",
+                     phase, v[16:9], read_edge, count, target));
+  endtask
+
   task automatic run_backpressure();
     int held;
     reset_all();
@@ -993,6 +1168,7 @@
     if (!res_valid) miss("no result offered while res_ready is low");
     expect_status("two results held", 1, 1, 0, 0, 0, 0);
     if (accepted != 2) miss($sformatf("%0d descriptors accepted while two results were held", accepted));
+    for (int phase = 0; phase < 3; phase++) status_age(phase);
     res_hold = 1'b0;
     wait_taken(held, 2000);
     if (accepted != held) miss($sformatf("%0d accepted for %0d results", accepted, held));
@@ -1163,7 +1339,7 @@
     ring_shift_in({filler[14:0], 2'b00});
     do begin
       @(negedge ring_clk);
-      ring_ps = longint'($realtime * 1000.0 + 0.5) + 15000;
+      ring_ps = now_ps() + 15000;
       offset = int'((ring_ps - 1000) % period_ps);
       distance = offset < period_ps - offset ? offset : period_ps - offset;
     end while (distance < period_ps / 5);
@@ -1231,6 +1407,7 @@
     ring_updates++;
     ring_changes++;
     ring_config = 2'b11;
+    ring_history.push_back(2'b11);
     expect_status("update with a shift at the same edge", 3, 1, 1, 0, 1, 0);
     ring_write(2'b01);
 
@@ -1329,6 +1506,462 @@
     expect_status("after the sequence", 1, 1, 0, flags_of(0, block_count), 1, block_count);
   endtask
 
+  // Hold core_rst_n low at core edges first to high - 1, so that edge m is high
+  task automatic core_reset_at(longint first, longint high, int next_group = -1);
+    if (edge_num >= first - 1) begin
+      miss($sformatf("core reset planned for edge %0d, too late at edge %0d", first, edge_num));
+      first = edge_num + 2;
+      if (high <= first) high = first + 1;
+    end
+    pending_group = next_group;
+    wait (edge_num == first - 1);
+    reset_assert_req = 1'b1;
+    wait (edge_num == high - 1);
+    reset_release_req = 1'b1;
+    wait (!reset_active);
+  endtask
+
+  // First core edge of a reset of the given length whose edge m + 3 falls offset_ps after a ring edge
+  function automatic longint reset_plan(longint ring_target, longint length, longint offset_ps);
+    longint wanted_ps, period;
+    period = longint'(period_ps);
+    wanted_ps = ring_edge_time(ring_target) + offset_ps - (length + 3) * period;
+    return edge_num + (wanted_ps - core_edge_ps + period / 2) / period;
+  endfunction
+
+  // Core edge at which the core samples its status for a capture at the given ring edge, from
+  // the acknowledge's two synchronizer flops and the load after them
+  function automatic longint status_sample_edge(longint ring_number);
+    longint number;
+    number = edge_num;
+    while (core_edge_time(number) <= ring_edge_time(ring_number)) number++;
+    while (core_edge_time(number - 1) > ring_edge_time(ring_number)) number--;
+    return number + 2;
+  endfunction
+
+  // Read the status at once. Allowed has a bit set for each {clear_errors, run} that the core
+  // may show meanwhile.
+  task automatic early_status(string what, logic [1:0] config_bits, logic [3:0] allowed);
+    logic [16:0] v;
+    ring_read(v);
+    check_early(what, config_bits, allowed, v);
+  endtask
+
+  task automatic check_early(string what, logic [1:0] config_bits, logic [3:0] allowed, logic [16:0] v);
+    note($sformatf("status %s: config %b run %0d clear_errors %0d errors %b idle %0d results %0d",
+                   what, v[1:0], v[2], v[3], v[7:4], v[8], v[16:9]));
+    if ($isunknown(v)) miss($sformatf("status %s has unknown bits: %b", what, v));
+    else if (v[16:2] === 15'd0 && read_edge <= ring_high_edge + 10)
+      note($sformatf("status %s: 0, the ring's copy is still clear after its reset", what));
+    else begin
+      if (v[1:0] !== config_bits)
+        miss($sformatf("status %s: configuration %b, expected %b", what, v[1:0], config_bits));
+      if (!allowed[{v[3], v[2]}])
+        miss($sformatf("status %s: run %b and clear_errors %b, not a configuration that the core may apply here",
+                       what, v[2], v[3]));
+      if (v[8:4] !== 5'b1_0000 || v[16:9] !== 8'd0)
+        miss($sformatf("status %s: error flags %b, idle %b, result count %0d, expected none, 1 and 0", what,
+                       v[7:4], v[8], v[16:9]));
+    end
+  endtask
+
+  // Core reset against a ring update. The update's transfer starts at a ring edge that also
+  // captures the status, so the core samples its status at the very core edge at which that
+  // transfer loads the configuration, and the early read shows the word that the core ran on
+  // until then.
+  task automatic crossing_case(string what, longint length, longint offset_ps, logic [1:0] old_config,
+                               logic [1:0] new_config);
+    logic [31:0] filler;
+    longint capture, transfer, first, error, best_error, best_first, best_transfer, achieved;
+    int tried;
+    bit update_first;
+    logic [3:0] allowed;
+
+    // Put the first configuration in force
+    if (ring_config != old_config) begin
+      ring_write(old_config);
+      ring_wait(4);
+    end
+
+    // Load the second one without an update
+    filler = rnd();
+    ring_shift_in({filler[14:0], new_config});
+
+    // Pick the status capture edge nearest the wanted offset
+    for (int i = 0; i < 8 && !capture_next(); i++) @(negedge ring_clk);
+    if (!capture_next()) miss($sformatf("%s: no status capture in the ring for 8 ring cycles", what));
+    capture = ring_edge + 1;
+    best_error = NEVER;
+    tried = 0;
+    for (int j = 1; j <= 8 && tried < 3; j++) begin
+      transfer = capture + 3 * j;
+      first = reset_plan(transfer, length, offset_ps);
+      if (first >= edge_num + 4) begin
+        tried++;
+        error = core_edge_time(first + length + 3) - ring_edge_time(transfer) - offset_ps;
+        if (error < 0) error = -error;
+        if (error < best_error) begin
+          best_error = error;
+          best_first = first;
+          best_transfer = transfer;
+        end
+      end
+    end
+    achieved = core_edge_time(best_first + length + 3) - ring_edge_time(best_transfer);
+    update_first = ring_edge_time(best_transfer - 1) < core_edge_time(best_first + length + 3);
+    note($sformatf("%s: core reset of %0d cycles, edge m + 3 %0d ps from ring edge %0d, update %b to %b",
+                   what, length, achieved, best_transfer, old_config, new_config));
+
+    fork
+      begin
+        while (ring_edge < best_transfer - 2) @(negedge ring_clk);
+        ring_update_pulse(new_config);
+      end
+      core_reset_at(best_first, best_first + length);
+    join
+
+    // Capture the status at the fifth ring edge after the transfer. A status sampled at edge
+    // k + 3 or earlier still carries the configuration from before the reset, as it carries the
+    // result count and the error flags.
+    allowed = 4'b0001 | (4'b0001 << new_config);
+    if (!update_first || status_sample_edge(best_transfer) <= best_first + 3) allowed |= 4'b0001 << old_config;
+
+    // Allow the old configuration as well when the capture edges are not known
+    if (!crossing_checker && status_phase < 0) allowed |= 4'b0001 << old_config;
+    while (ring_edge < best_transfer + 3) @(negedge ring_clk);
+    early_status({what, ", early"}, new_config, allowed);
+    expect_status(what, int'(new_config), int'(new_config[0]), int'(new_config[1]), 0, 1, 0);
+  endtask
+
+  // Three updates one ring cycle apart around the end of a core reset. The register holds the
+  // values as overlapping bit pairs, so each update shifts it as well.
+  task automatic crossing_burst(string what, longint length, longint offset_ps, logic [1:0] old_config,
+                                logic [3:0] pairs);
+    logic [31:0] filler;
+    logic [1:0] value;
+    longint update, first;
+
+    if (ring_config != old_config) begin
+      ring_write(old_config);
+      ring_wait(4);
+    end
+    filler = rnd();
+    ring_shift_in({filler[12:0], pairs});
+    update = ring_edge + 8;
+    first = reset_plan(update, length, offset_ps);
+    note($sformatf("%s: core reset of %0d cycles, edge m + 3 %0d ps from the first update at ring edge %0d",
+                   what, length, core_edge_time(first + length + 3) - ring_edge_time(update), update));
+
+    fork
+      core_reset_at(first, first + length);
+      begin
+        while (ring_edge < update - 1) @(negedge ring_clk);
+        #1;
+        ring_update = 1'b1;
+        ring_shift = 1'b1;
+        ring_in = 1'b0;
+        for (int i = 0; i < 3; i++) begin
+          @(negedge ring_clk);
+          #1;
+          value = pairs[i +: 2];
+          ring_updates++;
+          if (value != ring_config) ring_changes++;
+          ring_config = value;
+          ring_history.push_back(value);
+          note($sformatf("ring update %0d, change %0d: run %0d clear_errors %0d", ring_updates, ring_changes,
+                         value[0], value[1]));
+          ring_shift = (i == 0);
+          ring_update = (i < 2);
+        end
+      end
+    join
+    expect_status(what, int'(ring_config), int'(ring_config[0]), int'(ring_config[1]), 0, 1, 0);
+  endtask
+
+  // Status, and an update, inside a long core reset
+  task automatic crossing_long_reset();
+    longint first;
+    if (ring_config != 2'b01) begin
+      ring_write(2'b01);
+      ring_wait(4);
+    end
+    first = edge_num + 4;
+    fork
+      core_reset_at(first, first + 1100);
+      begin
+        ring_wait(10);
+        early_status("in a long core reset", 2'b01, 4'b0001);
+        ring_write(2'b11);
+        ring_wait(6);
+        early_status("after an update in the core reset", 2'b11, 4'b0001);
+        if (!reset_active) miss("the long core reset ended before its status was read");
+      end
+    join
+    expect_status("after the long core reset", 3, 1, 1, 0, 1, 0);
+  endtask
+
+  // Blocks made resident before the configuration crosses
+  task automatic crossing_traffic();
+    longint first;
+    int cycles;
+    if (ring_config != 2'b01) begin
+      ring_write(2'b01);
+      ring_wait(4);
+    end
+    first = edge_num + 4;
+    core_reset_at(first, first + 1, 1);
+    cycles = 0;
+    while ((config_edge < 0 || edge_num < config_edge) && cycles < 400) begin
+      @(negedge core_clk);
+      cycles++;
+    end
+    note($sformatf("%0d window words and %0d template beats taken before the configuration crossed",
+                   window_words, template_beats));
+    if (window_words == 0 || template_beats == 0)
+      miss("no window word or no template beat taken before the configuration crossed");
+    wait_taken(ep_end - ep_first, 20000);
+    check_all_returned();
+    expect_status("after blocks behind a core reset", 1, 1, 0, flags_of(ep_first, ep_end), 1, ep_end - ep_first);
+  endtask
+
+  // Core and ring resets together. The first control after the ring reset reads the status,
+  // which is still 0 or else a word that the core sent after the hold-off.
+  task automatic crossing_both_resets(bit ring_first);
+    longint first, high_edge;
+    if (ring_config != 2'b10) begin
+      ring_write(2'b10);
+      ring_wait(4);
+    end
+    first = edge_num + (ring_first ? 30 : 4);
+    fork
+      core_reset_at(first, first + 80);
+      begin
+        if (!ring_first) wait (reset_active);
+        @(negedge ring_clk);
+        #1;
+        ring_rst_n = 1'b0;
+        ring_history.push_back(2'b01);
+        note($sformatf("ring reset low from ring edge %0d", ring_edge + 1));
+        ring_wait(ring_first ? 3 : 8);
+        #1;
+        ring_rst_n = 1'b1;
+        high_edge = ring_edge + 1;
+        note($sformatf("ring reset high from ring edge %0d", high_edge));
+        while (ring_edge < high_edge + 4) @(negedge ring_clk);
+        early_status($sformatf("at ring edge %0d, the first control taken", high_edge + 6), 2'b01,
+                     ring_first ? 4'b0111 : 4'b0011);
+        ring_updates = 0;
+        ring_changes = 0;
+        ring_config = 2'b01;
+      end
+    join
+    expect_status({ring_first ? "ring" : "core", " reset first"}, 1, 1, 0, 0, 1, 0);
+  endtask
+
+  // Find the ring edges that capture the status, at the ports. A configuration change whose
+  // transfer starts at ring edge x is loaded at the core's third edge after x, and the core samples
+  // its status three core edges after each capture. A read captured at ring edge x + 5 therefore
+  // shows the change only if edge x + 1 captured. The handshake repeats every three ring cycles,
+  // so one probe at each phase must find exactly one.
+  task automatic find_status_phase();
+    logic [31:0] filler;
+    logic [16:0] v;
+    logic [1:0] config_bits;
+    longint transfer;
+    int found;
+    found = -1;
+    for (int phase = 0; phase < 3; phase++) begin
+      config_bits = {~ring_config[1], 1'b1};
+      filler = rnd();
+      ring_shift_in({filler[14:0], config_bits});
+      do @(negedge ring_clk); while ((ring_edge + 3) % 3 != phase);
+      ring_update_pulse(config_bits);
+      transfer = ring_edge + 1;
+      while (ring_edge < transfer + 3) @(negedge ring_clk);
+      ring_read(v);
+      note($sformatf("status phase probe: transfer at ring edge %0d, capture at %0d shows clear_errors %b, %b in force",
+                     transfer, read_edge, v[3], config_bits[1]));
+      if (v[3] === config_bits[1]) begin
+        if (found >= 0) miss($sformatf("status phase probe: captures at phases %0d and %0d", found, phase));
+        found = phase;
+      end
+    end
+    if (found < 0) miss("status phase probe: no capture found");
+    else begin
+      status_phase = found;
+      note($sformatf("status captured at ring edges of phase %0d", status_phase));
+    end
+    ring_write(2'b01);
+    ring_wait(4);
+  endtask
+
+  task automatic run_core_reset_sweep();
+    reset_all();
+    watch_idle();
+    if (!crossing_checker) find_status_phase();
+
+    // Update's transfer on edge m + 3 of a one-cycle reset
+    crossing_case("transfer at edge m + 3", 1, 0, 2'b01, 2'b10);
+
+    // Edge m + 3 over a ring period around the transfer
+    for (int i = -13; i <= 13; i++)
+      crossing_case($sformatf("offset %0d half periods", i), 1, longint'(i) * period_ps / 2, 2'b01, 2'b10);
+
+    // Longer resets, with both bits changing either way
+    foreach (SWEEP_LENGTHS[n])
+      for (int i = -7; i <= 6; i++)
+        crossing_case($sformatf("reset %0d, offset %0d periods", SWEEP_LENGTHS[n], i), SWEEP_LENGTHS[n],
+                      longint'(i) * period_ps, ring_config, ~ring_config);
+
+    // Updates inside the reset and inside the window after it
+    crossing_long_reset();
+    crossing_burst("updates after a one-cycle reset", 1, -5000, 2'b10, 4'b1101);
+    crossing_burst("updates across the end of a reset", 14, 15000, 2'b11, 4'b1010);
+
+    crossing_both_resets(1'b0);
+    crossing_both_resets(1'b1);
+    crossing_traffic();
+  endtask
+
+  // Read the status with a capture at the given ring edge
+  task automatic status_read_at(longint number, string what);
+    logic [16:0] v;
+    while (ring_edge < number - 2) @(negedge ring_clk);
+    ring_read(v);
+    check_early(what, 2'b01, 4'b1111, v);
+    if (read_edge != number) miss($sformatf("%s: capture planned at ring edge %0d, taken at %0d", what, number, read_edge));
+    note($sformatf("%s: status %h at ring edge %0d, edge m + %0d", what, v[16:2], read_edge, read_edge - ring_high_edge));
+  endtask
+
+  // Power-on state again, set inside both resets, and one read after them
+  task automatic status_power_on_again(int offset);
+    longint high_edge;
+    reset_assert_req = 1'b1;
+    wait (!reset_assert_req);
+    @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b0;
+    ring_history.push_back(2'b01);
+    ring_wait(4);
+    state_requests++;
+    #1;
+    ring_rst_n = 1'b1;
+    reset_release_req = 1'b1;
+    high_edge = ring_edge + 1;
+    note($sformatf("both resets high from ring edge %0d", high_edge));
+    status_read_at(high_edge + offset, "power-on state");
+    wait (!reset_active);
+    ring_updates = 0;
+    ring_changes = 0;
+    ring_config = 2'b01;
+  endtask
+
+  // Ring reset low at exactly one ring edge, the given number of edges after a status load in
+  // the ring, and one read after it
+  task automatic status_one_edge(int phase, int offset, logic [1:0] config_bits);
+    longint capture, high_edge;
+    ring_write(config_bits);
+    ring_wait(8);
+    for (int i = 0; i < 8 && !capture_next(); i++) @(negedge ring_clk);
+    if (!capture_next()) miss("no status load in the ring for 8 ring cycles");
+    capture = ring_edge + 1;
+    while (ring_edge < capture + phase - 1) @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b0;
+    ring_history.push_back(2'b01);
+    @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b1;
+    high_edge = ring_edge + 1;
+    note($sformatf("ring reset low at ring edge %0d only, %0d after a status load, config %b before", high_edge - 1,
+                   phase, config_bits));
+    status_read_at(high_edge + offset, "one-edge ring reset");
+    ring_updates = 0;
+    ring_changes = 0;
+    ring_config = 2'b01;
+  endtask
+
+  // Nine template beats right after a one-cycle core reset, with clear_errors = 1 in the ring.
+  // clear_errors holds its reset value 0 until the configuration has crossed, so the ninth beat
+  // sets err_template, and the crossing clears it. The error flag is seen by the crossing checks
+  // only, because a ring read takes longer than the window.
+  task automatic window_template_error();
+    longint first, ninth;
+    int beats;
+    bit ready;
+    logic [255:0] junk;
+    ring_write(2'b11);
+    expect_status("clear_errors set before the core reset", 3, 1, 1, 0, 1, 0);
+    first = edge_num + 4;
+    core_reset_at(first, first + 1);
+
+    // Offer the beats from edge m + 3, the ninth with tpl_last
+    beats = 0;
+    ninth = -1;
+    junk = junk256();
+    while (beats < 9) begin
+      tpl_valid = 1'b1;
+      tpl_last = (beats == 8);
+      tpl_data = junk[159:0];
+      ready = tpl_ready;
+      @(negedge core_clk);
+      if (ready) begin
+        beats++;
+        junk = junk256();
+        if (beats == 9) ninth = edge_num;
+      end
+      if (edge_num > reset_m + 200) begin
+        miss($sformatf("%0d template beats taken in 200 cycles after the core reset", beats));
+        break;
+      end
+    end
+    tpl_valid = 1'b0;
+    tpl_last = 1'b0;
+
+    // Ninth beat before the configuration is in force
+    if (ninth >= 0) template_error_edge = ninth;
+    while (config_edge < 0 && edge_num < reset_m + 200) @(negedge core_clk);
+    if (config_edge < 0) miss("no configuration load within 200 cycles of the core reset");
+    else begin
+      note($sformatf("ninth template beat at core edge m + %0d, configuration in force at edge m + %0d",
+                     ninth - reset_m, config_edge - reset_m));
+      if (ninth >= config_edge)
+        miss($sformatf("ninth template beat at core edge m + %0d, not before the configuration load at edge m + %0d",
+                       ninth - reset_m, config_edge - reset_m));
+      while (edge_num < config_edge + 1) @(negedge core_clk);
+    end
+    expect_status("after a template error in the window", 3, 1, 1, 0, 1, 0);
+    ring_write(2'b01);
+    expect_status("clear_errors released after the window", 1, 1, 0, 0, 1, 0);
+  endtask
+
+  task automatic run_status_reset();
+    longint high_edge;
+    logic [1:0] starts [3] = '{2'b10, 2'b00, 2'b11};
+
+    // Power-on from the state set at time 0, read at edge m + 6
+    ring_wait(4);
+    #1;
+    ring_rst_n = 1'b1;
+    reset_release_req = 1'b1;
+    high_edge = ring_edge + 1;
+    note($sformatf("both resets high from ring edge %0d", high_edge));
+    status_read_at(high_edge + 6, "power-on state");
+    wait (!reset_active);
+    expect_status("after power-on", 1, 1, 0, 0, 1, 0);
+
+    window_template_error();
+
+    // One-edge ring resets over the three ring cycles of the status handshake
+    for (int phase = 0; phase < 3; phase++)
+      for (int offset = 6; offset <= 11; offset++)
+        status_one_edge(phase, offset, starts[(phase + offset) % 3]);
+
+    // Power-on state again, read at each later edge
+    for (int offset = 7; offset <= 14; offset++) status_power_on_again(offset);
+    expect_status("at the end", 1, 1, 0, 0, 1, 0);
+  endtask
+
   // Main sequence
   initial begin
     string path;
@@ -1344,11 +1977,13 @@
       tpl_last_edge[b] = -1;
       latency[b] = 0;
     end
+    ring_history.push_back(2'b01);
     note($sformatf("test=%s seed=%0d core_clk %0d ps", test_name, seed, period_ps));
 
     case (test_name)
       "random": path = $sformatf("tests/cases/random_%0d.hex", seed);
-      "idle": path = "";
+      "core_reset_sweep": path = "tests/cases/core_reset.hex";
+      "idle", "status_reset": path = "";
       default: path = {"tests/cases/", test_name, ".hex"};
     endcase
     if (path != "") load_cases(path);
@@ -1365,6 +2000,8 @@
       "ring": run_ring();
       "collide": run_collide();
       "sequence": run_sequence();
+      "core_reset_sweep": run_core_reset_sweep();
+      "status_reset": run_status_reset();
       default: miss($sformatf("no test named %s", test_name));
     endcase
     if (streams_on && test_name != "idle") check_all_returned();
--- a/tb/ring_crossing_checks.sv
+++ b/tb/ring_crossing_checks.sv
@@ -0,0 +1,377 @@
+// Ring crossing checks
+`timescale 1ns / 1ps
+
+module ring_crossing_checks;
+
+  localparam longint NEVER = 64'sd1 << 60;
+  localparam longint RING_PERIOD_PS = 10000;
+
+  // Crossing state
+  logic        crossing_reset = 1'bx;
+  logic        crossing_request = 1'bx;
+  logic        crossing_ring_reset = 1'bx;
+  bit          crossing_open = 1'b0;
+  bit          crossing_held = 1'b0;
+  longint      crossing_edge = 0;
+  longint      crossing_edge_ps = 0;
+  longint      crossing_start_ps = 0;
+  int          crossing_from = 0;
+  int          history_loaded = 0;
+  longint      load_edge = -1;
+  longint      config_load_ps = -NEVER;
+  longint      config_load_edge = 0;
+  longint      transfer_change_ps = -NEVER;
+  logic [1:0]  transfer_old = 2'bxx;
+  logic [1:0]  transfer_word = 2'bxx;
+  bit          mix_pending = 1'b0;
+  logic [1:0]  mix_word = 2'b00;
+  longint      status_load_ps = -NEVER;
+  longint      status_load_edge = 0;
+  longint      status_change_ps = -NEVER;
+  logic [14:0] status_word = 'x;
+  bit          clear_in_force = 1'b0;
+
+  // Status words that the core loaded after the hold-off of the last ring reset
+  logic [14:0] sent_words [$];
+  longint      sent_ps [$];
+  bit          status_load_due = 1'b0;
+  longint      status_xfer_ps = -NEVER;
+  bit          ring_low = 1'b0;
+  longint      ring_fence_edge = -1;
+  longint      ring_high_edge = -NEVER;
+  longint      holdoff_end_ps = -NEVER;
+  bit          holdoff_missed = 1'b0;
+  bit          status_checked = 1'b0;
+
+  function automatic longint now_ps();
+    realtime t;
+    t = $realtime;
+    return longint'(t * 1000.0);
+  endfunction
+
+  function automatic longint core_period_ps();
+    return longint'(lopperon_spu_tb.period_ps);
+  endfunction
+
+  task automatic crossing_miss(string text);
+    lopperon_spu_tb.miss({"crossing: ", text});
+  endtask
+
+  function automatic longint distance_ps(longint first, longint second);
+    return first > second ? first - second : second - first;
+  endfunction
+
+  function automatic string bound_start();
+    if (crossing_start_ps > crossing_edge_ps) return "the ring reset ended";
+    return "edge m + 3";
+  endfunction
+
+  function automatic string before_after(longint change_ps, longint load_ps);
+    if (change_ps < load_ps) return $sformatf("%0d ps before", load_ps - change_ps);
+    return $sformatf("%0d ps after", change_ps - load_ps);
+  endfunction
+
+  // Last ring edge at or before the given time, also where this time step has not yet updated
+  // the testbench's ring_edge_ps
+  function automatic longint ring_edge_before(longint t);
+    longint last;
+    last = lopperon_spu_tb.ring_edge_ps;
+    while (last + RING_PERIOD_PS <= t) last += RING_PERIOD_PS;
+    return last;
+  endfunction
+
+  // Take each changing bit from a different word, with run from the word in which it is 1,
+  // because that mix lets descriptors in. One changing bit gives no word that the ring never sent.
+  function automatic bit changing_mix(logic [1:0] old_word, logic [1:0] new_word, output logic [1:0] mix);
+    mix = new_word;
+    if (old_word[0] == new_word[0] || old_word[1] == new_word[1]) return 1'b0;
+    mix = {old_word[0] ? new_word[1] : old_word[1], 1'b1};
+    return 1'b1;
+  endfunction
+
+  function automatic int history_find(int first, logic [1:0] word);
+    for (int i = first; i < lopperon_spu_tb.ring_history.size(); i++)
+      if (lopperon_spu_tb.ring_history[i] == word) return i;
+    return -1;
+  endfunction
+
+  // Status handshake with the core's request at 1, its acknowledge at 0 on both sides, and a
+  // transfer word that the core never loaded
+  task automatic set_status_state();
+    lopperon_spu_tb.dut.u_ring.st_req_q = 1'b1;
+    lopperon_spu_tb.dut.u_ring.u_st_ack_sync.stage1 = 1'b0;
+    lopperon_spu_tb.dut.u_ring.u_st_ack_sync.stage2 = 1'b0;
+    lopperon_spu_tb.dut.u_ring.st_xfer_q = 15'h5a5a;
+    lopperon_spu_tb.note("status request 1, acknowledge 0, st_xfer_q 5a5a set");
+  endtask
+
+  // Set the power-on state at time 0. The ring's reset flops and its acknowledge are set to
+  // their reset values too, because the ring otherwise starts out of reset in two-state
+  // simulation and unknown in four-state, and would take up the request before its reset.
+  task automatic set_power_on_state();
+    lopperon_spu_tb.dut.u_ring.u_ring_rst_sync.stage1 = 1'b0;
+    lopperon_spu_tb.dut.u_ring.u_ring_rst_sync.stage2 = 1'b0;
+    lopperon_spu_tb.dut.u_ring.ring_reset_q = 1'b1;
+    lopperon_spu_tb.dut.u_ring.st_ack_q = 1'b0;
+    set_status_state();
+  endtask
+
+  // Announce the checks, and set the power-on state of status_reset
+  initial begin
+    string test_name;
+    lopperon_spu_tb.crossing_checker = 1'b1;
+    if ($value$plusargs("test=%s", test_name) && test_name == "status_reset") set_power_on_state();
+  end
+
+  // Set the status state again when the testbench asks for it
+  int state_requests = 0;
+
+  always @(lopperon_spu_tb.state_requests)
+    if (lopperon_spu_tb.state_requests != state_requests) begin
+      state_requests = lopperon_spu_tb.state_requests;
+      set_status_state();
+    end
+
+  // Show the testbench the ring edges that capture the status
+  always @(lopperon_spu_tb.dut.u_ring.st_capture)
+    lopperon_spu_tb.status_capture_next = lopperon_spu_tb.dut.u_ring.st_capture === 1'b1;
+
+  // Configuration loads, sampled at each core edge
+  always @(posedge lopperon_spu_tb.core_clk) begin : config_crossing
+    longint t, number, bound_ps;
+    logic reset_now, request_now, ring_reset_now;
+    logic [1:0] word;
+    int found;
+    t = now_ps();
+    number = lopperon_spu_tb.edge_num + 1;
+    reset_now = lopperon_spu_tb.dut.u_ring.core_reset;
+    request_now = lopperon_spu_tb.dut.u_ring.cfg_req_sync;
+    ring_reset_now = lopperon_spu_tb.dut.u_ring.ring_reset_q;
+    word = lopperon_spu_tb.dut.u_ring.cfg_xfer_q;
+    bound_ps = lopperon_spu_tb.CONFIG_BOUND_PERIODS * (RING_PERIOD_PS + core_period_ps());
+
+    if (reset_now === 1'b0 && lopperon_spu_tb.dut.u_ring.cfg_capture === 1'b1) begin
+
+      // Load only on a request toggle shown after the core reset
+      if (crossing_reset !== 1'b0 || request_now === crossing_request)
+        crossing_miss($sformatf("configuration loaded at core edge %0d with cfg_req_sync %b after %b and core_reset %b at the edge before",
+                                number, request_now, crossing_request, crossing_reset));
+
+      // Transfer word stable for a core period before the load
+      if (distance_ps(t, transfer_change_ps) < core_period_ps()) begin
+        crossing_miss($sformatf("cfg_xfer_q changed from %b to %b %s the configuration load at core edge %0d",
+                                transfer_old, word, before_after(transfer_change_ps, t), number));
+        if (changing_mix(transfer_old, word, mix_word)) mix_pending = 1'b1;
+      end
+
+      // Configurations in the order written
+      if (!$isunknown(word)) begin
+        found = history_find(history_loaded, word);
+        if (found < 0)
+          lopperon_spu_tb.miss($sformatf("configuration %b loaded at core edge %0d, which the ring has not held since %b",
+                                         word, number, lopperon_spu_tb.ring_history[history_loaded]));
+        else history_loaded = found;
+      end
+
+      // First load after the core reset
+      if (crossing_open && number > crossing_edge) begin
+        crossing_open = 1'b0;
+        load_edge = number;
+        lopperon_spu_tb.config_edge = number;
+        if (history_find(crossing_from, word) < 0)
+          crossing_miss($sformatf("configuration %b loaded first after the core reset, the ring held %b at edge m + 3",
+                                  word, lopperon_spu_tb.ring_history[crossing_from]));
+        lopperon_spu_tb.note($sformatf("configuration %b in force at core edge %0d, edge m + %0d, %0d ps after %s",
+                                       word, number, number - crossing_edge + 3, t - crossing_start_ps, bound_start()));
+      end
+      config_load_ps = t;
+      config_load_edge = number;
+    end
+
+    // Edge m + 3 starts the bound, or the end of a ring reset if later
+    if (reset_now === 1'b0 && crossing_reset === 1'b1) begin
+      crossing_open = 1'b1;
+      crossing_edge = number;
+      crossing_edge_ps = t;
+      crossing_start_ps = t;
+      crossing_held = ring_reset_now !== 1'b0;
+      crossing_from = lopperon_spu_tb.ring_history.size() - 1;
+    end
+    if (reset_now === 1'b1) begin
+      crossing_open = 1'b0;
+      load_edge = -1;
+    end
+    if (ring_reset_now !== 1'b0) crossing_held = 1'b1;
+    else if (crossing_ring_reset !== 1'b0 && crossing_held) begin
+      crossing_held = 1'b0;
+      crossing_start_ps = ring_edge_before(t);
+    end
+
+    if (crossing_open && !crossing_held && t - crossing_start_ps >= bound_ps) begin
+      crossing_miss($sformatf("no configuration loaded %0d ps after %s, core edge %0d is edge m + 3",
+                              t - crossing_start_ps, bound_start(), crossing_edge));
+      crossing_open = 1'b0;
+    end
+
+    crossing_reset = reset_now;
+    crossing_request = request_now;
+    crossing_ring_reset = ring_reset_now;
+  end
+
+  // Changes of the transfer and status words, seen half a core cycle after each core edge. The
+  // transfer word changes at ring edges, the status word at core edges.
+  always @(negedge lopperon_spu_tb.core_clk) begin : crossing_words
+    longint changed_ps, e;
+    logic [3:0] flags;
+    e = lopperon_spu_tb.edge_num;
+
+    // Transfer word stable for a core period after the load
+    if (lopperon_spu_tb.dut.u_ring.cfg_xfer_q !== transfer_word) begin
+      changed_ps = ring_edge_before(now_ps());
+      if (!$isunknown(transfer_word) && distance_ps(changed_ps, config_load_ps) < core_period_ps()) begin
+        crossing_miss($sformatf("cfg_xfer_q changed from %b to %b %s the configuration load at core edge %0d",
+                                transfer_word, lopperon_spu_tb.dut.u_ring.cfg_xfer_q,
+                                before_after(changed_ps, config_load_ps), config_load_edge));
+        if (changing_mix(transfer_word, lopperon_spu_tb.dut.u_ring.cfg_xfer_q, mix_word)) mix_pending = 1'b1;
+      end
+      transfer_old = transfer_word;
+      transfer_word = lopperon_spu_tb.dut.u_ring.cfg_xfer_q;
+      transfer_change_ps = changed_ps;
+    end
+
+    // A zero-delay load takes one whole word, so the capture of a changing word never reaches
+    // the ports. Deposit the mix instead, as a flop that samples a changing word may resolve,
+    // and leave it until the register loads again.
+    if (mix_pending) begin
+      mix_pending = 1'b0;
+      lopperon_spu_tb.dut.u_ring.cfg_core_q = mix_word;
+      lopperon_spu_tb.note($sformatf("cfg_core_q set to %b, a mix of the changing words", mix_word));
+    end
+
+    // Status word stable for a core period after each capture in the ring
+    if (lopperon_spu_tb.dut.u_ring.st_xfer_q !== status_word) begin
+      changed_ps = lopperon_spu_tb.core_edge_ps;
+      if (distance_ps(changed_ps, status_load_ps) < core_period_ps())
+        crossing_miss($sformatf("st_xfer_q changed %s status_ring_q loaded it at ring edge %0d",
+                                before_after(changed_ps, status_load_ps), status_load_edge));
+      status_word = lopperon_spu_tb.dut.u_ring.st_xfer_q;
+      status_change_ps = changed_ps;
+    end
+
+    // Record the word of a status load after the hold-off
+    if (status_load_due) begin
+      status_load_due = 1'b0;
+      if (status_xfer_ps > holdoff_end_ps) begin
+        sent_words.push_back(lopperon_spu_tb.dut.u_ring.st_xfer_q);
+        sent_ps.push_back(status_xfer_ps);
+      end
+    end
+
+    // Error flags held at 0 while clear_errors is in force
+    flags = {lopperon_spu_tb.dut.err_template, lopperon_spu_tb.dut.err_size, lopperon_spu_tb.dut.err_index,
+             lopperon_spu_tb.dut.err_mask};
+    if (clear_in_force && flags !== 4'b0000)
+      lopperon_spu_tb.miss($sformatf("error flags %b after core edge %0d, with clear_errors in force at that edge",
+                                     flags, e));
+
+    // desc_ready low until the configuration has crossed after a core reset
+    if (e >= 3 && lopperon_spu_tb.desc_ready && (load_edge < 0 || e <= load_edge))
+      lopperon_spu_tb.miss($sformatf("desc_ready after edge %0d before the configuration crossed after the core reset",
+                                     e));
+  end
+
+  // Status transfer loads. The word goes in at the edge and is recorded half a cycle later.
+  always @(posedge lopperon_spu_tb.core_clk) begin : status_loads
+    if ((lopperon_spu_tb.dut.u_ring.st_req_q == lopperon_spu_tb.dut.u_ring.st_ack_sync) === 1'b1) begin
+      status_xfer_ps = now_ps();
+      status_load_due = 1'b1;
+    end
+    clear_in_force = lopperon_spu_tb.dut.u_ring.cfg_clear_errors === 1'b1;
+  end
+
+  // Status loads in the ring
+  always @(posedge lopperon_spu_tb.ring_clk) begin : status_capture
+    longint t, number;
+    string when;
+    t = now_ps();
+    number = lopperon_spu_tb.ring_edge + 1;
+
+    // Follow ring_rst_n. Low at edge r takes effect at edge r + 3, and high at edge m ends the
+    // hold-off with edge m + 5.
+    if (lopperon_spu_tb.ring_rst_n === 1'b0 && !ring_low) begin
+      ring_low = 1'b1;
+      ring_fence_edge = number + 3;
+    end else if (lopperon_spu_tb.ring_rst_n === 1'b1 && ring_low) begin
+      ring_low = 1'b0;
+      ring_high_edge = number;
+    end
+    if (number == ring_fence_edge) begin
+      holdoff_end_ps = NEVER;
+      holdoff_missed = 1'b0;
+      status_checked = 1'b1;
+    end
+    if (number == ring_high_edge + 5) begin
+      holdoff_end_ps = t;
+      sent_words.delete();
+      sent_ps.delete();
+    end
+
+    if (lopperon_spu_tb.dut.u_ring.ring_reset_q === 1'b0 && lopperon_spu_tb.dut.u_ring.st_capture === 1'b1) begin
+
+      // Status word stable for a core period before the capture
+      if (distance_ps(t, status_change_ps) < core_period_ps())
+        crossing_miss($sformatf("st_xfer_q changed %s status_ring_q loaded it at ring edge %0d",
+                                before_after(status_change_ps, t), number));
+      status_load_ps = t;
+      status_load_edge = number;
+
+      // Only a word that the core loaded after the hold-off, reported once per ring reset
+      if (status_checked && status_xfer_ps <= holdoff_end_ps && !holdoff_missed) begin
+        holdoff_missed = 1'b1;
+        when = "a word that the core loaded before the hold-off ended";
+        if (holdoff_end_ps == NEVER) when = "before the hold-off ended";
+        crossing_miss($sformatf("status_ring_q loaded %h at ring edge %0d, edge m + %0d, %s",
+                                lopperon_spu_tb.dut.u_ring.st_xfer_q, number, number - ring_high_edge, when));
+      end
+    end
+  end
+
+  // A status read returns 0 up to edge m + 10 after a ring reset, and otherwise a word that the
+  // core loaded after the hold-off and before the capture
+  int status_reads = 0;
+
+  always @(lopperon_spu_tb.status_reads)
+    if (lopperon_spu_tb.status_reads != status_reads) begin : sent_check
+      logic [14:0] word;
+      longint read_edge;
+      bit found;
+      status_reads = lopperon_spu_tb.status_reads;
+      word = lopperon_spu_tb.read_word;
+      read_edge = lopperon_spu_tb.read_edge;
+      found = 1'b0;
+      for (int i = sent_words.size() - 1; i >= 0 && !found; i--)
+        if (sent_ps[i] < lopperon_spu_tb.read_ps && sent_words[i] === word) found = 1'b1;
+      if (!found && !(word === 15'd0 && read_edge <= ring_high_edge + 10))
+        lopperon_spu_tb.miss($sformatf("status %h captured at ring edge %0d, edge m + %0d, is not a word that the core sent after the hold-off",
+                                       word, read_edge, read_edge - ring_high_edge));
+    end
+
+  // Template error in the window after a core reset, set by the ninth beat and cleared once
+  // clear_errors = 1 is in force
+  always @(lopperon_spu_tb.template_error_edge)
+    if (lopperon_spu_tb.template_error_edge >= 0) begin : window_error
+      longint ninth;
+      ninth = lopperon_spu_tb.template_error_edge;
+      if (lopperon_spu_tb.dut.err_template !== 1'b1)
+        lopperon_spu_tb.miss($sformatf("err_template %b after the ninth template beat at core edge %0d",
+                                       lopperon_spu_tb.dut.err_template, ninth));
+      else lopperon_spu_tb.note($sformatf("err_template set by the ninth template beat at core edge %0d", ninth));
+      while (load_edge < 0 || lopperon_spu_tb.edge_num < load_edge + 1) @(negedge lopperon_spu_tb.core_clk);
+      if (lopperon_spu_tb.dut.err_template !== 1'b0)
+        lopperon_spu_tb.miss($sformatf("err_template %b after core edge %0d, with clear_errors = 1 in force",
+                                       lopperon_spu_tb.dut.err_template, lopperon_spu_tb.edge_num));
+    end
+
+endmodule
+
+bind lopperon_spu_tb ring_crossing_checks crossing_checks ();
