module txs_sequencer
  import txs_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                    core_clk,
  input  logic                    rst_core,
  input  logic                    div2_reset_seen,
  input  logic [1:0]              frame_phase,
  input  logic [9:0]              cfg_guard_cycles,
  input  logic [3:0]              cfg_cells_per_slot,
  input  logic [4:0]              cfg_pb_latency,
  input  logic [7:0]              cfg_frame_slots,
  input  logic                    tbl_wr_valid,
  input  logic [7:0]              tbl_wr_addr,
  input  logic [127:0]            tbl_wr_data,
  input  logic                    tbl_load_done,
  output logic                    swap_pending,
  output logic                    table_valid,
  output logic                    active_table,
  output logic                    tbl_swap_toggle,
  input  logic [NUM_PLANES-1:0]   cell_lost,
  output logic [15:0]             lost_cells,
  output logic [15:0]             slot_count,
  output logic                    slot_switch,
  output logic                    guard_start,
  output logic                    pick_valid,
  output logic [2:0]              pick_pos,
  output logic [2:0]              pick_plane,
  output logic                    pick_grant,
  output logic [2:0]              pick_owner,
  output logic [7:0]              stg_slot_index,
  output logic [15:0]             stg_slot_seq,
  output logic [NUM_PLANES-1:0]   stg_grant,
  output logic [NUM_PLANES*8-1:0] stg_dest,
  output logic [NUM_PLANES*2-1:0] own_src,
  output logic [NUM_PLANES*2-1:0] own_rel,
  output logic [NUM_PLANES-1:0]   ld_bank,
  output logic [NUM_PLANES-1:0]   ld_bus,
  output logic [NUM_PLANES-1:0]   release_words,
  output logic                    mnt_rd_en,
  output logic [7:0]              mnt_rd_dest,
  output logic                    mnt_rsv_rd,
  output logic                    mnt_rsv_wr_next,
  output logic                    mnt_wr_en,
  output logic [7:0]              mnt_wr_dest,
  output logic [2:0]              mnt_bus_sel
);

  localparam int P = NUM_PLANES;
  localparam logic [3:0] PLANES = 4'(P);

  // slot counter: guard cycles up to slot_switch, then the cells from cycle G on
  logic [9:0] slot_cycle;
  logic [9:0] slot_cycle_next;
  logic [9:0] tail_cycle_next;
  logic       slot_tail;
  logic       slot_last;
  logic       slot_last_next;
  logic       slot_begin;
  logic       guard_start_q;
  logic       slot_switch_q;
  logic [3:0] cells;
  logic [9:0] guard_m2;

  assign slot_begin = rst_core || slot_last;
  assign tail_cycle_next = slot_switch_q ? 10'd0 : slot_cycle + 10'd1;
  assign slot_cycle_next = slot_begin ? 10'd0 : tail_cycle_next;
  assign slot_last_next = !rst_core && slot_tail && (slot_cycle == {2'b00, cells, 4'b0000});

  always_ff @(posedge core_clk) begin
    slot_cycle <= slot_cycle_next;
    if (slot_begin) begin
      slot_tail <= 1'b0;
    end else if (slot_switch_q) begin
      slot_tail <= 1'b1;
    end
  end

  // slot_switch_q is the single strobe register that the lanes and planes share
  always_ff @(posedge core_clk) begin
    slot_last <= slot_last_next;
    guard_start_q <= slot_begin;
    slot_switch_q <= !rst_core && !slot_tail && (slot_cycle == guard_m2);
  end

  assign guard_start = guard_start_q;
  assign slot_switch = slot_switch_q;

  // CONFIG of the next slot
  logic [3:0] cfg_cells;
  logic [4:0] cfg_latency;
  logic [3:0] sample_cells;
  logic [4:0] sample_latency;
  logic [9:0] sample_guard;
  logic [3:0] picks;
  logic [6:0] floor_biased;
  logic [5:0] guard_floor_half;
  logic [9:0] next_guard;

  // 0 and counts above 8 mean 8
  assign cfg_cells = ((cfg_cells_per_slot == 4'd0) || (cfg_cells_per_slot > 4'd8)) ? 4'd8 : cfg_cells_per_slot;

  always_comb begin
    if (cfg_pb_latency < 5'd2) begin
      cfg_latency = 5'd2;
    end else if (cfg_pb_latency > 5'd16) begin
      cfg_latency = 5'd16;
    end else begin
      cfg_latency = cfg_pb_latency;
    end
  end

  // guard_start_q is also high through the core reset, so the first slot takes CONFIG as it stands then
  always_ff @(posedge core_clk) begin
    if (guard_start_q) begin
      sample_cells <= cfg_cells;
      sample_latency <= cfg_latency;
      sample_guard <= cfg_guard_cycles;
    end
  end

  // effective guard in halves, PB + 25 - 8*M offset by 64
  assign floor_biased = {2'b00, sample_latency} + 7'd89 - {picks, 3'b000};

  // picks settles two cycles into the slot and then serves both the picks and the next guard
  always_ff @(posedge core_clk) begin
    picks <= (sample_cells < cells) ? sample_cells : cells;
    guard_floor_half <= (floor_biased > 7'd80) ? floor_biased[5:0] : 6'd16;
    next_guard <= (sample_guard > {3'b000, guard_floor_half, 1'b0}) ? sample_guard : {3'b000, guard_floor_half, 1'b0};
  end

  always_ff @(posedge core_clk) begin
    if (slot_begin) begin
      cells <= sample_cells;
      guard_m2 <= next_guard - 10'd2;
    end
  end

  // read-ahead address
  logic [7:0] first_index;
  logic [7:0] ahead_index;
  logic [7:0] read_addr;
  logic       read_wrap;
  logic       swap_now;
  logic       read_table;

  assign first_index = {7'd0, cfg_frame_slots != 8'd0};

  always_ff @(posedge core_clk) begin
    read_wrap <= ahead_index >= cfg_frame_slots;
    if (ahead_index >= cfg_frame_slots) begin
      read_addr <= 8'd0;
    end else begin
      read_addr <= ahead_index + 8'd1;
    end
  end

  // the entry of slot s+1 is read in the slot_switch cycle of slot s-1
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      ahead_index <= first_index;
    end else if (slot_switch_q) begin
      ahead_index <= read_addr;
    end
  end

  // table swap
  logic table_write;
  logic swap_waiting;
  logic swap_waiting_next;
  logic table_live;
  logic table_live_next;
  logic current_table;
  logic current_table_next;

  assign swap_now = slot_switch_q && swap_waiting && read_wrap;
  assign read_table = current_table ^ swap_now;
  assign table_write = tbl_wr_valid && (frame_phase == 2'd1);

  always_comb begin
    if (rst_core) begin
      swap_waiting_next = 1'b0;
    end else if (swap_now) begin
      swap_waiting_next = 1'b0;
    end else if (tbl_load_done && (frame_phase == 2'd1)) begin
      swap_waiting_next = 1'b1;
    end else begin
      swap_waiting_next = swap_waiting;
    end
  end

  assign table_live_next = !rst_core && (table_live || swap_now);
  assign current_table_next = !rst_core && read_table;

  always_ff @(posedge core_clk) begin
    swap_waiting <= swap_waiting_next;
    table_live <= table_live_next;
    current_table <= current_table_next;
  end

  // The register slave and the estimator read copies that move only at the
  // edges that start phase 1 or 3, where no divided clock rises. A copy takes
  // the value of its register at that edge, so each divided edge sees what the
  // register held in the cycle before.
  always_ff @(posedge core_clk) begin
    if (!frame_phase[0]) begin
      swap_pending <= swap_waiting_next;
      table_valid <= table_live_next;
      active_table <= current_table_next;
    end
  end

  // every swap flips the active table, which makes it the swap toggle too
  assign tbl_swap_toggle = active_table;

  // slot tables: reads from the active one, writes to the shadow one
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] table_rdata [2];
  logic [127:0] ahead_word;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic shadow_write;
    logic ahead_read;

    assign shadow_write = table_write && (current_table != 1'(t));
    assign ahead_read = slot_switch_q && (read_table == 1'(t));

    txs_sram_256x128 u_table (
      .clk   (core_clk),
      .ce    (shadow_write || ahead_read),
      .we    (shadow_write),
      .addr  (shadow_write ? tbl_wr_addr : read_addr),
      .wdata (tbl_wr_data),
      .rdata (table_rdata[t])
    );
  end

  // the tables hold their outputs between reads, and current_table and table_live change
  // only with a read, so the read-ahead entry is captured every cycle
  assign ahead_word = current_table ? table_rdata[1] : table_rdata[0];

  logic [P-1:0]   ahead_grant;
  logic [P*8-1:0] ahead_dest;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < P; p++) begin
      ahead_grant[p] <= table_live && ahead_word[16*p+8];
      if (table_live && ahead_word[16*p+8]) begin
        ahead_dest[8*p +: 8] <= ahead_word[16*p +: 8];
      end else begin
        ahead_dest[8*p +: 8] <= 8'd0;
      end
    end
  end

  // owners of the read-ahead slot: the lowest of the co-granted planes
  logic [P*3-1:0] ahead_owner;
  logic [P-1:0]   ahead_is_owner;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      ahead_owner[3*p +: 3] = 3'(p);
      for (int q = P - 1; q >= 0; q--) begin
        if ((q < p) && ahead_grant[q] && (ahead_dest[8*q +: 8] == ahead_dest[8*p +: 8])) begin
          ahead_owner[3*p +: 3] = 3'(q);
        end
      end
      ahead_is_owner[p] = ahead_grant[p] && (ahead_owner[3*p +: 3] == 3'(p));
    end
  end

  // destinations held through the guard of the next slot
  logic [P*8-1:0] held_dest;
  logic [P-1:0]   held;

  // staged slot
  logic [P*3-1:0] stg_owner;

  always_ff @(posedge core_clk) begin
    if (slot_switch_q) begin
      held_dest <= stg_dest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      held <= '0;
    end else if (slot_switch_q) begin
      for (int q = 0; q < P; q++) begin
        held[q] <= stg_grant[q] && (stg_owner[3*q +: 3] == 3'(q));
      end
    end
  end

  // the two ownership stages run every cycle; their inputs stand still from the read-ahead
  // capture until the next slot_switch, which covers the boundary and the next guard
  logic [P-1:0] next_owner;
  logic [P-1:0] held_match [P];

  always_ff @(posedge core_clk) begin
    next_owner <= ahead_is_owner;
    for (int p = 0; p < P; p++) begin
      for (int q = 0; q < P; q++) begin
        held_match[p][q] <= ahead_grant[p] && held[q] && (ahead_dest[8*p +: 8] == held_dest[8*q +: 8]);
      end
    end
  end

  logic [P*2-1:0] src_comb;
  logic [P*2-1:0] rel_comb;
  logic [P*3-1:0] target_comb;
  logic [P-1:0]   taken;
  logic [P*2-1:0] next_src;
  logic [P*2-1:0] next_rel;
  logic [P*3-1:0] next_target;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      if (!next_owner[p]) begin
        src_comb[2*p +: 2] = SRC_NONE;
      end else if (held_match[p][p]) begin
        src_comb[2*p +: 2] = SRC_KEEP;
      end else if (|held_match[p]) begin
        src_comb[2*p +: 2] = SRC_HANDOVER;
      end else begin
        src_comb[2*p +: 2] = SRC_FETCH;
      end
    end
    for (int q = 0; q < P; q++) begin
      taken[q] = 1'b0;
      target_comb[3*q +: 3] = 3'(q);
      for (int p = P - 1; p >= 0; p--) begin
        if (held_match[p][q]) begin
          taken[q] = 1'b1;
          target_comb[3*q +: 3] = 3'(p);
        end
      end
      if (!held[q]) begin
        rel_comb[2*q +: 2] = REL_NONE;
      end else if (!taken[q]) begin
        rel_comb[2*q +: 2] = REL_WRITEBACK;
      end else if (target_comb[3*q +: 3] == 3'(q)) begin
        rel_comb[2*q +: 2] = REL_KEEP;
      end else begin
        rel_comb[2*q +: 2] = REL_HANDOVER;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    next_src <= src_comb;
    next_rel <= rel_comb;
    next_target <= target_comb;
  end

  // plane p is served by one of planes 0 to p, so its owner index needs only that many bits
  for (genvar p = 0; p < P; p++) begin : g_owner
    if (p == 0) begin : g_first
      assign stg_owner[2:0] = 3'd0;
    end else begin : g_other
      localparam int W = $clog2(p + 1);
      logic [W-1:0] owner;

      always_ff @(posedge core_clk) begin
        if (rst_core) begin
          owner <= '0;
        end else if (slot_last) begin
          owner <= ahead_owner[3*p +: W];
        end
      end

      assign stg_owner[3*p +: 3] = 3'(owner);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      stg_grant <= '0;
      stg_dest <= '0;
      stg_slot_index <= first_index;
      stg_slot_seq <= 16'd1;
      own_src <= '0;
      own_rel <= '0;
    end else if (slot_last) begin
      stg_grant <= ahead_grant;
      stg_dest <= ahead_dest;
      stg_slot_index <= ahead_index;
      stg_slot_seq <= stg_slot_seq + 16'd1;
      own_src <= next_src;
      own_rel <= next_rel;
    end
  end

  // pick windows, counted by the slot counter from cycle G on
  logic       pick_window_next;
  logic [2:0] pick_plane_next;
  logic       pick_valid_q;
  logic       pick_grant_next;
  logic [2:0] pick_owner_next;

  assign pick_plane_next = tail_cycle_next[3:1];
  assign pick_window_next = (slot_switch_q || (slot_tail && !slot_last)) && !tail_cycle_next[0] && (tail_cycle_next[9:4] < {2'b00, picks}) && ({1'b0, pick_plane_next} < PLANES);

  always_comb begin
    pick_grant_next = 1'b0;
    pick_owner_next = 3'd0;
    for (int p = 0; p < P; p++) begin
      if (pick_plane_next == 3'(p)) begin
        pick_grant_next = stg_grant[p];
        pick_owner_next = stg_owner[3*p +: 3];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      pick_valid_q <= 1'b0;
      pick_grant <= 1'b0;
      pick_owner <= 3'd0;
    end else begin
      pick_valid_q <= pick_window_next;
      pick_grant <= pick_grant_next;
      pick_owner <= pick_owner_next;
    end
  end

  assign pick_pos = slot_cycle[6:4];
  assign pick_plane = slot_cycle[3:1];
  assign pick_valid = pick_valid_q && !div2_reset_seen;

  // reserved maintenance slots; each output is set up one cycle ahead
  logic [1:0]     phase_next;
  logic [3:0]     fetch_index;
  logic [3:0]     fetch_index_next;
  logic [3:0]     store_index;
  logic [3:0]     store_index_next;
  logic [2:0]     fetch_plane;
  logic [2:0]     store_plane;
  logic           fetch_slot;
  logic           store_slot;
  logic           fetch_go;
  logic [7:0]     fetch_dest;
  logic [1:0]     store_rel;
  logic [7:0]     store_dest;
  logic [2:0]     store_target;
  logic           store_go;
  logic [P-1:0]   release_next;
  logic [P-1:0]   ld_bus_next;
  logic [P-1:0]   ld_bank_next;

  assign phase_next = frame_phase + 2'd1;

  always_comb begin
    fetch_index_next = fetch_index;
    store_index_next = store_index;
    if (slot_begin) begin
      fetch_index_next = 4'd0;
      store_index_next = 4'd0;
    end else begin
      if ((frame_phase == 2'd2) && (fetch_index != PLANES)) begin
        fetch_index_next = fetch_index + 4'd1;
      end
      if ((frame_phase == 2'd3) && (store_index != PLANES)) begin
        store_index_next = store_index + 4'd1;
      end
    end
  end

  // the cycle before a phase 2 or 3 never counts, so a reserved slot's plane is the present count
  assign fetch_plane = slot_last ? 3'd0 : fetch_index[2:0];
  assign store_plane = slot_last ? 3'd0 : store_index[2:0];
  assign fetch_slot = (phase_next == 2'd2) && (fetch_index_next != PLANES);
  assign store_slot = (phase_next == 2'd3) && (store_index_next != PLANES);

  always_comb begin
    fetch_go = 1'b0;
    fetch_dest = 8'd0;
    store_rel = REL_NONE;
    store_dest = 8'd0;
    store_target = 3'd0;
    for (int p = 0; p < P; p++) begin
      if (fetch_plane == 3'(p)) begin
        fetch_go = fetch_slot && (next_src[2*p +: 2] == SRC_FETCH);
        fetch_dest = ahead_dest[8*p +: 8];
      end
      if (store_plane == 3'(p)) begin
        store_rel = store_slot ? next_rel[2*p +: 2] : REL_NONE;
        store_dest = held_dest[8*p +: 8];
        store_target = next_target[3*p +: 3];
      end
    end
    store_go = store_rel == REL_WRITEBACK;
    for (int p = 0; p < P; p++) begin
      release_next[p] = (store_plane == 3'(p)) && ((store_rel == REL_WRITEBACK) || (store_rel == REL_HANDOVER));
      ld_bus_next[p] = (store_target == 3'(p)) && (store_rel == REL_HANDOVER);
      ld_bank_next[p] = mnt_rd_en && (fetch_index[2:0] == 3'(p));
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_index <= fetch_index_next;
    store_index <= store_index_next;
    mnt_rsv_rd <= fetch_slot;
    mnt_rsv_wr_next <= (phase_next == 2'd2) && (slot_last_next || (store_index_next != PLANES));
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      mnt_rd_en <= 1'b0;
      mnt_rd_dest <= 8'd0;
      mnt_wr_en <= 1'b0;
      mnt_wr_dest <= 8'd0;
      release_words <= '0;
      ld_bus <= '0;
      ld_bank <= '0;
    end else begin
      mnt_rd_en <= fetch_go;
      if (fetch_go) begin
        mnt_rd_dest <= fetch_dest;
      end
      mnt_wr_en <= store_go;
      if (store_go) begin
        mnt_wr_dest <= store_dest;
      end
      release_words <= release_next;
      ld_bus <= ld_bus_next;
      ld_bank <= ld_bank_next;
    end
  end

  assign mnt_bus_sel = store_index[2:0];

  // lost cells, saturating
  logic [3:0]  lost_burst;
  logic [3:0]  lost_burst_next;
  logic [16:0] lost_sum;
  logic [15:0] lost_total;
  logic [15:0] lost_total_next;

  always_comb begin
    lost_burst_next = 4'd0;
    for (int p = 0; p < P; p++) begin
      lost_burst_next = lost_burst_next + {3'd0, cell_lost[p]};
    end
  end

  assign lost_sum = {1'b0, lost_total} + {13'd0, lost_burst};

  always_comb begin
    if (rst_core) begin
      lost_total_next = 16'd0;
    end else if (lost_sum[16]) begin
      lost_total_next = 16'hffff;
    end else begin
      lost_total_next = lost_sum[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      lost_burst <= 4'd0;
    end else begin
      lost_burst <= lost_burst_next;
    end
    lost_total <= lost_total_next;
  end

  // slot number on the lanes, the one before the staged slot
  logic [15:0] lane_seq;
  logic [15:0] lane_seq_next;

  always_comb begin
    if (rst_core) begin
      lane_seq_next = 16'd0;
    end else if (slot_last) begin
      lane_seq_next = stg_slot_seq;
    end else begin
      lane_seq_next = lane_seq;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_seq <= lane_seq_next;
  end

  // copies for the register slave, moved only at the edges that start phase 1 or 3
  always_ff @(posedge core_clk) begin
    if (!frame_phase[0]) begin
      lost_cells <= lost_total_next;
      slot_count <= lane_seq_next;
    end
  end

  // invariants
  a_no_write_while_pending: assert property (
    @(posedge core_clk) disable iff (rst_core) table_write |-> !swap_waiting
  );

  for (genvar q = 0; q < P; q++) begin : g_check
    a_handover_taken: assert property (
      @(posedge core_clk) disable iff (rst_core)
      (slot_last && (next_rel[2*q +: 2] == REL_HANDOVER)) |->
        (next_src[2*next_target[3*q +: 3] +: 2] == SRC_HANDOVER)
    );
  end

endmodule
