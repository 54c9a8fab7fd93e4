// Satinwood-RCE top-level testbench

module rce_tb;
  import rce_model_pkg::*;

  // The bench assumes the default of rce, MARCHERS = 8, and never overrides it
  localparam int MARCHERS = 8;

  // Slack for events that the ports do not show, in clk cycles
  localparam int START_SLACK = 100;
  localparam int SYNC_SLACK = 40;
  localparam int TILE_SLACK = 100;
  localparam int SETTLE_CYCLES = 16;

  localparam real RING_HALF_NS = 5.015;
  localparam real RESET_NS = 80.0;
  localparam int MAX_ERRORS = 10;
  localparam string ALTERNATIVES = " or another allowed value";
  localparam string NO_ALTERNATIVES = "";
  int error_limit = MAX_ERRORS;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_TRIG_INDEX = 8'h03;
  localparam logic [7:0] REG_TRIG_DATA0 = 8'h04;
  localparam logic [7:0] REG_TRIG_DATA3 = 8'h07;
  localparam logic [7:0] REG_CONFIG = 8'h10;
  localparam logic [7:0] REG_COMMITTED = 8'h20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pose_valid = 1'b0;
  logic pose_ready;
  logic [63:0] pose_data = '0;
  logic score_valid;
  logic score_ready = 1'b0;
  logic [47:0] score_data;
  logic range_valid = 1'b0;
  logic range_ready;
  logic [63:0] range_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [139:0] tile_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_data(score_data),
    .range_valid(range_valid),
    .range_ready(range_ready),
    .range_data(range_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Run ring_clk 0.3% slow from an odd offset, so that its edges slide across clk
  initial begin
    #0.37;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // Bench records
  typedef struct {
    logic [63:0] word;
    longint transfer;
    longint score;
    int seq;
    int epoch;
    int ordinal;
    int ctx_pred;
    longint ready;
    longint steps;
  } pose_rec_t;

  typedef struct {
    config_t cfg;
    longint issued;
    longint applied;
    longint ended;
    bit orphan;
  } commit_rec_t;

  typedef struct {
    int index;
    logic [63:0] word;
    longint issued;
    longint applied;
    bit orphan;
  } trig_rec_t;

  typedef struct {
    int seq;
    int epoch;
    longint transfer;
  } barrier_rec_t;

  typedef struct {
    int first;
    int count;
    int epoch;
    int ordinal;
    longint complete;
  } scan_rec_t;

  typedef struct {
    logic [63:0] data;
    int scan;
    bit last;
  } range_item_t;

  typedef struct packed {
    logic valid;
    logic [15:0] data;
    logic refuse;
    logic unsure;
  } ring_item_t;

  // Run state
  string test_name = "";
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;
  longint cycle = 0;
  int errors = 0;
  bit stop_now = 1'b0;
  real watchdog_ns = 2.0e6;
  int scores_checked = 0;
  int scores_ambiguous = 0;

  // Particles, scans and the core's reset epochs
  pose_rec_t poses [$];
  int score_head = 0;
  int epoch = 0;
  int epoch_first_pose = 0;
  int epoch_ordinal = 0;
  int epoch_scans_queued = 0;
  int epoch_scans_complete = 0;
  int unscored_by_ordinal [int];
  bit newscan_scored [int];
  longint epoch_config_ready [int];
  bit config_ready_pending = 1'b1;
  scan_rec_t scans [$];
  logic [31:0] beam_pool [$];

  // Configuration, trig table and map history
  commit_rec_t commits [$];
  trig_rec_t trig_writes [$];
  barrier_rec_t barriers [$];
  int last_barrier_seq = 0;
  tile_map map;
  logic [127:0] map_now [TILE_COUNT];
  config_t current_cfg = '0;
  config_t staged_cfg = '0;

  // Port drivers
  logic [63:0] pose_queue [$];
  int pose_gap_pct = 0;
  bit pose_junk = 1'b1;
  logic pose_is_junk = 1'b0;
  range_item_t range_queue [$];
  range_item_t range_current = '{data: '0, scan: -1, last: 1'b0};
  int range_gap_pct = 0;
  bit range_junk = 1'b1;
  logic range_is_junk = 1'b0;
  logic [139:0] tile_queue [$];
  int tile_gap_pct = 0;
  bit tile_junk = 1'b1;
  logic tile_is_junk = 1'b0;
  int score_ready_pct = 100;

  // Register ring
  ring_item_t ring_tx [$];
  logic ring_in_refuse = 1'b0;
  logic ring_in_unsure = 1'b0;
  int ring_gap_pct = 0;
  logic [15:0] ring_results [$];
  logic [15:0] shadow [256];
  bit shadow_committed = 1'b0;
  bit shadow_refused = 1'b0;
  bit shadow_data3_unknown = 1'b0;
  bit busy_known_low = 1'b0;
  bit commit_unsure = 1'b0;
  logic [15:0] unsure_set [9];
  longint unsure_cycle = 0;
  bit ready_known_high = 1'b0;
  longint ring_cycle = 0;

  // Port observations
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_acted = 1'b0;
  bit score_hold = 1'b0;
  logic [47:0] score_held = '0;
  bit range_settled = 1'b1;
  int range_blocked_run = 0;
  int range_free_run = 0;
  bit tile_backpressure_seen = 1'b0;
  int same_cycle_barriers = 0;
  int range_transfers = 0;
  int tile_transfers = 0;
  int release_poses = 0;
  config_t release_cfg = '0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_acted = 1'b0;
  bit ring_have_header = 1'b0;
  logic [15:0] ring_header = '0;
  bit ring_expect_valid = 1'b0;
  logic [15:0] ring_expect_data = '0;
  logic [15:0] ring_expect_mask = '0;
  bit ring_expect_result = 1'b0;

  initial begin
    map = new(TILE_SLACK);
    foreach (shadow[a])
      shadow[a] = '0;
    foreach (map_now[t])
      map_now[t] = '0;
  end

  // Random numbers and small utilities
  function automatic longint unsigned rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int urand(int low, int high);
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return urand(0, 99) < percent;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, time %0t, test %s)", message, cycle, $time, test_name);
    if (errors >= error_limit)
      stop_now = 1'b1;
  endfunction

  task automatic finish_run();
    $display("rce_tb: %0d scores checked, %0d of them with more than one allowed value",
             scores_checked, scores_ambiguous);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (stop_now)
      finish_run();

  // Pose driver
  always @(posedge clk) begin
    if (!pose_valid || pose_ready || pose_is_junk || pose_junk) begin
      if (pose_junk) begin
        pose_valid <= 1'b1;
        pose_data <= rand64();
        pose_is_junk <= 1'b1;
      end else if (pose_queue.size() > 0 && !chance(pose_gap_pct)) begin
        pose_valid <= 1'b1;
        pose_data <= pose_queue.pop_front();
        pose_is_junk <= 1'b0;
      end else begin
        pose_valid <= 1'b0;
        pose_data <= rand64();
        pose_is_junk <= 1'b0;
      end
    end
  end

  // Range driver
  always @(posedge clk) begin
    if (!range_valid || range_ready || range_is_junk || range_junk) begin
      if (range_junk) begin
        range_valid <= 1'b1;
        range_data <= rand64();
        range_is_junk <= 1'b1;
      end else if (range_queue.size() > 0 && !chance(range_gap_pct)) begin
        range_current <= range_queue[0];
        range_valid <= 1'b1;
        range_data <= range_queue[0].data;
        range_is_junk <= 1'b0;
        void'(range_queue.pop_front());
      end else begin
        range_valid <= 1'b0;
        range_data <= rand64();
        range_is_junk <= 1'b0;
      end
    end
  end

  // Tile driver; its reset filler rewrites tile 0 with its own content
  always @(posedge clk) begin
    if (!tile_valid || tile_ready || tile_is_junk || tile_junk) begin
      if (tile_junk) begin
        tile_valid <= 1'b1;
        tile_data <= {1'b0, 11'd0, map_now[0]};
        tile_is_junk <= 1'b1;
      end else if (tile_queue.size() > 0 && !chance(tile_gap_pct)) begin
        tile_valid <= 1'b1;
        tile_data <= tile_queue.pop_front();
        tile_is_junk <= 1'b0;
      end else begin
        tile_valid <= 1'b0;
        tile_data <= {12'(rand64()), rand64(), rand64()};
        tile_is_junk <= 1'b0;
      end
    end
  end

  always @(posedge clk)
    score_ready <= chance(score_ready_pct);

  // Ring driver
  always @(posedge ring_clk) begin
    ring_item_t item;
    if (ring_tx.size() > 0) begin
      item = ring_tx.pop_front();
      ring_in_valid <= item.valid;
      ring_in_data <= item.valid ? item.data : 16'(rand64());
      ring_in_refuse <= item.refuse;
      ring_in_unsure <= item.unsure;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(rand64());
      ring_in_refuse <= 1'b0;
      ring_in_unsure <= 1'b0;
    end
  end

  // Model queries
  function automatic int scan_of(int epoch_id, int ordinal);
    for (int s = scans.size() - 1; s >= 0; s--)
      if (scans[s].epoch == epoch_id && scans[s].ordinal == ordinal)
        return s;
    return -1;
  endfunction

  function automatic void scan_beams(int s, output logic [31:0] beams [$]);
    beams = {};
    if (s < 0)
      return;
    for (int b = 0; b < scans[s].count; b++)
      beams.push_back(beam_pool[scans[s].first + b]);
  endfunction

  // Latest cycle at which a particle can have started; poses start in order
  function automatic longint latest_start(int idx);
    longint ready;
    longint done;
    int s;
    bit moved;
    ready = poses[idx].transfer;
    if (idx > 0 && poses[idx - 1].epoch == poses[idx].epoch)
      ready = max_of(ready, poses[idx - 1].ready);
    if (poses[idx].ctx_pred >= 0)
      ready = max_of(ready, poses[poses[idx].ctx_pred].score);
    if (poses[idx].word[63]) begin
      s = scan_of(poses[idx].epoch, poses[idx].ordinal);
      ready = max_of(ready, s >= 0 ? scans[s].complete : NEVER);
    end
    if (epoch_config_ready.exists(poses[idx].epoch))
      ready = max_of(ready, epoch_config_ready[poses[idx].epoch]);
    else
      ready = NEVER;

    // Barrier writes ahead of it
    foreach (barriers[b])
      if (barriers[b].epoch == poses[idx].epoch && barriers[b].seq < poses[idx].seq) begin
        if (barriers[b].seq == 0)
          done = barriers[b].transfer + 2 * TILE_SLACK;
        else if (map.score_time.exists(barriers[b].seq))
          done = max_of(barriers[b].transfer, map.score_time[barriers[b].seq]) + 2 * TILE_SLACK;
        else
          done = NEVER;
        ready = max_of(ready, done);
      end

    // Trig writes hold every start until they are done
    do begin
      moved = 1'b0;
      foreach (trig_writes[w])
        if (ready < NEVER && trig_writes[w].issued <= ready && ready < trig_writes[w].applied) begin
          ready = trig_writes[w].applied;
          moved = 1'b1;
        end
    end while (moved && ready < NEVER);
    poses[idx].ready = ready;

    if (ready >= NEVER - START_SLACK)
      return poses[idx].score;
    return min_of(poses[idx].score, ready + START_SLACK);
  endfunction

  function automatic void config_candidates(int idx, longint latest, output config_t cands [$]);
    longint stop;
    bit known;
    cands = {};
    for (int j = 0; j < commits.size(); j++) begin
      stop = commits[j].ended;
      for (int k = j + 1; k < commits.size(); k++)
        stop = min_of(stop, commits[k].applied);
      if (commits[j].issued <= latest && stop >= poses[idx].transfer) begin
        known = 1'b0;
        foreach (cands[c])
          if (cands[c] == commits[j].cfg)
            known = 1'b1;
        if (!known)
          cands.push_back(commits[j].cfg);
      end
    end
  endfunction

  function automatic void build_table(int count, output logic [63:0] words [TRIG_ENTRIES],
                                      output bit loaded [TRIG_ENTRIES]);
    foreach (words[i]) begin
      words[i] = '0;
      loaded[i] = 1'b0;
    end
    for (int w = 0; w < count; w++) begin
      words[trig_writes[w].index] = trig_writes[w].word;
      loaded[trig_writes[w].index] = 1'b1;
    end
  endfunction

  // Check a score against every value that the specification allows for one particle
  function automatic void check_score(int idx, logic [31:0] observed, output bit allowed,
                                      output logic [31:0] example, output bit ambiguous,
                                      output longint steps, output string problem);
    config_t cands [$];
    longint latest;
    int low;
    int high;
    int s;
    logic [31:0] beams [$];
    logic [31:0] fixed;
    logic [31:0] choices [$];
    int counts [$];
    longint part_steps;
    logic [63:0] words [TRIG_ENTRIES];
    bit loaded [TRIG_ENTRIES];
    particle_t view;
    bit hit;
    bit too_many;
    bit first;
    int offset;
    allowed = 1'b0;
    example = '0;
    ambiguous = 1'b0;
    steps = 0;
    problem = "";
    latest = latest_start(idx);
    config_candidates(idx, latest, cands);
    if (cands.size() == 0) begin
      problem = "scored although no committed configuration can apply";
      return;
    end
    if (poses[idx].ordinal > 0) begin
      s = scan_of(poses[idx].epoch, poses[idx].ordinal);
      if (s < 0) begin
        problem = "scored before its scan was sent";
        return;
      end
      scan_beams(s, beams);
    end

    // Trig-table states between the definite and the possible writes
    low = 0;
    while (low < trig_writes.size() && !trig_writes[low].orphan
           && trig_writes[low].issued + SYNC_SLACK <= poses[idx].transfer)
      low++;
    high = 0;
    while (high < trig_writes.size() && trig_writes[high].issued <= latest)
      high++;
    if (high < low)
      high = low;
    ambiguous = cands.size() > 1 || high > low;

    view = '{seq: poses[idx].seq, transfer: poses[idx].transfer, score: poses[idx].score};
    first = 1'b1;
    foreach (cands[c])
      for (int e = low; e <= high; e++) begin
        build_table(e, words, loaded);
        map.particle_scores(cands[c], words, loaded, poses[idx].word, beams, view, fixed,
                            choices, counts, part_steps, problem);
        if (problem != "")
          return;
        if (first) begin
          steps = part_steps;
          example = fixed;
          offset = 0;
          foreach (counts[g]) begin
            example += choices[offset];
            offset += counts[g];
          end
          first = 1'b0;
        end
        if (counts.size() > 0)
          ambiguous = 1'b1;
        score_allowed(observed, fixed, choices, counts, hit, too_many);
        if (too_many) begin
          problem = $sformatf("%0d beams with more than one outcome are too many to check",
                              counts.size());
          return;
        end
        if (hit)
          allowed = 1'b1;
      end
  endfunction

  // Outcome of every beam for the final state of the bench, as the tests plan them
  function automatic void planned_ranges(config_t cfg, logic [63:0] pose, logic [31:0] beams [$],
                                         output int zexp [$], output longint steps);
    logic [63:0] words [TRIG_ENTRIES];
    bit loaded [TRIG_ENTRIES];
    particle_t view;
    outcome_t outcomes [$];
    bit unloaded;
    int sx;
    int sy;
    int octant;
    int index;
    int n;
    int m;
    int z;
    build_table(trig_writes.size(), words, loaded);
    view = '{seq: 32'h3FFF_FFFF, transfer: NEVER / 2, score: NEVER / 2};
    start_cell(cfg, pose[15:0], pose[31:16], sx, sy);
    zexp = {};
    steps = 0;
    foreach (beams[b]) begin
      beam_direction(pose[47:32], beams[b][15:0], octant, index);
      endpoint(cfg.range_max, words[index][15:0], words[index][31:16], n, m);
      map.march(sx, sy, octant, n, m, view, outcomes, unloaded);
      steps += outcomes[0].steps;
      if (outcomes[0].hit) begin
        z = (outcomes[0].k * int'(words[index][47:32]) + 512) >>> 10;
        zexp.push_back(z > 65535 ? 65535 : z);
      end else begin
        zexp.push_back(int'(cfg.range_max));
      end
    end
  endfunction

  function automatic void dump_poses(int first, int last);
    int s;
    for (int i = first; i <= last; i++) begin
      s = scan_of(poses[i].epoch, poses[i].ordinal);
      $display("rce_tb:   pose %0d word %h transfer %0d score %0d ordinal %0d scan complete %0d",
               i, poses[i].word, poses[i].transfer, poses[i].score, poses[i].ordinal,
               s >= 0 ? scans[s].complete : -1);
    end
  endfunction

  // Print the model's view of one particle, beam by beam
  // Report which commit and scan of the epoch reproduce an observed score
  function automatic void search_cause(int idx, logic [31:0] observed);
    logic [31:0] beams [$];
    logic [63:0] words [TRIG_ENTRIES];
    bit loaded [TRIG_ENTRIES];
    logic [31:0] fixed;
    logic [31:0] choices [$];
    int counts [$];
    bit allowed;
    bit too_many;
    longint steps;
    string problem;
    particle_t view;
    view = '{seq: poses[idx].seq, transfer: poses[idx].transfer, score: poses[idx].score};
    for (int e = 0; e <= trig_writes.size(); e += (e < 256 ? 256 : 1)) begin
      build_table(e, words, loaded);
      foreach (commits[j])
        for (int s = -1; s < scans.size(); s++) begin
          if (s >= 0 && scans[s].epoch != poses[idx].epoch)
            continue;
          scan_beams(s, beams);
          map.particle_scores(commits[j].cfg, words, loaded, poses[idx].word, beams, view, fixed,
                              choices, counts, steps, problem);
          score_allowed(observed, fixed, choices, counts, allowed, too_many);
          if (problem == "" && allowed)
            $display("rce_tb:   observed score matches commit %0d (issued %0d applied %0d) scan %0d (ordinal %0d) trig writes %0d",
                     j, commits[j].issued, commits[j].applied, s, s >= 0 ? scans[s].ordinal : 0, e);
        end
    end
  endfunction

  function automatic void explain(int idx);
    config_t cands [$];
    longint latest;
    logic [31:0] beams [$];
    logic [63:0] words [TRIG_ENTRIES];
    bit loaded [TRIG_ENTRIES];
    particle_t view;
    outcome_t outcomes [$];
    bit unloaded;
    int sx;
    int sy;
    int octant;
    int index;
    int n;
    int m;
    latest = latest_start(idx);
    config_candidates(idx, latest, cands);
    $display("rce_tb: particle %0d pose %h seq %0d epoch %0d ordinal %0d transfer %0d latest start %0d score %0d, %0d configurations",
             idx, poses[idx].word, poses[idx].seq, poses[idx].epoch, poses[idx].ordinal,
             poses[idx].transfer, latest, poses[idx].score, cands.size());
    if (cands.size() == 0)
      return;
    if (poses[idx].ordinal > 0)
      scan_beams(scan_of(poses[idx].epoch, poses[idx].ordinal), beams);
    build_table(trig_writes.size(), words, loaded);
    view = '{seq: poses[idx].seq, transfer: poses[idx].transfer, score: poses[idx].score};
    foreach (cands[c]) begin
      $display("rce_tb:   configuration %h", cands[c]);
      start_cell(cands[c], poses[idx].word[15:0], poses[idx].word[31:16], sx, sy);
      foreach (beams[b]) begin
        beam_direction(poses[idx].word[47:32], beams[b][15:0], octant, index);
        endpoint(cands[c].range_max, words[index][15:0], words[index][31:16], n, m);
        map.march(sx, sy, octant, n, m, view, outcomes, unloaded);
        $display("rce_tb:   beam %0d word %h start (%0d, %0d) octant %0d entry %0d N %0d M %0d hit %b K %0d score %h%s",
                 b, beams[b], sx, sy, octant, index, n, m, outcomes[0].hit, outcomes[0].k,
                 beam_score(cands[c], int'(beams[b][30:16]), int'(words[index][47:32]),
                            outcomes[0].hit, outcomes[0].k),
                 outcomes.size() > 1 ? " (more outcomes)" : "");
      end
    end
  endfunction

  function automatic void update_range_settled();
    int older;
    older = 0;
    foreach (unscored_by_ordinal[o])
      if (o < epoch_ordinal)
        older += unscored_by_ordinal[o];
    range_settled = epoch_ordinal == 0 || (newscan_scored.exists(epoch_ordinal) && older == 0);
  endfunction

  // Transfer handlers
  function automatic void on_pose(logic [63:0] word);
    pose_rec_t p;
    p.word = word;
    p.transfer = cycle;
    p.score = NEVER;
    p.seq = poses.size() + 1;
    p.epoch = epoch;
    if (word[63])
      epoch_ordinal++;
    p.ordinal = epoch_ordinal;
    p.ctx_pred = poses.size() - epoch_first_pose >= 4 ? poses.size() - 4 : -1;
    p.ready = NEVER;
    p.steps = 0;
    poses.push_back(p);
    if (unscored_by_ordinal.exists(p.ordinal))
      unscored_by_ordinal[p.ordinal]++;
    else
      unscored_by_ordinal[p.ordinal] = 1;
    update_range_settled();
  endfunction

  function automatic void on_tile(logic [139:0] word);
    tile_write_t w;
    int index;
    index = int'(word[138:128]);
    w.word = word[127:0];
    w.barrier = word[139];
    w.seq = poses.size();
    w.after = last_barrier_seq;
    w.transfer = cycle;
    map.add(index, w);
    map_now[index] = word[127:0];
    if (w.barrier) begin
      barriers.push_back('{seq: w.seq, epoch: epoch, transfer: cycle});
      last_barrier_seq = w.seq;
      if (poses.size() > epoch_first_pose && poses[poses.size() - 1].transfer == cycle)
        same_cycle_barriers++;
    end
  endfunction

  function automatic void on_range(range_item_t item);
    if (item.last && item.scan >= 0) begin
      scans[item.scan].complete = cycle;
      if (scans[item.scan].epoch == epoch)
        epoch_scans_complete++;
      update_range_settled();
    end
  endfunction

  function automatic void on_score(logic [47:0] data);
    logic [31:0] example;
    longint steps;
    string problem;
    bit allowed;
    bit ambiguous;
    if (score_head >= poses.size()) begin
      fail($sformatf("score %h transferred with no particle outstanding", data));
      return;
    end
    poses[score_head].score = cycle;
    map.score_time[poses[score_head].seq] = cycle;
    check_score(score_head, data[31:0], allowed, example, ambiguous, steps, problem);
    poses[score_head].steps = steps;
    if (problem != "") begin
      fail($sformatf("particle %0d (ID %h): %s", score_head, poses[score_head].word[62:48], problem));
    end else if (data[47:32] != poses[score_head].word[63:48]) begin
      fail($sformatf("score %0d carries pose bits %h, expected %h", score_head, data[47:32],
                     poses[score_head].word[63:48]));
    end else if (!allowed) begin
      fail($sformatf("particle %0d (pose %h) scored %h, expected %h%s", score_head,
                     poses[score_head].word, data[31:0], example,
                     ambiguous ? ALTERNATIVES : NO_ALTERNATIVES));
      if ($test$plusargs("explain")) begin
        explain(score_head);
        search_cause(score_head, data[31:0]);
        dump_poses(score_head > 5 ? score_head - 5 : 0, score_head);
      end
    end
    if (ambiguous)
      scores_ambiguous++;
    scores_checked++;

    if (poses[score_head].epoch == epoch) begin
      unscored_by_ordinal[poses[score_head].ordinal]--;
      if (poses[score_head].word[63])
        newscan_scored[poses[score_head].ordinal] = 1'b1;
      update_range_settled();
    end
    score_head++;
  endfunction

  // Port monitor on clk
  always @(posedge clk) begin
    bit quiet;
    bit normal;
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_acted = 1'b1;
    end else begin
      core_high_edges++;
    end
    quiet = core_low_edges >= 4 && (!rst_n || core_high_edges <= 2);
    normal = core_acted && rst_n && core_high_edges > 3;

    // Check the ports idle in reset
    if (quiet && (pose_ready || range_ready || tile_ready || score_valid))
      fail($sformatf("port active in core reset: pose_ready %b range_ready %b tile_ready %b score_valid %b",
                     pose_ready, range_ready, tile_ready, score_valid));

    // Check that a score word is held until it is taken
    if (normal && score_hold && (!score_valid || score_data != score_held))
      fail($sformatf("score word %h dropped or changed to %b/%h before its transfer", score_held,
                     score_valid, score_data));
    score_hold = normal && score_valid && !score_ready;
    score_held = score_data;

    // Record transfers; a pose counts before a tile word of the same cycle
    if (core_acted) begin
      if (pose_valid && pose_ready && !pose_is_junk)
        on_pose(pose_data);
      if (tile_valid && tile_ready && !tile_is_junk) begin
        tile_transfers++;
        on_tile(tile_data);
      end
      if (range_valid && range_ready && !range_is_junk) begin
        range_transfers++;
        on_range(range_current);
      end
      if (score_valid && score_ready)
        on_score(score_data);
      else if (normal && score_valid && score_head >= poses.size())
        fail($sformatf("score_valid with no particle outstanding, data %h", score_data));
    end
    if (normal && tile_valid && !tile_ready)
      tile_backpressure_seen = 1'b1;

    // Check range_ready once the scan hand-over has settled
    if (normal && range_settled && epoch_scans_complete > epoch_ordinal)
      range_blocked_run++;
    else
      range_blocked_run = 0;
    if (normal && range_settled && epoch_scans_complete == epoch_ordinal)
      range_free_run++;
    else
      range_free_run = 0;
    if (range_blocked_run > SETTLE_CYCLES && range_ready)
      fail("range_ready high while a completed scan waits for its pose");
    if (range_free_run > SETTLE_CYCLES && !range_ready)
      fail("range_ready low although the back buffer is free");
  end

  // Register ring model
  function automatic logic [15:0] shadow_value(logic [7:0] address);
    if (address == REG_ID)
      return 16'h5243;
    if (address == REG_STATUS)
      return {12'h000, shadow_refused, shadow_committed, 1'b0, ready_known_high};
    if ((address >= REG_TRIG_INDEX && address <= REG_TRIG_DATA3)
        || (address >= REG_CONFIG && address <= REG_CONFIG + 8)
        || (address >= REG_COMMITTED && address <= REG_COMMITTED + 8))
      return shadow[address];
    return 16'h0000;
  endfunction

  // Read bits that depend on timing or that the specification leaves open
  function automatic logic [15:0] shadow_mask(logic [7:0] address);
    if (address == REG_STATUS)
      return {12'hFFF, !commit_unsure, shadow_committed || !commit_unsure, busy_known_low,
              ready_known_high};
    if (commit_unsure && address >= REG_COMMITTED && address <= REG_COMMITTED + 8)
      return 16'h0000;
    if (address == REG_COMMIT)
      return 16'h0000;
    if (address == REG_TRIG_INDEX)
      return 16'h00FF;
    if (address == REG_TRIG_DATA3 && shadow_data3_unknown)
      return 16'h0000;
    return 16'hFFFF;
  endfunction

  function automatic config_t shadow_config(logic [7:0] base);
    return {shadow[base], shadow[base + 1], shadow[base + 2], shadow[base + 3], shadow[base + 4],
            shadow[base + 5], shadow[base + 6], shadow[base + 7], shadow[base + 8]};
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [15:0] data, logic refuse,
                                      logic unsure);
    if (address == REG_STATUS) begin
      shadow_refused = 1'b0;
    end else if (address == REG_COMMIT) begin
      if (unsure) begin
        commit_unsure = 1'b1;
        unsure_cycle = cycle;
        for (int i = 0; i < 9; i++)
          unsure_set[i] = shadow[REG_CONFIG + i];
      end else if (refuse) begin
        shadow_refused = 1'b1;
      end else begin
        for (int i = 0; i < 9; i++)
          shadow[REG_COMMITTED + i] = shadow[REG_CONFIG + i];
        shadow_committed = 1'b1;
        busy_known_low = 1'b0;
        commits.push_back('{cfg: shadow_config(REG_CONFIG), issued: cycle, applied: NEVER,
                            ended: NEVER, orphan: 1'b0});
      end
    end else if (address == REG_TRIG_DATA3) begin
      if (refuse) begin
        shadow_refused = 1'b1;
        shadow_data3_unknown = 1'b1;
      end else begin
        shadow[address] = data;
        shadow_data3_unknown = 1'b0;
        busy_known_low = 1'b0;
        trig_writes.push_back('{index: int'(shadow[REG_TRIG_INDEX][7:0]),
                                word: {data, shadow[REG_TRIG_DATA0 + 2], shadow[REG_TRIG_DATA0 + 1],
                                       shadow[REG_TRIG_DATA0]},
                                issued: cycle, applied: NEVER, orphan: 1'b0});
      end
    end else if ((address >= REG_TRIG_INDEX && address < REG_TRIG_DATA3)
                 || (address >= REG_CONFIG && address <= REG_CONFIG + 8)) begin
      shadow[address] = data;
    end
  endfunction

  function automatic void expect_ring(logic [15:0] data, logic [15:0] mask);
    ring_expect_valid = 1'b1;
    ring_expect_data = data;
    ring_expect_mask = mask;
  endfunction

  // Settle a commit whose refusal the bench could not foretell, from the refused bit read after it
  function automatic void settle_commit(bit refused);
    commit_unsure = 1'b0;
    if (refused) begin
      shadow_refused = 1'b1;
      return;
    end
    for (int i = 0; i < 9; i++)
      shadow[REG_COMMITTED + i] = unsure_set[i];
    shadow_committed = 1'b1;
    busy_known_low = 1'b0;
    commits.push_back('{cfg: {unsure_set[0], unsure_set[1], unsure_set[2], unsure_set[3],
                              unsure_set[4], unsure_set[5], unsure_set[6], unsure_set[7],
                              unsure_set[8]},
                        issued: unsure_cycle, applied: NEVER, ended: NEVER, orphan: 1'b0});
  endfunction

  function automatic void ring_word(logic [15:0] word, logic refuse, logic unsure);
    logic [1:0] command;
    logic [5:0] hop;
    logic [7:0] address;
    if (!ring_have_header) begin
      ring_have_header = 1'b1;
      ring_header = word;
      command = word[15:14];
      hop = word[13:8];
      address = word[7:0];
      if (command >= 2)
        expect_ring(word, 16'hFFFF);
      else if (hop != 0)
        expect_ring({command, hop - 6'd1, address}, 16'hFFFF);
      else if (command == 1)
        expect_ring({2'b10, 6'd0, address}, 16'hFFFF);
      return;
    end

    ring_have_header = 1'b0;
    command = ring_header[15:14];
    hop = ring_header[13:8];
    address = ring_header[7:0];
    if (command >= 2 || hop != 0) begin
      expect_ring(word, 16'hFFFF);
    end else if (command == 0) begin
      shadow_write(address, word, refuse, unsure);
    end else begin
      expect_ring(shadow_value(address), shadow_mask(address));
      ring_expect_result = 1'b1;
    end
  endfunction

  // Port monitor on ring_clk
  always @(posedge ring_clk) begin
    bit ignore;
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_high_edges > 0)
        ring_low_edges = 0;
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 4)
        ring_acted = 1'b1;
    end else begin
      ring_high_edges++;
    end
    ignore = !ring_rst_n || ring_high_edges <= 3;

    // Check the word caused by the previous input word
    if (ring_acted) begin
      if (ring_out_valid != ring_expect_valid)
        fail($sformatf("ring_out_valid is %b, expected %b (data %h)", ring_out_valid,
                       ring_expect_valid, ring_out_data));
      else if (ring_expect_valid && ((ring_out_data ^ ring_expect_data) & ring_expect_mask) != 0)
        fail($sformatf("ring_out_data is %h, expected %h under mask %h", ring_out_data,
                       ring_expect_data, ring_expect_mask));
    end
    if (ring_expect_result)
      ring_results.push_back(ring_out_valid ? ring_out_data : 16'hDEAD);
    ring_expect_valid = 1'b0;
    ring_expect_result = 1'b0;

    if (ignore)
      ring_have_header = 1'b0;
    else if (ring_in_valid)
      ring_word(ring_in_data, ring_in_refuse, ring_in_unsure);
  end

  // Ring access
  task automatic ring_idle(int cycles);
    repeat (cycles)
      ring_tx.push_back('{valid: 1'b0, data: 16'h0000, refuse: 1'b0, unsure: 1'b0});
  endtask

  task automatic ring_frame(logic [1:0] command, logic [5:0] hop, logic [7:0] address,
                            logic [15:0] data, bit refuse = 1'b0, bit unsure = 1'b0);
    ring_tx.push_back('{valid: 1'b1, data: {command, hop, address}, refuse: 1'b0, unsure: 1'b0});
    if (chance(ring_gap_pct))
      ring_idle(urand(1, 3));
    ring_tx.push_back('{valid: 1'b1, data: data, refuse: refuse, unsure: unsure});
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data, bit refuse = 1'b0);
    ring_frame(2'd0, 6'd0, address, data, refuse);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_frame(2'd1, 6'd0, address, 16'(rand64()));
    while (ring_results.size() == 0)
      @(posedge ring_clk);
    value = ring_results.pop_front();
  endtask

  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    repeat (2)
      @(posedge ring_clk);
  endtask

  // Poll STATUS until busy is clear, and core ready too if asked
  task automatic wait_idle(bit need_ready);
    logic [15:0] status;
    int tries;
    tries = 0;
    forever begin
      ring_read(REG_STATUS, status);
      if (!status[1] && (!need_ready || status[0]))
        break;
      tries++;
      if (tries > 4000) begin
        fail($sformatf("STATUS stays %h: busy never cleared or core never ready", status));
        break;
      end
    end
    foreach (commits[j])
      if (!commits[j].orphan && commits[j].applied == NEVER)
        commits[j].applied = cycle;
    foreach (trig_writes[j])
      if (!trig_writes[j].orphan && trig_writes[j].applied == NEVER)
        trig_writes[j].applied = cycle;
    if (!status[1])
      busy_known_low = 1'b1;
    if (status[0] && rst_n)
      ready_known_high = 1'b1;
    if (config_ready_pending && status[0]) begin
      epoch_config_ready[epoch] = cycle;
      config_ready_pending = 1'b0;
    end
  endtask

  task automatic expect_status(logic [3:0] expected, logic [3:0] care, string when);
    logic [15:0] status;
    ring_read(REG_STATUS, status);
    if (((status[3:0] ^ expected) & care) != 0)
      fail($sformatf("STATUS %h %s, expected %b under mask %b", status, when, expected, care));
  endtask

  // Write the staged registers that differ from a configuration
  task automatic stage_config(config_t cfg, bit all = 1'b0);
    logic [15:0] fields [9];
    logic [15:0] staged [9];
    fields = '{cfg.origin_x, cfg.origin_y, cfg.range_max, cfg.k_hit, cfg.lambda_short, cfg.w_hit,
               cfg.w_short, cfg.w_max, cfg.w_rand};
    staged = '{staged_cfg.origin_x, staged_cfg.origin_y, staged_cfg.range_max, staged_cfg.k_hit,
               staged_cfg.lambda_short, staged_cfg.w_hit, staged_cfg.w_short, staged_cfg.w_max,
               staged_cfg.w_rand};
    for (int i = 0; i < 9; i++)
      if (all || fields[i] != staged[i])
        ring_write(REG_CONFIG + 8'(i), fields[i]);
    staged_cfg = cfg;
  endtask

  task automatic commit_config(config_t cfg, bit wait_done = 1'b1);
    stage_config(cfg);
    ring_write(REG_COMMIT, 16'(rand64()));
    current_cfg = cfg;
    if (wait_done)
      wait_idle(1'b1);
  endtask

  // Wait until the monitor has seen a given number of commits
  task automatic wait_commit_seen(int count);
    while (commits.size() < count)
      @(posedge ring_clk);
  endtask

  task automatic wait_trig_seen(int count);
    while (trig_writes.size() < count)
      @(posedge ring_clk);
  endtask

  task automatic write_trig(int index, logic [63:0] word, bit wait_done = 1'b1);
    ring_write(REG_TRIG_INDEX, 16'(index));
    ring_write(REG_TRIG_DATA0, word[15:0]);
    ring_write(REG_TRIG_DATA0 + 1, word[31:16]);
    ring_write(REG_TRIG_DATA0 + 2, word[47:32]);
    ring_write(REG_TRIG_DATA3, word[63:48]);
    if (wait_done)
      wait_idle(1'b0);
  endtask

  // Stage each entry while the previous one is being written
  task automatic load_trig_table();
    logic [63:0] word;
    $display("rce_tb: loading the trig table");
    for (int i = 0; i < TRIG_ENTRIES; i++) begin
      word = trig_word(i);
      word[63:48] = 16'(rand64());
      ring_write(REG_TRIG_INDEX, 16'(i));
      ring_write(REG_TRIG_DATA0, word[15:0]);
      ring_write(REG_TRIG_DATA0 + 1, word[31:16]);
      ring_write(REG_TRIG_DATA0 + 2, word[47:32]);
      if (i > 0)
        wait_idle(1'b0);
      ring_write(REG_TRIG_DATA3, word[63:48]);
    end
    wait_idle(1'b0);
    if (trig_writes.size() != TRIG_ENTRIES)
      fail($sformatf("%0d trig writes seen while loading the table", trig_writes.size()));
  endtask

  // Land a second commit a given number of ring cycles after a commit or trig write.
  // Near the cycle in which busy clears it may be accepted or refused, so the refused
  // bit read straight after it settles which.
  task automatic commit_after_release(bit after_trig, int offset);
    config_t first;
    config_t second;
    logic [15:0] status;
    logic [63:0] word;
    int entry;
    int saved_gap;
    wait_idle(1'b1);
    saved_gap = ring_gap_pct;
    ring_gap_pct = 0;
    first = current_cfg;
    second = first;
    second.w_rand = first.w_rand + 16'h0300;
    ring_write(REG_STATUS, 16'h0000);

    // Start the first request; its last data word sets the reference cycle
    if (after_trig) begin
      stage_config(second);
      entry = urand(0, 255);
      word = trig_word(entry);
      word[63:48] = 16'(rand64());
      write_trig(entry, word, 1'b0);
      ring_idle(offset - 2);
    end else begin
      stage_config(first, 1'b1);
      ring_write(REG_COMMIT, 16'(rand64()));
      ring_write(REG_CONFIG + 8, second.w_rand);
      staged_cfg = second;
      ring_idle(offset - 4);
    end

    // Send the second commit and settle it
    ring_frame(2'd0, 6'd0, REG_COMMIT, 16'(rand64()), 1'b0, 1'b1);
    ring_read(REG_STATUS, status);
    settle_commit(status[3]);
    current_cfg = status[3] ? first : second;
    ring_gap_pct = saved_gap;
    wait_idle(1'b1);
  endtask

  // Traffic routines
  function automatic logic [63:0] pose_word(config_t cfg, int x16, int y16, int heading,
                                            bit newscan);
    logic [15:0] x;
    logic [15:0] y;
    x = cfg.origin_x + 16'(x16);
    y = cfg.origin_y + 16'(y16);
    return {newscan, 15'(rand64()), 16'(heading), y, x};
  endfunction

  task automatic send_pose(logic [63:0] word);
    pose_queue.push_back(word);
  endtask

  function automatic logic [31:0] beam_word(int angle, int z);
    return {1'b0, 15'(z), 16'(angle)};
  endfunction

  // Queue a scan on the range port; the last beam carries the end mark unless told otherwise
  function automatic int queue_scan(logic [31:0] beams [$], bit mark_end = 1'b1);
    scan_rec_t s;
    int id;
    int words;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] beam;
    epoch_scans_queued++;
    s.first = beam_pool.size();
    s.count = beams.size();
    s.epoch = epoch;
    s.ordinal = epoch_scans_queued;
    s.complete = NEVER;
    id = scans.size();
    scans.push_back(s);
    foreach (beams[b]) begin
      beam = beams[b];
      beam[31] = b == beams.size() - 1 && (beams.size() < 512 || mark_end);
      beam_pool.push_back(beam);
    end
    words = (beams.size() + 1) / 2;
    for (int w = 0; w < words; w++) begin
      low = beam_pool[s.first + 2 * w];
      high = 2 * w + 1 < beams.size() ? beam_pool[s.first + 2 * w + 1] : 32'(rand64());
      range_queue.push_back('{data: {high, low}, scan: id, last: w == words - 1});
    end
    return id;
  endfunction

  function automatic void random_beams(int count, int z_max, output logic [31:0] beams [$]);
    beams = {};
    repeat (count)
      beams.push_back(beam_word(urand(0, 65535), urand(0, z_max)));
  endfunction

  // Set each range near the expected range of a reference pose
  function automatic void tune_ranges(config_t cfg, logic [63:0] pose, int noise,
                                      inout logic [31:0] beams [$]);
    int zexp [$];
    longint steps;
    int z;
    planned_ranges(cfg, pose, beams, zexp, steps);
    foreach (beams[b]) begin
      z = zexp[b] + urand(-noise, noise);
      if (z < 0)
        z = 0;
      if (z > 32767)
        z = 32767;
      beams[b][30:16] = 15'(z);
    end
  endfunction

  // Set each range at a growing offset from its expected range, alternating in sign
  function automatic void sweep_ranges(config_t cfg, logic [63:0] pose, int step,
                                       inout logic [31:0] beams [$]);
    int zexp [$];
    longint steps;
    int z;
    planned_ranges(cfg, pose, beams, zexp, steps);
    foreach (beams[b]) begin
      z = zexp[b] + (b % 2 == 0 ? 1 : -1) * step * (b / 2);
      if (z < 0)
        z = 0;
      if (z > 32767)
        z = 32767;
      beams[b][30:16] = 15'(z);
    end
  endfunction

  function automatic config_t random_config(int low_cells, int high_cells);
    config_t c;
    c.origin_x = 16'(urand(0, 16'h5FFF));
    c.origin_y = 16'(urand(0, 16'h5FFF));
    c.range_max = 16'(urand(low_cells * 16, high_cells * 16));
    c.k_hit = chance(75) ? 16'(urand(200, 12000)) : 16'(urand(0, 65535));
    c.lambda_short = chance(75) ? 16'(urand(50, 4000)) : 16'(urand(0, 65535));
    c.w_hit = chance(10) ? 16'h0000 : 16'(urand(0, 65535));
    c.w_short = chance(10) ? 16'h0000 : 16'(urand(0, 65535));
    c.w_max = chance(10) ? 16'h0000 : 16'(urand(0, 65535));
    c.w_rand = chance(10) ? 16'h0000 : 16'(urand(0, 65535));
    return c;
  endfunction

  function automatic config_t plain_config(int origin_x, int origin_y, int range16);
    config_t c;
    c.origin_x = 16'(origin_x);
    c.origin_y = 16'(origin_y);
    c.range_max = 16'(range16);
    c.k_hit = 16'd2954;
    c.lambda_short = 16'd945;
    c.w_hit = 16'h6000;
    c.w_short = 16'h1800;
    c.w_max = 16'h0800;
    c.w_rand = 16'h0400;
    return c;
  endfunction

  function automatic int outstanding();
    return poses.size() - score_head + pose_queue.size() + (pose_valid && !pose_is_junk ? 1 : 0);
  endfunction

  task automatic wait_scores(int limit = 400000);
    int waited;
    waited = 0;
    while (pose_queue.size() != 0 || (pose_valid && !pose_is_junk) || score_head < poses.size()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d scores missing after %0d cycles", poses.size() - score_head, limit));
        break;
      end
    end
  endtask

  task automatic wait_outstanding_below(int count);
    while (outstanding() >= count)
      @(posedge clk);
  endtask

  task automatic wait_tiles_written();
    while (tile_queue.size() != 0 || (tile_valid && !tile_is_junk))
      @(posedge clk);
    repeat (TILE_SLACK + 1)
      @(posedge clk);
  endtask

  task automatic wait_range_sent();
    while (range_queue.size() != 0 || (range_valid && !range_is_junk))
      @(posedge clk);
  endtask

  function automatic logic [139:0] tile_word(int index, logic [127:0] word, bit barrier);
    return {barrier, 11'(index), word};
  endfunction

  function automatic logic [127:0] random_tile(int per_mille);
    logic [127:0] word;
    for (int b = 0; b < 128; b++)
      word[b] = urand(0, 999) < per_mille;
    return word;
  endfunction

  task automatic fill_map(int per_mille);
    $display("rce_tb: loading 2048 tiles at %0d per mille occupied", per_mille);
    for (int t = 0; t < TILE_COUNT; t++)
      tile_queue.push_back(tile_word(t, random_tile(per_mille), 1'b0));
    wait_tiles_written();
  endtask

  function automatic void set_cell(int cx, int cy, bit value);
    int t;
    t = tile_index(cx, cy);
    map_now[t][tile_bit(cx, cy)] = value;
  endfunction

  // Send the tiles changed in map_now since a copy was taken
  task automatic send_changed_tiles(logic [127:0] previous [TILE_COUNT], bit barrier);
    for (int t = 0; t < TILE_COUNT; t++)
      if (map_now[t] != previous[t])
        tile_queue.push_back(tile_word(t, map_now[t], barrier));
  endtask

  // Resets
  task automatic core_reset_begin();
    rst_n = 1'b0;
    busy_known_low = 1'b0;
    ready_known_high = 1'b0;
    pose_queue.delete();
    range_queue.delete();
    tile_queue.delete();
    pose_junk = 1'b1;
    range_junk = 1'b1;
    tile_junk = 1'b1;

    // Only the set that the ring holds comes back after a core reset
    foreach (commits[j])
      if (!(shadow_committed && j == commits.size() - 1) && commits[j].ended == NEVER)
        commits[j].ended = cycle;
    last_barrier_seq = 0;
  endtask

  // Close every configuration, for resets after which only a new commit applies
  function automatic void end_all_configs();
    foreach (commits[j])
      if (commits[j].ended == NEVER)
        commits[j].ended = cycle;
  endfunction

  task automatic core_reset_end();
    int pose_count;
    int range_count;
    int tile_count;
    rst_n = 1'b1;

    // Particles still in flight are lost and count as scored now
    for (int i = score_head; i < poses.size(); i++) begin
      poses[i].score = cycle;
      map.score_time[poses[i].seq] = cycle;
    end
    score_head = poses.size();
    epoch++;
    epoch_first_pose = poses.size();
    epoch_ordinal = 0;
    epoch_scans_queued = 0;
    epoch_scans_complete = 0;
    unscored_by_ordinal.delete();
    newscan_scored.delete();
    update_range_settled();
    config_ready_pending = 1'b1;
    pose_junk = 1'b0;
    range_junk = 1'b0;
    tile_junk = 1'b0;

    // Hold words on every port from the release on
    if (release_poses > 0) begin
      pose_count = poses.size();
      range_count = range_transfers;
      tile_count = tile_transfers;
      queue_release_traffic(release_cfg, release_poses);
      fork
        check_first_transfers(pose_count, range_count, tile_count);
      join_none
    end
  endtask

  // Queue a pose on the empty scan, a scan, a barrier tile and poses on the scan
  task automatic queue_release_traffic(config_t cfg, int pose_count);
    logic [31:0] beams [$];
    int t;
    send_pose(pose_word(cfg, 256 * 16, 256 * 16, 16'h0100, 1'b0));
    random_beams(4, 0, beams);
    tune_ranges(cfg, pose_word(cfg, 256 * 16, 256 * 16, 16'h0100, 1'b1), 20, beams);
    void'(queue_scan(beams));
    t = tile_index(urand(240, 270), urand(240, 270));
    tile_queue.push_back(tile_word(t, map_now[t] ^ (128'h1 << urand(0, 127)), 1'b1));
    for (int p = 0; p < pose_count; p++)
      send_pose(pose_word(cfg, (256 + urand(-4, 4)) * 16, (256 + urand(-4, 4)) * 16,
                          urand(0, 65535), p == 0));
  endtask

  // Check that the words held at a core release pass within 8 cycles
  task automatic check_first_transfers(int pose_count, int range_count, int tile_count);
    for (int c = 0; c < 8; c++)
      @(posedge clk);
    #0.1;
    if (poses.size() == pose_count || range_transfers == range_count || tile_transfers == tile_count)
      fail($sformatf("held words not taken within 8 cycles of a core release (pose %0d range %0d tile %0d)",
                     poses.size() - pose_count, range_transfers - range_count,
                     tile_transfers - tile_count));
  endtask

  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_tx.delete();
    foreach (shadow[a])
      shadow[a] = '0;
    shadow_committed = 1'b0;
    shadow_refused = 1'b0;
    shadow_data3_unknown = 1'b0;
    busy_known_low = 1'b0;
    ready_known_high = 1'b0;
    staged_cfg = '0;
    foreach (commits[j])
      if (commits[j].applied == NEVER)
        commits[j].orphan = 1'b1;
    foreach (trig_writes[j])
      if (trig_writes[j].applied == NEVER)
        trig_writes[j].orphan = 1'b1;
  endtask

  // Feed ring words that the reset must drop
  task automatic ring_reset_filler();
    repeat (4)
      @(posedge ring_clk);
    repeat (2)
      ring_tx.push_back('{valid: 1'b1, data: 16'(rand64()), refuse: 1'b0, unsure: 1'b0});
  endtask

  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
  endtask

  // Return after the second ring edge of the release, so that the next word is sampled at the fourth
  task automatic ring_after_release();
    ring_tx.delete();
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (!ring_rst_n || ring_high_edges < 2);
    ring_tx.delete();
  endtask

  task automatic core_reset(real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic ring_reset(real length_ns);
    ring_drain();
    #0.21;
    ring_reset_begin();
    fork
      ring_reset_filler();
    join_none
    #(length_ns);
    ring_reset_end();
    ring_after_release();
  endtask

  // Apply both resets for the shortest length each, the ring's shifted by skew_ns
  task automatic both_reset(real length_ns, real skew_ns);
    ring_drain();
    #0.21;
    if (skew_ns >= 0.0) begin
      core_reset_begin();
      #(skew_ns);
      ring_reset_begin();
    end else begin
      ring_reset_begin();
      #(-skew_ns);
      core_reset_begin();
    end
    end_all_configs();
    #(length_ns);
    if (skew_ns >= 0.0) begin
      core_reset_end();
      #(skew_ns);
      ring_reset_end();
    end else begin
      ring_reset_end();
      #(-skew_ns);
      core_reset_end();
    end
    ring_after_release();
  endtask

  // Bring-up
  task automatic power_up();
    logic [15:0] value;
    $display("rce_tb: test %s, power-up reset", test_name);
    #100.21;
    core_reset_end();
    #0.3;
    ring_reset_end();
    ring_after_release();
    ring_read(REG_ID, value);
    expect_status(4'b0000, 4'b1111, "after power-up");
  endtask

  task automatic bring_up(config_t cfg, int per_mille);
    power_up();
    load_trig_table();
    $display("rce_tb: committing the first configuration");
    commit_config(cfg);
    fill_map(per_mille);
    expect_status(4'b0101, 4'b0111, "on an idle ring after bring-up");
  endtask

  task automatic set_backpressure(int pose_gap, int range_gap, int tile_gap, int ready_pct,
                                  int ring_gap);
    pose_gap_pct = pose_gap;
    range_gap_pct = range_gap;
    tile_gap_pct = tile_gap;
    score_ready_pct = ready_pct;
    ring_gap_pct = ring_gap;
  endtask

  task automatic check_quiet_end();
    wait_scores();
    repeat (50)
      @(posedge clk);
    expect_status(4'b0001, 4'b0011, "on an idle ring at the end");
  endtask

  // Test: throughput workload
  task automatic test_workload();
    config_t cfg;
    logic [31:0] beams [$];
    logic [63:0] pose;
    logic [63:0] stream [$];
    int zexp [$];
    longint steps;
    longint total;
    int low;
    int high;
    int mid;
    int first;
    longint cycles;
    real rate;

    cfg = plain_config(16'h0640, 16'h0320, 72 * 16);
    bring_up(cfg, 3);

    // Tune RANGE_MAX to 64 cells a beam on average
    pose = pose_word(cfg, 256 * 16 + 7, 256 * 16 + 9, 16'h0BAD, 1'b1);
    for (int b = 0; b < 60; b++)
      beams.push_back(beam_word(b * 65536 / 60 + urand(0, 255), 0));
    low = 32 * 16;
    high = 400 * 16;
    while (high - low > 1) begin
      mid = (low + high) / 2;
      cfg.range_max = 16'(mid);
      planned_ranges(cfg, pose, beams, zexp, steps);
      if (steps < 3840)
        low = mid;
      else
        high = mid;
    end
    cfg.range_max = 16'(high);
    tune_ranges(cfg, pose, 24, beams);
    planned_ranges(cfg, pose, beams, zexp, steps);
    $display("rce_tb: workload RANGE_MAX %h, %0d cell steps over 60 beams", cfg.range_max, steps);
    commit_config(cfg);
    void'(queue_scan(beams));

    // Measure one particle on an idle engine
    send_pose(pose);
    wait_scores();
    repeat (50)
      @(posedge clk);
    first = poses.size();
    send_pose(pose_word(cfg, 256 * 16 + 7, 256 * 16 + 9, 16'h0BAD, 1'b0));
    wait_scores();
    cycles = poses[first].score - poses[first].transfer;
    $display("FIGURE particle_cycles %0d", cycles);
    if (cycles > 999)
      fail($sformatf("isolated particle took %0d cycles, the target is at most 999", cycles));

    // Measure a sustained stream
    repeat (50)
      @(posedge clk);
    first = poses.size();
    for (int p = 0; p < 40; p++)
      send_pose(pose_word(cfg, 256 * 16 + urand(-64, 64), 256 * 16 + urand(-64, 64),
                          urand(0, 65535), 1'b0));
    wait_scores();
    total = 0;
    for (int p = first; p < poses.size(); p++)
      total += poses[p].steps;
    cycles = poses[poses.size() - 1].score - poses[first].transfer;
    rate = real'(total) / (real'(MARCHERS) * real'(cycles));
    $display("rce_tb: stream of 40 particles, %0d cell steps in %0d cycles", total, cycles);
    $display("FIGURE steps_per_marcher_cycle %0.3f", rate);
    if (rate < 0.5)
      fail($sformatf("stream ran at %0.3f steps per marcher cycle, the target is at least 0.5", rate));
  endtask

  // Random traffic pieces
  task automatic random_batch();
    logic [31:0] beams [$];
    logic [63:0] reference;
    int count;
    int poses_in_batch;
    int cx;
    int cy;
    int pick;
    pick = urand(0, 99);
    count = pick < 70 ? urand(1, 40) : pick < 96 ? urand(41, 120) : urand(300, 512);
    poses_in_batch = count > 200 ? urand(1, 2) : urand(1, 8);
    cx = urand(40, 471);
    cy = urand(40, 471);
    random_beams(count, 16'h7FFF, beams);
    reference = pose_word(current_cfg, cx * 16 + 8, cy * 16 + 8, urand(0, 65535), 1'b1);
    if (chance(70))
      tune_ranges(current_cfg, reference, 48, beams);
    void'(queue_scan(beams, chance(50)));
    for (int p = 0; p < poses_in_batch; p++) begin
      if (chance(8))
        send_pose(pose_word(current_cfg, urand(-40, 552) * 16 + urand(0, 15),
                            urand(-40, 552) * 16 + urand(0, 15), urand(0, 65535), p == 0));
      else
        send_pose(pose_word(current_cfg, (cx + urand(-6, 6)) * 16 + urand(0, 15),
                            (cy + urand(-6, 6)) * 16 + urand(0, 15),
                            int'(reference[47:32]) + urand(-300, 300), p == 0));
    end
  endtask

  // Pick a tile near a recent pose whose last write is surely done
  function automatic int tile_near_traffic();
    int sx;
    int sy;
    int t;
    logic [63:0] word;
    for (int tries = 0; tries < 20; tries++) begin
      if (poses.size() > epoch_first_pose)
        word = poses[urand(epoch_first_pose, poses.size() - 1)].word;
      else
        word = pose_word(current_cfg, 256 * 16, 256 * 16, 0, 1'b0);
      start_cell(current_cfg, word[15:0], word[31:16], sx, sy);
      sx += urand(-40, 40);
      sy += urand(-40, 40);
      if (in_window(sx, sy)) begin
        t = tile_index(sx, sy);
        if (map.last_written_by(t) < cycle)
          return t;
      end
    end
    return -1;
  endfunction

  task automatic random_plain_tiles();
    int t;
    int used [$];
    logic [127:0] word;
    repeat (urand(1, 3)) begin
      t = tile_near_traffic();
      if (t >= 0 && !(t inside {used})) begin
        used.push_back(t);
        word = map_now[t];
        repeat (urand(1, 2))
          word[urand(0, 127)] ^= 1'b1;
        tile_queue.push_back(tile_word(t, word, 1'b0));
      end
    end
  endtask

  task automatic random_barrier_tiles();
    int t;
    int used [$];
    repeat (urand(1, 2)) begin
      t = tile_near_traffic();
      if (t >= 0 && !(t inside {used})) begin
        used.push_back(t);
        tile_queue.push_back(tile_word(t, random_tile(urand(0, 80)), 1'b1));
      end
    end
  endtask

  task automatic random_trig_write();
    int entry;
    logic [63:0] word;
    entry = urand(0, 255);
    word = trig_word(chance(50) ? entry : urand(0, 255));
    word[15:0] = word[15:0] - 16'(urand(0, 3));
    word[63:48] = 16'(rand64());
    write_trig(entry, word);
  endtask

  // Frames for other nodes, pass-through words and registers without effect
  task automatic ring_misc();
    logic [15:0] value;
    logic [7:0] address;
    repeat (urand(2, 6)) begin
      case (urand(0, 5))
        0: ring_frame(2'(urand(0, 1)), 6'(urand(1, 63)), 8'(rand64()), 16'(rand64()));
        1: ring_frame(2'(urand(2, 3)), 6'(rand64()), 8'(rand64()), 16'(rand64()));
        2: begin
          address = 8'(rand64());
          if (!(address inside {REG_STATUS, REG_COMMIT, REG_TRIG_DATA3}))
            ring_write(address, 16'(rand64()));
        end
        3: ring_write(8'(urand(8'h20, 8'h28)), 16'(rand64()));
        4: ring_read(8'(rand64()), value);
        default: ring_read(8'(urand(8'h00, 8'h28)), value);
      endcase
    end
    ring_drain();
    staged_cfg = shadow_config(REG_CONFIG);
  endtask

  task automatic test_random();
    int pick;
    config_t cfg;
    cfg = random_config(16, 72);
    bring_up(cfg, urand(5, 40));
    for (int round = 0; round < 48; round++) begin
      if (urand(0, 4) == 0)
        set_backpressure(urand(0, 2) * 30, urand(0, 2) * 35, urand(0, 2) * 30,
                         chance(40) ? 100 : urand(3, 90), urand(0, 1) * 30);
      pick = urand(0, 99);
      if (pick < 50) begin
        wait_outstanding_below(8);
        random_batch();
      end else if (pick < 60) begin
        $display("rce_tb: round %0d, commit with traffic", round);
        commit_config(random_config(8, 72));
      end else if (pick < 67) begin
        $display("rce_tb: round %0d, trig write with traffic", round);
        random_trig_write();
      end else if (pick < 78) begin
        random_plain_tiles();
      end else if (pick < 85) begin
        random_barrier_tiles();
      end else if (pick < 94) begin
        ring_misc();
      end else begin
        wait_scores();
        expect_status(4'b0001, 4'b0011, "on an idle ring between rounds");
      end
    end
    check_quiet_end();
  endtask

  // Test: scan hand-over
  task automatic test_scans();
    config_t cfg;
    logic [31:0] beams [$];
    logic [63:0] reference;
    int lengths [8];
    int first;
    cfg = plain_config(16'h0200, 16'h0480, 40 * 16);
    bring_up(cfg, 15);
    reference = pose_word(cfg, 200 * 16, 300 * 16, 16'h4000, 1'b1);

    // Back-to-back scans with four particles in flight
    $display("rce_tb: back-to-back scans of different lengths");
    lengths = '{37, 100, 1, 2, 64, 3, 12, 80};
    foreach (lengths[s]) begin
      random_beams(lengths[s], 0, beams);
      tune_ranges(cfg, reference, 40, beams);
      void'(queue_scan(beams));
      for (int p = 0; p < 6; p++)
        send_pose(pose_word(cfg, (200 + urand(-4, 4)) * 16 + urand(0, 15),
                            (300 + urand(-4, 4)) * 16 + urand(0, 15),
                            16'h4000 + urand(-2000, 2000), p == 0));
    end
    wait_scores();

    // A new-scan pose that arrives before its scan
    $display("rce_tb: new-scan pose ahead of its scan");
    first = poses.size();
    send_pose(pose_word(cfg, 210 * 16, 290 * 16, 16'h1234, 1'b1));
    send_pose(pose_word(cfg, 211 * 16, 291 * 16, 16'h2345, 1'b0));
    repeat (400)
      @(posedge clk);
    if (score_head > first)
      fail("a new-scan pose scored before any scan was loaded");
    set_backpressure(0, 80, 0, 100, 0);
    random_beams(9, 0, beams);
    tune_ranges(cfg, reference, 40, beams);
    void'(queue_scan(beams));
    wait_scores();
    set_backpressure(0, 0, 0, 100, 0);

    // Full-length scans, with and without the end mark on beam 511
    $display("rce_tb: 512-beam scans");
    cfg.range_max = 16'(10 * 16);
    commit_config(cfg);
    for (int s = 0; s < 3; s++) begin
      random_beams(512, 0, beams);
      tune_ranges(cfg, reference, 30, beams);
      void'(queue_scan(beams, s != 1));
      send_pose(pose_word(cfg, 200 * 16 + urand(0, 15), 300 * 16 + urand(0, 15), urand(0, 65535), 1'b1));
      send_pose(pose_word(cfg, 202 * 16, 303 * 16, urand(0, 65535), 1'b0));
    end

    // A short scan behind them, so that the unmarked scan must end at beam 511
    random_beams(5, 0, beams);
    tune_ranges(cfg, reference, 30, beams);
    void'(queue_scan(beams));
    send_pose(pose_word(cfg, 201 * 16, 301 * 16, 16'h4000, 1'b1));
    wait_scores();

    // Scans under back-pressure on every port
    $display("rce_tb: scans under back-pressure");
    cfg.range_max = 16'(30 * 16);
    commit_config(cfg);
    set_backpressure(40, 60, 0, 40, 0);
    for (int s = 0; s < 6; s++) begin
      random_beams(urand(1, 40), 0, beams);
      tune_ranges(cfg, reference, 30, beams);
      void'(queue_scan(beams));
      first = urand(1, 5);
      for (int p = 0; p < first; p++)
        send_pose(pose_word(cfg, (200 + urand(-9, 9)) * 16, (300 + urand(-9, 9)) * 16,
                            urand(0, 65535), p == 0));
    end
    check_quiet_end();
  endtask

  // Test: commits, trig writes and the window move
  task automatic test_commit();
    config_t a;
    config_t b;
    config_t c;
    config_t d;
    logic [31:0] beams [$];
    logic [31:0] long_beams [$];
    logic [63:0] reference;
    logic [63:0] word;
    logic [15:0] status;
    logic [15:0] value;
    logic [127:0] previous [TILE_COUNT];
    int first;
    int entry;
    int octant;

    a = plain_config(16'h0100, 16'h0100, 60 * 16);
    bring_up(a, 12);
    reference = pose_word(a, 250 * 16, 250 * 16, 16'h0800, 1'b1);

    // Commit with four particles in flight
    $display("rce_tb: commit with four particles in flight");
    random_beams(96, 0, long_beams);
    tune_ranges(a, reference, 24, long_beams);
    void'(queue_scan(long_beams));
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(a, (250 + p) * 16, 250 * 16, 16'h0800 + p * 64, p == 0));
    repeat (150)
      @(posedge clk);
    if (score_head != poses.size() - 4 || poses.size() == 0)
      fail("the four particles were not all in flight at the commit");
    b = a;
    b.k_hit = 16'd1200;
    b.w_rand = 16'h0100;
    b.range_max = 16'(56 * 16);
    commit_config(b);
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(b, (250 + p) * 16, 251 * 16, 16'h0800 + p * 64, 1'b0));
    wait_scores();
    random_beams(64, 0, beams);
    tune_ranges(a, reference, 24, beams);

    // Commit and trig write refused while busy
    $display("rce_tb: refused commit and trig write while busy");
    random_beams(128, 0, long_beams);
    tune_ranges(b, reference, 24, long_beams);
    void'(queue_scan(long_beams));
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(b, (250 + p) * 16, 252 * 16, 16'h0800 + p * 1000, p == 0));
    repeat (300)
      @(posedge clk);
    c = b;
    c.w_hit = 16'h3000;
    c.origin_x = 16'h0110;
    commit_config(c);
    for (int p = 0; p < 2; p++)
      send_pose(pose_word(c, (250 + p) * 16, 253 * 16, 16'h0800 + p * 1000, 1'b0));
    repeat (100)
      @(posedge clk);
    d = c;
    d.w_short = 16'h0200;
    d.lambda_short = 16'd3000;
    commit_config(d, 1'b0);
    stage_config(a);
    ring_write(REG_COMMIT, 16'hFFFF, 1'b1);
    ring_write(REG_TRIG_DATA3, 16'h0000, 1'b1);
    ring_read(REG_STATUS, status);
    if (status[3:1] != 3'b111)
      fail($sformatf("STATUS %h after writes while busy, expected refused, committed and busy", status));
    ring_write(REG_STATUS, 16'h0000);
    ring_read(REG_STATUS, status);
    if (status[3] || !status[1])
      fail($sformatf("STATUS %h after a STATUS write, expected refused clear and still busy", status));
    for (int i = 0; i < 9; i++)
      ring_read(REG_COMMITTED + 8'(i), value);
    current_cfg = d;
    wait_idle(1'b1);
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(d, (250 + p) * 16, 254 * 16, 16'h0800 + p * 1000, 1'b0));
    wait_scores();

    // Trig write with particles in flight
    $display("rce_tb: trig write with particles in flight");
    void'(queue_scan(beams));
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(d, (250 + p) * 16, 255 * 16, 16'h0800, p == 0));
    repeat (200)
      @(posedge clk);
    beam_direction(16'h0800, beams[0][15:0], octant, entry);
    word = trig_word(255 - entry);
    word[63:48] = 16'h5A5A;
    first = trig_writes.size();
    write_trig(entry, word, 1'b0);
    wait_trig_seen(first + 1);

    // Restage the trig registers while the write is held, which must not change what lands
    ring_write(REG_TRIG_INDEX, 16'(entry ^ 8'hFF));
    for (int i = 0; i < 3; i++)
      ring_write(REG_TRIG_DATA0 + 8'(i), ~word[16 * i +: 16]);
    repeat (SYNC_SLACK)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(d, (250 + p) * 16, 256 * 16, 16'h0800, 1'b0));
    repeat (100)
      @(posedge clk);
    expect_status(4'b0111, 4'b1111, "with a trig write held by particles in flight");
    ring_write(REG_TRIG_DATA3, 16'h1111, 1'b1);
    expect_status(4'b1110, 4'b1110, "after a second trig write while busy");
    ring_write(REG_STATUS, 16'hFFFF);
    wait_idle(1'b1);
    for (int p = 0; p < 4; p++)
      send_pose(pose_word(d, (250 + p) * 16, 257 * 16, 16'h0800, 1'b0));
    wait_scores();
    write_trig(entry, trig_word(entry));

    // Move the window
    $display("rce_tb: window move");
    previous = map_now;
    for (int t = 0; t < TILE_COUNT; t++)
      map_now[t] = random_tile(30);
    send_changed_tiles(previous, 1'b0);
    a = d;
    a.origin_x = d.origin_x + 16'h0400;
    a.origin_y = d.origin_y - 16'h0200;
    while (tile_queue.size() != 0)
      @(posedge clk);
    commit_config(a);
    first = poses.size();
    for (int p = 0; p < 6; p++)
      send_pose(pose_word(a, (240 + p) * 16, 260 * 16, 16'h0800 + p * 2000, 1'b0));
    wait_scores();

    // Ring frames for other nodes and registers without effect
    $display("rce_tb: ring pass-through and register map");
    for (int hop = 1; hop < 64; hop += 7) begin
      ring_frame(2'd0, 6'(hop), 8'(rand64()), 16'(rand64()));
      ring_frame(2'd1, 6'(hop), REG_ID, 16'(rand64()));
    end
    ring_frame(2'd2, 6'd0, REG_STATUS, 16'h1234);
    ring_frame(2'd3, 6'd0, REG_COMMIT, 16'h5678);
    ring_frame(2'd3, 6'd5, 8'hFF, 16'h9ABC);
    ring_write(REG_ID, 16'hFFFF);
    ring_write(8'h08, 16'hFFFF);
    ring_write(8'h0F, 16'hFFFF);
    ring_write(8'h19, 16'hFFFF);
    ring_write(8'h21, 16'hFFFF);
    ring_write(8'h29, 16'hFFFF);
    ring_write(8'hFF, 16'hFFFF);

    // Write and read back complementary patterns in the staged registers but TRIG_DATA3
    for (int i = 0; i < 2; i++) begin
      for (int address = REG_TRIG_INDEX; address < REG_TRIG_DATA3; address++) begin
        ring_write(8'(address), i == 0 ? 16'h5AC3 : 16'hA53C);
        ring_read(8'(address), value);
      end
      for (int address = REG_CONFIG; address <= REG_CONFIG + 8; address++) begin
        ring_write(8'(address), i == 0 ? 16'hC35A : 16'h3CA5);
        ring_read(8'(address), value);
      end
    end
    ring_write(REG_TRIG_INDEX, 16'h00A5);
    ring_write(REG_TRIG_DATA0, 16'h1357);
    ring_write(REG_TRIG_DATA0 + 1, 16'h2468);
    ring_write(REG_TRIG_DATA0 + 2, 16'h9BDF);
    for (int address = 0; address < 8'h2C; address++)
      ring_read(8'(address), value);
    ring_read(8'hFF, value);
    ring_read(8'h80, value);
    ring_gap_pct = 60;
    for (int i = 0; i < 9; i++) begin
      ring_write(REG_CONFIG + 8'(i), 16'(rand64()));
      ring_read(REG_CONFIG + 8'(i), value);
    end
    ring_gap_pct = 0;
    ring_drain();
    staged_cfg = shadow_config(REG_CONFIG);

    // Second commits around the cycle in which busy clears
    $display("rce_tb: commits as busy clears");
    for (int k = 0; k < 8; k++) begin
      commit_after_release(k % 2 == 1, 4 + k / 2);
      for (int p = 0; p < 2; p++)
        send_pose(pose_word(current_cfg, (240 + urand(0, 5)) * 16, (260 + urand(0, 5)) * 16,
                            urand(0, 65535), 1'b0));
      wait_scores();
    end

    // Commits with traffic under back-pressure
    $display("rce_tb: commits under back-pressure");
    set_backpressure(30, 30, 0, 50, 30);
    for (int r = 0; r < 6; r++) begin
      random_beams(urand(8, 40), 0, beams);
      tune_ranges(a, pose_word(a, 240 * 16, 260 * 16, 16'h0800, 1'b1), 30, beams);
      void'(queue_scan(beams));
      for (int p = 0; p < 5; p++)
        send_pose(pose_word(current_cfg, (240 + urand(-5, 5)) * 16, (260 + urand(-5, 5)) * 16,
                            urand(0, 65535), p == 0));
      repeat (urand(0, 400))
        @(posedge clk);
      c = random_config(20, 60);
      c.origin_x = a.origin_x + 16'(urand(-64, 64));
      c.origin_y = a.origin_y + 16'(urand(-64, 64));
      commit_config(c);
    end
    check_quiet_end();
  endtask

  // Test: start cells, window edges, octants and arithmetic corners
  task automatic edge_scan(output logic [31:0] beams [$]);
    int offsets [8];
    offsets = '{0, 1, 16'h1F, 16'h20, 16'h1000, 16'h1FDF, 16'h1FE0, 16'h1FFF};
    beams = {};
    for (int o = 0; o < 8; o++)
      foreach (offsets[i])
        beams.push_back(beam_word(o * 16'h2000 + offsets[i], urand(0, 16'h7FFF)));
  endtask

  task automatic edge_poses(config_t cfg, int heading);
    int cells [$];
    cells = {100, 100, 0, 200, 511, 300, 200, 0, 300, 511, 0, 0, 511, 511, 0, 511, 511, 0,
              -1, 200, 512, 200, 200, -1, 200, 512, 140, 300, 300, 300, 5, 250, 506, 260};
    for (int i = 0; i < cells.size(); i += 2)
      send_pose(pose_word(cfg, cells[i] * 16 + urand(0, 15), cells[i + 1] * 16 + urand(0, 15),
                          heading, 1'b0));

    // Fractions on both sides of the window's low edges
    send_pose(pose_word(cfg, -1, 100 * 16, heading, 1'b0));
    send_pose(pose_word(cfg, 0, 100 * 16, heading, 1'b0));
    send_pose(pose_word(cfg, 100 * 16, -1, heading, 1'b0));
    send_pose(pose_word(cfg, 512 * 16 - 1, 100 * 16, heading, 1'b0));
    send_pose(pose_word(cfg, 512 * 16, 100 * 16, heading, 1'b0));
    send_pose({1'b0, 15'h7FFF, 16'(heading), 16'hFFFF, 16'hFFFF});
    send_pose({1'b0, 15'h0000, 16'(heading), cfg.origin_y - 16'h0001, cfg.origin_x});

    // Offsets with one high bit alone, whose low bits point at the occupied cell (100, 100)
    for (int bit_index = 13; bit_index < 16; bit_index++) begin
      send_pose(pose_word(cfg, (1 << bit_index) + 100 * 16, 100 * 16, heading, 1'b0));
      send_pose(pose_word(cfg, 100 * 16, (1 << bit_index) + 100 * 16, heading, 1'b0));
    end
  endtask

  task automatic test_edges();
    config_t cfg;
    config_t high;
    logic [31:0] beams [$];
    logic [31:0] tuned [$];
    logic [127:0] previous [TILE_COUNT];
    logic [63:0] reference;
    int ranges [$];
    cfg = plain_config(16'h0123, 16'h0F0A, 40 * 16);
    bring_up(cfg, 0);

    // Place an occupied start cell, a wall, a block and the far corner
    previous = map_now;
    set_cell(100, 100, 1'b1);
    for (int y = 0; y < 512; y++)
      set_cell(150, y, 1'b1);
    for (int y = 398; y <= 402; y++)
      for (int x = 398; x <= 402; x++)
        set_cell(x, y, 1'b1);
    set_cell(511, 511, 1'b1);
    set_cell(0, 0, 1'b0);
    send_changed_tiles(previous, 1'b1);
    wait_tiles_written();

    $display("rce_tb: octant boundaries from edge, corner and outside starts");
    edge_scan(beams);
    void'(queue_scan(beams));
    send_pose(pose_word(cfg, 300 * 16, 300 * 16, 0, 1'b1));
    edge_poses(cfg, 0);
    edge_poses(cfg, 16'h1234);
    wait_scores();

    // Start cells below a high origin, where the difference has its sign bit and cell 100 alone
    $display("rce_tb: start cells below a high origin");
    for (int axis = 0; axis < 2; axis++) begin
      high = cfg;
      if (axis == 0) begin
        high.origin_x = 16'hF9D0;
        commit_config(high);
        send_pose({1'b0, 15'(rand64()), 16'h0000, high.origin_y + 16'h0640, 16'h0010});
      end else begin
        high.origin_y = 16'hF9D0;
        commit_config(high);
        send_pose({1'b0, 15'(rand64()), 16'h0000, 16'h0010, high.origin_x + 16'h0640});
      end
      wait_scores();
    end
    commit_config(cfg);

    // Ranges matched to the expected range, so that the hit term is large
    $display("rce_tb: measured ranges at the expected range");
    reference = pose_word(cfg, 140 * 16 + 3, 300 * 16 + 5, 16'h0000, 1'b1);
    tuned = beams;
    tune_ranges(cfg, reference, 0, tuned);
    void'(queue_scan(tuned));
    send_pose(reference);
    tune_ranges(cfg, reference, 3, tuned);
    void'(queue_scan(tuned));
    send_pose(reference);
    send_pose(pose_word(cfg, 300 * 16, 300 * 16, 16'h5555, 1'b0));
    wait_scores();

    // Range limits: the largest, none and the smallest
    $display("rce_tb: range limits");
    ranges = {16'hFFF0, 0, 8, 16, 24, 16'h1000};
    foreach (ranges[r]) begin
      cfg.range_max = 16'(ranges[r]);
      commit_config(cfg);
      edge_scan(beams);
      if (r == 0)
        beams[5][30:16] = 15'h7FFF;
      void'(queue_scan(beams));
      send_pose(pose_word(cfg, 5 * 16, 250 * 16, 0, 1'b1));
      send_pose(pose_word(cfg, 506 * 16, 260 * 16, 16'h4000, 1'b0));
      send_pose(pose_word(cfg, 100 * 16 + 8, 100 * 16 + 8, 16'h2000, 1'b0));
      send_pose(pose_word(cfg, 300 * 16, 300 * 16, 16'h9000, 1'b0));
      wait_scores();
    end

    // Arithmetic corners of the scorer
    $display("rce_tb: scorer corners");
    cfg = plain_config(16'h0123, 16'h0F0A, 40 * 16);
    for (int k = 0; k < 6; k++) begin
      case (k)
        0: begin
          cfg.k_hit = 16'hFFFF;
          cfg.lambda_short = 16'hFFFF;
          cfg.w_hit = 16'hFFFF;
          cfg.w_short = 16'hFFFF;
          cfg.w_max = 16'hFFFF;
          cfg.w_rand = 16'hFFFF;
        end
        1: begin
          cfg.w_hit = 16'h0000;
          cfg.w_short = 16'h0000;
          cfg.w_max = 16'h0000;
          cfg.w_rand = 16'h0000;
        end
        2: begin
          cfg.k_hit = 16'h0000;
          cfg.lambda_short = 16'h0000;
          cfg.w_hit = 16'h0001;
          cfg.w_rand = 16'h0000;
        end
        3: begin
          cfg.w_hit = 16'h0000;
          cfg.w_short = 16'h0000;
          cfg.w_max = 16'h0001;
          cfg.w_rand = 16'h0000;
          cfg.range_max = 16'h0200;
        end
        4: begin
          cfg.k_hit = 16'h0001;
          cfg.lambda_short = 16'h0001;
          cfg.w_hit = 16'h8000;
          cfg.w_short = 16'h8000;
          cfg.w_max = 16'h8000;
          cfg.w_rand = 16'h8000;
          cfg.range_max = 16'h7FF0;
        end
        default: cfg = random_config(30, 60);
      endcase
      cfg.origin_x = 16'h0123;
      cfg.origin_y = 16'h0F0A;
      commit_config(cfg);
      reference = pose_word(cfg, 140 * 16 + 3, 300 * 16 + 5, 16'h0000, 1'b1);
      edge_scan(beams);
      beams[0][30:16] = 15'h0000;
      beams[1][30:16] = 15'h7FFF;
      beams[2][30:16] = 15'(cfg.range_max);
      beams[3][30:16] = 15'(cfg.range_max - 1);
      tuned = beams;
      tune_ranges(cfg, reference, 1, tuned);
      for (int i = 0; i < 4; i++)
        tuned[i] = beams[i];
      void'(queue_scan(tuned));
      send_pose(reference);
      send_pose(pose_word(cfg, 300 * 16, 300 * 16, 16'h1000, 1'b0));
      send_pose(pose_word(cfg, 100 * 16, 100 * 16, 16'h1000, 1'b0));
      wait_scores();
    end

    // Unsaturated hit terms over a sweep of range errors
    $display("rce_tb: hit term over a sweep of range errors");
    cfg = plain_config(16'h0123, 16'h0F0A, 60 * 16);
    cfg.k_hit = 16'h1000;
    cfg.w_hit = 16'hFFFF;
    cfg.w_short = 16'h0000;
    cfg.w_max = 16'h0000;
    cfg.w_rand = 16'h0001;
    commit_config(cfg);
    for (int k = 0; k < 4; k++) begin
      reference = pose_word(cfg, 140 * 16 + 3 * k, 300 * 16 + 5, 16'h0000 + k * 16'h1000, 1'b1);
      beams = {};
      for (int b = 0; b < 96; b++)
        beams.push_back(beam_word(urand(-9000, 9000) + (b % 2) * 16'h8000, 0));
      sweep_ranges(cfg, reference, k + 1, beams);
      void'(queue_scan(beams));
      send_pose(reference);
      wait_scores();
    end

    // Small K_HIT keeps the hit term alive out to range errors of 60 cells
    $display("rce_tb: hit term over large range errors");
    for (int k = 0; k < 2; k++) begin
      cfg.k_hit = k == 0 ? 16'h0040 : 16'h0010;
      commit_config(cfg);
      reference = pose_word(cfg, 140 * 16 + 5 * k, 300 * 16 + 5, 16'h0800 + k * 16'h3000, 1'b1);
      beams = {};
      for (int b = 0; b < 96; b++)
        beams.push_back(beam_word(urand(-9000, 9000) + (b % 2) * 16'h8000, 0));
      sweep_ranges(cfg, reference, 19 + 2 * k, beams);
      void'(queue_scan(beams));
      send_pose(reference);
      wait_scores();
    end

    // Beams that leave the window east and north, with walls on the opposite edges
    $display("rce_tb: beams leaving the window");
    previous = map_now;
    for (int i = 0; i < 512; i++) begin
      set_cell(0, i, 1'b1);
      set_cell(i, 0, 1'b1);
    end
    send_changed_tiles(previous, 1'b1);
    cfg = plain_config(16'h0123, 16'h0F0A, 16'hFFF0);
    commit_config(cfg);
    beams = {};
    for (int b = 0; b < 64; b++)
      beams.push_back(beam_word(urand(-16'h1C00, 16'h1C00), urand(0, 16'h7FFF)));
    void'(queue_scan(beams));
    for (int p = 0; p < 24; p++)
      if (p % 2 == 0)
        send_pose(pose_word(cfg, urand(500, 511) * 16 + urand(0, 15), urand(20, 490) * 16,
                            urand(-400, 400), p == 0));
      else
        send_pose(pose_word(cfg, urand(20, 490) * 16, urand(500, 511) * 16 + urand(0, 15),
                            16'h4000 + urand(-400, 400), 1'b0));
    check_quiet_end();
  endtask

  // Steps and tile fetches of one beam on an empty window
  function automatic void march_cost(config_t cfg, logic [63:0] pose, logic [31:0] beam,
                                     output int steps, output int fetches);
    logic [63:0] words [TRIG_ENTRIES];
    bit loaded [TRIG_ENTRIES];
    int xs [$];
    int ys [$];
    int sx;
    int sy;
    int octant;
    int index;
    int m;
    build_table(trig_writes.size(), words, loaded);
    start_cell(cfg, pose[15:0], pose[31:16], sx, sy);
    beam_direction(pose[47:32], beam[15:0], octant, index);
    endpoint(cfg.range_max, words[index][15:0], words[index][31:16], steps, m);
    bresenham_cells(sx, sy, octant, steps, m, xs, ys);
    fetches = 1;
    foreach (xs[i]) begin
      if (tile_index(xs[i], ys[i]) != tile_index(sx, sy))
        fetches++;
      sx = xs[i];
      sy = ys[i];
    end
  endfunction

  // Time a particle of MARCHERS equal beams against one of one-cell beams on an idle engine.
  // The longer one may add a cycle a step and, for each further fetch, five cycles and a
  // wait of MARCHERS grants. The one-cell particle takes at least four cycles a fetch.
  task automatic check_march_time(config_t cfg, int angle);
    config_t short_cfg;
    logic [31:0] beams [$];
    logic [63:0] pose;
    int first;
    int steps [2];
    int fetches [2];
    longint took [2];
    longint bound;
    repeat (MARCHERS)
      beams.push_back(beam_word(angle, urand(0, 16'h7FFF)));
    void'(queue_scan(beams));
    wait_range_sent();
    repeat (20)
      @(posedge clk);
    short_cfg = cfg;
    short_cfg.range_max = 16'd16;
    for (int k = 0; k < 2; k++) begin
      commit_config(k == 0 ? short_cfg : cfg);
      pose = pose_word(current_cfg, 256 * 16, 256 * 16, 0, k == 0);
      march_cost(current_cfg, pose, beams[0], steps[k], fetches[k]);
      first = poses.size();
      send_pose(pose);
      wait_scores();
      took[k] = poses[first].score - poses[first].transfer;
    end
    bound = took[0] + (steps[1] - steps[0]) + (5 + MARCHERS) * fetches[1] - 4 * fetches[0]
            + MARCHERS;
    $display("rce_tb: angle %h, %0d and %0d steps, %0d and %0d fetches, %0d and %0d cycles (bound %0d)",
             16'(angle), steps[0], steps[1], fetches[0], fetches[1], took[0], took[1], bound);
    if (took[1] > bound)
      fail($sformatf("particle of %0d-step beams at angle %h took %0d cycles, more than %0d",
                     steps[1], 16'(angle), took[1], bound));
  endtask

  // Test: barrier and plain tile writes
  task automatic test_tiles();
    config_t cfg;
    logic [31:0] beams [$];
    logic [31:0] long_beams [$];
    logic [63:0] reference;
    logic [127:0] previous [TILE_COUNT];
    logic [127:0] word;
    int used [$];
    int flips;
    int wall_tile;
    int first;
    int tries;
    int aligned;

    cfg = plain_config(16'h0300, 16'h0300, 60 * 16);
    bring_up(cfg, 0);
    reference = pose_word(cfg, 100 * 16 + 8, 200 * 16 + 4, 16'h0000, 1'b1);
    for (int b = 0; b < 48; b++)
      beams.push_back(beam_word(urand(-1500, 1500), 0));
    tune_ranges(cfg, reference, 40, beams);
    void'(queue_scan(beams));
    send_pose(reference);
    wait_scores();

    // Barrier ordering against particles in flight and a pose in the same cycle
    $display("rce_tb: barrier writes against poses");
    aligned = 0;
    for (tries = 0; tries < 6; tries++) begin
      wall_tile = tile_index(100 + 16 + 16 * tries, 200);
      for (int p = 0; p < 2; p++)
        send_pose(pose_word(cfg, (100 + p) * 16, 200 * 16 + p, urand(-500, 500), 1'b0));
      repeat (20)
        @(posedge clk);
      while (pose_queue.size() != 0 || pose_valid)
        @(posedge clk);
      first = same_cycle_barriers;
      #0.1;
      pose_queue.push_back(pose_word(cfg, 101 * 16, 201 * 16, 16'h0010, 1'b0));
      tile_queue.push_back(tile_word(wall_tile, ~map_now[wall_tile], 1'b1));
      send_pose(pose_word(cfg, 102 * 16, 199 * 16, 16'hFFF0, 1'b0));
      send_pose(pose_word(cfg, 103 * 16, 200 * 16, 16'h0000, 1'b0));
      wait_scores();
      if (same_cycle_barriers > first)
        aligned++;
    end
    if (aligned == 0)
      fail("no pose transferred in the same cycle as a barrier");

    // Plain writes on the beam paths of particles in flight
    $display("rce_tb: plain writes with particles in flight");
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 4; p++)
        send_pose(pose_word(cfg, (100 + urand(0, 3)) * 16, (200 + urand(-3, 3)) * 16,
                            urand(-800, 800), 1'b0));
      repeat (urand(5, 120))
        @(posedge clk);
      for (int k = 0; k < 3; k++) begin
        wall_tile = tile_index(124 + 12 * k + urand(0, 11), 200 + urand(-8, 8));
        if (map.last_written_by(wall_tile) < cycle) begin
          word = map_now[wall_tile];
          word[urand(0, 127)] ^= 1'b1;
          tile_queue.push_back(tile_word(wall_tile, word, 1'b0));
        end
      end
      wait_scores();
    end

    // Tile port back-pressure behind barriers held by long particles
    $display("rce_tb: barriers held by long particles");
    random_beams(128, 0, long_beams);
    tune_ranges(cfg, reference, 40, long_beams);
    void'(queue_scan(long_beams));
    send_pose({1'b1, reference[62:0]});
    for (int p = 1; p < 4; p++)
      send_pose(pose_word(cfg, (100 + p) * 16, 200 * 16, urand(0, 65535), 1'b0));
    repeat (200)
      @(posedge clk);
    tile_backpressure_seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      wall_tile = tile_index(100 + 16 * (k % 4) - 32, 200 + 8 * (k / 4) - 4);
      tile_queue.push_back(tile_word(wall_tile, random_tile(100), 1'b1));
    end
    send_pose(pose_word(cfg, 104 * 16, 201 * 16, 16'h0000, 1'b0));
    wait_scores();
    wait_tiles_written();
    if (!tile_backpressure_seen)
      fail("tile_ready never fell while barriers waited for particles in flight");

    // Mixed tile traffic on every bank while marchers fetch
    $display("rce_tb: mixed tile traffic on every bank");
    set_backpressure(20, 0, 40, 70, 0);
    void'(queue_scan(beams));
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < 3; p++)
        send_pose(pose_word(cfg, (100 + urand(-20, 20)) * 16, (200 + urand(-20, 20)) * 16,
                            urand(0, 65535), r == 0 && p == 0));
      used = {};
      flips = 0;
      for (int k = 0; k < 8; k++) begin
        wall_tile = tile_index(urand(60, 140), urand(160, 240));
        if (map.last_written_by(wall_tile) < cycle && !(wall_tile inside {used})) begin
          used.push_back(wall_tile);
          if (k % 3 != 0 || flips == 2) begin
            tile_queue.push_back(tile_word(wall_tile, random_tile(20), 1'b1));
          end else begin
            flips++;
            wall_tile = tile_index(chance(50) ? urand(60, 72) : urand(128, 140), urand(160, 240));
            if (map.last_written_by(wall_tile) < cycle && !(wall_tile inside {used})) begin
              used.push_back(wall_tile);
              word = map_now[wall_tile];
              word[urand(0, 127)] ^= 1'b1;
              tile_queue.push_back(tile_word(wall_tile, word, 1'b0));
            end
          end
        end
      end
      wait_scores();
      wait_tiles_written();
    end

    // Particle times against the marching figures, in four directions
    $display("rce_tb: particle times against the marching figures");
    set_backpressure(0, 0, 0, 100, 0);
    for (int d = 0; d < 4; d++)
      check_march_time(cfg, d * 16'h4000);
    check_quiet_end();
  endtask

  // Reset tests
  task automatic start_traffic(config_t cfg, int beams_count, int pose_count);
    logic [31:0] beams [$];
    logic [63:0] reference;
    reference = pose_word(cfg, 256 * 16, 256 * 16, 16'h3000, 1'b1);
    random_beams(beams_count, 0, beams);
    tune_ranges(cfg, reference, 30, beams);
    void'(queue_scan(beams));
    for (int p = 0; p < pose_count; p++)
      send_pose(pose_word(cfg, (256 + urand(-8, 8)) * 16 + urand(0, 15),
                          (256 + urand(-8, 8)) * 16 + urand(0, 15), urand(0, 65535), p == 0));
  endtask

  task automatic wait_scores_in_flight(int count);
    int first;
    first = score_head;
    while (score_head < first + count)
      @(posedge clk);
  endtask

  task automatic read_config_copies();
    logic [15:0] value;
    for (int i = 0; i < 9; i++) begin
      ring_read(REG_COMMITTED + 8'(i), value);
      ring_read(REG_CONFIG + 8'(i), value);
    end
  endtask

  task automatic test_core_reset();
    config_t a;
    config_t b;
    config_t c;
    realtime started;
    a = plain_config(16'h0400, 16'h0500, 36 * 16);
    bring_up(a, 20);
    release_cfg = a;
    release_poses = 3;

    // Core reset with particles in flight and a staged set that is never committed
    for (int round = 0; round < 3; round++) begin
      $display("rce_tb: core reset in mid-traffic, round %0d", round);
      set_backpressure(round * 20, round * 20, 0, 100 - round * 30, 0);
      start_traffic(a, 40, 10);
      start_traffic(a, 30, 4);
      b = random_config(10, 50);
      stage_config(b);
      ring_drain();
      wait_scores_in_flight(2);
      @(posedge clk);
      #(0.21 + 0.3 * round);
      started = $realtime;
      core_reset_begin();
      repeat (3)
        @(posedge ring_clk);
      expect_status(4'b0100, 4'b1101, "in a core reset");
      if ($realtime < started + RESET_NS)
        #(started + RESET_NS - $realtime);
      core_reset_end();
      wait_idle(1'b1);
      read_config_copies();
      wait_scores();
    end
    set_backpressure(0, 0, 0, 100, 0);

    // Sweep the reset edge across a commit crossing
    $display("rce_tb: core reset swept across a commit");
    c = a;
    release_poses = 1;
    for (int k = 0; k < 40; k++) begin
      c.w_rand = 16'(urand(0, 65535));
      c.k_hit = 16'(urand(500, 6000));
      stage_config(c);
      ring_write(REG_COMMIT, 16'h0000);
      current_cfg = c;
      release_cfg = c;
      wait_commit_seen(commits.size() + 1);
      #(0.21 + 1.0 * k);
      core_reset(RESET_NS);
      wait_idle(1'b1);
      if (k % 8 == 0)
        read_config_copies();
      wait_scores();
    end

    // Longer resets at random points of heavy traffic
    $display("rce_tb: core resets at random points");
    release_poses = 2;
    for (int r = 0; r < 4; r++) begin
      set_backpressure(urand(0, 40), urand(0, 40), 0, urand(20, 100), 0);
      start_traffic(c, urand(10, 60), urand(4, 9));
      repeat (urand(10, 1500))
        @(posedge clk);
      #0.33;
      core_reset(RESET_NS + real'(urand(0, 120)));
      wait_idle(1'b1);
      wait_scores();
    end
    set_backpressure(0, 0, 0, 100, 0);
    check_quiet_end();
  endtask

  task automatic test_ring_reset();
    config_t a;
    config_t b;
    config_t c;
    logic [15:0] value;
    a = plain_config(16'h0400, 16'h0500, 36 * 16);
    bring_up(a, 20);

    // Ring reset with particles in flight; the core keeps its banks
    for (int round = 0; round < 2; round++) begin
      $display("rce_tb: ring reset in mid-traffic, round %0d", round);
      start_traffic(current_cfg, 40, 12);
      b = random_config(10, 50);
      stage_config(b);
      wait_scores_in_flight(2);
      ring_reset(RESET_NS);
      ring_read(REG_ID, value);
      expect_status(4'b0000, 4'b1110, "after a ring reset");
      wait_idle(1'b1);
      for (int address = 0; address < 8'h2A; address++)
        ring_read(8'(address), value);
      start_traffic(current_cfg, 20, 4);
      c = random_config(10, 50);
      stage_config(c);
      ring_drain();
      wait_scores();
      expect_status(4'b0001, 4'b1111, "with the core configured");
      commit_config(c);
      start_traffic(c, 20, 4);
      wait_scores();
    end

    // A half frame before the reset must not shift the framing after it
    $display("rce_tb: ring reset after a header alone");
    ring_tx.push_back('{valid: 1'b1, data: {2'b00, 6'd0, REG_CONFIG}, refuse: 1'b0, unsure: 1'b0});
    ring_reset(RESET_NS);
    ring_read(REG_CONFIG, value);
    ring_read(REG_ID, value);

    // Sweep the reset edge across a commit crossing
    $display("rce_tb: ring reset swept across a commit");
    for (int k = 0; k < 32; k++) begin
      c = current_cfg;
      c.w_rand = 16'(urand(0, 65535));
      c.k_hit = 16'(urand(500, 6000));
      stage_config(c, 1'b1);
      ring_write(REG_COMMIT, 16'h0000);
      wait_commit_seen(commits.size() + 1);
      #(0.21 + 1.0 * k);
      ring_reset_begin();
      #(RESET_NS);
      ring_reset_end();
      ring_after_release();
      ring_read(REG_ID, value);
      wait_idle(1'b1);
      start_traffic(c, 6, 1);
      wait_scores();
      c.w_hit = 16'(urand(0, 65535));
      commit_config(c);
      start_traffic(c, 6, 1);
      wait_scores();
    end
    check_quiet_end();
  endtask

  task automatic test_both_reset();
    config_t a;
    config_t c;
    logic [15:0] value;
    int first;
    real skews [4];
    a = plain_config(16'h0400, 16'h0500, 36 * 16);
    bring_up(a, 20);
    release_poses = 2;

    // Both resets in mid-traffic, together and in either order
    skews = '{0.0, 23.7, -31.3, 0.6};
    foreach (skews[s]) begin
      $display("rce_tb: both resets in mid-traffic, ring skew %0.1f ns", skews[s]);
      start_traffic(current_cfg, 40, 12);
      stage_config(random_config(10, 50));
      wait_scores_in_flight(2);
      release_cfg = current_cfg;
      both_reset(RESET_NS, skews[s]);
      first = score_head;
      ring_read(REG_ID, value);
      expect_status(4'b0000, 4'b1111, "after both resets");
      for (int address = 8'h10; address < 8'h29; address++)
        ring_read(8'(address), value);
      repeat (300)
        @(posedge clk);
      if (score_head > first)
        fail("a particle scored after both resets before any commit");
      c = random_config(12, 40);
      c.origin_x = a.origin_x;
      c.origin_y = a.origin_y;
      commit_config(c);
      wait_scores();
    end

    // Sweep both resets across a commit crossing
    $display("rce_tb: both resets swept across a commit");
    release_poses = 1;
    c = current_cfg;
    for (int k = 0; k < 32; k++) begin
      c.w_rand = 16'(urand(0, 65535));
      c.k_hit = 16'(urand(500, 6000));
      stage_config(c, 1'b1);
      ring_write(REG_COMMIT, 16'h0000);
      wait_commit_seen(commits.size() + 1);
      release_cfg = c;
      #(0.21 + 1.0 * k);
      core_reset_begin();
      ring_reset_begin();
      end_all_configs();
      #(RESET_NS);
      core_reset_end();
      ring_reset_end();
      ring_after_release();
      c.w_hit = 16'(urand(0, 65535));
      commit_config(c);
      wait_scores();
    end
    check_quiet_end();
  endtask

  // Check the model against the corner cases in tests/cases
  function automatic int check_model_cases();
    logic [127:0] cases [0:63];
    logic [7:0] kind;
    logic [55:0] argument;
    logic [63:0] expected;
    logic [63:0] got;
    int xs [$];
    int ys [$];
    int n;
    int m;
    int count;
    int mismatches;
    foreach (cases[i])
      cases[i] = '0;
    $readmemh("tests/cases/model_corners.hex", cases);
    count = 0;
    mismatches = 0;
    while (count < 64 && cases[count][127:120] != 8'hFF) begin
      kind = cases[count][127:120];
      argument = cases[count][119:64];
      expected = cases[count][63:0];
      case (kind)
        8'h01: got = 64'(exp2n(argument[12:0]));
        8'h02: got = 64'(log2fx(argument[32:0]));
        8'h03: got = {16'h0000, trig_word(int'(argument[7:0]))[47:0]};
        8'h04: begin
          bresenham_cells(int'($signed(argument[55:40])), int'($signed(argument[39:24])),
                          int'(argument[23:16]), int'(argument[15:8]), int'(argument[7:0]), xs, ys);
          got = '0;
          foreach (xs[i])
            got = {got[47:0], 8'(xs[i]), 8'(ys[i])};
        end
        8'h05: begin
          endpoint(argument[47:32], argument[31:16], argument[15:0], n, m);
          got = {32'(n), 32'(m)};
        end
        default: got = ~expected;
      endcase
      if (got != expected) begin
        $display("BENCH FAIL: model case %0d (kind %h, argument %h) gives %h, expected %h", count,
                 kind, argument, got, expected);
        mismatches++;
      end
      count++;
    end
    if (count == 64 || count < 10) begin
      $display("BENCH FAIL: tests/cases/model_corners.hex gave %0d cases", count);
      mismatches++;
    end
    return mismatches;
  endfunction

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // Run
  initial begin
    int seed;
    int model_errors;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("errors=%d", error_limit))
      $display("rce_tb: stopping after %0d errors", error_limit);
    if ($value$plusargs("seed=%d", seed))
      rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand64());
    case (test_name)
      "workload": watchdog_ns = 600.0e3;
      "random": watchdog_ns = 2.0e6;
      default: watchdog_ns = 1.5e6;
    endcase

    model_errors = self_test() + check_model_cases();
    if (model_errors != 0) begin
      errors += model_errors;
      finish_run();
    end
    $display("rce_tb: model self-test passed");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "scans": test_scans();
      "commit": test_commit();
      "edges": test_edges();
      "tiles": test_tiles();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
