// Register ring node: an eight-stage byte delay line that answers requests in place.
// A request for this node is decided when its fourth byte arrives, and the node answers
// NO_REGISTER, NOT_READY or BUSY itself or raises the core request. Status and read data are
// filled in as the header and data bytes leave, four and six cycles later. The core answers
// within a few core cycles, and an access still unanswered when its header leaves is dropped
// as NOT_READY.
module tbr_ring_node
  import perentie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // core handshake
  output logic        request,
  output logic [7:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  output logic        saw_down,
  input  logic        core_acknowledge,
  input  logic [15:0] core_read_data,
  input  logic        core_up
);

  localparam int LAST = RING_NODE_DELAY - 1;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } access_state_t;

  logic [7:0]    stage_data [LAST];
  logic          stage_valid [LAST];
  logic          stage_member [LAST];
  logic [1:0]    stage_role [LAST];
  logic [7:0]    out_data;
  logic          out_valid;
  logic [1:0]    position;
  logic          previous_valid;
  logic          aligned;
  logic          framing;
  access_state_t state;
  logic          acknowledge;
  logic          core_ready;
  logic          access_ok;
  logic [15:0]   read_data;

  // crossings from the core domain
  perentie_sync u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_acknowledge),
    .sync_out(acknowledge)
  );

  perentie_sync u_core_up_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_up),
    .sync_out(core_ready)
  );

  // Packets are framed only from an idle cycle on. After a ring reset the first bytes of a
  // packet may have been dropped, and the rest is forwarded as bytes outside any packet.
  // The input valid is sampled even during reset, so an idle cycle there also counts.
  always_ff @(posedge clk) begin
    previous_valid <= ring_in_valid;
  end

  assign framing = aligned || !previous_valid;

  // delay line, with each byte's place in its packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      aligned <= 1'b0;
      for (int k = 0; k < LAST; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      position <= (ring_in_valid && framing) ? position + 2'd1 : 2'd0;
      aligned <= framing;
      stage_valid[0] <= ring_in_valid;
      for (int k = 1; k < LAST; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    stage_role[0] <= position;
    stage_member[0] <= framing;
    for (int k = 1; k < LAST; k++) begin
      stage_data[k] <= stage_data[k-1];
      stage_role[k] <= stage_role[k-1];
      stage_member[k] <= stage_member[k-1];
    end
  end

  // decision on the fourth byte: header in stage 2, address in 1, data in 0 and at the input
  logic       complete;
  logic       for_node;
  logic       no_register;
  logic       idle;
  logic       launch;
  logic       pending_launch;
  logic       pending_read;
  logic [5:0] pending_status;

  assign complete = ring_in_valid && framing && (position == 2'd3);
  assign for_node = ((stage_data[2][7:6] == RING_READ) || (stage_data[2][7:6] == RING_WRITE))
                 && (stage_data[2][5:0] == 6'd0);
  assign no_register = stage_data[1] > REG_SCRATCH;
  assign idle = (state == IDLE) && !acknowledge;
  assign launch = complete && for_node && !no_register && core_ready && idle;

  always_ff @(posedge clk) begin
    if (complete) begin
      pending_launch <= launch;
      pending_read <= stage_data[2][7:6] == RING_READ;
      if (no_register) begin
        pending_status <= STATUS_NO_REGISTER;
      end else if (!core_ready) begin
        pending_status <= STATUS_NOT_READY;
      end else begin
        pending_status <= STATUS_BUSY;
      end
    end
  end

  // header leaving stage 6: a complete packet has its fourth byte in stage 3
  logic       emit_header;
  logic       respond;
  logic       forward;
  logic       result_ok;
  logic       timeout;
  logic       respond_read;
  logic [7:0] header;
  logic [7:0] out_byte;

  assign header = stage_data[LAST-1];
  assign emit_header = stage_valid[LAST-1] && stage_member[LAST-1] && (stage_role[LAST-1] == 2'd0)
                    && stage_valid[3] && stage_member[3] && (stage_role[3] == 2'd3);
  assign respond = emit_header && ((header[7:6] == RING_READ) || (header[7:6] == RING_WRITE))
                && (header[5:0] == 6'd0);
  assign forward = emit_header && ((header[7:6] == RING_READ) || (header[7:6] == RING_WRITE))
                && (header[5:0] != 6'd0);
  assign result_ok = core_ready && (access_ok || ((state == WAIT_ACK) && acknowledge));
  assign timeout = respond && pending_launch && !result_ok && (state == WAIT_ACK);

  always_comb begin
    out_byte = stage_data[LAST-1];
    if (respond) begin
      out_byte[7:6] = RING_RESPONSE;
      out_byte[5:0] = pending_launch ? (result_ok ? STATUS_OK : STATUS_NOT_READY) : pending_status;
    end else if (forward) begin
      out_byte[5:0] = header[5:0] - 6'd1;
    end else if (respond_read && stage_member[LAST-1] && (stage_role[LAST-1] == 2'd2)) begin
      out_byte = read_data[15:8];
    end else if (respond_read && stage_member[LAST-1] && (stage_role[LAST-1] == 2'd3)) begin
      out_byte = read_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      respond_read <= 1'b0;
    end else begin
      out_valid <= stage_valid[LAST-1];
      if (stage_valid[LAST-1] && stage_member[LAST-1] && (stage_role[LAST-1] == 2'd0)) begin
        respond_read <= respond && pending_launch && pending_read && result_ok;
      end
    end
    out_data <= out_byte;
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid;

  // core access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      access_ok <= 1'b0;
      saw_down <= 1'b1;
    end else begin
      saw_down <= !core_ready;
      if (!core_ready) begin
        access_ok <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (launch) begin
            request <= 1'b1;
            access_ok <= 1'b0;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_ready || timeout) begin
            request <= 1'b0;
            state <= WAIT_RELEASE;
          end else if (acknowledge) begin
            request <= 1'b0;
            access_ok <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held stable from launch until the next launch
  always_ff @(posedge clk) begin
    if (launch) begin
      address <= stage_data[1];
      write <= stage_data[2][7:6] == RING_WRITE;
      write_data <= {stage_data[0], ring_in_data};
    end
    if ((state == WAIT_ACK) && acknowledge && core_ready) begin
      read_data <= core_read_data;
    end
  end

endmodule
