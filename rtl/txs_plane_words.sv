module txs_plane_words
  import txs_pkg::*;
#(
  parameter int NUM_PLANES = 8,
  parameter int PLANE = 0
) (
  input  logic                       core_clk,
  input  logic                       rst_core,
  input  logic                       div2_reset_seen,
  input  logic [1:0]                 frame_phase,
  input  logic [31:0]                cfg_quantum,
  input  logic [3:0]                 cfg_decay_shift,
  input  logic                       slot_switch,
  input  logic                       guard_start,
  input  logic                       pick_valid,
  input  logic [2:0]                 pick_plane,
  input  logic                       pick_grant,
  input  logic [2:0]                 pick_owner,
  output logic                       srv_found,
  output logic [1:0]                 srv_class,
  input  logic [7:0]                 stg_dest,
  input  logic [1:0]                 own_src,
  input  logic [1:0]                 own_rel,
  input  logic                       ld_bank,
  input  logic                       ld_bus,
  input  logic                       release_words,
  input  logic [DEST_WORDS_BITS-1:0] mnt_rd_words,
  input  logic [DEST_WORDS_BITS-1:0] mnt_bus_words,
  output logic [DEST_WORDS_BITS-1:0] words,
  input  logic                       upd_valid,
  input  logic [7:0]                 upd_dest,
  input  logic [1:0]                 upd_class,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                 upd_cells,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       upd_claim,
  input  logic                       vis_valid,
  input  logic [7:0]                 vis_dest,
  output logic                       vis_claim,
  output logic [63:0]                arrivals
);

  // the two sets
  logic [DEST_WORDS_BITS-1:0] cur_words;
  logic [DEST_WORDS_BITS-1:0] cur_words_next;
  logic [DEST_WORDS_BITS-1:0] next_words;
  logic [DEST_WORDS_BITS-1:0] next_words_next;
  logic [7:0]                 cur_dest;
  logic                       cur_held;
  logic                       cur_waiting;
  logic                       next_held;
  logic                       next_held_now;
  logic                       in_tail;

  assign words = cur_words;

  // slot_switch hands the next set over to the current one
  logic switch_move;
  logic switch_keep;

  // own_src stands still from guard_start, long before slot_switch
  logic moving;

  always_ff @(posedge core_clk) begin
    moving <= (own_src == SRC_FETCH) || (own_src == SRC_HANDOVER);
  end

  assign switch_move = slot_switch && moving;
  assign switch_keep = own_src == SRC_KEEP;

  // claims
  logic next_collecting;
  logic cur_update_match;
  logic next_update_match;
  logic cur_visit_match;
  logic next_visit_match;
  logic update_seen;
  logic visit_seen;

  assign next_collecting = !in_tail && (own_src == SRC_FETCH) && !next_held;
  assign cur_update_match = (cur_held || cur_waiting) && (upd_dest == cur_dest);
  assign next_update_match = (next_held || next_collecting) && (upd_dest == stg_dest);
  assign cur_visit_match = cur_held && (vis_dest == cur_dest);
  assign next_visit_match = next_held && (vis_dest == stg_dest);
  assign update_seen = upd_valid && (frame_phase == 2'd0);
  assign visit_seen = vis_valid && (frame_phase == 2'd2);
  assign upd_claim = update_seen && (cur_update_match || next_update_match);
  assign vis_claim = visit_seen && (cur_visit_match || next_visit_match);

  // claimed updates land one cycle later, visit decays at phase 3
  logic       add_cur;
  logic       add_next;
  logic [1:0] add_class;
  logic [6:0] add_less;
  logic       decay_cur;
  logic       decay_next;
  logic [6:0] cells_less;

  // 128 cells come as 0 in the low seven bits
  assign cells_less = upd_cells[6:0] - 7'd1;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      add_cur <= 1'b0;
      add_next <= 1'b0;
      decay_cur <= 1'b0;
      decay_next <= 1'b0;
    end else begin
      add_cur <= update_seen && (cur_update_match || (next_update_match && switch_move));
      add_next <= update_seen && next_update_match && !switch_move;
      decay_cur <= visit_seen && (cur_visit_match || (next_visit_match && switch_move));
      decay_next <= visit_seen && next_visit_match && !switch_move;
    end
  end

  always_ff @(posedge core_clk) begin
    add_class <= upd_class;
    add_less <= cells_less;
  end

  // pick service
  logic [NUM_PLANES-1:0] stopped;
  logic                  window_owned;
  logic                  window_stopped;
  logic                  serve;
  logic [3:0]            waiting;
  logic [3:0]            credit;
  logic [3:0]            ready;
  logic [3:0]            candidates;
  logic [3:0]            chosen;
  logic [1:0]            chosen_class;
  logic                  found;
  logic                  round;

  assign window_owned = pick_owner == 3'(PLANE);

  always_comb begin
    window_stopped = 1'b0;
    for (int j = PLANE; j < NUM_PLANES; j++) begin
      if (pick_plane == 3'(j)) begin
        window_stopped = stopped[j];
      end
    end
  end

  assign serve = pick_valid && window_owned && pick_grant && cur_held && !window_stopped;

  for (genvar c = 0; c < CLASSES; c++) begin : g_drr
    assign waiting[c] = |cur_words[VOQ_BITS*c + OCC_LSB +: OCC_BITS];
    assign credit[c] = |cur_words[VOQ_BITS*c + DEF_LSB +: DEF_BITS];
  end

  assign ready = waiting & credit;
  assign round = ready == 4'd0;
  assign candidates = round ? waiting : ready;
  assign found = waiting != 4'd0;

  // lowest class first
  assign chosen[0] = candidates[0];
  assign chosen[1] = candidates[1] && !candidates[0];
  assign chosen[2] = candidates[2] && (candidates[1:0] == 2'd0);
  assign chosen[3] = candidates[3] && (candidates[2:0] == 3'd0);
  assign chosen_class[0] = chosen[1] || chosen[3];
  assign chosen_class[1] = chosen[2] || chosen[3];

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      srv_found <= 1'b0;
      srv_class <= 2'd0;
    end else begin
      srv_found <= serve && found;
      srv_class <= serve ? chosen_class : 2'd0;
    end
  end

  // A window that falls in a div2 reset, or just ahead of one, has no
  // pick_valid, so the owner finds it from the slot counter bits to stop the
  // plane's later positions.
  logic stop_window;

  assign stop_window = window_owned && ((pick_valid && !(serve && found)) || (div2_reset_seen && in_tail));

  for (genvar j = 0; j < NUM_PLANES; j++) begin : g_stop
    if (j < PLANE) begin : g_never
      assign stopped[j] = 1'b0;
    end else begin : g_served
      always_ff @(posedge core_clk) begin
        if (rst_core || guard_start) begin
          stopped[j] <= 1'b0;
        end else if (stop_window && (pick_plane == 3'(j))) begin
          stopped[j] <= 1'b1;
        end
      end
    end
  end

  // field updates of both sets
  logic cur_load;
  logic next_load;
  logic load_phase;

  assign cur_load = ld_bank && cur_waiting;
  assign next_load = ld_bank && !cur_waiting;

  // Loads come only at phase 3 and updates only at phase 1, so the adders
  // take the bank words by phase and ld_bank only picks the result. The phase
  // and the decay shift are registered here to keep their wide fanout local.
  logic [3:0] decay_shift;

  always_ff @(posedge core_clk) begin
    load_phase <= frame_phase == 2'd2;
    decay_shift <= cfg_decay_shift;
  end

  // decay of the visited set, from its arrivals at phase 3
  logic [63:0] visit_decay;
  logic [63:0] visit_recent;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    localparam int OCC = VOQ_BITS*c + OCC_LSB;
    localparam int ARR = VOQ_BITS*c + ARR_LSB;
    localparam int DEF = VOQ_BITS*c + DEF_LSB;

    logic [OCC_BITS-1:0] occupancy;
    logic [ARR_BITS-1:0] recent;
    logic [DEF_BITS-1:0] deficit;
    logic [DEF_BITS-1:0] quantum;
    logic [DEF_BITS-1:0] quantum_less;
    logic                add_here;
    logic                take;
    logic                refill;
    logic                last_cell;
    logic [OCC_BITS-1:0] occ_operand;
    logic [OCC_BITS-1:0] occ_sum;
    logic [OCC_BITS-1:0] occ_taken;
    logic [ARR_BITS-1:0] arr_operand;
    logic [ARR_BITS:0]   arr_sum;
    logic [DEF_BITS-1:0] def_served;

    logic [OCC_BITS-1:0] n_occupancy;
    logic [ARR_BITS-1:0] n_recent;
    logic [DEF_BITS-1:0] n_deficit;
    logic                n_add_here;
    logic [OCC_BITS-1:0] n_occ_operand;
    logic [OCC_BITS-1:0] n_occ_sum;
    logic [ARR_BITS-1:0] n_arr_operand;
    logic [ARR_BITS:0]   n_arr_sum;
    logic [OCC_BITS-1:0] n_occ_new;
    logic [ARR_BITS-1:0] n_arr_new;
    logic [DEF_BITS-1:0] n_def_new;

    // current set: updates, picks, visits and a late fetch
    assign occupancy = cur_words[OCC +: OCC_BITS];
    assign recent = cur_words[ARR +: ARR_BITS];
    assign deficit = cur_words[DEF +: DEF_BITS];
    assign quantum = (cfg_quantum[8*c +: 8] == 8'd0) ? 8'd1 : cfg_quantum[8*c +: 8];
    assign quantum_less = quantum - 8'd1;
    assign add_here = add_cur && (add_class == 2'(c));
    assign take = serve && chosen[c];
    assign refill = serve && round && waiting[c];
    assign last_cell = occupancy == 24'd1;

    // a pick and an update in one cycle add cells - 1
    assign occ_operand = load_phase ? mnt_rd_words[OCC +: OCC_BITS] : (add_here ? {17'd0, add_less} : 24'd0);
    assign occ_sum = occupancy + occ_operand + {23'd0, add_here};
    assign occ_taken = occupancy + (add_here ? {17'd0, add_less} : 24'hffffff);

    assign arr_operand = load_phase ? mnt_rd_words[ARR +: ARR_BITS] : (add_here ? {9'd0, add_less} : 16'd0);
    assign arr_sum = {1'b0, recent} + {1'b0, arr_operand} + {16'd0, add_here};

    always_comb begin
      if (take) begin
        if (last_cell) begin
          def_served = 8'd0;
        end else if (round) begin
          def_served = quantum_less;
        end else begin
          def_served = deficit - 8'd1;
        end
      end else if (refill) begin
        def_served = quantum;
      end else begin
        def_served = deficit;
      end
    end

    // next set: collected updates, the fetch and the handover
    assign n_occupancy = next_words[OCC +: OCC_BITS];
    assign n_recent = next_words[ARR +: ARR_BITS];
    assign n_deficit = next_words[DEF +: DEF_BITS];
    assign n_add_here = add_next && (add_class == 2'(c));

    assign n_occ_operand = load_phase ? mnt_rd_words[OCC +: OCC_BITS] : (n_add_here ? {17'd0, add_less} : 24'd0);
    assign n_occ_sum = n_occupancy + n_occ_operand + {23'd0, n_add_here};
    assign n_arr_operand = load_phase ? mnt_rd_words[ARR +: ARR_BITS] : (n_add_here ? {9'd0, add_less} : 16'd0);
    assign n_arr_sum = {1'b0, n_recent} + {1'b0, n_arr_operand} + {16'd0, n_add_here};

    assign visit_decay[16*c +: 16] = arrivals[16*c +: 16] - (arrivals[16*c +: 16] >> decay_shift);

    always_comb begin
      if (ld_bus) begin
        n_occ_new = mnt_bus_words[OCC +: OCC_BITS];
      end else if (load_phase && !next_load) begin
        n_occ_new = n_occupancy;
      end else begin
        n_occ_new = n_occ_sum;
      end
    end

    always_comb begin
      if (ld_bus) begin
        n_arr_new = mnt_bus_words[ARR +: ARR_BITS];
      end else if (decay_next) begin
        n_arr_new = visit_decay[16*c +: 16];
      end else if (load_phase && !next_load) begin
        n_arr_new = n_recent;
      end else if (n_arr_sum[ARR_BITS]) begin
        n_arr_new = 16'hffff;
      end else begin
        n_arr_new = n_arr_sum[ARR_BITS-1:0];
      end
    end

    always_comb begin
      if (ld_bus) begin
        n_def_new = mnt_bus_words[DEF +: DEF_BITS];
      end else if (next_load) begin
        n_def_new = mnt_rd_words[DEF +: DEF_BITS];
      end else begin
        n_def_new = n_deficit;
      end
    end

    // the collected increments start from 0 at each guard
    always_comb begin
      if (guard_start && !ld_bus) begin
        next_words_next[VOQ_BITS*c +: VOQ_BITS] = '0;
      end else begin
        next_words_next[OCC +: OCC_BITS] = n_occ_new;
        next_words_next[ARR +: ARR_BITS] = n_arr_new;
        next_words_next[DEF +: DEF_BITS] = n_def_new;
      end
    end

    always_comb begin
      if (switch_move) begin
        cur_words_next[OCC +: OCC_BITS] = n_occ_new;
      end else if (take) begin
        cur_words_next[OCC +: OCC_BITS] = occ_taken;
      end else if (load_phase && !cur_load) begin
        cur_words_next[OCC +: OCC_BITS] = occupancy;
      end else begin
        cur_words_next[OCC +: OCC_BITS] = occ_sum;
      end
    end

    always_comb begin
      if (switch_move) begin
        cur_words_next[ARR +: ARR_BITS] = n_arr_new;
      end else if (decay_cur) begin
        cur_words_next[ARR +: ARR_BITS] = visit_decay[16*c +: 16];
      end else if (load_phase && !cur_load) begin
        cur_words_next[ARR +: ARR_BITS] = recent;
      end else if (arr_sum[ARR_BITS]) begin
        cur_words_next[ARR +: ARR_BITS] = 16'hffff;
      end else begin
        cur_words_next[ARR +: ARR_BITS] = arr_sum[ARR_BITS-1:0];
      end
    end

    always_comb begin
      if (switch_move) begin
        cur_words_next[DEF +: DEF_BITS] = n_def_new;
      end else if (cur_load) begin
        cur_words_next[DEF +: DEF_BITS] = mnt_rd_words[DEF +: DEF_BITS];
      end else begin
        cur_words_next[DEF +: DEF_BITS] = def_served;
      end
    end

    assign visit_recent[16*c +: 16] = ({16{cur_visit_match}} & recent) | ({16{next_visit_match}} & n_recent);
  end

  // The arrivals of the visited set, 0 when no visit is claimed, are held from
  // the end of phase 2. The estimator takes them at the div4 edge that ends
  // phase 3, where the decay changes the words, and the set's arrivals do not
  // change from phase 2 to phase 3.
  always_ff @(posedge core_clk) begin
    if (frame_phase == 2'd2) begin
      arrivals <= vis_claim ? visit_recent : 64'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    cur_words <= cur_words_next;
    next_words <= next_words_next;
  end

  // set state
  assign next_held_now = next_held || ld_bus || next_load;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      cur_held <= 1'b0;
      cur_waiting <= 1'b0;
    end else if (switch_move) begin
      cur_held <= next_held_now;
      cur_waiting <= (own_src == SRC_FETCH) && !next_held_now;
    end else if (slot_switch && !switch_keep) begin
      cur_held <= 1'b0;
      cur_waiting <= 1'b0;
    end else if (release_words) begin
      cur_held <= 1'b0;
    end else if (cur_load) begin
      cur_held <= 1'b1;
      cur_waiting <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      next_held <= 1'b0;
    end else if (ld_bus || next_load) begin
      next_held <= !slot_switch;
    end else if (slot_switch || guard_start) begin
      next_held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (switch_move) begin
      cur_dest <= stg_dest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core || guard_start) begin
      in_tail <= 1'b0;
    end else if (slot_switch) begin
      in_tail <= 1'b1;
    end
  end

  // invariants
  a_one_set_claims: assert property (
    @(posedge core_clk) disable iff (rst_core !== 1'b0)
    !(cur_update_match && next_update_match)
  );

  a_visit_one_set: assert property (
    @(posedge core_clk) disable iff (rst_core !== 1'b0)
    !(cur_visit_match && next_visit_match)
  );

  a_release_held: assert property (
    @(posedge core_clk) disable iff (rst_core !== 1'b0)
    release_words |-> (cur_held && ((own_rel == REL_WRITEBACK) || (own_rel == REL_HANDOVER)))
  );

  a_load_no_pick: assert property (
    @(posedge core_clk) disable iff (rst_core !== 1'b0)
    cur_load |-> !serve
  );

endmodule
