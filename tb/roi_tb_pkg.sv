package roi_tb_pkg;

  import roi_ref_pkg::*;

  typedef enum int {
    RESET_SYS = 0,
    RESET_CORE = 1,
    RESET_RO = 2,
    RESET_CFG = 3
  } reset_kind_t;

  typedef struct {
    reset_kind_t kind;
    realtime asserted;
    realtime released;
    int first_open;
    int first_event;
    int first_word;
    // clocks in use after the release, and whether clk_core then waits for clk_pll
    realtime sys_period;
    realtime core_period;
    bit core_stopped;
  } reset_record_t;

  // xorshift, so that runs repeat whatever $urandom does
  class bench_random;
    longint unsigned state;

    function new(int seed, string name);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
      void'(next());
      for (int i = 0; i < name.len(); i++) begin
        state = state ^ longint'(name[i]);
        void'(next());
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class roi_event;
    int index;
    logic [7:0] tag;
    track_t tracks[$];
    logic [31:0] words[8][$];
    int trail_delay[8];
    realtime not_before;
    bit taken[int];
    int idents[$];

    // track link
    int opt_lo[$];
    int opt_hi[$];
    bit started;
    realtime first_accept;
    bit eoe_done;
    realtime eoe_accept;

    // hit streams
    realtime stream_first[8];
    realtime stream_last[8];
    bit stream_done[8];

    // readout
    logic [63:0] got[$];
    bit has_trailer;
    logic [63:0] trailer;
    realtime trailer_time;

    // outcome class
    bit lossy;
    bit lossy_count_ok;
    bit trailer_needed;
    bit droppable;
    // a layer of a sector where no track looks may be dropped without a flag
    bit quiet_drops;
    // streams whose ring had a free slot when the event's first word arrived
    logic [7:0] ring_free;
    // streams whose writer was certainly held from the last clear of the rings until the event's first word
    logic [7:0] ring_held;
    // per track, sectors where a track taken after a reset is judged exactly
    realtime track_accept[$];
    logic [3:0] exact_mask[$];
    logic [3:0] lost_mask[$];
    // still in the track buffer when rst_sys_n emptied it
    bit buffered[$];

    function new(logic [7:0] event_tag);
      tag = event_tag;
      not_before = 0;
      started = 0;
      eoe_done = 0;
      has_trailer = 0;
      lossy = 0;
      lossy_count_ok = 1;
      trailer_needed = 0;
      droppable = 0;
      quiet_drops = 0;
      ring_free = '0;
      ring_held = '0;
      for (int k = 0; k < 8; k++) begin
        trail_delay[k] = -1;
        stream_done[k] = 0;
        stream_first[k] = 0;
        stream_last[k] = 0;
      end
    endfunction

    // stimulus

    function void draw_idents(bench_random rng);
      int pick [256];
      int j;
      int t;
      for (int i = 0; i < 256; i++) pick[i] = i;
      for (int i = 255; i > 0; i--) begin
        j = rng.range(0, i);
        t = pick[i];
        pick[i] = pick[j];
        pick[j] = t;
      end
      idents.delete();
      for (int i = 0; i < 256; i++) idents.push_back(pick[i]);
    endfunction

    function bit add_hit(bench_random rng, int layer, int gcol, int row);
      int key;
      int col = wrap(gcol, 4096);
      int clamped = min2(max2(row, 0), 1023);
      key = (layer << 22) | (col << 10) | clamped;
      if (taken.exists(key)) return 0;
      taken[key] = 1;
      words[layer * 4 + (col >> 10)].push_back(hit_word(tag, clamped, col & 1023, rng.range(0, 7)));
      return 1;
    endfunction

    // aims a track at a layer-A point, with its own hits and a cloud of near ones
    function track_t add_track(bench_random rng, config_t c, int gcol, int row, int curv, int cot,
                               bit own, int cloud);
      track_t t;
      point_t pa;
      point_t pb;
      t.ident = 8'(idents.pop_front());
      t.curv = 16'(curv);
      t.cot = 16'(cot);
      t.phi = 16'(gcol * 16 + rng.range(0, 15) - ((curv * int'($signed(c.radius_a))) >>> 12));
      t.z0 = 16'(row - 512 - ((cot * int'($signed(c.radius_a))) >>> 12));
      tracks.push_back(t);
      pa = layer_point(t, c.radius_a);
      pb = layer_point(t, c.radius_b);
      if (own) begin
        void'(add_hit(rng, 0, pa.gcol, pa.row));
        void'(add_hit(rng, 1, pb.gcol, pb.row));
      end
      for (int i = 0; i < cloud; i++) begin
        void'(add_hit(rng, 0, pa.gcol + rng.range(-c.half_col_a - 2, c.half_col_a + 2),
                      pa.row + rng.range(-c.half_row_a - 2, c.half_row_a + 2)));
        void'(add_hit(rng, 1, pb.gcol + rng.range(-c.tol_col - 2, c.tol_col + 2),
                      pb.row + rng.range(-c.tol_row - 2, c.tol_row + 2)));
      end
      return t;
    endfunction

    function track_t add_random_track(bench_random rng, config_t c, int sector, int cloud);
      return add_track(rng, c, sector * 1024 + rng.range(0, 1023), rng.range(0, 1023),
                       rng.range(-2048, 2047), rng.range(-256, 255), 1, cloud);
    endfunction

    // background hits, in tenths a bin, in the bins that the windows touch
    function void add_background(bench_random rng, config_t c, int tenths);
      window_t w[4];
      bit touched [2][4][16];
      int bin_list[$];
      int wanted;
      int b;
      foreach (touched[l, s, i]) touched[l][s][i] = 0;
      foreach (tracks[i]) begin
        route(tracks[i], c, w);
        for (int s = 0; s < 4; s++) begin
          if (!w[s].valid) continue;
          for (int x = w[s].a_row_lo >> 6; x <= w[s].a_row_hi >> 6; x++) touched[0][s][x] = 1;
          if (w[s].empty_b) continue;
          for (int x = w[s].b_row_lo >> 6; x <= w[s].b_row_hi >> 6; x++) touched[1][s][x] = 1;
        end
      end
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 4; s++) begin
          bin_list.delete();
          for (int x = 0; x < 16; x++) if (touched[l][s][x]) bin_list.push_back(x);
          if (bin_list.size() == 0) continue;
          wanted = (bin_list.size() * tenths + rng.range(0, 9)) / 10;
          for (int i = 0; i < wanted; i++) begin
            b = bin_list[rng.range(0, bin_list.size() - 1)];
            void'(add_hit(rng, l, s * 1024 + rng.range(0, 1023), b * 64 + rng.range(0, 63)));
          end
        end
      end
    endfunction

    function void add_sector_noise(bench_random rng, int layer, int sector, int count);
      for (int i = 0; i < count; i++)
        void'(add_hit(rng, layer, sector * 1024 + rng.range(0, 1023), rng.range(0, 1023)));
    endfunction

    // shuffles tracks and hits, then ends every stream with its trailer
    function void close(bench_random rng);
      int j;
      track_t t;
      logic [31:0] w;
      for (int i = tracks.size() - 1; i > 0; i--) begin
        j = rng.range(0, i);
        t = tracks[i];
        tracks[i] = tracks[j];
        tracks[j] = t;
      end
      for (int k = 0; k < 8; k++) begin
        for (int i = words[k].size() - 1; i > 0; i--) begin
          j = rng.range(0, i);
          w = words[k][i];
          words[k][i] = words[k][j];
          words[k][j] = w;
        end
        words[k].push_back(stream_trailer(tag));
      end
      taken.delete();
      idents.delete();
    endfunction

    function void open_options();
      opt_lo.delete();
      opt_hi.delete();
      track_accept.delete();
      exact_mask.delete();
      lost_mask.delete();
      buffered.delete();
      foreach (tracks[i]) begin
        opt_lo.push_back(0);
        opt_hi.push_back(0);
        track_accept.push_back(0);
        exact_mask.push_back(4'h0);
        lost_mask.push_back(4'h0);
        buffered.push_back(0);
      end
    endfunction

    // checking

    function int hit_count(int stream);
      int n = 0;
      foreach (words[stream][i]) if (!words[stream][i][31]) n++;
      return n;
    endfunction

    function void fill_stores(output sector_store stores[4]);
      for (int s = 0; s < 4; s++) begin
        stores[s] = new();
        foreach (words[s][i]) stores[s].add(0, words[s][i]);
        foreach (words[4 + s][i]) stores[s].add(1, words[4 + s][i]);
      end
    endfunction
  endclass

endpackage
