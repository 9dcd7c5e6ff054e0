// -----------------------------------------------------------------------------
// timc_tb_access.svh     clock waits, register accesses and stream control
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Clock waits
  // ===========================================================================

  static task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  static task automatic wait_cfg(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  static task automatic wait_until_edge(int edge_index);
    while (clk_edges < edge_index) begin
      @(negedge clk);
    end
  endtask

  // A new clk period applies from the next half cycle, on the same grid
  static function automatic void set_clk_period(real period);
    clk_half_units = (longint'(period * 1.0e4 + 0.5) / 10) * 5;
  endfunction

  static task automatic checker_drain();
    int target;
    target = clk_edges - 2;
    while (checked_edge < target) begin
      if (engine_horizon < target || holds.size() > 0) begin
        fatal($sformatf("checker cannot pass edge %0d (engine horizon %0d, %0d holds)", checked_edge,
                        engine_horizon, holds.size()));
      end
      @(negedge clk);
    end
  endtask

  // ===========================================================================
  // Register access tasks
  // ===========================================================================

  static task automatic port_transfer(input bit write, input int address, input int wdata, input bit hold_checker,
                               output transfer item);
    item              = new();
    item.write        = write;
    item.address      = address;
    item.wdata        = wdata;
    item.raised       = 0;
    item.done         = 0;
    item.aborted      = 0;
    item.hold_checker = hold_checker;
    port_queue.push_back(item);
    while (!item.done) begin
      @(negedge clk);
    end
  endtask

  static task automatic reg_write(int address, int value);
    transfer item;
    port_transfer(1, address, value, 0, item);
  endtask

  static task automatic reg_read(input int address, output int value);
    transfer item;
    port_transfer(0, address, 0, 0, item);
    value = item.rdata;
  endtask

  // Requests queued together go out back to back
  static task automatic reg_read_many(input int addresses [$], output int values [$]);
    transfer items [$];
    transfer item;
    foreach (addresses[i]) begin
      item              = new();
      item.write        = 0;
      item.address      = addresses[i];
      item.wdata        = 0;
      item.raised       = 0;
      item.done         = 0;
      item.aborted      = 0;
      item.hold_checker = 0;
      items.push_back(item);
      port_queue.push_back(item);
    end
    values.delete();
    foreach (items[i]) begin
      while (!items[i].done) begin
        @(negedge clk);
      end
      values.push_back(items[i].rdata);
    end
  endtask

  static task automatic reg_expect(int address, int expected, string what);
    int value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s (address %h) read %h, expected %h", what, address, value, expected));
    end
  endtask

  // A read of tap state whose value the checker judges against its histories
  static task automatic reg_observe(input int address, input observe_kind_t kind, input int index, input string what,
                             output int value);
    transfer item;
    int      field;
    port_transfer(0, address, 0, 1, item);
    value = item.rdata;
    case (kind)
      OBSERVE_GENERATION: field = value & 'hFF;
      OBSERVE_ARMED:      field = (value >> 1) & 1;
      OBSERVE_KEPT_BANK:  field = (value >> (8 * (index / 256))) & 1;
      default:            field = sign_extend(longint'(value), 12);
    endcase
    observe(item.lo, item.hi, kind, index, field, what);
    hold_release(item.hold_id);
  endtask

  // ===========================================================================
  // Stream control
  // ===========================================================================

  static task automatic schedule_vector(int slot, bit valid, int samples [8]);
    if (slot <= clk_edges + 1) begin
      fatal($sformatf("stimulus for edge %0d scheduled too late", slot));
    end
    scheduled[slot] = vector_entry(valid, samples);
  endtask

  // Waits until the next valid vector driven would be number `index` of its block
  static task automatic wait_input_index(int index);
    while (input_block_index != index) begin
      @(negedge clk);
    end
  endtask
