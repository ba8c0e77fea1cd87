// Window of one beam. It keeps the last WINDOW_WORDS words read from the row
// buffer with their word numbers, newest first. At every edge the taps' slots
// span two or three consecutive words, so those candidate words are looked up
// once and each tap takes its byte from one of them. A slot that no held word
// covers, or whose word was read before it was written, gives the background
// level.
module bpc_window #(
  parameter int TAPS = 4,
  parameter int WINDOW_WORDS = (TAPS + 8) / 2,
  parameter int CANDIDATES = (TAPS + 2) / 4 + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic [31:0]                 word,
  input  logic [8:0]                  number,
  input  logic                        empty,
  input  logic [9:0]                  whole_delay,
  input  logic [CANDIDATES-1:0][10:0] lookup_time,
  input  logic [7:0]                  background,
  output logic [TAPS-1:0][7:0]        tap_pixel
);

  // held words
  logic                           window_clock;
  logic [WINDOW_WORDS-1:0][31:0]  window_word;
  logic [WINDOW_WORDS-1:0][8:0]   window_number;
  logic [WINDOW_WORDS-1:0]        window_empty;

  bpc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_word <= '0;
      window_number <= '0;
      window_empty <= '1;
    end else begin
      window_word <= {window_word[WINDOW_WORDS-2:0], word};
      window_number <= {window_number[WINDOW_WORDS-2:0], number};
      window_empty <= {window_empty[WINDOW_WORDS-2:0], empty};
    end
  end

  // Candidate d is the word d before the one that holds the newest tap's
  // slot. Held words with one number carry the same pixels, so the hits are
  // simply ORed.
  logic [CANDIDATES-1:0][31:0] candidate_word;
  logic [CANDIDATES-1:0]       candidate_found;

  always_comb begin
    for (int d = 0; d < CANDIDATES; d++) begin
      logic [8:0] candidate_number;

      candidate_number = 9'((lookup_time[d] - {1'b0, whole_delay}) >> 2);
      candidate_word[d] = '0;
      candidate_found[d] = 1'b0;
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        if (!window_empty[i] && window_number[i] == candidate_number) begin
          candidate_word[d] = candidate_word[d] | window_word[i];
          candidate_found[d] = 1'b1;
        end
      end
    end
  end

  // Tap k's slot lies 8 + s - k bytes after the start of the word two before
  // the newest tap's word, where s is the newest tap's byte.
  logic [1:0]           newest_byte;
  logic [TAPS-1:0][7:0] tap_lookup;

  assign newest_byte = lookup_time[0][1:0] - whole_delay[1:0];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic [3:0] position;

      position = {2'b10, newest_byte} - 4'(k);
      tap_lookup[k] = background;
      for (int d = 0; d < CANDIDATES; d++) begin
        if (position[3:2] == 2'(2 - d) && candidate_found[d]) begin
          tap_lookup[k] = candidate_word[d][8*position[1:0] +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pixel <= '0;
    end else begin
      tap_pixel <= tap_lookup;
    end
  end

endmodule
