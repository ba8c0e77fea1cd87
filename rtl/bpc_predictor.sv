// Position predictor and loop registers. A sample taken at edge s is compared with the
// reference at s+1, which gives ERR, DIF and the reference sum RS. Each product is held as two
// carry-save rows at s+2 and added up at s+3, and INC is registered at s+4. POS_REF is the
// reference one sample period after the last sample taken, and at s the advance for the rest
// of the pos_clk time since then is registered, so a lost sample leaves no error behind. The
// stripe segment is derived from POS_REF at every edge.
module bpc_predictor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        settings_write,
  input  logic [7:0]  settings_address,
  input  logic [31:0] settings_value,
  input  logic        sample_load,
  input  logic        sample_taken,
  input  logic [34:0] sample_time,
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
  // It is kept in quarter counts, two bits below the written value, because a gap advances
  // it by a quarter of POS_STEP for each pos_clk cycle.
  logic        pos_ref_enable;
  logic        pos_ref_clock;
  logic [33:0] pos_ref_quarters;
  logic [31:0] pos_ref;
  logic [31:0] pos_step;
  logic [33:0] reference_advance_applied;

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
      pos_ref_quarters <= '0;
    end else if (pos_ref_write) begin
      pos_ref_quarters <= {settings_value, 2'b00};
    end else begin
      pos_ref_quarters <= pos_ref_quarters + reference_advance_applied + {pos_step, 2'b00};
    end
  end

  assign pos_ref = pos_ref_quarters[33:2];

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

  // reference advance at s
  // The sample's time came in one edge before s. Each pos_clk cycle beyond the four of one
  // sample period since the last sample taken adds a quarter of POS_STEP, in quarter counts
  // modulo 2^34. After a core reset or a POS_REF write, and after a sample whose time was taken
  // before the counter ran, the next sample is the anchor and gets no advance.
  //
  // A 34-bit difference ahead of a 34-bit product does not fit in one cycle, so the advance is
  // POS_STEP * C plus a base of POS_STEP * -(C_LAST + 4), registered at every edge. Both take
  // POS_STEP one edge late, so that they always use the same value. C_LAST settles at s+1, and
  // the next sample s', at least ten edges later, reads it into the base at s'-1.
  logic [31:0] pos_step_delayed;
  logic [33:0] expected_time_negated;
  logic [33:0] base_sum_row;
  logic [33:0] base_carry_row;
  logic [33:0] advance_base;
  logic [33:0] advance_sum_row;
  logic [33:0] advance_carry_row;
  logic        advance_clock;
  logic [33:0] reference_advance;
  logic        reference_tracked;

  bpc_booth_rows #(
    .MULTIPLICAND_WIDTH (34),
    .MULTIPLIER_WIDTH   (34),
    .PRODUCT_WIDTH      (34)
  ) u_base_rows (
    .multiplicand ({{2{pos_step[31]}}, pos_step}),
    .multiplier   (expected_time_negated),
    .addend       ('0),
    .sum_row      (base_sum_row),
    .carry_row    (base_carry_row)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pos_step_delayed <= '0;
      advance_base <= '0;
    end else begin
      pos_step_delayed <= pos_step;
      advance_base <= base_sum_row + base_carry_row;
    end
  end

  bpc_booth_rows #(
    .MULTIPLICAND_WIDTH (34),
    .MULTIPLIER_WIDTH   (34),
    .PRODUCT_WIDTH      (34),
    .ADDEND             (1'b1)
  ) u_advance_rows (
    .multiplicand ({{2{pos_step_delayed[31]}}, pos_step_delayed}),
    .multiplier   (sample_time[33:0]),
    .addend       (advance_base),
    .sum_row      (advance_sum_row),
    .carry_row    (advance_carry_row)
  );

  bpc_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (advance_clock)
  );

  always_ff @(posedge advance_clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_advance <= '0;
    end else begin
      reference_advance <= advance_sum_row + advance_carry_row;
    end
  end

  // A POS_REF write at s+1 wins over the sample, so the next sample is the anchor.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_tracked <= 1'b0;
    end else if (pos_ref_write) begin
      reference_tracked <= 1'b0;
    end else if (sample_taken) begin
      reference_tracked <= sample_time[34];
    end
  end

  assign reference_advance_applied = reference_tracked ? reference_advance : '0;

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
  logic signed [17:0] error_change_low;
  logic               error_small;
  logic [15:0]        dif_next;
  logic signed [34:0] ref_acc_ahead;
  logic signed [34:0] inc_times_five;

  // 5 * INC, one edge behind INC
  // INC changes only at s+4 of a sample and samples come at least ten
  // edges apart, so at every edge s this register already holds 5 * INC. It
  // keeps INC's wide fan-out tree off the RS sum.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inc_times_five <= '0;
    end else begin
      inc_times_five <= (35'($signed(inc)) <<< 2) + 35'($signed(inc));
    end
  end
  logic signed [15:0] err;
  logic signed [15:0] dif;
  logic signed [31:0] rs;

  // The reference's whole counts are POS_REF plus the advance plus the carry out of their
  // quarters, so the three go into one sum.
  logic reference_carry;

  assign reference_carry = 3'(pos_ref_quarters[1:0]) + 3'(reference_advance_applied[1:0]) > 3'd3;
  assign position_error = $signed(sample_position - pos_ref - reference_advance_applied[33:2] - 32'(reference_carry));

  // DIF avoids a second 32-bit carry chain. An error of 2^16 or more saturates DIF whatever
  // the previous ERR is, and a smaller one gives the exact change in 18 bits.
  assign error_change_low = 18'(sample_position) - 18'(pos_ref) - 18'(reference_advance_applied[33:2])
    - 18'(reference_carry) - 18'(err);
  assign error_small = position_error[31:16] == {16{position_error[31]}};
  assign dif_next = error_small ? saturate_16(33'(error_change_low)) : (position_error[31] ? 16'h8000 : 16'h7FFF);

  assign ref_acc_ahead = 35'($signed(ref_acc)) + inc_times_five;

  bpc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sample_taken),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  // DIF reads ERR before this edge, the previous sample's error
  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      err <= '0;
      dif <= '0;
      rs <= '0;
      expected_time_negated <= '0;
    end else begin
      err <= saturate_16(33'(position_error));
      dif <= dif_next;
      rs <= saturate_32(ref_acc_ahead);
      expected_time_negated <= 34'd0 - sample_time[33:0] - 34'd4;
    end
  end

  // carry-save products at s+2
  logic        product_clock;
  logic [31:0] gp_err_sum_next;
  logic [31:0] gp_err_carry_next;
  logic [31:0] gv_dif_sum_next;
  logic [31:0] gv_dif_carry_next;
  logic [47:0] loop_rs_sum_next;
  logic [47:0] loop_rs_carry_next;
  logic [31:0] gp_err_sum;
  logic [31:0] gp_err_carry;
  logic [31:0] gv_dif_sum;
  logic [31:0] gv_dif_carry;
  logic [47:0] loop_rs_sum;
  logic [47:0] loop_rs_carry;

  bpc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (32)
  ) u_gp_err_rows (
    .addend       ('0),
    .multiplicand (gain[15:0]),
    .multiplier   (err),
    .sum_row      (gp_err_sum_next),
    .carry_row    (gp_err_carry_next)
  );

  bpc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (32)
  ) u_gv_dif_rows (
    .addend       ('0),
    .multiplicand (gain[31:16]),
    .multiplier   (dif),
    .sum_row      (gv_dif_sum_next),
    .carry_row    (gv_dif_carry_next)
  );

  // LOOP_K is unsigned, so it enters as an 18-bit signed multiplier with a zero top.
  bpc_booth_rows #(
    .MULTIPLICAND_WIDTH (32),
    .MULTIPLIER_WIDTH   (18),
    .PRODUCT_WIDTH      (48)
  ) u_loop_rs_rows (
    .addend       ('0),
    .multiplicand (rs),
    .multiplier   ({2'b00, loop_k}),
    .sum_row      (loop_rs_sum_next),
    .carry_row    (loop_rs_carry_next)
  );

  bpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock or negedge reset_n) begin
    if (!reset_n) begin
      gp_err_sum <= '0;
      gp_err_carry <= '0;
      gv_dif_sum <= '0;
      gv_dif_carry <= '0;
      loop_rs_sum <= '0;
      loop_rs_carry <= '0;
    end else begin
      gp_err_sum <= gp_err_sum_next;
      gp_err_carry <= gp_err_carry_next;
      gv_dif_sum <= gv_dif_sum_next;
      gv_dif_carry <= gv_dif_carry_next;
      loop_rs_sum <= loop_rs_sum_next;
      loop_rs_carry <= loop_rs_carry_next;
    end
  end

  // products at s+3
  logic        sum_clock;
  logic [31:0] gp_err;
  logic [31:0] gv_dif;
  logic [31:0] loop_rs_scaled;

  bpc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      gp_err <= '0;
      gv_dif <= '0;
      loop_rs_scaled <= '0;
    end else begin
      gp_err <= gp_err_sum + gp_err_carry;
      gv_dif <= gv_dif_sum + gv_dif_carry;
      loop_rs_scaled <= 32'((loop_rs_sum + loop_rs_carry) >> 16);
    end
  end

  // increment at s+4
  logic               inc_clock;
  logic signed [33:0] inc_sum;

  assign inc_sum = 34'($signed(gp_err)) + 34'($signed(gv_dif)) - 34'($signed(loop_rs_scaled));

  bpc_clock_gate u_inc_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (inc_clock)
  );

  always_ff @(posedge inc_clock or negedge reset_n) begin
    if (!reset_n) begin
      inc <= '0;
    end else begin
      inc <= saturate_32(35'(inc_sum));
    end
  end

  // stripe segment
  logic signed [31:0] stripe_offset;
  logic signed [31:0] stripe_distance;
  logic [5:0]         stripe_next;

  assign stripe_offset = $signed(pos_ref - stripe_origin);
  assign stripe_distance = stripe_offset >>> stripe_shift;

  always_comb begin
    if (stripe_distance[31]) begin
      stripe_next = 6'd0;
    end else if (stripe_distance[30:6] != '0) begin
      stripe_next = 6'd63;
    end else begin
      stripe_next = stripe_distance[5:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stripe_seg <= '0;
    end else begin
      stripe_seg <= stripe_next;
    end
  end

endmodule
