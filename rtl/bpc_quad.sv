// Partition serving four beams: two row buffers, the fetch unit, and per beam
// a window and an interpolator
module bpc_quad #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_in_valid,
  input  logic [31:0]  pix_in_data,
  output logic         pix_out_valid,
  output logic [31:0]  pix_out_data,
  input  logic [127:0] phase_in,
  input  logic [5:0]   stripe_seg,
  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int COEFFICIENT_WIDTH = TAPS <= 4 ? 16 : TAPS == 5 ? 12 : 10;
  localparam int WORD_WIDTH = TAPS * COEFFICIENT_WIDTH;
  localparam int CANDIDATES = (TAPS + 2) / 4 + 1;

  // the chains are stitched after placement
  assign scan_out = '0;

  // fetch
  logic [7:0]                  background;
  logic [3:0]                  beam_off;
  logic [3:0][9:0]             whole_delay;
  logic [3:0]                  short_delay;
  logic [3:0][WORD_WIDTH-1:0]  coefficient;
  logic [3:0]                  coefficient_valid;

  bpc_fetch #(
    .TAPS              (TAPS),
    .COEFFICIENT_WIDTH (COEFFICIENT_WIDTH)
  ) u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase_in          (phase_in),
    .stripe_seg        (stripe_seg),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .background        (background),
    .beam_off          (beam_off),
    .whole_delay       (whole_delay),
    .short_delay       (short_delay),
    .coefficient       (coefficient),
    .coefficient_valid (coefficient_valid)
  );

  // shared edge counters
  logic [CANDIDATES-1:0][10:0] lookup_time;
  logic                        output_enable;

  bpc_timebase #(
    .CANDIDATES    (CANDIDATES)
  ) u_timebase (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_time   (lookup_time),
    .output_enable (output_enable),
    .output_valid  (pix_out_valid)
  );

  // row buffers, beams 0 and 1 in the first, 2 and 3 in the second
  logic [1:0]            window_load;
  logic [3:0][31:0]      window_word;
  logic [3:0][8:0]       window_number;
  logic [3:0]            window_empty;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    bpc_row_buffer u_row_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pixel_valid   (pix_in_valid),
      .pixel_data    (pix_in_data[16*pair +: 16]),
      .background    (background),
      .whole_delay   (whole_delay[2*pair +: 2]),
      .short_delay   (short_delay[2*pair +: 2]),
      .window_load   (window_load[pair]),
      .window_word   (window_word[2*pair +: 2]),
      .window_number (window_number[2*pair +: 2]),
      .window_empty  (window_empty[2*pair +: 2])
    );
  end

  // windows and interpolators
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic [TAPS-1:0][7:0] tap_pixel;

    bpc_window #(
      .TAPS        (TAPS),
      .CANDIDATES  (CANDIDATES)
    ) u_window (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load        (window_load[beam / 2]),
      .word        (window_word[beam]),
      .number      (window_number[beam]),
      .empty       (window_empty[beam]),
      .whole_delay (whole_delay[beam]),
      .lookup_time (lookup_time),
      .background  (background),
      .tap_pixel   (tap_pixel)
    );

    bpc_interpolator #(
      .TAPS              (TAPS),
      .COEFFICIENT_WIDTH (COEFFICIENT_WIDTH)
    ) u_interpolator (
      .clk               (clk),
      .rst_n             (rst_n),
      .pixel             (tap_pixel),
      .coefficient       (coefficient[beam]),
      .coefficient_valid (coefficient_valid[beam]),
      .output_enable     (output_enable),
      .beam_off          (beam_off[beam]),
      .result            (pix_out_data[8*beam +: 8])
    );
  end

endmodule
