// Satinwood-RCE reference model

package rce_model_pkg;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int WINDOW_CELLS = 512;
  localparam int TILE_COUNT = 2048;
  localparam int TRIG_ENTRIES = 256;
  localparam int SUM_LIMIT = 65536;

  typedef struct packed {
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] range_max;
    logic [15:0] k_hit;
    logic [15:0] lambda_short;
    logic [15:0] w_hit;
    logic [15:0] w_short;
    logic [15:0] w_max;
    logic [15:0] w_rand;
  } config_t;

  typedef struct {
    bit hit;
    int k;
    int steps;
  } outcome_t;

  // Particle as seen from the ports: pose order and transfer cycles
  typedef struct {
    int seq;
    longint transfer;
    longint score;
  } particle_t;

  typedef struct {
    logic [127:0] word;
    bit barrier;
    int seq;
    int after;
    longint transfer;
  } tile_write_t;

  // Segment tables
  function automatic int exp_base(int s);
    case (s)
      0: return 32768;
      1: return 30048;
      2: return 27554;
      3: return 25268;
      4: return 23170;
      5: return 21247;
      6: return 19484;
      default: return 17867;
    endcase
  endfunction

  function automatic int exp_slope(int s);
    case (s)
      0: return 2720;
      1: return 2494;
      2: return 2286;
      3: return 2098;
      4: return 1923;
      5: return 1763;
      6: return 1617;
      default: return 1483;
    endcase
  endfunction

  function automatic int log_base(int s);
    case (s)
      0: return 0;
      1: return 11136;
      2: return 21098;
      3: return 30109;
      4: return 38336;
      5: return 45904;
      6: return 52911;
      default: return 59434;
    endcase
  endfunction

  function automatic int log_slope(int s);
    case (s)
      0: return 11136;
      1: return 9962;
      2: return 9011;
      3: return 8227;
      4: return 7568;
      5: return 7007;
      6: return 6523;
      default: return 6102;
    endcase
  endfunction

  // Piecewise-linear 2^-t, t in Q5.8, result in Q1.15
  function automatic int exp2n(logic [12:0] t);
    int n;
    int s;
    int u;
    int m;
    n = int'(t[12:8]);
    s = int'(t[7:5]);
    u = int'(t[4:0]);
    m = exp_base(s) - ((exp_slope(s) * u) >>> 5);
    return m >>> n;
  endfunction

  // Piecewise-linear log2(p / 2^31) in signed Q16.16
  function automatic logic [31:0] log2fx(logic [32:0] p);
    int k;
    logic [48:0] shifted;
    logic [15:0] f;
    int s;
    int u;
    int lg;
    if (p == 0)
      return 32'hFFE0_0000;
    k = 32;
    while (!p[k])
      k--;
    shifted = {p, 16'h0000} >> k;
    f = shifted[15:0];
    s = int'(f[15:13]);
    u = int'(f[12:0]);
    lg = log_base(s) + ((log_slope(s) * u) >>> 13);
    return 32'((k - 31) * 65536 + lg);
  endfunction

  // Expected trig-table word for one entry
  function automatic logic [63:0] trig_word(int index);
    real alpha;
    real c;
    real s;
    int cos_q;
    int sin_q;
    int sec_q;
    alpha = (real'(index) + 0.5) * 45.0 / 256.0 * 3.14159265358979323846 / 180.0;
    c = $cos(alpha);
    s = $sin(alpha);
    cos_q = $rtoi(32768.0 * c + 0.5);
    sin_q = $rtoi(32768.0 * s + 0.5);
    sec_q = $rtoi(16384.0 / c + 0.5);
    return {16'h0000, sec_q[15:0], sin_q[15:0], cos_q[15:0]};
  endfunction

  // Octant and trig-table index of one beam
  function automatic void beam_direction(input logic [15:0] heading, input logic [15:0] angle,
                                         output int octant, output int index);
    logic [15:0] theta;
    logic [12:0] phi;
    theta = heading + angle;
    octant = int'(theta[15:13]);
    phi = theta[13] ? ~theta[12:0] : theta[12:0];
    index = int'(phi[12:5]);
  endfunction

  // Major and minor distances to maximum range
  function automatic void endpoint(input logic [15:0] range_max, input logic [15:0] cos_q,
                                   input logic [15:0] sin_q, output int n, output int m);
    logic [31:0] major;
    logic [31:0] minor;
    major = 32'(range_max) * 32'(cos_q) + 32'h0004_0000;
    minor = 32'(range_max) * 32'(sin_q) + 32'h0004_0000;
    n = int'(major >> 19);
    m = int'(minor >> 19);
    if (m > n)
      m = n;
  endfunction

  // Start cell of a pose, fraction dropped toward minus infinity
  function automatic void start_cell(input config_t cfg, input logic [15:0] x, input logic [15:0] y,
                                     output int sx, output int sy);
    int rx;
    int ry;
    rx = int'(x) - int'(cfg.origin_x);
    ry = int'(y) - int'(cfg.origin_y);
    sx = rx >>> 4;
    sy = ry >>> 4;
  endfunction

  function automatic bit in_window(int cx, int cy);
    return cx >= 0 && cx < WINDOW_CELLS && cy >= 0 && cy < WINDOW_CELLS;
  endfunction

  function automatic int tile_index(int cx, int cy);
    return ((cy >>> 3) << 5) | (cx >>> 4);
  endfunction

  function automatic int tile_bit(int cx, int cy);
    return 16 * (cy & 7) + (cx & 15);
  endfunction

  function automatic void octant_axes(input int octant, output bit x_major,
                                      output int step_x, output int step_y);
    x_major = octant == 0 || octant == 3 || octant == 4 || octant == 7;
    step_x = (octant == 0 || octant == 1 || octant == 6 || octant == 7) ? 1 : -1;
    step_y = octant <= 3 ? 1 : -1;
  endfunction

  // One Bresenham step from (cx, cy) with error term d
  function automatic void bresenham_step(input int octant, input int n, input int m,
                                         inout int cx, inout int cy, inout int d);
    bit x_major;
    int step_x;
    int step_y;
    octant_axes(octant, x_major, step_x, step_y);
    if (x_major)
      cx += step_x;
    else
      cy += step_y;
    if (d > 0) begin
      if (x_major)
        cy += step_y;
      else
        cx += step_x;
      d += 2 * m - 2 * n;
    end else begin
      d += 2 * m;
    end
  endfunction

  // Log-likelihood of one beam
  function automatic logic [31:0] beam_score(config_t cfg, int z, int sec, bit hit, int k);
    longint zexp;
    longint d;
    longint a;
    longint sq;
    longint t_hit;
    longint t_short;
    longint term_hit;
    longint term_short;
    longint term_max;
    longint term_rand;
    longint p;
    if (hit) begin
      zexp = (longint'(k) * longint'(sec) + 512) >>> 10;
      if (zexp > 65535)
        zexp = 65535;
    end else begin
      zexp = longint'(cfg.range_max);
    end

    d = longint'(z) - zexp;
    a = d < 0 ? -d : d;
    if (a > 65535)
      a = 65535;
    sq = (a * a) >>> 4;
    if (sq > 65535)
      sq = 65535;
    t_hit = (sq * longint'(cfg.k_hit)) >>> 8;
    if (t_hit > 8191)
      t_hit = 8191;
    t_short = (longint'(z) * longint'(cfg.lambda_short)) >>> 12;
    if (t_short > 8191)
      t_short = 8191;

    term_hit = longint'(cfg.w_hit) * longint'(exp2n(t_hit[12:0]));
    term_short = longint'(z) < zexp ? longint'(cfg.w_short) * longint'(exp2n(t_short[12:0])) : 0;
    term_max = longint'(z) >= longint'(cfg.range_max) ? longint'(cfg.w_max) << 15 : 0;
    term_rand = longint'(cfg.w_rand) << 15;
    p = term_hit + term_short + term_max + term_rand;
    return log2fx(p[32:0]);
  endfunction

  // Occupancy map with the write history of every tile
  class tile_map;
    tile_write_t history [TILE_COUNT][$];
    longint score_time [int];
    int slack;

    function new(int slack_cycles);
      slack = slack_cycles;
    endfunction

    function void add(int index, tile_write_t w);
      history[index].push_back(w);
    endfunction

    // Latest cycle by which a tile word has been written
    function longint written_by(tile_write_t w);
      int wait_seq;
      longint base;
      wait_seq = w.after;
      if (w.barrier && w.seq > wait_seq)
        wait_seq = w.seq;
      base = w.transfer;
      if (wait_seq == 0)
        return base + slack;
      if (!score_time.exists(wait_seq))
        return NEVER;
      if (score_time[wait_seq] > base)
        base = score_time[wait_seq];
      return base + 2 * slack;
    endfunction

    function longint last_written_by(int index);
      if (history[index].size() == 0)
        return 0;
      return written_by(history[index][history[index].size() - 1]);
    endfunction

    // Contents that a particle can find in a tile
    function void versions(int index, particle_t p, output logic [127:0] words [$]);
      tile_write_t w;
      words = {};
      for (int k = 0; k < history[index].size(); k++) begin
        w = history[index][k];
        if (w.barrier) begin
          if (p.seq > w.seq) begin
            words.delete();
            words.push_back(w.word);
          end
        end else if (written_by(w) <= p.transfer) begin
          words.delete();
          words.push_back(w.word);
        end else if (w.transfer < p.score) begin
          words.push_back(w.word);
        end
      end
    endfunction

    // Every outcome of one march, branching where a tile has more than one content
    function void march(int sx, int sy, int octant, int n, int m, particle_t p,
                        output outcome_t outcomes [$], output bit unloaded);
      int stack_x [$];
      int stack_y [$];
      int stack_d [$];
      int stack_i [$];
      logic [127:0] stack_word [$];
      logic [127:0] words [$];
      logic [127:0] word;
      int cx;
      int cy;
      int d;
      int i;
      int tile;
      bit done;
      outcomes = {};
      unloaded = 0;

      // Start outside the window
      if (!in_window(sx, sy)) begin
        outcomes.push_back('{hit: 1'b0, k: 0, steps: 0});
        return;
      end

      versions(tile_index(sx, sy), p, words);
      if (words.size() == 0)
        unloaded = 1;
      foreach (words[j]) begin
        stack_x.push_back(sx);
        stack_y.push_back(sy);
        stack_d.push_back(2 * m - n);
        stack_i.push_back(0);
        stack_word.push_back(words[j]);
      end

      while (stack_x.size() > 0) begin
        cx = stack_x.pop_back();
        cy = stack_y.pop_back();
        d = stack_d.pop_back();
        i = stack_i.pop_back();
        word = stack_word.pop_back();
        done = 0;
        while (!done) begin
          if (word[tile_bit(cx, cy)]) begin
            outcomes.push_back('{hit: 1'b1, k: i, steps: i});
            done = 1;
          end else if (i == n) begin
            outcomes.push_back('{hit: 1'b0, k: n, steps: n});
            done = 1;
          end else begin
            tile = tile_index(cx, cy);
            bresenham_step(octant, n, m, cx, cy, d);
            i++;
            if (!in_window(cx, cy)) begin
              outcomes.push_back('{hit: 1'b0, k: i, steps: i});
              done = 1;
            end else if (tile_index(cx, cy) != tile) begin
              versions(tile_index(cx, cy), p, words);
              if (words.size() == 0) begin
                unloaded = 1;
                done = 1;
              end else begin
                word = words[0];
                for (int j = 1; j < words.size(); j++) begin
                  stack_x.push_back(cx);
                  stack_y.push_back(cy);
                  stack_d.push_back(d);
                  stack_i.push_back(i);
                  stack_word.push_back(words[j]);
                end
              end
            end
          end
        end
      end
    endfunction

    // Score of one particle as a fixed part plus the beams that can take more than one value
    function void particle_scores(config_t cfg, logic [63:0] table_words [TRIG_ENTRIES],
                                  bit table_loaded [TRIG_ENTRIES], logic [63:0] pose,
                                  logic [31:0] beams [$], particle_t p,
                                  output logic [31:0] fixed, output logic [31:0] choices [$],
                                  output int choice_counts [$], output longint steps,
                                  output string problem);
      int sx;
      int sy;
      int octant;
      int index;
      int n;
      int m;
      bit unloaded;
      outcome_t outcomes [$];
      logic [31:0] values [$];
      logic [31:0] value;
      bit seen [logic [31:0]];
      logic [63:0] word;
      fixed = '0;
      choices = {};
      choice_counts = {};
      steps = 0;
      problem = "";
      start_cell(cfg, pose[15:0], pose[31:16], sx, sy);

      foreach (beams[b]) begin
        beam_direction(pose[47:32], beams[b][15:0], octant, index);
        if (!table_loaded[index]) begin
          problem = $sformatf("beam %0d reads trig entry %0d, which was never loaded", b, index);
          return;
        end
        word = table_words[index];
        endpoint(cfg.range_max, word[15:0], word[31:16], n, m);
        march(sx, sy, octant, n, m, p, outcomes, unloaded);
        if (unloaded) begin
          problem = $sformatf("beam %0d reads a tile that was never loaded", b);
          return;
        end
        steps += outcomes[0].steps;

        // Collect the distinct beam values
        values = {};
        seen.delete();
        foreach (outcomes[o]) begin
          value = beam_score(cfg, int'(beams[b][30:16]), int'(word[47:32]),
                             outcomes[o].hit, outcomes[o].k);
          if (!seen.exists(value)) begin
            seen[value] = 1;
            values.push_back(value);
          end
        end
        if (values.size() == 1) begin
          fixed += values[0];
        end else begin
          foreach (values[v])
            choices.push_back(values[v]);
          choice_counts.push_back(values.size());
        end
      end
    endfunction
  endclass

  // Every sum of one value from each group, starting from a base
  function automatic void group_sums(logic [31:0] base, logic [31:0] choices [$],
                                     int counts [$], int first, int last,
                                     output logic [31:0] sums [$], output bit too_many);
    logic [31:0] next [$];
    bit seen [logic [31:0]];
    int offset;
    logic [31:0] value;
    sums = {base};
    too_many = 0;
    offset = 0;
    for (int g = 0; g < first; g++)
      offset += counts[g];
    for (int g = first; g < last; g++) begin
      next = {};
      seen.delete();
      foreach (sums[s])
        for (int c = 0; c < counts[g]; c++) begin
          value = sums[s] + choices[offset + c];
          if (!seen.exists(value)) begin
            seen[value] = 1;
            next.push_back(value);
          end
        end
      sums = next;
      offset += counts[g];
      if (sums.size() > SUM_LIMIT) begin
        too_many = 1;
        return;
      end
    end
  endfunction

  // Whether a score is one of the sums, split in two halves that meet in the middle
  function automatic void score_allowed(logic [31:0] observed, logic [31:0] fixed,
                                        logic [31:0] choices [$], int counts [$],
                                        output bit allowed, output bit too_many);
    logic [31:0] low [$];
    logic [31:0] high [$];
    bit wanted [logic [31:0]];
    int half;
    bit overflow;
    allowed = 0;
    half = counts.size() / 2;
    group_sums(fixed, choices, counts, 0, half, low, too_many);
    if (too_many)
      return;
    group_sums(32'h0, choices, counts, half, counts.size(), high, too_many);
    if (too_many)
      return;
    foreach (high[h])
      wanted[observed - high[h]] = 1;
    foreach (low[l])
      if (wanted.exists(low[l]))
        allowed = 1;
  endfunction

  // Cells visited by a march on an empty window
  function automatic void bresenham_cells(input int sx, input int sy, input int octant,
                                          input int n, input int m,
                                          output int xs [$], output int ys [$]);
    int cx;
    int cy;
    int d;
    xs = {};
    ys = {};
    cx = sx;
    cy = sy;
    d = 2 * m - n;
    for (int i = 1; i <= n; i++) begin
      bresenham_step(octant, n, m, cx, cy, d);
      xs.push_back(cx);
      ys.push_back(cy);
    end
  endfunction

  // Segment tables against their formulas and the octant fold; returns the number of mismatches
  function automatic int self_test();
    int errors;
    int octant;
    int index;
    errors = 0;

    // Segment tables from their formulas
    for (int s = 0; s < 8; s++) begin
      if (exp_base(s) != $rtoi(32768.0 * $pow(2.0, -real'(s) / 8.0) + 0.5)
          || log_base(s) != $rtoi(65536.0 * $ln(1.0 + real'(s) / 8.0) / $ln(2.0) + 0.5)) begin
        $display("BENCH FAIL: model segment %0d base differs from its formula", s);
        errors++;
      end
      if (exp_slope(s) != exp_base(s) - (s == 7 ? 16384 : exp_base(s + 1))
          || log_slope(s) != (s == 7 ? 65536 : log_base(s + 1)) - log_base(s)) begin
        $display("BENCH FAIL: model segment %0d slope differs from its formula", s);
        errors++;
      end
    end

    // Octant fold at both ends of odd and even octants
    beam_direction(16'h2000, 16'h0000, octant, index);
    if (octant != 1 || index != 255) begin
      $display("BENCH FAIL: model fold of 0x2000 gives octant %0d index %0d", octant, index);
      errors++;
    end
    beam_direction(16'hFFF0, 16'h0010, octant, index);
    if (octant != 0 || index != 0) begin
      $display("BENCH FAIL: model fold of 0x0000 gives octant %0d index %0d", octant, index);
      errors++;
    end
    beam_direction(16'h5FFF, 16'h0000, octant, index);
    if (octant != 2 || index != 255) begin
      $display("BENCH FAIL: model fold of 0x5FFF gives octant %0d index %0d", octant, index);
      errors++;
    end
    return errors;
  endfunction

endpackage
