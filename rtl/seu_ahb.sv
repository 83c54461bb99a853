// AHB-Lite slave and its crossing to the register file on core_clk
//
// A transfer's address and write data are held in registers while a four-phase request and acknowledge cross
// through two-flop synchronizers, and the core side answers with held read data. Each reset is synchronized
// into the other domain, and the core side raises a link flag only when it is out of both resets and has
// seen the AHB side take note of the last core reset. Requests are raised only while the link is up and are
// taken only on an edge seen with it up, so nothing left open by a reset is acted on later. A transfer during
// a core reset, or while an acknowledge from before an AHB reset is still up, gets an ERROR response.

module seu_ahb (
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         reg_valid,
  output logic         reg_write,
  output logic [11:2]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } ahb_state_t;

  // ahb_hclk side
  ahb_state_t  state;
  logic        request;
  logic        handshake_open;
  logic        link_was_down;
  logic [11:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        core_up;
  logic        link_up;
  logic        ack_sync;
  logic        stale_ack;
  logic        address_phase;
  logic        transfer_ok;
  logic        raise;

  // core_clk side
  logic        ahb_up;
  logic        core_seen_up;
  logic        core_seen_down;
  logic        core_ready;
  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        access;
  logic        ack;
  logic [31:0] held_rdata;

  // synchronizers into ahb_hclk
  seu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(ahb_hclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  seu_sync #(.WIDTH(1)) u_link_sync (
    .clk(ahb_hclk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(link_up)
  );

  seu_sync #(.WIDTH(1)) u_ack_sync (
    .clk(ahb_hclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_sync)
  );

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer_ok = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  // an acknowledge that no request of ours waits for is left from before a reset
  assign stale_ack = ack_sync && !handshake_open;
  assign raise = (state == PENDING) && core_up && link_was_down && link_up && !ack_sync;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      handshake_open <= 1'b0;
      link_was_down <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= 32'd0;

      if (!core_up) begin
        link_was_down <= 1'b0;
      end else if (!link_up) begin
        link_was_down <= 1'b1;
      end

      if (handshake_open && !request && !ack_sync) begin
        handshake_open <= 1'b0;
      end

      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (!transfer_ok || !core_up || stale_ack) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= PENDING;
            end
          end
        end

        PENDING: begin
          if (!core_up || stale_ack) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (raise) begin
            state <= WAIT_ACK;
            request <= 1'b1;
            handshake_open <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_up) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            handshake_open <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_sync) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            if (!held_write) begin
              ahb_hrdata <= held_rdata;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Held buses. They are loaded only while no request is up, and the core side copies them only on a new
  // request, so they need no reset.
  always_ff @(posedge ahb_hclk) begin
    if (address_phase && ahb_hreadyout) begin
      held_addr <= ahb_haddr[11:2];
      held_write <= ahb_hwrite;
    end
    if (raise) begin
      held_wdata <= ahb_hwdata;
    end
  end

  // synchronizers into core_clk
  seu_sync #(.WIDTH(1)) u_ahb_reset_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ahb_hresetn),
    .q(ahb_up)
  );

  seu_sync #(.WIDTH(1)) u_core_seen_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_up),
    .q(core_seen_up)
  );

  seu_sync #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // The link comes up only after the AHB side has been seen to take note of the last core reset, because a
  // short core reset can end before the AHB side has dropped its request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_seen_down <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!core_seen_up) begin
        core_seen_down <= 1'b1;
      end
      core_ready <= ahb_up && core_seen_up && core_seen_down;
    end
  end

  // core side of the handshake
  assign take = request_sync && !request_seen && core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_ready) begin
      request_seen <= 1'b1;
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access <= take;
      if (access) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_addr <= held_addr;
      reg_write <= held_write;
      reg_wdata <= held_wdata;
    end
    if (access) begin
      held_rdata <= reg_rdata;
    end
  end

  assign reg_valid = access;

endmodule
