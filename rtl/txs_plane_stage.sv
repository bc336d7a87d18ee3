module txs_plane_stage #(
  parameter int PLANE = 0
) (
  input  logic         core_clk,
  input  logic         div2_clk,
  input  logic         rst_core,
  input  logic         rst_div2,
  input  logic         rst_core_div2,
  input  logic         rst_div2_core,
  input  logic         frame_odd,
  input  logic         scan_en,
  input  logic         guard_start,
  input  logic         pick_valid,
  input  logic [2:0]   pick_plane,
  input  logic         pick_found,
  input  logic [1:0]   pick_class,
  input  logic [7:0]   stg_dest,
  output logic         cell_lost,
  output logic         pb_req_valid,
  output logic [9:0]   pb_req_voq,
  input  logic         pb_cell_valid,
  input  logic [127:0] pb_cell_data,
  output logic         ring_we,
  output logic [6:0]   ring_waddr,
  output logic [63:0]  ring_wdata,
  output logic [3:0]   send_count,
  output logic [15:0]  send_classes,
  output logic [7:0]   send_lost
);

  // results of this plane's picks
  logic        own_window;
  logic        taken;
  logic [3:0]  stage_count;
  logic [15:0] stage_classes;
  logic [7:0]  stage_busy;
  logic [7:0]  stage_lost;
  logic [7:0]  send_busy;
  logic [7:0]  taken_mask;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      own_window <= 1'b0;
    end else begin
      own_window <= pick_valid && (pick_plane == 3'(PLANE));
    end
  end

  assign taken = own_window && pick_found;

  // positions fill in order, so the count is the position of the next cell
  always_comb begin
    taken_mask = 8'd0;
    taken_mask[stage_count[2:0]] = taken;
  end

  always_ff @(posedge core_clk) begin
    if (rst_core || guard_start) begin
      stage_count <= 4'd0;
      stage_classes <= 16'd0;
    end else if (taken) begin
      stage_count <= stage_count + 4'd1;

      // the class is written through the one-hot mask, because a part-select
      // at a variable base comes back from synthesis as one at a negative
      // base, which the two-state simulator reads wrongly
      for (int k = 0; k < 8; k++) begin
        if (taken_mask[k]) begin
          stage_classes[2*k +: 2] <= pick_class;
        end
      end
    end
  end

  // request strobe, two core cycles so that exactly one div2 edge takes it
  logic       request_first;
  logic [1:0] request_class;
  logic [1:0] request_class_next;
  logic       request_strobe;
  logic [9:0] request_held;
  logic       request_out;
  logic [9:0] request_voq;

  assign request_class_next = rst_core ? 2'd0 : (taken ? pick_class : request_class);

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      request_first <= 1'b0;
    end else begin
      request_first <= taken;
    end
    request_class <= request_class_next;
  end

  // The strobe and the VOQ move only at the edges that start phase 1 or 3,
  // where div2_clk does not rise. Each takes the value it has in the odd cycle
  // that follows, so a div2 edge sees what the cycle before it held.
  always_ff @(posedge core_clk) begin
    if (!frame_odd) begin
      request_strobe <= !rst_core && (taken || request_first);
      request_held <= {stg_dest, request_class_next};
    end
  end

  // A pick can be made before the div2 reset pin is seen, so its request can
  // fall due after that reset takes hold. The div2 reset leaves the request
  // registers alone: the request still leaves and its cell is lost as a
  // requested one, and no pick follows it until the reset ends.
  always_ff @(posedge div2_clk) begin
    if (rst_core_div2) begin
      request_out <= 1'b0;
      request_voq <= 10'd0;
    end else begin
      request_out <= request_strobe;
      request_voq <= request_held;
    end
  end

  assign pb_req_valid = request_out && !rst_core_div2;
  assign pb_req_voq = request_voq;

  // a request counts as waiting from the div2 cycle that presents it, so a
  // beat taken at the edge that launches it is not one of its cell's
  logic request_presented;

  assign request_presented = pb_req_valid && !frame_odd;

  // beat capture
  logic         beat_clk;
  logic [127:0] beat_data;
  logic         beat_new;

  txs_clock_gate u_beat_gate (
    .clk         (div2_clk),
    .enable      (pb_cell_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pb_cell_data;
  end

  always_ff @(posedge div2_clk) begin
    if (rst_div2) begin
      beat_new <= 1'b0;
    end else begin
      beat_new <= pb_cell_valid;
    end
  end

  // cells in flight, oldest first: the slot on the lanes, then the staged one
  logic [2:0] outstanding;
  logic [2:0] beat_index;
  logic       beat_take;
  logic       cell_done;
  logic       head_clear;
  logic       send_first;
  logic [7:0] head_set;
  logic [7:0] head_mask;
  logic [2:0] head_position;
  logic [7:0] clear_send;
  logic [7:0] clear_stage;
  logic       upper_write;
  logic [5:0] upper_addr;

  // After a div2 reset the packet buffer may still finish cells of cancelled
  // requests, so beats are taken again only after a div2 cycle without one.
  logic beat_drain;

  always_ff @(posedge core_clk) begin
    if (rst_core || rst_div2_core) begin
      beat_drain <= !rst_core;
    end else if (!frame_odd && !beat_new) begin
      beat_drain <= 1'b0;
    end
  end

  assign beat_take = beat_new && !frame_odd && (outstanding != 3'd0) && !rst_div2_core && !beat_drain;
  assign cell_done = beat_take && (beat_index == 3'd7);
  assign send_first = send_busy != 8'd0;
  assign head_set = send_first ? send_busy : stage_busy;

  always_comb begin
    head_mask = 8'd0;
    head_position = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (head_set[k]) begin
        head_mask = 8'd1 << k;
        head_position = 3'(k);
      end
    end
  end

  // a div2 reset loses the cells in flight, one a cycle
  assign head_clear = cell_done || rst_div2_core;
  assign clear_send = (head_clear && send_first) ? head_mask : 8'd0;
  assign clear_stage = (head_clear && !send_first) ? head_mask : 8'd0;

  always_ff @(posedge core_clk) begin
    if (rst_core || rst_div2_core) begin
      outstanding <= 3'd0;
      beat_index <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, request_presented} - {2'd0, cell_done};
      if (beat_take) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      cell_lost <= 1'b0;
    end else begin
      cell_lost <= rst_div2_core && (head_set != 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      stage_busy <= 8'd0;
      stage_lost <= 8'd0;
    end else if (guard_start) begin
      stage_busy <= 8'd0;
      stage_lost <= 8'd0;
    end else begin
      stage_busy <= (stage_busy & ~clear_stage) | taken_mask;
      if (rst_div2_core) begin
        stage_lost <= stage_lost | clear_stage;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (guard_start) begin
      send_busy <= stage_busy & ~clear_stage;
      send_lost <= rst_div2_core ? (stage_lost | clear_stage) : stage_lost;
      send_count <= stage_count;
      send_classes <= stage_classes;
    end else begin
      send_busy <= send_busy & ~clear_send;
      if (rst_div2_core) begin
        send_lost <= send_lost | clear_send;
      end
    end
  end

  // ring writes: low word after the div2 edge, high word in the next cycle
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      upper_write <= 1'b0;
    end else begin
      upper_write <= beat_take;
    end
    upper_addr <= {head_position, beat_index};
  end

  assign ring_we = beat_take || upper_write;
  assign ring_waddr = upper_write ? {upper_addr, 1'b1} : {head_position, beat_index, 1'b0};
  assign ring_wdata = upper_write ? beat_data[127:64] : beat_data[63:0];

endmodule
