// Core side of the position crossing. The sample toggle passes a two-flop synchronizer and a
// third flop, and a change against the reference flop loads the held position into the sample
// register unless the sample gate is on. The held time is taken one edge earlier, on a change
// between the second and third flops, so that the predictor has a cycle for it. The
// gate follows the position reset through its own synchronizer and two more flops, so it is
// on before a cleared toggle can look like a sample.
module bpc_sample_sync (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        pos_rst_n,
  input  logic        position_toggle,
  input  logic [31:0] position_held,
  input  logic [34:0] time_held,
  output logic        sample_load,
  output logic        sample_taken,
  output logic [34:0] sample_time,
  output logic [31:0] sample_position
);

  // toggle synchronizer and edge detect
  logic toggle_synced;
  logic toggle_delayed;
  logic toggle_reference;

  bpc_sync u_toggle_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (position_toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_delayed <= 1'b0;
      toggle_reference <= 1'b0;
    end else begin
      toggle_delayed <= toggle_synced;
      toggle_reference <= toggle_delayed;
    end
  end

  // sample gate
  // The core reset also clears the position reset synchronizer. The gate then stays on for
  // four edges after a core reset, while the toggle synchronizer refills.
  logic       position_reset_in_n;
  logic       position_released;
  logic [1:0] gate_released;
  logic       gate_on;

  assign position_reset_in_n = pos_rst_n && reset_n;

  bpc_reset_sync u_position_reset_sync (
    .clk         (clk),
    .reset_in_n  (position_reset_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (position_released)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_released <= 2'b00;
    end else begin
      gate_released <= {gate_released[0], position_released};
    end
  end

  assign gate_on = !gate_released[1];

  // sample time, one edge ahead of the sample register
  logic time_load;
  logic time_clock;

  assign time_load = toggle_synced != toggle_delayed;

  bpc_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_load),
    .test_enable (scan_en),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge time_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_time <= '0;
    end else begin
      sample_time <= time_held;
    end
  end

  // sample register
  logic sample_clock;

  assign sample_load = toggle_delayed != toggle_reference && !gate_on;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_taken <= 1'b0;
    end else begin
      sample_taken <= sample_load;
    end
  end

  bpc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_position <= '0;
    end else begin
      sample_position <= position_held;
    end
  end

endmodule
