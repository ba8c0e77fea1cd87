// Shift test of the stitched scan chains of bpc_quad or bpc_top (with TOP defined)
`timescale 1ns / 1ps

module scan_shift_tb;

  // scan_ports, chain_length(port) and chain_clock(port), written by the script
  `include "scan_chains.svh"

  localparam int extra_cycles = 64;
  localparam int max_cycles = 1024;

  logic clk = 1'b0;
  logic pos_clk = 1'b0;
  logic [scan_ports-1:0] scan_in = '0;
  wire  [scan_ports-1:0] scan_out;

  always #20 clk = ~clk;
  always #20 pos_clk = ~pos_clk;

`ifdef TOP
  bpc_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hub_in_valid (1'b0),
    .hub_in_cfg   (1'b0),
    .hub_in_data  (128'd0),
    .hub_out_valid(),
    .hub_out_data (),
    .pos_clk      (pos_clk),
    .pos_rst_n    (1'b1),
    .pos_in_valid (1'b0),
    .pos_in_first (1'b0),
    .pos_in_data  (16'd0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  bpc_quad dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pix_in_valid (1'b0),
    .pix_in_data  (32'd0),
    .pix_out_valid(),
    .pix_out_data (),
    .phase_in     (128'd0),
    .stripe_seg   (6'd0),
    .cfg_valid    (1'b0),
    .cfg_addr     (10'd0),
    .cfg_data     (64'd0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  logic [max_cycles-1:0] sent [scan_ports];
  logic [max_cycles-1:0] seen [scan_ports];
  int cycles;

  // pattern
  // Each chain gets its own pseudo-random sequence, so that a chain one flop
  // short or long, or crossed with another, cannot match by chance.
  initial begin
    logic [15:0] lfsr;
    int longest;
    longest = 0;
    for (int port = 0; port < scan_ports; port++) begin
      if (chain_length(port) > longest) longest = chain_length(port);
    end
    cycles = longest + extra_cycles;
    if (cycles > max_cycles) begin
      $display("ERROR longest chain %0d exceeds the bench's %0d cycles", longest, max_cycles);
      $display("0 passed, %0d failed", scan_ports);
      $finish;
    end
    for (int port = 0; port < scan_ports; port++) begin
      lfsr = 16'hACE1 ^ (16'(port) * 16'h3A5);
      for (int cycle = 0; cycle < max_cycles; cycle++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        sent[port][cycle] = lfsr[0];
      end
    end
  end

  // shift
  // Outputs are sampled and inputs changed at the falling edge, half a period
  // away from the capturing edge of either clock.
  initial begin
    int passed;
    int failed;
    int measured;
    bit match;
    passed = 0;
    failed = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < scan_ports; port++) begin
        seen[port][cycle] = scan_out[port];
        scan_in[port] = sent[port][cycle];
      end
    end

    // check
    for (int port = 0; port < scan_ports; port++) begin
      measured = -1;
      for (int lag = 1; lag <= cycles - extra_cycles / 2 && measured < 0; lag++) begin
        match = 1;
        for (int cycle = lag; cycle < cycles && match; cycle++) begin
          if (seen[port][cycle] !== sent[port][cycle - lag]) match = 0;
        end
        if (match) measured = lag;
      end
      if (measured == chain_length(port)) begin
        passed++;
        $display("PASS chain %0d (%s): %0d flops", port, chain_clock(port), measured);
      end else begin
        failed++;
        if (measured < 0)
          $display("FAIL chain %0d (%s): expected %0d flops, pattern never seen on scan_out",
                   port, chain_clock(port), chain_length(port));
        else
          $display("FAIL chain %0d (%s): expected %0d flops, pattern seen after %0d",
                   port, chain_clock(port), chain_length(port), measured);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
