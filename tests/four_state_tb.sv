// Four-state reset check of the bpc_top netlist in Icarus Verilog, run with [+edges=N]
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real POS_CLK_PERIOD = 25.0;
  localparam int VALID_EDGE = 17;
  localparam int REPORT_LIMIT = 10;

  // clocks
  logic clk = 1'b0;
  logic pos_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(POS_CLK_PERIOD / 2) pos_clk = ~pos_clk;

  // Every input without a default starts unknown. Only the scan controls
  // are driven from time 0, because scan_mode bypasses the reset synchronizer.
  logic         rst_n;
  logic         pos_rst_n;
  logic         hub_in_valid;
  logic         hub_in_cfg;
  logic [127:0] hub_in_data;
  logic         pos_in_valid;
  logic         pos_in_first;
  logic [15:0]  pos_in_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [25:0]  scan_in;
  wire          hub_out_valid;
  wire  [127:0] hub_out_data;
  wire  [25:0]  scan_out;

  bpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hub_in_valid  (hub_in_valid),
    .hub_in_cfg    (hub_in_cfg),
    .hub_in_data   (hub_in_data),
    .hub_out_valid (hub_out_valid),
    .hub_out_data  (hub_out_data),
    .pos_clk       (pos_clk),
    .pos_rst_n     (pos_rst_n),
    .pos_in_valid  (pos_in_valid),
    .pos_in_first  (pos_in_first),
    .pos_in_data   (pos_in_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results
  int edges;
  int passed = 0;
  int failed = 0;

  task automatic judge(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("ERROR %s", message);
    end
  endtask

  // Outputs are read at the falling edge, as they stand after edge e.
  task automatic check_edge(input int e);
    judge(!$isunknown(hub_out_valid),
          $sformatf("edge %0d: hub_out_valid is %b", e, hub_out_valid));
    judge(hub_out_valid === (e >= VALID_EDGE),
          $sformatf("edge %0d: hub_out_valid is %b, expected %0d", e, hub_out_valid, e >= VALID_EDGE));
    if (e < VALID_EDGE) begin
      judge(hub_out_data === '0,
            $sformatf("edge %0d: hub_out_data is %h, expected 0", e, hub_out_data));
    end else begin
      judge(!$isunknown(hub_out_data),
            $sformatf("edge %0d: hub_out_data is %h", e, hub_out_data));
    end
  endtask

  function automatic int unknown_bits(input logic [25:0] value);
    int count = 0;
    for (int i = 0; i < 26; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("edges=%d", edges)) edges = 400;

    // Unknown start: a netlist or model that sets its flops to 0 by itself
    // would make the check below pass without proving anything.
    repeat (3) @(negedge clk);
    judge($isunknown(hub_out_valid),
          $sformatf("before reset: hub_out_valid is %b, expected unknown", hub_out_valid));

    // both resets asserted with the clocks running
    rst_n = 1'b0;
    pos_rst_n = 1'b0;
    hub_in_valid = 1'b0;
    pos_in_valid = 1'b0;
    repeat (4) @(negedge pos_clk);

    // Both resets rise between clock edges, so edge 0 is exactly the third
    // rising edge of clk after rst_n rises.
    pos_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int e = 0; e < edges; e++) begin
      @(negedge clk);
      check_edge(e);
      @(posedge clk);
    end

    // Scan outputs are reported only. A chain may hold flops without a reset.
    $display("four_state: scan_out has %0d of 26 bits unknown after edge %0d (not checked)",
             unknown_bits(scan_out), edges - 1);
    $display("four_state: %0d edges, %0d passed, %0d failed", edges, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("FOUR_STATE PASS");
      $finish;
    end
    $fatal(1, "FOUR_STATE FAIL");
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * 1000);
    wait (edges > 0);
    #(CLK_PERIOD * edges);
    $display("four_state: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "FOUR_STATE FAIL: time-out");
  end

endmodule
