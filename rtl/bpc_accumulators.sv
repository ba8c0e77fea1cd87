// Beam and reference accumulators in the north strip. Every beam adds INC and its own SKEW into
// RATE, and RATE into ACC, both saturating, at every edge; a load from the settings bus replaces
// that edge's ACC update. The beams are built in four groups of four, one group above each
// partition, and the reference accumulator follows INC alone.
module bpc_accumulators (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              settings_write,
  input  logic              settings_load,
  input  logic [16:0]       settings_select,
  input  logic [31:0]       settings_value,
  input  logic [31:0]       inc,
  output logic [15:0][31:0] acc,
  output logic [31:0]       ref_acc
);

  localparam int GROUPS = 4;
  localparam int BEAMS_PER_GROUP = 4;
  localparam int REF_SELECT = 16;

  // Overflow is seen from the sign bits alone, which keeps the limit logic off the carry chain.
  function automatic logic [31:0] add_saturated(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] sum;
    sum = first + second;
    if (first[31] == second[31] && sum[31] != first[31]) begin
      return first[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum;
  endfunction

  // skew address decode
  logic skew_write;

  assign skew_write = settings_write && settings_select[7:4] == 4'h0;

  // beam groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar lane = 0; lane < BEAMS_PER_GROUP; lane++) begin : g_beam
      localparam int BEAM = BEAMS_PER_GROUP * group + lane;

      logic        skew_enable;
      logic        skew_clock;
      logic [31:0] skew;
      logic [31:0] rate;
      logic [31:0] beam_acc;

      assign skew_enable = skew_write && settings_select[3:0] == 4'(BEAM);

      bpc_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      (skew_enable),
        .test_enable (scan_en),
        .gated_clk   (skew_clock)
      );

      always_ff @(posedge skew_clock or negedge reset_n) begin
        if (!reset_n) begin
          skew <= '0;
        end else begin
          skew <= settings_value;
        end
      end

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          rate <= '0;
          beam_acc <= '0;
        end else begin
          rate <= add_saturated(inc, skew);
          if (settings_load && settings_select[BEAM]) begin
            beam_acc <= settings_value;
          end else begin
            beam_acc <= add_saturated(beam_acc, rate);
          end
        end
      end

      assign acc[BEAM] = beam_acc;
    end
  end

  // reference accumulator
  logic [31:0] ref_rate;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ref_rate <= '0;
      ref_acc <= '0;
    end else begin
      ref_rate <= inc;
      if (settings_load && settings_select[REF_SELECT]) begin
        ref_acc <= settings_value;
      end else begin
        ref_acc <= add_saturated(ref_acc, ref_rate);
      end
    end
  end

endmodule
