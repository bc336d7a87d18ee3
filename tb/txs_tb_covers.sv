// Plan-row covers. Each cover property is named after its row and counts its
// hits in row_hits from the action block. A procedural mirror counts the same
// sampled events, and the bench compares both with the counts its stimulus
// expects. Verilator evaluates cover properties only with --coverage-user,
// so c_alive tells whether the property counts exist at all.
module txs_tb_covers (
  input logic       clk,
  input logic       rst,
  input logic       ev_r1_pbl16,
  input logic       ev_r1_pbl2,
  input logic [3:0] ev_r13_phase,
  input logic       ev_r2_enq,
  input logic [1:0] r2_start_phase,
  input logic       r2_edge,
  input logic [2:0] r2_frame,
  input logic [7:0] ev_r3_sent,
  input logic       ev_r9_last_slot,
  input logic       ev_r9_refused
);

  int row_hits[string];
  int mirror[string];
  int alive_hits;

  c_alive: cover property (@(posedge clk) 1'b1) alive_hits++;

  c_r1_pbl16: cover property (@(posedge clk) disable iff (rst) $rose(ev_r1_pbl16))
    row_hits["R1 pbl16"]++;
  c_r1_pbl2: cover property (@(posedge clk) disable iff (rst) $rose(ev_r1_pbl2))
    row_hits["R1 pbl2"]++;

  c_r13_phase0: cover property (@(posedge clk) disable iff (rst) $rose(ev_r13_phase[0]))
    row_hits["R13 phase0"]++;
  c_r13_phase1: cover property (@(posedge clk) disable iff (rst) $rose(ev_r13_phase[1]))
    row_hits["R13 phase1"]++;
  c_r13_phase2: cover property (@(posedge clk) disable iff (rst) $rose(ev_r13_phase[2]))
    row_hits["R13 phase2"]++;
  c_r13_phase3: cover property (@(posedge clk) disable iff (rst) $rose(ev_r13_phase[3]))
    row_hits["R13 phase3"]++;

  // the enqueue at a clk_div2 edge of the guard, then the cell at position 0
  c_r2_enq_guard: cover property (@(posedge clk) disable iff (rst) $rose(ev_r2_enq))
    row_hits["R2 enqueue in write-back frame"]++;
  for (genvar p = 0; p < 8; p++) begin : g_r3
    c_r3_sent_pos0: cover property (@(posedge clk) disable iff (rst) $rose(ev_r3_sent[p]))
      row_hits["R3 sent at position 0"]++;
  end

  c_r9_last_slot: cover property (@(posedge clk) disable iff (rst) $rose(ev_r9_last_slot))
    row_hits["R9 swap on last slot"]++;
  c_r9_refused: cover property (@(posedge clk) disable iff (rst) $rose(ev_r9_refused))
    row_hits["R9 second load refused"]++;

  // procedural mirror from sampled history
  logic       prev_r1_16, prev_r1_2, prev_r2, prev_r9_last, prev_r9_ref;
  logic [7:0] prev_r3;
  logic [3:0] prev_r13;
  int         r2_grid[4][2][8];

  always @(posedge clk) begin
    if (!rst) begin
      if (ev_r1_pbl16 && !prev_r1_16) mirror["R1 pbl16"]++;
      if (ev_r1_pbl2 && !prev_r1_2) mirror["R1 pbl2"]++;
      for (int i = 0; i < 4; i++)
        if (ev_r13_phase[i] && !prev_r13[i]) mirror[$sformatf("R13 phase%0d", i)]++;
      if (ev_r2_enq && !prev_r2) begin
        mirror["R2 enqueue in write-back frame"]++;
        r2_grid[r2_start_phase][r2_edge][r2_frame]++;
      end
      for (int p = 0; p < 8; p++)
        if (ev_r3_sent[p] && !prev_r3[p]) mirror["R3 sent at position 0"]++;
      if (ev_r9_last_slot && !prev_r9_last) mirror["R9 swap on last slot"]++;
      if (ev_r9_refused && !prev_r9_ref) mirror["R9 second load refused"]++;
    end
    prev_r1_16 <= ev_r1_pbl16;
    prev_r1_2 <= ev_r1_pbl2;
    prev_r13 <= ev_r13_phase;
    prev_r2 <= ev_r2_enq;
    prev_r3 <= ev_r3_sent;
    prev_r9_last <= ev_r9_last_slot;
    prev_r9_ref <= ev_r9_refused;
  end

  function automatic int grid_cells_hit();
    int n = 0;
    foreach (r2_grid[a, b, c]) if (r2_grid[a][b][c] > 0) n++;
    return n;
  endfunction

  // returns the number of disagreements, printing one line per row
  function automatic int report(int expected[string]);
    int bad = 0;
    string rows[$];
    foreach (expected[r]) rows.push_back(r);
    $display("COVER c_alive %0d", alive_hits);
    foreach (rows[i]) begin
      string r = rows[i];
      int hits = row_hits.exists(r) ? row_hits[r] : 0;
      int seen = mirror.exists(r) ? mirror[r] : 0;
      $display("COVER %s: properties %0d mirror %0d expected %0d", r,
               alive_hits > 0 ? hits : -1, seen, expected[r]);
      if (seen != expected[r]) bad++;
      if (alive_hits > 0 && hits != seen) bad++;
    end
    return bad;
  endfunction

endmodule
