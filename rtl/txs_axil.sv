module txs_axil (
  input  logic        clk,
  input  logic        rst_div2,
  input  logic        rst_core_div2,
  input  logic        scan_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic [9:0]  cfg_guard_cycles,
  output logic [3:0]  cfg_cells_per_slot,
  output logic [4:0]  cfg_pb_latency,
  output logic [7:0]  cfg_frame_slots,
  output logic [3:0]  cfg_decay_shift,
  output logic [31:0] cfg_quantum,
  output logic        align_clear,
  input  logic        sweep_done,
  input  logic        table_valid,
  input  logic        swap_pending,
  input  logic        active_table,
  input  logic        align_mismatch,
  input  logic [15:0] refused_loads,
  input  logic [15:0] lost_cells,
  input  logic [15:0] slot_count,
  input  logic [15:0] epoch_count,
  input  logic [47:0] last_desc
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONFIG = 4'd1;
  localparam logic [3:0] REG_FRAME = 4'd2;
  localparam logic [3:0] REG_QUANTUM = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_REFUSED_LOADS = 4'd5;
  localparam logic [3:0] REG_LOST_CELLS = 4'd6;
  localparam logic [3:0] REG_SLOT_COUNT = 4'd7;
  localparam logic [3:0] REG_LAST_DESC_LO = 4'd8;
  localparam logic [3:0] REG_LAST_DESC_HI = 4'd9;
  localparam logic [3:0] REG_EPOCH_COUNT = 4'd10;

  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  logic        idle;
  logic        write_request;
  logic        start_read;
  logic        start_write;
  logic        last_was_read;
  logic        ar_wait;
  logic        aw_wait;
  logic        w_wait;
  logic        write_active;
  logic        read_pending;
  logic        ar_accept;
  logic        aw_accept;
  logic        w_accept;
  logic        write_go;
  logic [3:0]  read_index;
  logic        read_mapped;
  logic [3:0]  write_index;
  logic        write_mapped;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_blocked;
  logic        clear_request;
  logic        clear_blocked;
  logic        write_config;
  logic        write_frame;
  logic        write_quantum;
  logic        cfg_enable;
  logic        cfg_clk;
  logic [31:0] read_value;

  // one access at a time, reads and writes taking turns when both wait
  assign idle = ~(ar_wait | read_pending | axil_rvalid | write_active | axil_bvalid);
  assign write_request = axil_awvalid | axil_wvalid;
  assign start_read = idle & axil_arvalid & ~(write_request & last_was_read);
  assign start_write = idle & write_request & ~start_read;

  assign axil_arready = ar_wait & ~rst_div2 & ~rst_core_div2;
  assign axil_awready = aw_wait & ~rst_div2 & ~rst_core_div2;
  assign axil_wready = w_wait & ~rst_div2 & ~rst_core_div2;

  assign ar_accept = axil_arvalid & axil_arready;
  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;

  // AW and W are taken on their own handshakes, in either order or together,
  // and held. the write is made in the cycle after both are held, and the read
  // in the cycle after AR, so a core reset that starts at a handshake still
  // turns the access into an error.
  assign write_go = write_active & ~aw_wait & ~w_wait;

  always_ff @(posedge clk) begin
    if (rst_div2) begin
      last_was_read <= 1'b0;
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait <= 1'b0;
      write_active <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (start_read) begin
        last_was_read <= 1'b1;
      end else if (start_write) begin
        last_was_read <= 1'b0;
      end

      if (start_read) begin
        ar_wait <= 1'b1;
      end else if (ar_accept) begin
        ar_wait <= 1'b0;
      end

      read_pending <= ar_accept;

      if (start_write) begin
        aw_wait <= 1'b1;
      end else if (aw_accept) begin
        aw_wait <= 1'b0;
      end

      if (start_write) begin
        w_wait <= 1'b1;
      end else if (w_accept) begin
        w_wait <= 1'b0;
      end

      if (start_write) begin
        write_active <= 1'b1;
      end else if (write_go) begin
        write_active <= 1'b0;
      end
    end
  end

  // held address and data
  always_ff @(posedge clk) begin
    if (rst_div2) begin
      read_index <= '0;
      read_mapped <= 1'b0;
      write_index <= '0;
      write_mapped <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (ar_accept) begin
        read_index <= axil_araddr[5:2];
        read_mapped <= (axil_araddr[15:6] == '0) && (axil_araddr[1:0] == 2'b00) && (axil_araddr[5:2] <= REG_EPOCH_COUNT);
      end

      if (aw_accept) begin
        write_index <= axil_awaddr[5:2];
        write_mapped <= (axil_awaddr[15:6] == '0) && (axil_awaddr[1:0] == 2'b00) && (axil_awaddr[5:2] <= REG_EPOCH_COUNT);
      end

      if (w_accept) begin
        write_data <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
    end
  end

  // write response and align clear
  assign clear_request = write_mapped & (write_index == REG_STATUS) & write_strobe[1] & write_data[8];
  assign clear_blocked = clear_request & rst_core_div2;

  always_ff @(posedge clk) begin
    if (rst_div2) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      align_clear <= 1'b0;
    end else begin
      if (write_go) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end

      if (write_go) begin
        axil_bresp <= (!write_mapped || clear_blocked) ? RESP_SLVERR : RESP_OKAY;
      end

      align_clear <= write_go & clear_request & ~rst_core_div2;
    end
  end

  // configuration registers
  assign write_config = write_go & write_mapped & (write_index == REG_CONFIG);
  assign write_frame = write_go & write_mapped & (write_index == REG_FRAME);
  assign write_quantum = write_go & write_mapped & (write_index == REG_QUANTUM);

  // the gate must also open during the div2 reset, or the synchronous reset
  // values would never be loaded.
  assign cfg_enable = rst_div2 | write_config | write_frame | write_quantum;

  txs_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_enable),
    .test_enable(scan_en),
    .gclk       (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst_div2) begin
      cfg_guard_cycles <= 10'd32;
      cfg_cells_per_slot <= 4'd8;
      cfg_pb_latency <= 5'd16;
      cfg_frame_slots <= 8'd255;
      cfg_decay_shift <= 4'd4;
      cfg_quantum <= 32'h0101_0101;
    end else begin
      if (write_config && write_strobe[0]) begin
        cfg_guard_cycles[7:0] <= write_data[7:0];
      end
      if (write_config && write_strobe[1]) begin
        cfg_guard_cycles[9:8] <= write_data[9:8];
      end
      if (write_config && write_strobe[2]) begin
        cfg_cells_per_slot <= write_data[19:16];
      end
      if (write_config && write_strobe[3]) begin
        cfg_pb_latency <= write_data[28:24];
      end

      if (write_frame && write_strobe[0]) begin
        cfg_frame_slots <= write_data[7:0];
      end
      if (write_frame && write_strobe[1]) begin
        cfg_decay_shift <= write_data[11:8];
      end

      for (int b = 0; b < 4; b++) begin
        if (write_quantum && write_strobe[b]) begin
          cfg_quantum[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {3'b0, cfg_pb_latency, 4'b0, cfg_cells_per_slot, 6'b0, cfg_guard_cycles};
      REG_FRAME: read_value = {20'b0, cfg_decay_shift, cfg_frame_slots};
      REG_QUANTUM: read_value = cfg_quantum;
      REG_STATUS: read_value = {23'b0, align_mismatch, 4'b0, active_table, swap_pending, table_valid, sweep_done};
      REG_REFUSED_LOADS: read_value = {16'b0, refused_loads};
      REG_LOST_CELLS: read_value = {16'b0, lost_cells};
      REG_SLOT_COUNT: read_value = {16'b0, slot_count};
      REG_LAST_DESC_LO: read_value = last_desc[31:0];
      REG_LAST_DESC_HI: read_value = {16'b0, last_desc[47:32]};
      REG_EPOCH_COUNT: read_value = {16'b0, epoch_count};
      default: read_value = '0;
    endcase
  end

  // everything from STATUS up is held by the core or div4 domain
  assign read_blocked = rst_core_div2 & (read_index >= REG_STATUS);

  always_ff @(posedge clk) begin
    if (rst_div2) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else begin
      if (read_pending) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end

      if (read_pending) begin
        axil_rdata <= (read_mapped && !read_blocked) ? read_value : '0;
        axil_rresp <= (read_mapped && !read_blocked) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

endmodule
