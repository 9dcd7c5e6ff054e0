// -----------------------------------------------------------------------------
// timc_xcheck_tb.sv     four-state check of outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module timc_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         adc_valid;
  logic [111:0] adc_data;
  logic         ddc_valid;
  logic [127:0] ddc_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  int errors = 0;
  int clock_edges = 0;
  int config_edges = 0;

  timc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .ddc_valid (ddc_valid),
    .ddc_data  (ddc_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  always #0.4445 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // Control outputs after reset
  task automatic check_controls(input string where);
    if ((^{ddc_valid, reg_ack, irq, scan_out}) === 1'bx) begin
      $display("XCHECK FAIL: unknown control output %s: ddc_valid=%b reg_ack=%b irq=%b scan_out=%b",
               where, ddc_valid, reg_ack, irq, scan_out);
      errors++;
    end
  endtask

  // One register read
  task automatic read_register(input logic [9:0] address, input logic [31:0] expected);
    int waited;
    @(posedge cfg_clk);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      check_controls("during a read");
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      $display("XCHECK FAIL: no reg_ack for address 0x%03h", address);
      errors++;
    end else if ((^reg_rdata) === 1'bx || reg_rdata !== expected) begin
      $display("XCHECK FAIL: address 0x%03h read %h, expected %h", address, reg_rdata, expected);
      errors++;
    end
    reg_req <= 1'b0;
    repeat (8) @(posedge cfg_clk);
  endtask

  initial begin
    adc_valid = 1'b0;
    adc_data  = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    // Both resets at their minimum length from an unknown start. The outputs
    // are judged once each reset has passed its synchronizer and acted.
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (16) begin
          @(posedge clk);
          if (clock_edges >= 4) begin
            @(negedge clk);
            if ((^ddc_valid) === 1'bx) begin
              $display("XCHECK FAIL: ddc_valid unknown in clk edge %0d of rst_n", clock_edges);
              errors++;
            end
          end
          clock_edges++;
        end
        rst_n = 1'b1;
      end
      begin
        repeat (5) begin
          @(posedge cfg_clk);
          if (config_edges >= 3) begin
            @(negedge cfg_clk);
            if ((^{reg_ack, irq}) === 1'bx) begin
              $display("XCHECK FAIL: reg_ack or irq unknown in cfg_clk edge %0d of cfg_rst_n", config_edges);
              errors++;
            end
          end
          config_edges++;
        end
        cfg_rst_n = 1'b1;
      end
    join

    // Settling of the synchronizers and the bridge
    repeat (4) @(posedge cfg_clk);
    repeat (200) begin
      @(posedge clk);
      check_controls("after reset");
    end

    // Reset values through the register port
    read_register(10'h000, 32'h7469_6D63);
    read_register(10'h002, 32'h0);
    read_register(10'h003, 32'h0);
    read_register(10'h004, 32'h0);
    read_register(10'h005, 32'h0);
    read_register(10'h006, 32'h0);
    read_register(10'h007, 32'h0);
    read_register(10'h009, 32'h0);
    read_register(10'h00A, 32'h0);
    for (int index = 0; index < 32; index++) begin
      if (index % 4 < 3) begin
        read_register(10'h040 + index, 32'h0);
        read_register(10'h060 + index, 32'h0);
        read_register(10'h080 + index, 32'h0);
        read_register(10'h0A0 + index, 32'h0);
      end
    end

    // Valid vectors through the array
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      adc_valid = (cycle < 20);
      adc_data  = {8{14'(cycle * 97)}};
      @(posedge clk);
      check_controls("with traffic");
      if (ddc_valid === 1'b1 && (^ddc_data) === 1'bx) begin
        $display("XCHECK FAIL: ddc_data unknown with ddc_valid high");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
