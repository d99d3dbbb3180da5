package roi_ref_pkg;

  typedef struct {
    logic [15:0] radius_a;
    logic [15:0] radius_b;
    int half_col_a;
    int half_row_a;
    int half_col_b;
    int half_row_b;
    int tol_row;
    int tol_col;
  } config_t;

  typedef struct {
    logic [7:0] ident;
    logic [15:0] curv;
    logic [15:0] phi;
    logic [15:0] z0;
    logic [15:0] cot;
  } track_t;

  typedef struct {
    int phi;
    int z;
    int row;
    int gcol;
  } point_t;

  typedef struct {
    bit valid;
    bit split;
    bit empty_b;
    int a_row_lo;
    int a_row_hi;
    int a_col_lo;
    int a_col_hi;
    int b_row_lo;
    int b_row_hi;
    int b_col_lo;
    int b_col_hi;
    int slope_row;
    int slope_col;
  } window_t;

  function automatic config_t default_config();
    config_t c;
    c.radius_a = 16'h0400;
    c.radius_b = 16'h0C00;
    c.half_col_a = 16;
    c.half_row_a = 8;
    c.half_col_b = 16;
    c.half_row_b = 8;
    c.tol_row = 4;
    c.tol_col = 4;
    return c;
  endfunction

  function automatic config_t config_from_registers(logic [31:0] radius_a, logic [31:0] radius_b,
                                                    logic [31:0] window_a, logic [31:0] window_b,
                                                    logic [31:0] match);
    config_t c;
    c.radius_a = radius_a[15:0];
    c.radius_b = radius_b[15:0];
    c.half_col_a = int'(window_a[7:0]);
    c.half_row_a = int'(window_a[13:8]);
    c.half_col_b = int'(window_b[7:0]);
    c.half_row_b = int'(window_b[13:8]);
    c.tol_row = int'(match[3:0]);
    c.tol_col = int'(match[7:4]);
    return c;
  endfunction

  function automatic logic [31:0] window_register(int half_col, int half_row);
    return {18'd0, 6'(half_row), 8'(half_col)};
  endfunction

  function automatic logic [31:0] match_register(config_t c);
    return {24'd0, 4'(c.tol_col), 4'(c.tol_row)};
  endfunction

  function automatic bit same_config(config_t x, config_t y);
    return x.radius_a == y.radius_a && x.radius_b == y.radius_b &&
           x.half_col_a == y.half_col_a && x.half_row_a == y.half_row_a &&
           x.half_col_b == y.half_col_b && x.half_row_b == y.half_row_b &&
           x.tol_row == y.tol_row && x.tol_col == y.tol_col;
  endfunction

  function automatic int wrap(int value, int size);
    int result;
    result = value % size;
    if (result < 0) result += size;
    return result;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int abs1(int a);
    return a < 0 ? -a : a;
  endfunction

  // extrapolation

  function automatic point_t layer_point(track_t t, logic [15:0] radius);
    /*verilator no_inline_task*/
    point_t p;
    int bend;
    int lift;
    bend = (int'($signed(t.curv)) * int'($signed(radius))) >>> 12;
    lift = (int'($signed(t.cot)) * int'($signed(radius))) >>> 12;
    p.phi = (int'(t.phi) + bend) & 32'hFFFF;
    p.z = int'($signed(t.z0)) + lift;
    p.row = min2(max2(p.z + 512, 0), 1023);
    p.gcol = p.phi >> 4;
    return p;
  endfunction

  function automatic bit local_window(int low, int width, int sector, output int lo, output int hi);
    /*verilator no_inline_task*/
    int start;
    int stop;
    start = wrap(low - 1024 * sector, 4096);
    stop = start + width;
    lo = 0;
    hi = 0;
    if (start < 1024) begin
      lo = start;
      hi = min2(stop, 1023);
      return 1;
    end
    if (stop >= 4096) begin
      hi = min2(stop - 4096, 1023);
      return 1;
    end
    return 0;
  endfunction

  // one entry a sector, valid where the layer-A window touches it
  function automatic void route(track_t t, config_t c, output window_t w[4]);
    /*verilator no_inline_task*/
    point_t pa;
    point_t pb;
    int low_a;
    int low_b;
    int touched;
    int lo;
    int hi;

    pa = layer_point(t, c.radius_a);
    pb = layer_point(t, c.radius_b);
    low_a = wrap(pa.gcol - c.half_col_a, 4096);
    low_b = wrap(pb.gcol - c.half_col_b, 4096);

    touched = 0;
    for (int s = 0; s < 4; s++) begin
      w[s] = '{default: 0};
      w[s].valid = local_window(low_a, 2 * c.half_col_a, s, lo, hi);
      w[s].a_col_lo = lo;
      w[s].a_col_hi = hi;
      if (w[s].valid) touched++;
    end

    for (int s = 0; s < 4; s++) begin
      if (!w[s].valid) continue;
      w[s].split = touched == 2;
      w[s].empty_b = !local_window(low_b, 2 * c.half_col_b, s, lo, hi);
      w[s].b_col_lo = lo;
      w[s].b_col_hi = hi;
      w[s].a_row_lo = max2(pa.row - c.half_row_a, 0);
      w[s].a_row_hi = min2(pa.row + c.half_row_a, 1023);
      w[s].b_row_lo = max2(pb.row - c.half_row_b, 0);
      w[s].b_row_hi = min2(pb.row + c.half_row_b, 1023);
      w[s].slope_row = pb.row - pa.row;
      w[s].slope_col = int'($signed(12'(pb.gcol - pa.gcol)));
    end
  endfunction

  function automatic void window_beats(logic [7:0] tag, track_t t, window_t w,
                                       output logic [63:0] beat0, output logic [63:0] beat1);
    /*verilator no_inline_task*/
    beat0 = {1'b0, tag, t.ident, w.split, w.empty_b, 10'(w.a_row_lo), 10'(w.a_row_hi),
             10'(w.a_col_lo), 10'(w.a_col_hi), 5'd0};
    beat1 = {10'(w.b_row_lo), 10'(w.b_row_hi), 10'(w.b_col_lo), 10'(w.b_col_hi),
             11'(w.slope_row), 12'(w.slope_col), 1'b0};
  endfunction

  // words

  function automatic logic [31:0] hit_word(logic [7:0] tag, int row, int col, int charge);
    return {1'b0, tag, 10'(row), 10'(col), 3'(charge)};
  endfunction

  function automatic logic [31:0] stream_trailer(logic [7:0] tag);
    return {1'b1, tag, 23'd0};
  endfunction

  function automatic logic [63:0] doublet_word(logic [7:0] tag, logic [7:0] ident, int sector,
                                               logic [39:0] pair, bit split, bit bin_full,
                                               bit cand_full);
    return {tag, 1'b0, ident, 2'(sector), pair, 2'b00, split, bin_full, cand_full};
  endfunction

  function automatic logic [63:0] trailer_word(logic [7:0] tag, int count, logic [3:0] drop_a,
                                               logic [3:0] drop_b, bit cand_full, bit bin_full);
    return {tag, 1'b1, 16'(count), drop_a, drop_b, cand_full, bin_full, 29'd0};
  endfunction

  // stored hits of one sector, both layers

  class sector_store;
    int count[2][16];
    int row[2][16][8];
    int col[2][16][8];
    int lost[2];

    function new();
      foreach (count[l, b]) count[l][b] = 0;
      lost[0] = 0;
      lost[1] = 0;
    endfunction

    function void add(int layer, logic [31:0] word);
      int b;
      if (word[31]) return;
      b = int'(word[22:19]);
      if (count[layer][b] < 8) begin
        row[layer][b][count[layer][b]] = int'(word[22:13]);
        col[layer][b][count[layer][b]] = int'(word[12:3]);
        count[layer][b]++;
      end else begin
        count[layer][b] = 9;
        lost[layer]++;
      end
    endfunction
  endclass

  class track_result;
    logic [39:0] pairs[$];
    bit cand_full;
    bit bin_full;
    bit read;
  endclass

  function automatic track_result read_track(window_t w, sector_store st, config_t c);
    /*verilator no_inline_task*/
    track_result r = new();
    int cand_row[$];
    int cand_col[$];
    int hit_row;
    int hit_col;

    r.cand_full = 0;
    r.bin_full = 0;
    r.read = 0;
    if (w.empty_b) return r;
    r.read = 1;

    for (int b = w.a_row_lo >> 6; b <= w.a_row_hi >> 6; b++) begin
      if (st.count[0][b] > 8) r.bin_full = 1;
      for (int i = 0; i < min2(st.count[0][b], 8); i++) begin
        hit_row = st.row[0][b][i];
        hit_col = st.col[0][b][i];
        if (hit_row < w.a_row_lo || hit_row > w.a_row_hi) continue;
        if (hit_col < w.a_col_lo || hit_col > w.a_col_hi) continue;
        if (cand_row.size() < 8) begin
          cand_row.push_back(hit_row);
          cand_col.push_back(hit_col);
        end else begin
          r.cand_full = 1;
        end
      end
    end

    for (int b = w.b_row_lo >> 6; b <= w.b_row_hi >> 6; b++) begin
      if (st.count[1][b] > 8) r.bin_full = 1;
      for (int i = 0; i < min2(st.count[1][b], 8); i++) begin
        hit_row = st.row[1][b][i];
        hit_col = st.col[1][b][i];
        if (hit_row < w.b_row_lo || hit_row > w.b_row_hi) continue;
        if (hit_col < w.b_col_lo || hit_col > w.b_col_hi) continue;
        foreach (cand_row[k]) begin
          if (abs1(hit_row - cand_row[k] - w.slope_row) > c.tol_row) continue;
          if (abs1(hit_col - cand_col[k] - w.slope_col) > c.tol_col) continue;
          r.pairs.push_back({10'(cand_row[k]), 10'(cand_col[k]), 10'(hit_row), 10'(hit_col)});
        end
      end
    end
    return r;
  endfunction

  // what one track gives under one configuration, sector by sector
  class track_outcome;
    logic [63:0] words[$];
    int word_sector[$];
    bit routed[4];
    bit read[4];
    bit cand_full[4];
    bit bin_full[4];
  endclass

  function automatic track_outcome track_output(logic [7:0] tag, track_t t, config_t c,
                                                sector_store stores[4]);
    /*verilator no_inline_task*/
    track_outcome o = new();
    window_t w[4];
    track_result r;

    route(t, c, w);
    for (int s = 0; s < 4; s++) begin
      o.routed[s] = w[s].valid;
      o.read[s] = 0;
      o.cand_full[s] = 0;
      o.bin_full[s] = 0;
      if (!w[s].valid) continue;
      r = read_track(w[s], stores[s], c);
      o.read[s] = r.read;
      o.cand_full[s] = r.cand_full;
      o.bin_full[s] = r.bin_full;
      foreach (r.pairs[i]) begin
        o.words.push_back(doublet_word(tag, t.ident, s, r.pairs[i], w[s].split, r.bin_full,
                                       r.cand_full));
        o.word_sector.push_back(s);
      end
    end
    return o;
  endfunction

endpackage
