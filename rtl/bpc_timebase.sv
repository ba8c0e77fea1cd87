// Edge counters shared by the four windows and interpolators
module bpc_timebase #(
  parameter int CANDIDATES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic [CANDIDATES-1:0][10:0] lookup_time,
  output logic                        output_enable,
  output logic                        output_valid
);

  // The lookup at the coming edge e finds the newest tap at slot e - 10 less
  // the whole delay, and candidate word d four slots per step earlier. The
  // counts wrap at 2048, four times the window's number range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < CANDIDATES; d++) begin
        lookup_time[d] <= 11'(-10 - 4 * d);
      end
    end else begin
      for (int d = 0; d < CANDIDATES; d++) begin
        lookup_time[d] <= lookup_time[d] + 11'd1;
      end
    end
  end

  // The output register carries pixels from edge 16 on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_enable <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      output_enable <= output_enable || lookup_time[0] == 11'd5;
      output_valid <= output_enable;
    end
  end

endmodule
