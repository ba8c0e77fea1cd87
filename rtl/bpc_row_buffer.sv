// Row buffer of one beam pair. The pixels of each beam are packed four to a
// word and written to the two-port SRAM, beam A's word m at edge 4m+5 and beam
// B's at 4m+6. The read port serves beam A at even edges and beam B at odd
// edges, and beam A's word waits one more edge, so both words join their
// windows at the same odd edge.
module bpc_row_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pixel_valid,
  input  logic [15:0]      pixel_data,
  input  logic [7:0]       background,
  input  logic [1:0][9:0]  whole_delay,
  input  logic [1:0]       short_delay,
  output logic             window_load,
  output logic [1:0][31:0] window_word,
  output logic [1:0][8:0]  window_number,
  output logic [1:0]       window_empty
);

  // pin registers
  logic        input_valid;
  logic [15:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= pixel_valid;
      input_data <= pixel_data;
    end
  end

  // background substitution
  logic [7:0] pixel_a;
  logic [7:0] pixel_b;

  assign pixel_a = input_valid ? input_data[7:0] : background;
  assign pixel_b = input_valid ? input_data[15:8] : background;

  // packing, oldest slot in the low byte
  logic [23:0] packed_a;
  logic [31:0] packed_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_a <= '0;
      packed_b <= '0;
    end else begin
      packed_a <= {pixel_a, packed_a[23:8]};
      packed_b <= {pixel_b, packed_b[31:8]};
    end
  end

  // Edge count, holding the number of the coming edge less four. It is exact
  // (negative at first) until it passes 1024, after which no read can fall
  // before edge 0 and only its low 11 bits matter.
  logic [11:0] edge_count;
  logic        settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= 12'hffc;
      settled <= 1'b0;
    end else begin
      edge_count <= edge_count + 12'd1;
      settled <= settled || (edge_count[10] && !edge_count[11]);
    end
  end

  // write port, set up one edge ahead
  logic       write_enable;
  logic       write_beam_b;
  logic [7:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_beam_b <= 1'b0;
      write_word <= '0;
    end else begin
      write_enable <= (settled || !edge_count[11]) && !edge_count[1];
      write_beam_b <= edge_count[0];
      write_word <= edge_count[9:2];
    end
  end

  // Beam A's last pixel comes straight from the pin register.
  logic [31:0] write_data;

  assign write_data = write_beam_b ? packed_b : {pixel_a, packed_a};

  // Read address. The word is (r - 4 - max(W, 3)) / 4, with r the odd
  // effective time of the read and bit 9 of the result its sign.
  logic       read_beam_b;
  logic [9:0] read_lag;
  logic [9:0] read_word;

  assign read_beam_b = edge_count[0];
  assign read_lag = short_delay[read_beam_b] ? 10'd3 : whole_delay[read_beam_b];
  assign read_word = 10'(({edge_count[11:1], 1'b1} - {2'b00, read_lag}) >> 2);

  logic [31:0] read_data;

  bpc_sram_2p_512x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({write_word, write_beam_b}),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  ({read_word[7:0], read_beam_b}),
    .read_data     (read_data)
  );

  // tag of the word in flight
  logic [8:0] read_number;
  logic       read_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_number <= '0;
      read_empty <= 1'b1;
    end else begin
      read_number <= read_word[8:0];
      read_empty <= !settled && read_word[9];
    end
  end

  // read data register beside the macro
  logic [31:0] returned_word;
  logic [8:0]  returned_number;
  logic        returned_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_word <= '0;
      returned_number <= '0;
      returned_empty <= 1'b1;
    end else begin
      returned_word <= read_data;
      returned_number <= read_number;
      returned_empty <= read_empty;
    end
  end

  // beam A's extra stage, loaded at even edges
  logic        stage_clock;
  logic [31:0] stage_word;
  logic [8:0]  stage_number;
  logic        stage_empty;

  bpc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!edge_count[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_word <= '0;
      stage_number <= '0;
      stage_empty <= 1'b1;
    end else begin
      stage_word <= returned_word;
      stage_number <= returned_number;
      stage_empty <= returned_empty;
    end
  end

  // both windows take their words at odd edges
  assign window_load = edge_count[0];
  assign window_word = {returned_word, stage_word};
  assign window_number = {returned_number, stage_number};
  assign window_empty = {returned_empty, stage_empty};

endmodule
