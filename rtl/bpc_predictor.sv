// Position predictor and loop registers. A sample taken at edge s is compared with POS_REF at
// s+1, which gives ERR, DIF and the reference sum RS. The three products are formed over s+2
// and s+3 by splitting one operand of each into bytes, and INC is registered at s+4. The
// stripe segment is derived from POS_REF at every edge.
module bpc_predictor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        settings_write,
  input  logic [7:0]  settings_address,
  input  logic [31:0] settings_value,
  input  logic        sample_taken,
  input  logic [31:0] sample_position,
  input  logic [31:0] ref_acc,
  output logic [31:0] inc,
  output logic [5:0]  stripe_seg
);

  localparam logic [7:0] POS_REF_ADDRESS = 8'h10;
  localparam logic [7:0] POS_STEP_ADDRESS = 8'h11;
  localparam logic [7:0] GAIN_ADDRESS = 8'h12;
  localparam logic [7:0] LOOP_K_ADDRESS = 8'h13;
  localparam logic [7:0] STRIPE_ORIGIN_ADDRESS = 8'h14;
  localparam logic [7:0] STRIPE_SHIFT_ADDRESS = 8'h15;

  function automatic logic [15:0] saturate_16(input logic [32:0] value);
    if (value[32:15] == {18{value[32]}}) begin
      return value[15:0];
    end
    return value[32] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [31:0] saturate_32(input logic [34:0] value);
    if (value[34:31] == {4{value[34]}}) begin
      return value[31:0];
    end
    return value[34] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  // register writes
  logic pos_ref_write;
  logic pos_step_write;
  logic gain_write;
  logic loop_k_write;
  logic stripe_origin_write;
  logic stripe_shift_write;

  assign pos_ref_write = settings_write && settings_address == POS_REF_ADDRESS;
  assign pos_step_write = settings_write && settings_address == POS_STEP_ADDRESS;
  assign gain_write = settings_write && settings_address == GAIN_ADDRESS;
  assign loop_k_write = settings_write && settings_address == LOOP_K_ADDRESS;
  assign stripe_origin_write = settings_write && settings_address == STRIPE_ORIGIN_ADDRESS;
  assign stripe_shift_write = settings_write && settings_address == STRIPE_SHIFT_ADDRESS;

  // reference position
  logic        pos_ref_enable;
  logic        pos_ref_clock;
  logic [31:0] pos_ref;
  logic [31:0] pos_step;

  assign pos_ref_enable = pos_ref_write || sample_taken;

  bpc_clock_gate u_pos_ref_gate (
    .clk         (clk),
    .enable      (pos_ref_enable),
    .test_enable (scan_en),
    .gated_clk   (pos_ref_clock)
  );

  // A write at the step edge wins, so the step of that sample is lost.
  always_ff @(posedge pos_ref_clock or negedge reset_n) begin
    if (!reset_n) begin
      pos_ref <= '0;
    end else if (pos_ref_write) begin
      pos_ref <= settings_value;
    end else begin
      pos_ref <= pos_ref + pos_step;
    end
  end

  // loop registers
  logic        pos_step_clock;
  logic        gain_clock;
  logic        loop_k_clock;
  logic        stripe_origin_clock;
  logic        stripe_shift_clock;
  logic [31:0] gain;
  logic [15:0] loop_k;
  logic [31:0] stripe_origin;
  logic [4:0]  stripe_shift;

  bpc_clock_gate u_pos_step_gate (
    .clk         (clk),
    .enable      (pos_step_write),
    .test_enable (scan_en),
    .gated_clk   (pos_step_clock)
  );

  bpc_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_write),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  bpc_clock_gate u_loop_k_gate (
    .clk         (clk),
    .enable      (loop_k_write),
    .test_enable (scan_en),
    .gated_clk   (loop_k_clock)
  );

  bpc_clock_gate u_stripe_origin_gate (
    .clk         (clk),
    .enable      (stripe_origin_write),
    .test_enable (scan_en),
    .gated_clk   (stripe_origin_clock)
  );

  bpc_clock_gate u_stripe_shift_gate (
    .clk         (clk),
    .enable      (stripe_shift_write),
    .test_enable (scan_en),
    .gated_clk   (stripe_shift_clock)
  );

  always_ff @(posedge pos_step_clock or negedge reset_n) begin
    if (!reset_n) begin
      pos_step <= '0;
    end else begin
      pos_step <= settings_value;
    end
  end

  always_ff @(posedge gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      gain <= '0;
    end else begin
      gain <= settings_value;
    end
  end

  always_ff @(posedge loop_k_clock or negedge reset_n) begin
    if (!reset_n) begin
      loop_k <= '0;
    end else begin
      loop_k <= settings_value[15:0];
    end
  end

  always_ff @(posedge stripe_origin_clock or negedge reset_n) begin
    if (!reset_n) begin
      stripe_origin <= '0;
    end else begin
      stripe_origin <= settings_value;
    end
  end

  always_ff @(posedge stripe_shift_clock or negedge reset_n) begin
    if (!reset_n) begin
      stripe_shift <= '0;
    end else begin
      stripe_shift <= settings_value[4:0];
    end
  end

  // pipeline strobes for s+2 to s+4
  logic [2:0] stage_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_taken};
    end
  end

  // error, change and reference sum at s+1
  logic               error_clock;
  logic signed [31:0] position_error;
  logic signed [32:0] error_change;
  logic signed [34:0] ref_acc_ahead;
  logic signed [15:0] err;
  logic signed [15:0] dif;
  logic signed [15:0] err_prev;
  logic signed [31:0] rs;

  assign position_error = $signed(sample_position - pos_ref);
  assign error_change = 33'(position_error) - 33'(err_prev);
  assign ref_acc_ahead = 35'($signed(ref_acc)) + (35'($signed(inc)) <<< 2) + 35'($signed(inc));

  bpc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sample_taken),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  // ERR_PREV takes ERR as it stood after edge s, like every other operand of this step.
  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      err <= '0;
      dif <= '0;
      err_prev <= '0;
      rs <= '0;
    end else begin
      err <= saturate_16(33'(position_error));
      dif <= saturate_16(error_change);
      err_prev <= err;
      rs <= saturate_32(35'(rs_unused_guard(ref_acc_ahead)));
    end
  end

endmodule
