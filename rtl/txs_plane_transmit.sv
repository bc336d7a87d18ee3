module txs_plane_transmit
  import txs_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic        core_clk,
  input  logic        rst_core,
  input  logic        slot_switch,
  input  logic [7:0]  stg_slot_index,
  input  logic [15:0] stg_slot_seq,
  input  logic [7:0]  stg_dest,
  input  logic [3:0]  send_count,
  input  logic [15:0] send_classes,
  input  logic [7:0]  send_lost,
  output logic        ring_re,
  output logic [6:0]  ring_raddr,
  input  logic [63:0] ring_rdata,
  output logic [63:0] lane_data,
  output logic [1:0]  lane_ctrl
);

  // CRC-32 over 64 bits as one XOR per state bit, masks over {data, state}
  localparam logic [31:0] POLY = 32'hedb88320;

  function automatic logic [31:0][95:0] crc_masks();
    logic [31:0][95:0] state;
    logic [95:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = 96'd1 << j;
    end
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ (96'd1 << (32 + i));
      for (int j = 0; j < 31; j++) begin
        state[j] = state[j + 1];
      end
      state[31] = 96'd0;
      for (int j = 0; j < 32; j++) begin
        if (POLY[j]) begin
          state[j] = state[j] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] CRC_MASKS = crc_masks();

  // header fields of the slot that goes out next; the sequencer moves on to
  // the following slot at guard_start, before this header is sent
  logic [7:0]  header_index;
  logic [15:0] header_seq;
  logic [7:0]  header_dest;
  logic [7:0]  position_map;
  logic [63:0] header;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      header_index <= 8'd0;
      header_seq <= 16'd0;
      header_dest <= 8'd0;
    end else if (slot_switch) begin
      header_index <= stg_slot_index;
      header_seq <= stg_slot_seq;
      header_dest <= stg_dest;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      position_map[k] = send_count > 4'(k);
    end
  end

  assign header[7:0] = header_index;
  assign header[15:8] = (send_count == 4'd0) ? 8'd0 : header_dest;
  assign header[19:16] = 4'(PLANE);
  assign header[23:20] = send_count;
  assign header[31:24] = position_map;
  assign header[47:32] = send_classes;
  assign header[63:48] = header_seq;

  // ring reads, one cycle ahead of the lane
  logic       reading;
  logic [6:0] read_next;
  logic       read_go;
  logic       read_last;
  logic [2:0] last_position;
  logic       word_valid;
  logic       word_zero;
  logic       word_last;
  logic       check_due;

  assign last_position = send_count[2:0] - 3'd1;
  assign read_go = slot_switch ? (send_count != 4'd0) : reading;
  assign ring_raddr = slot_switch ? 7'd0 : read_next;
  assign read_last = (ring_raddr[6:4] == last_position) && (ring_raddr[3:0] == 4'hf);
  assign ring_re = read_go;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      reading <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      check_due <= 1'b0;
    end else begin
      reading <= read_go && !read_last;
      word_valid <= read_go;
      word_last <= read_go && read_last;
      check_due <= (slot_switch && (send_count == 4'd0)) || word_last;
    end
    read_next <= ring_raddr + 7'd1;
    word_zero <= send_lost[ring_raddr[6:4]];
  end

  // lane word and CRC
  logic [31:0] crc;
  logic [31:0] crc_header;
  logic [31:0] crc_word;
  logic [31:0] check;
  logic [63:0] stream_data;
  logic [1:0]  stream_ctrl;
  logic [63:0] lane_data_next;
  logic [1:0]  lane_ctrl_next;

  // a lost cell inverts the check word
  assign check = (send_lost != 8'd0) ? crc : ~crc;

  always_comb begin
    if (word_valid) begin
      stream_data = word_zero ? 64'd0 : ring_rdata;
      stream_ctrl = LANE_CELL;
    end else if (check_due) begin
      stream_data = {32'd0, check};
      stream_ctrl = LANE_CHECK;
    end else begin
      stream_data = 64'd0;
      stream_ctrl = LANE_IDLE;
    end
  end

  assign lane_data_next = slot_switch ? header : stream_data;
  assign lane_ctrl_next = slot_switch ? LANE_HEADER : stream_ctrl;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      lane_data <= 64'd0;
      lane_ctrl <= LANE_IDLE;
    end else begin
      lane_data <= lane_data_next;
      lane_ctrl <= lane_ctrl_next;
    end
  end

  // the header's CRC has a tree of its own, so slot_switch only selects
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_header[j] = ^({header, 32'hffffffff} & CRC_MASKS[j]);
      crc_word[j] = ^({stream_data, crc} & CRC_MASKS[j]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_switch) begin
      crc <= crc_header;
    end else if (word_valid) begin
      crc <= crc_word;
    end
  end

endmodule
