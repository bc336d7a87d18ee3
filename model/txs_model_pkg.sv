package txs_model_pkg;

  localparam int PLANES = 8;
  localparam int DESTS = 256;
  localparam int VOQS = 1024;
  localparam int MIN_GUARD = 32;

  // register map
  localparam logic [15:0] A_ID = 16'h00;
  localparam logic [15:0] A_CONFIG = 16'h04;
  localparam logic [15:0] A_FRAME = 16'h08;
  localparam logic [15:0] A_QUANTUM = 16'h0C;
  localparam logic [15:0] A_STATUS = 16'h10;
  localparam logic [15:0] A_REFUSED = 16'h14;
  localparam logic [15:0] A_LOST = 16'h18;
  localparam logic [15:0] A_SLOT_COUNT = 16'h1C;
  localparam logic [15:0] A_DESC_LO = 16'h20;
  localparam logic [15:0] A_DESC_HI = 16'h24;
  localparam logic [15:0] A_EPOCH = 16'h28;

  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
  localparam logic [31:0] CONFIG_RESET = 32'h1008_0020;
  localparam logic [31:0] FRAME_RESET = 32'h0000_04FF;
  localparam logic [31:0] QUANTUM_RESET = 32'h0101_0101;
  localparam logic [31:0] CONFIG_MASK = 32'h1F0F_03FF;
  localparam logic [31:0] FRAME_MASK = 32'h0000_0FFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic bit reg_mapped(logic [15:0] addr);
    return addr[1:0] == 2'b00 && addr <= A_EPOCH;
  endfunction

  // registers that read from the core or div4 domain
  function automatic bit reg_core_side(logic [15:0] addr);
    return addr >= A_STATUS && addr <= A_EPOCH;
  endfunction

  function automatic logic [31:0] reg_rw_mask(logic [15:0] addr);
    case (addr)
      A_CONFIG: return CONFIG_MASK;
      A_FRAME: return FRAME_MASK;
      A_QUANTUM: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_rw_reset(logic [15:0] addr);
    case (addr)
      A_CONFIG: return CONFIG_RESET;
      A_FRAME: return FRAME_RESET;
      A_QUANTUM: return QUANTUM_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data,
                                               logic [3:0] strobe);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  // configuration fields as the block uses them
  function automatic int cfg_cells(logic [31:0] config_word);
    int n = int'(config_word[19:16]);
    return (n == 0 || n > 8) ? 8 : n;
  endfunction

  function automatic int cfg_pb_latency(logic [31:0] config_word);
    int l = int'(config_word[28:24]);
    if (l < 2) return 2;
    if (l > 16) return 16;
    return l;
  endfunction

  function automatic int cfg_guard(logic [31:0] config_word);
    return int'(config_word[9:0]);
  endfunction

  function automatic int effective_guard(int guard_cycles, int pb_latency, int m);
    int g = guard_cycles;
    if (g < MIN_GUARD) g = MIN_GUARD;
    if (2 * pb_latency + 50 - 16 * m > g) g = 2 * pb_latency + 50 - 16 * m;
    return g;
  endfunction

  function automatic int quantum_of(logic [31:0] quantum_word, int c);
    int q = int'(quantum_word[8*c +: 8]);
    return q == 0 ? 1 : q;
  endfunction

  // packet-buffer cell contents: VOQ, per-VOQ sequence number and word index
  // are all recoverable, and no word of a real cell is zero
  function automatic logic [63:0] cell_word(int voq, int seq, int w);
    logic [15:0] mix;
    mix = 16'(voq * 40503 + seq * 2731 + w * 97 + 16'h5A5A);
    return {4'hC, 4'(w), 6'b0, 10'(voq), 24'(seq), mix};
  endfunction

  function automatic logic [127:0] cell_beat(int voq, int seq, int beat);
    return {cell_word(voq, seq, 2 * beat + 1), cell_word(voq, seq, 2 * beat)};
  endfunction

  // CRC-32 of IEEE 802.3, reflected; the register starts at all ones and the
  // sent value is its inverse
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] c = crc;
    for (int b = 0; b < 64; b++) begin
      logic bit_in = word[b] ^ c[0];
      c = c >> 1;
      if (bit_in) c = c ^ 32'hEDB8_8320;
    end
    return c;
  endfunction

  function automatic logic [63:0] header_word(int slot_index, int dest, int plane, int n,
                                              logic [15:0] classes, int seq);
    logic [7:0] map = 8'((1 << n) - 1);
    return {16'(seq), classes, map, 4'(n), 4'(plane), 8'(n == 0 ? 0 : dest), 8'(slot_index)};
  endfunction

  // one descriptor as the model tracks it per destination
  typedef struct packed {
    longint accepted;  // core cycle of the accepting clk_div2 edge
    int     cls;
    int     cells;
    bit     optional;  // may have been dropped by a div2 reset
  } desc_t;

  // deficit round robin state of one destination
  typedef struct packed {
    logic [3:0][31:0] occ;
    logic [3:0][15:0] deficit;
    int               applied;
  } drr_t;

  // arrival counts of one destination as the estimator sees them
  typedef struct packed {
    logic [3:0][31:0] arrivals;
    int               applied;
  } arr_t;

  function automatic int drr_pick(ref drr_t s, input logic [31:0] quantum_word);
    int pick = -1;
    for (int c = 0; c < 4; c++)
      if (pick < 0 && s.occ[c] > 0 && s.deficit[c] > 0) pick = c;
    if (pick < 0) begin
      for (int c = 0; c < 4; c++)
        if (s.occ[c] > 0) begin
          s.deficit[c] = s.deficit[c] + 16'(quantum_of(quantum_word, c));
          if (pick < 0) pick = c;
        end
    end
    if (pick >= 0) begin
      s.occ[pick] = s.occ[pick] - 1;
      s.deficit[pick] = s.deficit[pick] - 1;
      if (s.occ[pick] == 0) s.deficit[pick] = 0;
    end
    return pick;
  endfunction

  function automatic logic [31:0] sat16_add(logic [31:0] a, int b);
    longint s = longint'(a) + b;
    return s > 65535 ? 32'd65535 : 32'(s);
  endfunction

  // Counts of one destination. The bound on enqueue visibility leaves it open
  // whether a descriptor accepted less than four clk_div2 edges before a pick
  // is counted, and a div2 reset may drop a descriptor in the intake. The
  // model keeps every state that those choices allow (counting follows the
  // acceptance order) and keeps only those that agree with what is seen.
  class txs_dest;
    desc_t descs[$];
    drr_t  cands[$];
    desc_t est_descs[$];
    arr_t  est_cands[$];
    bit    est_unknown;

    function new();
      clear();
    endfunction

    function void clear();
      drr_t  s = '0;
      arr_t  a = '0;
      descs.delete();
      cands.delete();
      cands.push_back(s);
      est_descs.delete();
      est_cands.delete();
      est_cands.push_back(a);
      est_unknown = 0;
    endfunction

    function void add(desc_t d);
      descs.push_back(d);
      est_descs.push_back(d);
    endfunction

    // states after the descriptors that may count before time limit
    protected function void expand_drr(drr_t s, longint sure_before, longint maybe_upto,
                                       ref drr_t out[$]);
      drr_t cur[$];
      drr_t next[$];
      cur.push_back(s);
      for (int i = s.applied; i < descs.size(); i++) begin
        desc_t d = descs[i];
        bit sure = d.accepted < sure_before;
        if (!sure && d.accepted > maybe_upto) break;
        next.delete();
        foreach (cur[j]) begin
          drr_t a = cur[j];
          drr_t b = cur[j];
          if (!sure) out.push_back(cur[j]);
          a.occ[d.cls] = a.occ[d.cls] + 32'(d.cells);
          a.applied = i + 1;
          next.push_back(a);
          if (d.optional) begin
            b.applied = i + 1;
            next.push_back(b);
          end
        end
        cur = next;
      end
      foreach (cur[j]) out.push_back(cur[j]);
    endfunction

    // one pick window starting at core cycle t; seen is the class sent at the
    // position, or -1; may_skip allows a pick that was not made
    function bit pick(longint t, int seen, bit may_skip, logic [31:0] quantum_word,
                      output string note);
      drr_t out[$];
      drr_t kept[$];
      foreach (cands[i]) expand_drr(cands[i], t - 7, t + 1, out);
      foreach (out[i]) begin
        drr_t s = out[i];
        int got = drr_pick(s, quantum_word);
        if (got == seen) kept.push_back(s);
        if (may_skip && seen < 0) kept.push_back(out[i]);
      end
      note = "";
      if (kept.size() == 0) begin
        $sformat(note, "no legal state gives class %0d (%0d states, first occ %0d/%0d/%0d/%0d def %0d/%0d/%0d/%0d)",
                 seen, out.size(), out[0].occ[0], out[0].occ[1], out[0].occ[2], out[0].occ[3],
                 out[0].deficit[0], out[0].deficit[1], out[0].deficit[2], out[0].deficit[3]);
        return 0;
      end
      cands.delete();
      foreach (kept[i]) begin
        bit dup = 0;
        foreach (cands[j]) if (cands[j] == kept[i]) dup = 1;
        if (!dup && cands.size() < 64) cands.push_back(kept[i]);
      end
      trim();
      return 1;
    endfunction

    protected function void trim();
      int low = descs.size();
      foreach (cands[i]) if (cands[i].applied < low) low = cands[i].applied;
      if (low == 0) return;
      repeat (low) void'(descs.pop_front());
      foreach (cands[i]) cands[i].applied -= low;
    endfunction

    // cells that every legal state still holds, and the most any holds
    function int occ_min();
      int m = 1 << 30;
      foreach (cands[i]) begin
        int s = 0;
        for (int c = 0; c < 4; c++) s += int'(cands[i].occ[c]);
        if (s < m) m = s;
      end
      return m;
    endfunction

    // one estimator visit, read between cycles lo and hi, with the four
    // estimates seen; shifts holds every FRAME.decay_shift the visit may have used
    function bit visit(longint lo, longint hi, logic [63:0] seen, input int shifts[$],
                       output string note);
      arr_t out[$];
      arr_t kept[$];
      note = "";
      foreach (est_cands[k]) begin
        arr_t cur[$];
        arr_t next[$];
        cur.push_back(est_cands[k]);
        for (int i = est_cands[k].applied; i < est_descs.size(); i++) begin
          desc_t d = est_descs[i];
          bit sure = d.accepted < lo;
          if (!sure && d.accepted > hi) break;
          next.delete();
          foreach (cur[j]) begin
            arr_t a = cur[j];
            arr_t b = cur[j];
            if (!sure) out.push_back(cur[j]);
            a.arrivals[d.cls] = sat16_add(a.arrivals[d.cls], d.cells);
            a.applied = i + 1;
            next.push_back(a);
            if (d.optional) begin
              b.applied = i + 1;
              next.push_back(b);
            end
          end
          cur = next;
        end
        foreach (cur[j]) out.push_back(cur[j]);
      end
      foreach (out[i]) begin
        bit match = 1;
        for (int c = 0; c < 4; c++)
          if (out[i].arrivals[c][15:0] != seen[16*c +: 16]) match = 0;
        if (match || est_unknown) begin
          foreach (shifts[j]) begin
            arr_t s = out[i];
            for (int c = 0; c < 4; c++) begin
              logic [31:0] v = {16'b0, seen[16*c +: 16]};
              s.arrivals[c] = shifts[j] == 0 ? 32'd0 : v - (v >> shifts[j]);
            end
            kept.push_back(s);
          end
        end
      end
      if (kept.size() == 0) begin
        $sformat(note, "estimate %h, model %h (%0d choices)", seen,
                 {out[0].arrivals[3][15:0], out[0].arrivals[2][15:0],
                  out[0].arrivals[1][15:0], out[0].arrivals[0][15:0]}, out.size());
        return 0;
      end
      est_unknown = 0;
      est_cands.delete();
      foreach (kept[i]) begin
        bit dup = 0;
        foreach (est_cands[j]) if (est_cands[j] == kept[i]) dup = 1;
        if (!dup && est_cands.size() < 64) est_cands.push_back(kept[i]);
      end
      begin
        int low = est_descs.size();
        foreach (est_cands[i]) if (est_cands[i].applied < low) low = est_cands[i].applied;
        repeat (low) void'(est_descs.pop_front());
        foreach (est_cands[i]) est_cands[i].applied -= low;
      end
      return 1;
    endfunction
  endclass

  // active and shadow slot tables with the load, refusal and swap rules
  class txs_tables;
    logic [127:0] table_words[2][256];
    int  active;
    bit  valid;
    bit  pending;
    longint pending_since;
    int  load_pos;   // next word, -1 with no load, -2 in a refused load
    int  refused;
    int  swaps;

    function new();
      core_reset();
      active = 0;
      foreach (table_words[t, k]) table_words[t][k] = '0;
      refused = 0;
    endfunction

    function void core_reset();
      valid = 0;
      pending = 0;
      load_pos = -1;
      refused = 0;
      active = 0;
    endfunction

    function void div4_reset();
      load_pos = -1;
    endfunction

    function void word(bit first, logic [63:0] data, longint now);
      if (first) load_pos = pending ? -2 : 0;
      if (first && pending && refused < 65535) refused++;
      if (load_pos < 0) return;
      table_words[1 - active][load_pos / 2][64 * (load_pos % 2) +: 64] = data;
      load_pos++;
      if (load_pos == 512) begin
        pending = 1;
        pending_since = now;
        load_pos = -1;
      end
    endfunction

    function void swap();
      active = 1 - active;
      valid = 1;
      pending = 0;
      swaps++;
    endfunction

    function bit grant(int slot, int plane);
      return valid && table_words[active][slot][16 * plane + 8];
    endfunction

    function int dest(int slot, int plane);
      return int'(table_words[active][slot][16 * plane +: 8]);
    endfunction
  endclass

endpackage
