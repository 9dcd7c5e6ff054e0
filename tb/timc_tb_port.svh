// -----------------------------------------------------------------------------
// timc_tb_port.svh     register port requester and interrupt monitor
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Transfers
  // ===========================================================================

  class transfer;
    bit    write;
    int    address;
    int    wdata;
    int    rdata;
    int    lo;
    int    hi;
    bit    raised;
    bit    done;
    bit    aborted;
    bit    hold_checker;
    int    hold_id;
    int    raise_cfg_edge;
    int    ack_cfg_edge;
  endclass

  typedef enum int {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD
  } port_state_t;

  typedef enum int {
    IRQ_OFF,
    IRQ_WATCH,
    IRQ_RAISED,
    IRQ_CLEARING
  } irq_state_t;

  port_state_t port_state;
  transfer     port_queue [$];
  transfer     port_current;
  bit          port_checks_on;
  bit          cfg_rst_n_next;
  int          cfg_rst_pulse_left;
  transfer     release_transfer;
  bit          cfg_rst_n_drive;
  int          ack_excused_until;
  int          transfer_count;
  bit          random_when_idle;

  irq_state_t  irq_state;
  int          irq_rise_cfg_edge;

  function automatic void port_init();
    port_state        = PORT_IDLE;
    port_current      = null;
    port_checks_on    = 0;
    cfg_rst_n_next    = 0;
    cfg_rst_pulse_left = 0;
    release_transfer   = null;
    ack_excused_until = 0;
    transfer_count    = 0;
    random_when_idle    = 1;
    irq_state         = IRQ_OFF;
    irq_rise_cfg_edge = 0;
    for (int i = 0; i < CFG_RING; i++) begin
      cfg_clk_index[i]    = 0;
      cfg_seen_rst_n[i]   = 0;
      cfg_seen_cfg_rst[i] = 0;
      cfg_seen_irq[i]     = 0;
    end
  endfunction

  function automatic int cfg_index(int edge_index);
    return cfg_clk_index[((edge_index < 0) ? 0 : edge_index) % CFG_RING];
  endfunction

  // ===========================================================================
  // Requester
  // ===========================================================================

  // Runs at the falling edge of cfg_clk: reads what the bridge drove at the
  // rising edge, then drives the request for the next rising edge.
  always @(negedge cfg_clk) begin
    int c;
    bit ack;
    c = cfg_edges;
    cfg_seen_irq[c % CFG_RING] = (irq === 1'b1);
    ack = (reg_ack === 1'b1);

    if (port_checks_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end
      if (irq !== 1'b0 && irq !== 1'b1) begin
        fail("irq unknown");
      end
      if (ack && (!cfg_seen_cfg_rst[(c - 2) % CFG_RING] || !cfg_seen_rst_n[(c - 2) % CFG_RING])) begin
        fail($sformatf("reg_ack at cfg_clk edge %0d while the bridge holds off for a reset", c));
      end
      if (irq === 1'b1 && !cfg_seen_cfg_rst[(c - 2) % CFG_RING]) begin
        fail($sformatf("irq high at cfg_clk edge %0d during cfg_rst_n", c));
      end
    end

    irq_monitor(c);

    // cfg_rst_n resets the requester too: the transfer in flight is dropped
    if (cfg_rst_pulse_left > 0) begin
      cfg_rst_n_drive = 0;
      cfg_rst_pulse_left--;
    end else begin
      cfg_rst_n_drive = cfg_rst_n_next;
    end
    if (cfg_rst_n && !cfg_rst_n_drive) begin
      if (port_current != null && port_state != PORT_IDLE) begin
        if (!port_current.done) begin
          port_current.aborted = 1;
          port_current.done    = 1;
          port_current.hi      = clk_edges;
        end
        if (port_current.hold_checker) begin
          hold_release(port_current.hold_id);
        end
      end
      port_current      = null;
      port_state        = PORT_IDLE;
      ack_excused_until = c + 2;
      reg_req           = 0;
    end
    // A request waiting for the end of cfg_rst_n goes out in its first cycle
    if (!cfg_rst_n && cfg_rst_n_drive && release_transfer != null) begin
      port_queue.push_front(release_transfer);
      release_transfer = null;
    end
    cfg_rst_n = cfg_rst_n_drive;

    case (port_state)
      PORT_IDLE: begin
        if (ack && port_checks_on && c > ack_excused_until) begin
          fail($sformatf("reg_ack at cfg_clk edge %0d with no request", c));
        end
        start_transfer(c);
      end
      PORT_WAIT: begin
        if (ack) begin
          port_current.rdata        = reg_rdata;
          port_current.hi           = clk_edges;
          port_current.ack_cfg_edge = c;
          if (port_current.write && reg_rdata !== 32'h0) begin
            fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, port_current.address));
          end
          if (^reg_rdata === 1'bx) begin
            fail($sformatf("reg_rdata unknown with the acknowledge of %h", port_current.address));
          end
          port_state       = PORT_HOLD;
        end else if (c - port_current.raise_cfg_edge > 1500) begin
          fatal($sformatf("no reg_ack for the request to %h", port_current.address));
        end
      end
      default: begin
        if (ack) begin
          fail($sformatf("reg_ack high for more than one cycle after the request to %h", port_current.address));
        end
        port_current.done = 1;
        port_current      = null;
        port_state        = PORT_IDLE;
        reg_req           = 0;
        start_transfer(c);
      end
    endcase

    if (port_state == PORT_IDLE && random_when_idle) begin
      reg_we    = port_random.range(0, 1);
      reg_addr  = port_random.range(0, 1023);
      reg_wdata = port_random.next();
    end
  end

  function automatic void start_transfer(int c);
    if (port_queue.size() == 0 || !cfg_rst_n) begin
      return;
    end
    port_current                = port_queue.pop_front();
    port_current.lo             = clk_edges + 1;
    port_current.raise_cfg_edge = c;
    port_current.raised         = 1;
    if (port_current.hold_checker) begin
      port_current.hold_id = hold_add(port_current.lo - 2);
    end
    reg_req    = 1;
    reg_we     = port_current.write;
    reg_addr   = port_current.address[9:0];
    reg_wdata  = port_current.wdata;
    port_state = PORT_WAIT;
    transfer_count++;
  endfunction

  // ===========================================================================
  // Interrupt as the engine's block-done signal
  // ===========================================================================

  // irq after cfg_clk edge c is the masked status at cfg_clk edge c - 2. While
  // it stays low no update can have armed a swap before that edge, so the
  // checker may pass it.
  function automatic void irq_monitor(int c);
    int limit;
    case (irq_state)
      IRQ_WATCH: begin
        if (irq === 1'b1) begin
          irq_state         = IRQ_RAISED;
          irq_rise_cfg_edge = c;
        end else begin
          limit = cfg_index(c - 2) - 3;
          if (limit > engine_horizon) begin
            engine_horizon = limit;
          end
        end
      end
      IRQ_CLEARING: begin
        if (irq === 1'b0) begin
          irq_state = IRQ_WATCH;
        end
      end
      default: begin
      end
    endcase
  endfunction
