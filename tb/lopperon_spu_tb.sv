// Lopperon-SPU testbench
`timescale 1ns / 1ps

module lopperon_spu_tb;

  localparam int MAX_BLOCKS = 128;
  localparam int MAX_SENT = 512;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_BEATS = 512;
  localparam int MAX_RECORDS = 1 + MAX_BLOCKS + MAX_WORDS + MAX_BEATS;
  localparam int MAX_MISSES = 8;
  localparam longint NEVER = 64'sd1 << 60;
  localparam int ALL_BLOCKS = -2;
  localparam int RUN_STOP_EDGES = 8;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         win_valid = 1'b0;
  wire          win_ready;
  logic [2:0]   win_bank = '0;
  logic [5:0]   win_addr = '0;
  logic         win_last = 1'b0;
  logic [255:0] win_data = '0;
  logic         tpl_valid = 1'b0;
  wire          tpl_ready;
  logic         tpl_last = 1'b0;
  logic [159:0] tpl_data = '0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [159:0] desc_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [71:0]  res_data;
  logic         ring_in = 1'b0;
  wire          ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  lopperon_spu dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_bank     (win_bank),
    .win_addr     (win_addr),
    .win_last     (win_last),
    .win_data     (win_data),
    .tpl_valid    (tpl_valid),
    .tpl_ready    (tpl_ready),
    .tpl_last     (tpl_last),
    .tpl_data     (tpl_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run selection and clocks
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.741;
  int    period_ps = 741;
  real   quarter_ns = 0.185;

  initial begin
    real high_ns, low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    quarter_ns = (period_ps / 4) / 1000.0;
    #1;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // Start the ring clock off the core clock's grid to let the phases drift
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  longint edge_num = 0;
  longint ring_edge = 0;
  always @(posedge core_clk) edge_num <= edge_num + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  // Misses and the end of a run
  int misses = 0;

  task automatic finish_bench();
    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d misses in test=%s", misses, test_name);
      $error("lopperon_spu_tb: %0d misses", misses);
      $finish;
    end
  endtask

  task automatic miss(string text);
    misses++;
    $display("MISS %t %s: %s", $realtime, test_name, text);
    if (misses >= MAX_MISSES) finish_bench();
  endtask

  task automatic note(string text);
    $display("%t  %s", $realtime, text);
  endtask

  // Random numbers, the same in every simulator
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0) return 1'b0;
    return (rnd() % 100) < percent;
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  // Cases from the generator
  logic [287:0] records [MAX_RECORDS];
  int           block_count = 0;
  int           word_count = 0;
  int           beat_count = 0;
  logic [159:0] blk_desc [MAX_BLOCKS];
  logic [71:0]  blk_result [MAX_BLOCKS];
  int           blk_s [MAX_BLOCKS];
  int           blk_n [MAX_BLOCKS];
  int           blk_words [MAX_BLOCKS];
  int           blk_beats [MAX_BLOCKS];
  int           blk_flags [MAX_BLOCKS];
  int           blk_group [MAX_BLOCKS];
  int           blk_word_first [MAX_BLOCKS];
  int           blk_beat_first [MAX_BLOCKS];
  logic [265:0] word_store [MAX_WORDS];
  logic [160:0] beat_store [MAX_BEATS];

  task automatic load_cases(string path);
    int words, beats, index;
    logic [287:0] rec;
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '1;
    $readmemh(path, records);
    if (records[0][287:280] != 8'h00) begin
      miss($sformatf("cannot read cases from %s", path));
      finish_bench();
    end
    block_count = int'(records[0][15:0]);
    word_count = int'(records[0][31:16]);
    beat_count = int'(records[0][47:32]);
    if (block_count > MAX_BLOCKS || word_count > MAX_WORDS || beat_count > MAX_BEATS) begin
      miss($sformatf("%s is larger than the bench's tables", path));
      finish_bench();
    end
    words = 0;
    beats = 0;
    index = 1;
    for (int b = 0; b < block_count; b++) begin
      rec = records[index++];
      if (rec[287:280] != 8'h01) begin
        miss($sformatf("%s: record %0d is not a block", path, index - 1));
        finish_bench();
      end
      blk_desc[b] = rec[159:0];
      blk_result[b] = rec[231:160];
      blk_s[b] = int'(rec[239:232]);
      blk_n[b] = int'(rec[247:240]);
      blk_words[b] = int'(rec[259:248]);
      blk_beats[b] = int'(rec[267:260]);
      blk_flags[b] = int'(rec[271:268]);
      blk_group[b] = int'(rec[279:272]);
      blk_word_first[b] = words;
      blk_beat_first[b] = beats;
      for (int i = 0; i < blk_words[b]; i++) begin
        rec = records[index++];
        if (rec[287:280] != 8'h02) begin
          miss($sformatf("%s: record %0d is not a window word", path, index - 1));
          finish_bench();
        end
        word_store[words++] = rec[265:0];
      end
      for (int i = 0; i < blk_beats[b]; i++) begin
        rec = records[index++];
        if (rec[287:280] != 8'h03) begin
          miss($sformatf("%s: record %0d is not a template beat", path, index - 1));
          finish_bench();
        end
        beat_store[beats++] = rec[160:0];
      end
    end
    if (words != word_count || beats != beat_count) begin
      miss($sformatf("%s: counts do not match its header", path));
      finish_bench();
    end
    note($sformatf("%s: %0d blocks, %0d window words, %0d template beats",
                   path, block_count, word_count, beat_count));
  endtask

  // Stream settings, written by the runs
  int win_gap = 0;
  int tpl_gap = 0;
  int desc_gap = 0;
  int res_stall = 0;
  int long_stall = 0;
  bit res_hold = 1'b0;
  bit junk_idle = 1'b0;
  bit check_latency = 1'b0;
  bit collide_gates = 1'b0;
  bit desc_hold = 1'b0;
  int block_period = 0;
  int limit = 0;
  int repeat_to = 0;
  bit quiet = 1'b0;

  // Requests to the core process, which alone changes the stream state
  int start_req = -1;
  int start_limit = -1;
  bit reset_assert_req = 1'b0;
  bit reset_release_req = 1'b0;
  int pending_group = -1;

  // Stream state
  bit     streams_on = 1'b0;
  int     ep_first = 0;
  int     ep_end = 0;
  longint epoch_edge = 0;
  int     w_blk = 0;
  int     w_pos = 0;
  bit     w_item = 1'b0;
  int     t_blk = 0;
  int     t_pos = 0;
  bit     t_item = 1'b0;
  int     d_blk = 0;
  bit     d_item = 1'b0;
  int     r_blk = 0;
  int     accepted = 0;
  int     taken = 0;
  int     outstanding = 0;
  int     stall_left = 0;
  longint accept_edge [MAX_SENT];
  longint first_edge [MAX_SENT];
  longint win_last_edge [MAX_SENT];
  longint tpl_last_edge [MAX_SENT];
  int     latency [MAX_SENT];

  // Reset state of the core domain
  bit     reset_active = 1'b1;
  longint reset_k = 1;
  longint reset_m = NEVER;

  // Outputs as they stood at the last edge
  logic        p_win_ready = 1'b0;
  logic        p_tpl_ready = 1'b0;
  logic        p_desc_ready = 1'b0;
  logic        p_res_valid = 1'b0;
  logic [71:0] p_res_data = '0;

  // Idle watch
  bit          idle_watch = 1'b0;
  logic [75:0] idle_snapshot = '0;

  // Blocks past the end of the file repeat its last four, which fill slots 0 to 3
  function automatic int data_of(int sent);
    if (sent < block_count) return sent;
    return block_count - 4 + (sent - block_count) % 4;
  endfunction

  function automatic int first_of_group(int group);
    for (int b = 0; b < block_count; b++) if (blk_group[b] == group) return b;
    return block_count;
  endfunction

  function automatic int end_of_group(int group);
    int b;
    b = first_of_group(group);
    while (b < block_count && blk_group[b] == group) b++;
    return b;
  endfunction

  task automatic start_epoch(int group, longint e);
    if (group == ALL_BLOCKS) begin
      ep_first = 0;
      ep_end = repeat_to > block_count ? repeat_to : block_count;
    end else begin
      ep_first = first_of_group(group);
      ep_end = end_of_group(group);
    end
    limit = start_limit >= 0 ? start_limit : ep_end;
    epoch_edge = e;
    w_blk = ep_first;
    t_blk = ep_first;
    d_blk = ep_first;
    r_blk = ep_first;
    w_pos = 0;
    t_pos = 0;
    accepted = 0;
    taken = 0;
    outstanding = 0;
    for (int b = 0; b < MAX_SENT; b++) begin
      accept_edge[b] = -1;
      first_edge[b] = -1;
      win_last_edge[b] = -1;
      tpl_last_edge[b] = -1;
      latency[b] = 0;
    end
    streams_on = 1'b1;
    if (!quiet) note($sformatf("streams start at block %0d, %0d blocks", ep_first, ep_end - ep_first));
  endtask

  // Gates on the start of a block in each stream
  function automatic bit block_may_start(int b, longint e, int stream);
    int rel;
    rel = b - ep_first;
    if (block_period > 0 && e < epoch_edge + longint'(rel) * block_period) return 1'b0;
    if (collide_gates) begin
      case (blk_group[data_of(b)])
        1: if (rel >= 2 && d_blk <= b - 2) return 1'b0;
        2: if (stream == 0 && d_blk != b) return 1'b0;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  function automatic bit word_may_go(longint e);
    if (!streams_on || w_blk >= ep_end || w_blk >= limit) return 1'b0;
    if (w_pos == 0 && !block_may_start(w_blk, e, 0)) return 1'b0;
    return !chance(win_gap);
  endfunction

  function automatic bit beat_may_go(longint e);
    if (!streams_on || t_blk >= ep_end || t_blk >= limit) return 1'b0;
    if (t_pos == 0 && !block_may_start(t_blk, e, 1)) return 1'b0;
    if (collide_gates && blk_group[t_blk] == 3 && t_pos == blk_beats[data_of(t_blk)] - 1) return 1'b0;
    return !chance(tpl_gap);
  endfunction

  function automatic bit desc_may_go(longint e);
    if (!streams_on || desc_hold || d_blk >= ep_end || d_blk >= limit) return 1'b0;
    if (!block_may_start(d_blk, e, 2)) return 1'b0;
    if (collide_gates && blk_group[d_blk] == 2 && win_last_edge[d_blk] < 0) return 1'b0;
    if (collide_gates && blk_group[d_blk] == 3) return 1'b0;
    if (collide_gates && blk_group[d_blk] == 2) return 1'b1;
    return !chance(desc_gap);
  endfunction

  task automatic drive_word(int index);
    {win_last, win_bank, win_addr, win_data} = word_store[index];
    win_valid = 1'b1;
    w_item = 1'b1;
  endtask

  task automatic drive_beat(int index);
    {tpl_last, tpl_data} = beat_store[index];
    tpl_valid = 1'b1;
    t_item = 1'b1;
  endtask

  task automatic drive_desc(int b);
    desc_data = blk_desc[data_of(b)];
    desc_valid = 1'b1;
    d_item = 1'b1;
  endtask

  task automatic drive_streams(longint e);
    logic [255:0] junk;

    // Offer a descriptor together with the last template beat of its block
    if (collide_gates && streams_on && d_blk < ep_end && d_blk < limit && blk_group[d_blk] == 3
        && !desc_valid && !tpl_valid && t_blk == d_blk && t_pos == blk_beats[d_blk] - 1
        && win_last_edge[d_blk] >= 0 && e >= win_last_edge[d_blk] + 4) begin
      drive_beat(blk_beat_first[t_blk] + t_pos);
      drive_desc(d_blk);
    end

    if (!win_valid) begin
      if (word_may_go(e)) drive_word(blk_word_first[data_of(w_blk)] + w_pos);
      else if (junk_idle) begin
        junk = junk256();
        {win_last, win_bank, win_addr} = junk[9:0];
        win_data = junk256();
      end
    end

    if (!tpl_valid) begin
      if (beat_may_go(e)) drive_beat(blk_beat_first[data_of(t_blk)] + t_pos);
      else if (junk_idle) begin
        junk = junk256();
        {tpl_last, tpl_data} = junk[160:0];
      end
    end

    if (!desc_valid) begin
      if (desc_may_go(e)) drive_desc(d_blk);
      else if (junk_idle) begin
        junk = junk256();
        desc_data = junk[159:0];
      end
    end

    if (res_hold) res_ready = 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (chance(long_stall)) begin
      stall_left = 20 + int'(rnd() % 150);
      res_ready = 1'b0;
    end else res_ready = !chance(res_stall);
  endtask

  // Offer every port during a core reset
  task automatic offer_junk();
    logic [255:0] junk;
    junk = junk256();
    win_valid = 1'b1;
    {win_last, win_bank, win_addr} = junk[9:0];
    win_data = junk256();
    tpl_valid = 1'b1;
    {tpl_last, tpl_data} = junk[170:10];
    desc_valid = 1'b1;
    desc_data = junk[255:96];
    res_ready = 1'b1;
    w_item = 1'b0;
    t_item = 1'b0;
    d_item = 1'b0;
  endtask

  task automatic stop_offers();
    win_valid = 1'b0;
    tpl_valid = 1'b0;
    desc_valid = 1'b0;
    w_item = 1'b0;
    t_item = 1'b0;
    d_item = 1'b0;
  endtask

  // Book the transfers of the edge just passed
  task automatic book_transfers(longint e);
    int b, lat;
    bit win_xfer, tpl_xfer, desc_xfer, res_xfer;
    win_xfer = win_valid && p_win_ready;
    tpl_xfer = tpl_valid && p_tpl_ready;
    desc_xfer = desc_valid && p_desc_ready;
    res_xfer = p_res_valid && res_ready;

    if (win_xfer) begin
      if (w_item) begin
        if (win_last) win_last_edge[w_blk] = e;
        w_pos++;
        if (w_pos == blk_words[data_of(w_blk)]) begin
          w_pos = 0;
          w_blk++;
        end
      end
      win_valid = 1'b0;
      w_item = 1'b0;
    end

    if (tpl_xfer) begin
      if (t_item) begin
        if (tpl_last) tpl_last_edge[t_blk] = e;
        t_pos++;
        if (t_pos == blk_beats[data_of(t_blk)]) begin
          t_pos = 0;
          t_blk++;
        end
      end
      tpl_valid = 1'b0;
      t_item = 1'b0;
    end

    if (desc_xfer) begin
      if (d_item) begin
        b = d_blk;
        accept_edge[b] = e;
        if (win_last_edge[b] < 0 || e < win_last_edge[b] + 2)
          miss($sformatf("descriptor of block %0d taken at edge %0d, its win_last was at edge %0d",
                         b, e, win_last_edge[b]));
        if (tpl_last_edge[b] < 0 || e <= tpl_last_edge[b])
          miss($sformatf("descriptor of block %0d taken at edge %0d, its tpl_last was at edge %0d",
                         b, e, tpl_last_edge[b]));
        d_blk++;
        accepted++;
        outstanding++;
      end
      desc_valid = 1'b0;
      d_item = 1'b0;
    end

    if (res_xfer) begin
      if (outstanding == 0) miss($sformatf("result %h taken with no descriptor outstanding", p_res_data));
      else begin
        b = r_blk;
        if (p_res_data !== blk_result[data_of(b)])
          miss($sformatf("block %0d result: expected %h, seen %h", b, blk_result[data_of(b)], p_res_data));
        else if (!quiet && (taken < 4 || taken % 8 == 0 || b == ep_end - 1))
          note($sformatf("block %0d result %h ok (%0d of %0d)", b, p_res_data, taken + 1, ep_end - ep_first));
        r_blk++;
        taken++;
        outstanding--;
      end
    end

    // First cycle of each result at the port
    if (res_valid && (!p_res_valid || res_xfer) && outstanding > 0 && r_blk < ep_end) begin
      b = r_blk;
      first_edge[b] = e;
      lat = int'(e - accept_edge[b] + 1);
      latency[b] = lat;
      if (check_latency && lat > blk_s[data_of(b)] * blk_n[data_of(b)] + 16)
        miss($sformatf("block %0d latency %0d cycles, more than S x N + 16 = %0d",
                       b, lat, blk_s[data_of(b)] * blk_n[data_of(b)] + 16));
    end
  endtask

  // Port rules on the outputs after edge e
  task automatic check_ports(longint e, bit res_ready_at_edge);
    bit exempt;
    exempt = reset_active && e >= reset_k + 2;
    if (e >= reset_k + 2) begin
      if ($isunknown({win_ready, tpl_ready, desc_ready, res_valid}))
        miss($sformatf("unknown ready or valid after edge %0d", e));
      if (res_valid && $isunknown(res_data)) miss("res_data unknown while res_valid");
      if (scan_out !== 9'b0) miss($sformatf("scan_out %b in functional mode", scan_out));
    end
    if (reset_active && e >= reset_k + 2 && e <= reset_m + 2
        && (win_ready || tpl_ready || desc_ready || res_valid))
      miss($sformatf("core reset low at edge %0d: ready or res_valid high after edge %0d (win %b tpl %b desc %b res %b)",
                     reset_k, e, win_ready, tpl_ready, desc_ready, res_valid));
    if (!exempt && p_res_valid && !res_ready_at_edge) begin
      if (!res_valid) miss($sformatf("res_valid fell at edge %0d without a transfer", e));
      else if (res_data !== p_res_data)
        miss($sformatf("res_data changed at edge %0d while held: %h to %h", e, p_res_data, res_data));
    end
    if (!exempt && streams_on && res_valid && outstanding == 0)
      miss($sformatf("res_valid after edge %0d with no descriptor outstanding", e));
    if (outstanding > 2) miss($sformatf("%0d results outstanding", outstanding));
    if (streams_on && desc_ready && outstanding >= 2)
      miss($sformatf("desc_ready after edge %0d with two results outstanding", e));
    if (streams_on && desc_ready && d_blk < MAX_SENT
        && (d_blk >= ep_end || win_last_edge[d_blk] < 0 || e + 1 < win_last_edge[d_blk] + 2))
      miss($sformatf("desc_ready after edge %0d before the windows of block %0d are complete", e, d_blk));
    if (streams_on && desc_ready && d_blk < ep_end && tpl_last_edge[d_blk] < 0)
      miss($sformatf("desc_ready after edge %0d before the template of block %0d is complete", e, d_blk));
    if (idle_watch && {win_ready, tpl_ready, desc_ready, res_valid, res_data} !== idle_snapshot)
      miss($sformatf("outputs moved after edge %0d in an idle unit", e));
  endtask

  // Book, check and drive half a cycle after each edge
  always @(negedge core_clk) begin
    longint e;
    bit ready_at_edge;
    logic [75:0] outputs;
    e = edge_num;
    ready_at_edge = res_ready;

    if (streams_on || reset_active) book_transfers(e);
    if (e >= 3) check_ports(e, ready_at_edge);

    if (reset_assert_req) begin
      reset_assert_req = 1'b0;
      core_rst_n = 1'b0;
      reset_active = 1'b1;
      reset_k = e + 1;
      reset_m = NEVER;
      streams_on = 1'b0;
      note($sformatf("core reset low from edge %0d", reset_k));
    end else if (reset_release_req && reset_active) begin
      reset_release_req = 1'b0;
      core_rst_n = 1'b1;
      reset_m = e + 1;
      note($sformatf("core reset high from edge %0d", reset_m));
    end

    if (reset_active && e >= reset_k + 2 && e < reset_m + 2) offer_junk();
    if (reset_active && e == reset_m + 2) begin
      reset_active = 1'b0;
      stop_offers();
      res_ready = 1'b0;
      if (pending_group != -1) start_epoch(pending_group, e);
      pending_group = -1;
    end
    if (start_req != -1) begin
      start_epoch(start_req, e);
      start_req = -1;
    end

    if (streams_on) drive_streams(e);

    p_win_ready = win_ready;
    p_tpl_ready = tpl_ready;
    p_desc_ready = desc_ready;
    p_res_valid = res_valid;
    p_res_data = res_data;

    // Outputs come from flops, so the inputs driven just now must not move them.
    outputs = {win_ready, tpl_ready, desc_ready, res_valid, res_data};
    #(quarter_ns);
    if ({win_ready, tpl_ready, desc_ready, res_valid, res_data} !== outputs)
      miss($sformatf("outputs changed between edges %0d and %0d", e, e + 1));
  end

  // ring_out comes from a flop as well
  always @(negedge ring_clk) begin
    logic seen;
    seen = ring_out;
    #3;
    if (ring_out !== seen) miss("ring_out changed between ring edges");
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_taken(int count, int max_cycles);
    int cycles;
    cycles = 0;
    while (taken < count) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > max_cycles) begin
        miss($sformatf("%0d of %0d results after %0d cycles (accepted %0d, next descriptor %0d, windows at block %0d word %0d, template at block %0d beat %0d)",
                       taken, count, max_cycles, accepted, d_blk, w_blk, w_pos, t_blk, t_pos));
        finish_bench();
      end
    end
  endtask

  task automatic check_all_returned();
    if (accepted != taken || outstanding != 0 || d_blk != ep_end)
      miss($sformatf("%0d descriptors accepted, %0d results taken, %0d of %0d blocks offered",
                     accepted, taken, d_blk - ep_first, ep_end - ep_first));
  endtask

  task automatic start_streams(int group, int first_limit = -1);
    start_limit = first_limit;
    start_req = group;
    wait (start_req == -1);
  endtask

  // Configuration ring
  int ring_updates = 0;
  int ring_changes = 0;
  logic [1:0] ring_config = 2'b01;

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_read(output logic [16:0] value, input bit shift_with_capture = 1'b0);
    @(negedge ring_clk);
    #1;
    ring_capture = 1'b1;
    ring_shift = shift_with_capture;
    ring_in = 1'b1;
    for (int i = 0; i < 17; i++) begin
      @(negedge ring_clk);
      value[i] = ring_out;
      #1;
      ring_capture = 1'b0;
      ring_shift = 1'b1;
      ring_in = value[i];
    end
    @(negedge ring_clk);
    #1;
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_shift_in(logic [16:0] value);
    for (int i = 0; i < 17; i++) begin
      @(negedge ring_clk);
      #1;
      ring_shift = 1'b1;
      ring_in = value[i];
    end
    @(negedge ring_clk);
    #1;
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_write(logic [1:0] config_bits);
    logic [31:0] filler;
    filler = rnd();
    ring_shift_in({filler[14:0], config_bits});
    @(negedge ring_clk);
    ring_update_pulse(config_bits);
  endtask

  // Pulse ring_update for the next ring edge, from a falling edge of ring_clk
  task automatic ring_update_pulse(logic [1:0] config_bits);
    #1;
    ring_update = 1'b1;
    @(negedge ring_clk);
    #1;
    ring_update = 1'b0;
    ring_updates++;
    if (config_bits != ring_config) ring_changes++;
    ring_config = config_bits;
    note($sformatf("ring update %0d, change %0d: run %0d clear_errors %0d", ring_updates, ring_changes,
                   config_bits[0], config_bits[1]));
  endtask

  function automatic string parity(int count);
    string name;
    name = "even";
    if (count % 2 == 1) name = "odd";
    return name;
  endfunction

  function automatic string update_counts();
    return $sformatf("%0d updates (%s), %0d changes (%s)", ring_updates, parity(ring_updates),
                     ring_changes, parity(ring_changes));
  endfunction

  // Compare a status read, skipping fields given as -1
  task automatic expect_status(string what, int config_bits, int run, int clear, int flags,
                               int idle, int count);
    logic [16:0] v;
    ring_wait(12);
    ring_read(v);
    note($sformatf("status %s: config %b run %0d clear_errors %0d errors %b idle %0d results %0d",
                   what, v[1:0], v[2], v[3], v[7:4], v[8], v[16:9]));
    if ($isunknown(v)) miss($sformatf("status %s has unknown bits: %b", what, v));
    if (config_bits >= 0 && v[1:0] !== config_bits[1:0])
      miss($sformatf("status %s: configuration %b, expected %b", what, v[1:0], config_bits[1:0]));
    if (run >= 0 && v[2] !== run[0]) miss($sformatf("status %s: run %b, expected %0d", what, v[2], run));
    if (clear >= 0 && v[3] !== clear[0])
      miss($sformatf("status %s: clear_errors %b, expected %0d", what, v[3], clear));
    if (flags >= 0 && v[7:4] !== flags[3:0])
      miss($sformatf("status %s: error flags %b, expected %b", what, v[7:4], flags[3:0]));
    if (idle >= 0 && v[8] !== idle[0]) miss($sformatf("status %s: idle %b, expected %0d", what, v[8], idle));
    if (count >= 0 && v[16:9] !== count[7:0])
      miss($sformatf("status %s: result count %0d, expected %0d", what, v[16:9], count % 256));
  endtask

  // Resets
  task automatic reset_all();
    ring_wait(4);
    #1;
    ring_rst_n = 1'b1;
    reset_release_req = 1'b1;
    wait (!reset_active);
    ring_wait(8);
    wait_cycles(4);
    note("resets released");
  endtask

  task automatic core_reset_pulse(int low_cycles, int next_group);
    pending_group = next_group;
    reset_assert_req = 1'b1;
    wait (!reset_assert_req);
    wait_cycles(low_cycles);
    reset_release_req = 1'b1;
    wait (!reset_release_req);
    wait (!reset_active);
    note($sformatf("core out of reset, window checked from edge %0d to %0d", reset_k + 2, reset_m + 2));
  endtask

  // Hold ring_rst_n low from the next ring edge, then offer controls on both sides of the hold-off.
  // The register is all zero after the reset, so an update taken at edges m + 3 to m + 5 would clear
  // run, and a shift taken there would bring its ones out before the one shifted in at edge m + 6.
  task automatic ring_reset_pulse(int low_cycles, bit shift_probe);
    longint high_edge;
    logic [16:0] seen, expected;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    note($sformatf("ring reset low from ring edge %0d", ring_edge + 1));
    ring_wait(low_cycles);
    #1;
    ring_rst_n = 1'b1;
    high_edge = ring_edge + 1;
    while (ring_edge < high_edge + 2) @(negedge ring_clk);

    // Offer a control at edges m + 3 to m + 5
    #1;
    ring_update = !shift_probe;
    ring_shift = shift_probe;
    ring_in = 1'b1;
    while (ring_edge < high_edge + 5) @(negedge ring_clk);

    // Offer a capture or a shift at edge m + 6, then shift the register out
    #1;
    ring_update = 1'b0;
    ring_capture = !shift_probe;
    ring_shift = shift_probe;
    ring_in = shift_probe;
    for (int i = 0; i < 17; i++) begin
      @(negedge ring_clk);
      seen[i] = ring_out;
      #1;
      ring_capture = 1'b0;
      ring_shift = (i < 16);
      ring_in = 1'b0;
    end

    // Compare the bits that the controls decide
    if (shift_probe) begin
      expected = 17'h1_0000;
      if (seen !== expected)
        miss($sformatf("ring reset high from ring edge %0d, shifts from edge %0d: ring_out %b, expected %b",
                       high_edge, high_edge + 3, seen, expected));
    end else if (seen[1:0] !== 2'b01)
      miss($sformatf("ring reset high from ring edge %0d, updates at edges %0d to %0d, capture at %0d: configuration %b, expected 01",
                     high_edge, high_edge + 3, high_edge + 5, high_edge + 6, seen[1:0]));
    if (shift_probe)
      note($sformatf("ring reset high from ring edge %0d, shifts at edges %0d to %0d ignored, shift at edge %0d taken",
                     high_edge, high_edge + 3, high_edge + 5, high_edge + 6));
    else
      note($sformatf("ring reset high from ring edge %0d, updates at edges %0d to %0d ignored, capture at edge %0d taken",
                     high_edge, high_edge + 3, high_edge + 5, high_edge + 6));
    ring_updates = 0;
    ring_changes = 0;
    ring_config = 2'b01;
  endtask

  function automatic int flags_of(int first, int last);
    int flags;
    flags = 0;
    for (int b = first; b < last; b++) flags |= blk_flags[b];
    return flags;
  endfunction

  // Runs

  task automatic run_workload();
    int worst_latency, worst_interval, interval;
    reset_all();
    check_latency = 1'b1;
    start_streams(ALL_BLOCKS);
    wait_taken(block_count, 40000);
    worst_latency = 0;
    for (int b = 0; b < block_count; b++) if (latency[b] > worst_latency) worst_latency = latency[b];
    worst_interval = 0;
    for (int b = block_count - 12; b < block_count; b++) begin
      interval = int'(first_edge[b] - first_edge[b - 1]);
      if (interval > worst_interval) worst_interval = interval;
    end
    note($sformatf("steady interval %0d cycles over the last 12 blocks, worst latency %0d cycles",
                   worst_interval, worst_latency));
    if (worst_interval > 128) miss($sformatf("worst-case blocks come every %0d cycles, not 128", worst_interval));
    if (worst_latency > 148) miss($sformatf("latency %0d cycles is over the 148-cycle limit", worst_latency));
    $display("FIGURE block_interval_cycles %0d", worst_interval);
    $display("FIGURE latency_cycles %0d", worst_latency);
    expect_status("after the workload", 1, 1, 0, 0, 1, block_count);
  endtask

  task automatic run_idle();
    reset_all();
    wait_cycles(16);
    idle_snapshot = {win_ready, tpl_ready, desc_ready, res_valid, res_data};
    if ({win_ready, tpl_ready, desc_ready, res_valid} !== 4'b1100)
      miss($sformatf("idle unit shows win_ready %b tpl_ready %b desc_ready %b res_valid %b",
                     win_ready, tpl_ready, desc_ready, res_valid));
    idle_watch = 1'b1;
    note("watching an idle unit for 1500 cycles");
    wait_cycles(1500);
    idle_watch = 1'b0;
    expect_status("when idle", 1, 1, 0, 0, 1, 0);
  endtask

  task automatic run_partial();
    int interval;
    reset_all();
    check_latency = 1'b1;
    block_period = 512;
    start_streams(ALL_BLOCKS);
    wait_taken(block_count, block_count * 512 + 2000);
    for (int b = 1; b < block_count; b++) begin
      interval = int'(first_edge[b] - first_edge[b - 1]);
      note($sformatf("block %0d: latency %0d, %0d cycles after the previous result", b, latency[b], interval));
    end
    expect_status("after the partial load", 1, 1, 0, 0, 1, block_count);
  endtask

  task automatic run_random();
    reset_all();
    win_gap = 25;
    tpl_gap = 30;
    desc_gap = 30;
    res_stall = 30;
    long_stall = 2;
    junk_idle = 1'b1;
    start_streams(ALL_BLOCKS);
    wait_taken(block_count, 60000);
    expect_status("after the random mix", 1, 1, 0, flags_of(0, block_count), 1, block_count);
  endtask

  task automatic release_blocks(int last);
    limit = last;
    wait_taken(last - ep_first, 4000);
  endtask

  task automatic clear_flags(string what);
    ring_write(2'b11);
    expect_status({what, ", clear_errors set"}, 3, 1, 1, 0, 1, taken);
    ring_write(2'b01);
    expect_status({what, ", clear_errors released"}, 1, 1, 0, 0, 1, taken);
  endtask

  task automatic run_errors();
    int b, last;
    reset_all();
    check_latency = 1'b1;
    start_streams(ALL_BLOCKS, 0);
    expect_status("before any block", 1, 1, 0, 0, 1, 0);
    b = 0;
    while (b < block_count) begin
      case (blk_group[b])
        1: begin
          ring_write(2'b11);
          expect_status("clear_errors set", 3, 1, 1, 0, 1, taken);
          release_blocks(b + 1);
          expect_status($sformatf("block %0d with clear_errors set", b), 3, 1, 1, 0, 1, taken);
          ring_write(2'b01);
          expect_status("clear_errors released", 1, 1, 0, 0, 1, taken);
          b++;
        end
        2: begin
          last = b;
          while (last < block_count && blk_group[last] == 2) last++;
          release_blocks(last);
          expect_status($sformatf("blocks %0d to %0d", b, last - 1), 1, 1, 0, flags_of(b, last), 1, taken);
          clear_flags("after the burst");
          b = last;
        end
        default: begin
          release_blocks(b + 1);
          expect_status($sformatf("block %0d", b), 1, 1, 0, blk_flags[b], 1, taken);
          if (blk_flags[b] != 0) clear_flags($sformatf("block %0d", b));
          b++;
        end
      endcase
    end
  endtask

  task automatic run_backpressure();
    int held;
    reset_all();
    junk_idle = 1'b1;
    res_hold = 1'b1;
    repeat_to = 300;
    held = end_of_group(1);
    start_streams(ALL_BLOCKS, held);
    wait_cycles(400);
    note($sformatf("res_ready held low: %0d accepted, %0d outstanding", accepted, outstanding));
    if (accepted != 2 || taken != 0)
      miss($sformatf("with res_ready low, %0d descriptors were accepted and %0d results taken, expected 2 and 0",
                     accepted, taken));
    if (!res_valid) miss("no result offered while res_ready is low");
    expect_status("two results held", 1, 1, 0, 0, 0, 0);
    if (accepted != 2) miss($sformatf("%0d descriptors accepted while two results were held", accepted));
    res_hold = 1'b0;
    wait_taken(held, 2000);
    if (accepted != held) miss($sformatf("%0d accepted for %0d results", accepted, held));
    win_gap = 15;
    tpl_gap = 15;
    desc_gap = 10;
    res_stall = 60;
    long_stall = 3;
    limit = block_count;
    wait_taken(block_count, 60000);
    if (accepted != block_count) miss($sformatf("%0d accepted for %0d results", accepted, block_count));
    expect_status("after back-pressure", 1, 1, 0, flags_of(0, block_count), 1, block_count);

    // Repeat the last four blocks until the result count wraps
    res_stall = 10;
    long_stall = 0;
    quiet = 1'b1;
    limit = ep_end;
    wait_taken(ep_end, 60000);
    quiet = 1'b0;
    note($sformatf("%0d results taken", taken));
    expect_status("after the count wrapped", 1, 1, 0, flags_of(0, block_count), 1, ep_end);
  endtask

  // Wait for a block in the engine and a block half written
  task automatic wait_busy(string what);
    int cycles;
    cycles = 0;
    while (!(accepted > taken && (w_pos > 0 || t_pos > 0)) && cycles < 600) begin
      @(negedge core_clk);
      cycles++;
    end
    while (accepted == taken && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (accepted == taken || d_blk >= ep_end)
      miss($sformatf("%s: no traffic left to interrupt (%0d of %0d taken)", what, taken, ep_end - ep_first));
    note($sformatf("%s: %0d accepted, %0d taken, windows at block %0d word %0d", what, accepted, taken,
                   w_blk, w_pos));
  endtask

  // Each reset comes at another parity of updates and of value changes, because a
  // handshake may toggle on every update or only when the configuration changes.
  task automatic run_core_reset();
    reset_all();
    win_gap = 10;
    tpl_gap = 10;
    desc_gap = 10;
    res_stall = 20;
    junk_idle = 1'b1;
    block_period = 150;

    // Even updates, odd changes
    ring_write(2'b11);
    ring_write(2'b11);
    expect_status("before the first reset", 3, 1, 1, 0, 1, 0);
    start_streams(0);
    wait_taken(3, 6000);
    wait_busy("first core reset");
    note({"core reset after ", update_counts()});
    core_reset_pulse(5, 1);
    expect_status("after the first reset", 3, 1, 1, -1, -1, -1);
    ring_write(2'b01);
    expect_status("update after the first reset", 1, 1, 0, -1, -1, -1);

    // Odd updates, even changes, with a short stop on the way
    ring_write(2'b00);
    ring_write(2'b11);
    wait_busy("second core reset");
    note({"core reset after ", update_counts()});
    core_reset_pulse(0, 2);
    expect_status("after the second reset", 3, 1, 1, -1, -1, -1);
    ring_write(2'b01);
    expect_status("update after the second reset", 1, 1, 0, -1, -1, -1);

    // Even updates, even changes, run = 0 kept across the reset
    wait_taken(2, 6000);
    if (d_blk >= ep_end) miss("no descriptor left to hold with run = 0");
    ring_write(2'b00);
    ring_write(2'b00);
    expect_status("run cleared", 0, 0, 0, -1, -1, -1);
    wait (outstanding == 0);
    note({"core reset after ", update_counts()});
    core_reset_pulse(3, 3);
    wait_cycles(400);
    if (accepted != 0) miss($sformatf("%0d descriptors accepted after a core reset with run = 0", accepted));
    expect_status("after the third reset", 0, 0, 0, 0, 1, 0);
    ring_write(2'b01);
    wait_taken(ep_end - ep_first, 12000);
    check_all_returned();
    expect_status("after the last epoch", 1, 1, 0, 0, 1, ep_end - ep_first);

    // Odd updates, odd changes, no traffic left
    ring_write(2'b11);
    ring_write(2'b00);
    note({"core reset after ", update_counts()});
    core_reset_pulse(2, -1);
    expect_status("after the fourth reset", 0, 0, 0, 0, 1, 0);
    ring_write(2'b01);
    expect_status("update after the fourth reset", 1, 1, 0, 0, 1, 0);
  endtask

  // Ring reset in mid-traffic after the given updates, then the reset values in the core
  task automatic ring_reset_after(string what, logic [1:0] first, logic [1:0] second, logic [1:0] third,
                                  int count, int low_cycles, bit shift_probe);
    ring_write(first);
    if (count > 1) ring_write(second);
    if (count > 2) ring_write(third);
    expect_status({"before the ", what, " ring reset"}, int'(ring_config), int'(ring_config[0]),
                  int'(ring_config[1]), -1, -1, -1);
    ring_shift_in(17'h0);
    wait_busy({what, " ring reset"});
    note({"ring reset after ", update_counts()});
    ring_reset_pulse(low_cycles, shift_probe);
    expect_status({"after the ", what, " ring reset"}, 1, 1, 0, -1, -1, -1);
  endtask

  task automatic run_ring_reset();
    int plain;
    reset_all();
    win_gap = 10;
    tpl_gap = 10;
    desc_gap = 10;
    res_stall = 20;
    junk_idle = 1'b1;
    block_period = 260;
    plain = end_of_group(0);
    start_streams(ALL_BLOCKS, plain);

    ring_reset_after("first", 2'b11, 2'b11, 2'b00, 2, 3, 1'b0);
    ring_reset_after("second", 2'b11, 2'b00, 2'b00, 1, 1, 1'b1);
    ring_reset_after("third", 2'b00, 2'b11, 2'b00, 2, 4, 1'b0);
    ring_reset_after("fourth", 2'b00, 2'b11, 2'b11, 3, 2, 1'b1);
    ring_write(2'b11);
    expect_status("update after the resets", 3, 1, 1, -1, -1, -1);
    ring_write(2'b01);
    expect_status("update after the resets", 1, 1, 0, -1, -1, -1);

    wait_taken(plain, 20000);
    limit = block_count;
    wait_taken(block_count, 4000);
    expect_status("after the traffic", 1, 1, 0, flags_of(plain, block_count), 1, block_count);
  endtask

  // Write run = 0 while desc_ready stands high and count the core edges until it falls.
  // The update is placed so that the ring edge after it is at least a fifth of a core period
  // from every core edge, because a coinciding edge would make the count ambiguous.
  task automatic time_run_stop(string what);
    logic [31:0] filler;
    longint ring_ps, core_edge;
    int offset, distance, steady, cycles, fall;

    // Wait for a steady desc_ready
    steady = 0;
    cycles = 0;
    while (steady < 16) begin
      @(negedge core_clk);
      steady = desc_ready ? steady + 1 : 0;
      if (++cycles > 4000) begin
        miss($sformatf("%s run stop: desc_ready not steady with a resident block", what));
        return;
      end
    end

    // Load the register and pick the update edge
    filler = rnd();
    ring_shift_in({filler[14:0], 2'b00});
    do begin
      @(negedge ring_clk);
      ring_ps = longint'($realtime * 1000.0 + 0.5) + 15000;
      offset = int'((ring_ps - 1000) % period_ps);
      distance = offset < period_ps - offset ? offset : period_ps - offset;
    end while (distance < period_ps / 5);
    ring_update_pulse(2'b00);

    // Count core edges from the ring edge after the update
    @(posedge ring_clk);
    core_edge = edge_num;
    fall = -1;
    while (fall < 0 && edge_num < core_edge + RUN_STOP_EDGES) begin
      @(negedge core_clk);
      if (!desc_ready) fall = int'(edge_num - core_edge);
    end
    if (fall >= 0 && fall < 4)
      miss($sformatf("%s run stop: desc_ready low after core edge %0d from the ring edge, expected high through edge 3",
                     what, fall));
    if (fall < 0)
      miss($sformatf("%s run stop: desc_ready still high %0d core edges after the ring edge", what, RUN_STOP_EDGES));
    else
      note($sformatf("%s run stop: desc_ready fell at core edge %0d after the ring edge, %0d ps from a core edge",
                     what, fall, distance));
  endtask

  task automatic run_ring();
    logic [16:0] v, w;
    logic [63:0] pattern;
    int plain, frozen;
    reset_all();
    expect_status("after reset", 1, 1, 0, 0, 1, 0);

    // A pattern comes out 17 shifts after it goes in
    pattern = {rnd(), rnd()};
    for (int j = 0; j <= 34; j++) begin
      @(negedge ring_clk);
      if (j >= 17 && ring_out !== pattern[j - 17])
        miss($sformatf("ring_out after %0d shifts is %b, expected bit %0d of the pattern, %b",
                       j, ring_out, j - 17, pattern[j - 17]));
      #1;
      ring_shift = (j < 34);
      ring_in = (j < 34) ? pattern[j] : 1'b0;
    end
    note("ring register is 17 bits long");

    // Every configuration
    ring_write(2'b10);
    expect_status("run 0, clear_errors 1", 2, 0, 1, 0, 1, 0);
    ring_write(2'b00);
    expect_status("run 0, clear_errors 0", 0, 0, 0, 0, 1, 0);
    ring_write(2'b11);
    expect_status("run 1, clear_errors 1", 3, 1, 1, 0, 1, 0);
    ring_write(2'b01);
    expect_status("run 1, clear_errors 0", 1, 1, 0, 0, 1, 0);

    // An update takes the register as it was before a shift at the same edge
    ring_shift_in(17'b1_0101_0101_0101_0011);
    @(negedge ring_clk);
    #1;
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_in = 1'b0;
    @(negedge ring_clk);
    #1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_updates++;
    ring_changes++;
    ring_config = 2'b11;
    expect_status("update with a shift at the same edge", 3, 1, 1, 0, 1, 0);
    ring_write(2'b01);

    // Capture wins over a shift at the same edge
    ring_wait(12);
    ring_read(v);
    ring_read(w, 1'b1);
    if (w !== v) miss($sformatf("capture with a shift read %b, without %b", w, v));

    // Time run = 0 against a resident block, once with each direction of the request toggle.
    // An odd count of updates and of changes between the two stops flips it either way.
    plain = end_of_group(0);
    desc_hold = 1'b1;
    start_streams(ALL_BLOCKS, plain);
    time_run_stop("first");
    ring_write(2'b01);
    ring_write(2'b11);
    time_run_stop("second");
    ring_write(2'b01);
    desc_hold = 1'b0;
    if (accepted != 0) miss($sformatf("%0d descriptors accepted while desc_valid was held low", accepted));

    // run = 0 stops descriptors between blocks
    wait_taken(5, 8000);
    ring_write(2'b00);
    ring_wait(8);
    frozen = accepted;
    note($sformatf("run cleared after %0d descriptors", frozen));
    wait_cycles(1200);
    if (accepted != frozen) miss($sformatf("%0d descriptors accepted with run = 0", accepted - frozen));
    if (taken != accepted) miss($sformatf("%0d results outstanding with run = 0", accepted - taken));
    if (desc_ready) miss("desc_ready high with run = 0");
    expect_status("run = 0", 0, 0, 0, 0, 1, taken);
    ring_write(2'b01);
    wait_taken(plain, 20000);

    // clear_errors
    release_blocks(plain + 1);
    expect_status("after an index error", 1, 1, 0, blk_flags[plain], 1, plain + 1);
    ring_write(2'b11);
    expect_status("clear_errors set", 3, 1, 1, 0, 1, plain + 1);
    release_blocks(block_count);
    expect_status("an error with clear_errors set", 3, 1, 1, 0, 1, block_count);
    ring_write(2'b01);
    expect_status("clear_errors released", 1, 1, 0, 0, 1, block_count);
  endtask

  task automatic run_collide();
    int first, last, interval, pair_work, gap;
    int worst_blocks [$];
    reset_all();
    check_latency = 1'b1;
    collide_gates = 1'b1;
    start_streams(ALL_BLOCKS);
    wait_taken(block_count, 40000);

    first = first_of_group(1);
    last = end_of_group(1);
    for (int b = first + 1; b < last; b++)
      note($sformatf("writes two ahead: block %0d result %0d cycles after block %0d",
                     b, first_edge[b] - first_edge[b - 1], b - 1));
    for (int b = first + 3; b < last; b++)
      if (first_edge[b] - first_edge[b - 1] > 128)
        miss($sformatf("block %0d came %0d cycles after block %0d with writes two ahead",
                       b, first_edge[b] - first_edge[b - 1], b - 1));
    for (int b = first_of_group(2); b < end_of_group(2); b++)
      note($sformatf("block %0d: descriptor offered after win_last, taken %0d cycles after it",
                     b, accept_edge[b] - win_last_edge[b]));
    for (int b = first_of_group(3); b < end_of_group(3); b++)
      note($sformatf("block %0d: descriptor offered with tpl_last, taken %0d cycles after it",
                     b, accept_edge[b] - tpl_last_edge[b]));

    // Bound each alternating pair by its issue cycles
    for (int b = first_of_group(4); b < end_of_group(4); b++)
      if (blk_s[b] * blk_n[b] == 128) worst_blocks.push_back(b);
    for (int i = 2; i < worst_blocks.size(); i++) begin
      pair_work = 0;
      for (int b = worst_blocks[i - 1]; b < worst_blocks[i]; b++) pair_work += blk_s[b] * blk_n[b];
      interval = int'(first_edge[worst_blocks[i]] - first_edge[worst_blocks[i - 1]]);
      note($sformatf("alternating: block %0d %0d cycles after block %0d, work %0d cycles",
                     worst_blocks[i], interval, worst_blocks[i - 1], pair_work));
      if (interval > pair_work)
        miss($sformatf("block %0d came %0d cycles after block %0d, the work allows %0d",
                       worst_blocks[i], interval, worst_blocks[i - 1], pair_work));
    end
    expect_status("after the collisions", 1, 1, 0, 0, 1, block_count);
  endtask

  task automatic run_sequence();
    reset_all();
    check_latency = 1'b1;
    start_streams(ALL_BLOCKS);
    wait_taken(block_count, 20000);
    for (int b = 0; b < block_count; b++)
      if (b < 8) note($sformatf("block %0d: %0d hypotheses, latency %0d", b, blk_n[b], latency[b]));
    expect_status("after the sequence", 1, 1, 0, flags_of(0, block_count), 1, block_count);
  endtask

  // Main sequence
  initial begin
    string path;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 32'h1;
    for (int b = 0; b < MAX_SENT; b++) begin
      accept_edge[b] = -1;
      first_edge[b] = -1;
      win_last_edge[b] = -1;
      tpl_last_edge[b] = -1;
      latency[b] = 0;
    end
    note($sformatf("test=%s seed=%0d core_clk %0d ps", test_name, seed, period_ps));

    case (test_name)
      "random": path = $sformatf("tests/cases/random_%0d.hex", seed);
      "idle": path = "";
      default: path = {"tests/cases/", test_name, ".hex"};
    endcase
    if (path != "") load_cases(path);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "random": run_random();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "collide": run_collide();
      "sequence": run_sequence();
      default: miss($sformatf("no test named %s", test_name));
    endcase
    if (streams_on && test_name != "idle") check_all_returned();
    note($sformatf("test=%s done, %0d misses", test_name, misses));
    finish_bench();
  end

  // Watchdog
  initial begin
    #200000;
    miss("watchdog: the run did not end within 200 us");
    finish_bench();
  end

endmodule
