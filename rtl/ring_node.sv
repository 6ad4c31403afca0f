module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_FETCH = 8'h03;
  localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [3:0] LAST_BYTE = 4'd8;
  localparam logic [3:0] PAST_FRAME = 4'd9;

  // crossing signals
  logic        ring_req;
  logic        core_ack;
  logic        core_rst_seen;
  logic        ack_seen;
  logic        req_seen;
  logic [31:0] read_hold;

  // held access, written only while the access is pending in its own frame
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_rst (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (rst_core),
    .q   (core_rst_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // frame position
  logic       armed;
  logic       byte_valid;
  logic [3:0] position;

  assign byte_valid = ring_in_valid && armed;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      armed <= 1'b0;
      position <= '0;
    end else begin
      armed <= armed || !ring_in_valid;
      if (!byte_valid) begin
        position <= '0;
      end else if (position != PAST_FRAME) begin
        position <= position + 4'd1;
      end
    end
  end

  // frame decode
  logic addressed;
  logic status_write;
  logic status_ok;
  logic pending;
  logic fetching;
  logic read_ready;
  logic wait_low;
  logic access_open;
  logic command_rw;
  logic command_fetch;
  logic accept;

  assign access_open = pending || ring_req || wait_low || read_ready;
  assign command_rw = ring_in_data == CMD_WRITE || ring_in_data == CMD_READ;
  assign command_fetch = ring_in_data == CMD_FETCH;
  assign accept = addressed && command_rw && !access_open && !core_rst_seen;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      addressed <= 1'b0;
      status_write <= 1'b0;
      status_ok <= 1'b0;
      pending <= 1'b0;
      fetching <= 1'b0;
    end else if (!byte_valid) begin
      addressed <= 1'b0;
      status_write <= 1'b0;
      status_ok <= 1'b0;
      pending <= 1'b0;
      fetching <= 1'b0;
    end else if (position == 4'd0) begin
      addressed <= ring_in_data == 8'h00;
    end else if (position == 4'd1) begin
      status_write <= addressed && (command_rw || command_fetch);
      status_ok <= accept || (addressed && command_fetch && read_ready);
      pending <= accept;
      fetching <= addressed && command_fetch && read_ready;
    end else if (position == LAST_BYTE) begin
      pending <= 1'b0;
      fetching <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (byte_valid && position == 4'd1 && accept) begin
      hold_we <= ring_in_data == CMD_WRITE;
    end
    if (byte_valid && position == 4'd2 && pending) begin
      hold_addr[15:8] <= ring_in_data;
    end
    if (byte_valid && position == 4'd3 && pending) begin
      hold_addr[7:0] <= ring_in_data;
    end
    if (byte_valid && position == 4'd4 && pending) begin
      hold_wdata[31:24] <= ring_in_data;
    end
    if (byte_valid && position == 4'd5 && pending) begin
      hold_wdata[23:16] <= ring_in_data;
    end
    if (byte_valid && position == 4'd6 && pending) begin
      hold_wdata[15:8] <= ring_in_data;
    end
    if (byte_valid && position == 4'd7 && pending) begin
      hold_wdata[7:0] <= ring_in_data;
    end
  end

  // forwarded byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    case (position)
      4'd0: out_byte = ring_in_data - 8'd1;
      4'd4: out_byte = fetching ? read_hold[31:24] : ring_in_data;
      4'd5: out_byte = fetching ? read_hold[23:16] : ring_in_data;
      4'd6: out_byte = fetching ? read_hold[15:8] : ring_in_data;
      4'd7: out_byte = fetching ? read_hold[7:0] : ring_in_data;
      4'd8: out_byte = !status_write ? ring_in_data : status_ok ? STATUS_ACCEPTED : STATUS_REFUSED;
      default: out_byte = ring_in_data;
    endcase
  end

  logic out_valid;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= byte_valid;
      ring_out_data <= out_byte;
    end
  end

  assign ring_out_valid = out_valid && !rst_ring;

  // ring side of the handshake
  // after a reset the request stays low until the acknowledge is seen low, so an access
  // that the core took before the reset finishes first
  logic frame_done;

  assign frame_done = byte_valid && position == LAST_BYTE;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_req <= 1'b0;
      wait_low <= 1'b1;
      read_ready <= 1'b0;
    end else begin
      if (frame_done && pending) begin
        ring_req <= 1'b1;
      end else if (ring_req && ack_seen) begin
        ring_req <= 1'b0;
      end
      if (ring_req && ack_seen) begin
        wait_low <= 1'b1;
      end else if (!ack_seen) begin
        wait_low <= 1'b0;
      end
      if (ring_req && ack_seen && !hold_we) begin
        read_ready <= 1'b1;
      end else if (frame_done && fetching) begin
        read_ready <= 1'b0;
      end
    end
  end

  // core side of the handshake
  // the copy and the read data have no reset, so a reset of either side never tears them
  logic        core_busy;
  logic        copy_we;
  logic [15:0] copy_addr;
  logic [31:0] copy_wdata;

  sync_bit u_sync_req (
    .clk (clk_core),
    .rst (rst_core),
    .d   (ring_req),
    .q   (req_seen)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      if (!core_busy && !core_ack && req_seen) begin
        core_busy <= 1'b1;
        acc_valid <= 1'b1;
      end else if (core_busy && acc_done) begin
        core_busy <= 1'b0;
        core_ack <= 1'b1;
      end else if (core_ack && !req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_busy && !core_ack && req_seen) begin
      copy_we <= hold_we;
      copy_addr <= hold_addr;
      copy_wdata <= hold_wdata;
    end
    if (core_busy && acc_done && !copy_we) begin
      read_hold <= acc_rdata;
    end
  end

  assign acc_we = copy_we;
  assign acc_addr = copy_addr;
  assign acc_wdata = copy_wdata;

endmodule
