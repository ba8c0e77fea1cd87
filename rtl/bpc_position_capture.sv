// Position receiver in the pos_clk domain. Words are framed straight from the pins: a word
// with pos_in_first starts a sample, and the count then takes words 2 to 4. The X words are
// kept as they arrive, and the edge that takes word 4 copies X and the pos_clk time to the
// holding register and flips the toggle that the core domain watches. The time counts pos_clk
// edges through position resets, so the core can tell how long passed between two samples
// that it takes, whatever was lost in between.
module bpc_position_capture (
  input  logic        pos_clk,
  input  logic        pos_rst_n,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        pos_in_valid,
  input  logic        pos_in_first,
  input  logic [15:0] pos_in_data,
  output logic        position_toggle,
  output logic [31:0] position_held,
  output logic [34:0] time_held
);

  logic reset_n;

  bpc_reset_sync u_reset_sync (
    .clk         (pos_clk),
    .reset_in_n  (pos_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  // pos_clk time
  // Only the core reset clears it, since a position reset must not stop it. It stands still
  // until its synchronizer releases, so a sample captured before then is marked, and the core
  // takes the next one as its anchor.
  logic        time_reset_n;
  logic [33:0] position_time;

  bpc_reset_sync u_time_reset_sync (
    .clk         (pos_clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (time_reset_n)
  );

  always_ff @(posedge pos_clk or negedge time_reset_n) begin
    if (!time_reset_n) begin
      position_time <= '0;
    end else begin
      position_time <= position_time + 34'd1;
    end
  end

  // word framing
  logic [1:0] word_count;
  logic       first_word;
  logic       next_word;
  logic       second_word;
  logic       last_word;

  assign first_word = pos_in_valid && pos_in_first;
  assign next_word = pos_in_valid && !pos_in_first;
  assign second_word = next_word && word_count == 2'd1;
  assign last_word = next_word && word_count == 2'd3;

  // Word 4 wraps the count back to 0, which ignores words until the next first word.
  always_ff @(posedge pos_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= 2'd0;
    end else if (first_word) begin
      word_count <= 2'd1;
    end else if (next_word && word_count != 2'd0) begin
      word_count <= word_count + 2'd1;
    end
  end

  // X words
  logic        high_clock;
  logic        low_clock;
  logic [15:0] x_high;
  logic [15:0] x_low;

  bpc_clock_gate u_high_gate (
    .clk         (pos_clk),
    .enable      (first_word),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  bpc_clock_gate u_low_gate (
    .clk         (pos_clk),
    .enable      (second_word),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge high_clock or negedge reset_n) begin
    if (!reset_n) begin
      x_high <= '0;
    end else begin
      x_high <= pos_in_data;
    end
  end

  always_ff @(posedge low_clock or negedge reset_n) begin
    if (!reset_n) begin
      x_low <= '0;
    end else begin
      x_low <= pos_in_data;
    end
  end

  // holding register and toggle
  logic held_clock;

  bpc_clock_gate u_held_gate (
    .clk         (pos_clk),
    .enable      (last_word),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  // The holding register has no reset, so a position reset keeps the last sample.
  always_ff @(posedge held_clock) begin
    position_held <= {x_high, x_low};
    time_held <= {time_reset_n, position_time};
  end

  always_ff @(posedge pos_clk or negedge reset_n) begin
    if (!reset_n) begin
      position_toggle <= 1'b0;
    end else if (last_word) begin
      position_toggle <= !position_toggle;
    end
  end

endmodule
