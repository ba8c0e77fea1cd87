// Beam-position corrector top. The front end registers the hub words and feeds pixels and table
// writes to the four partitions, each of which serves four beams. Position samples cross from
// pos_clk into the predictor, whose increment drives the beam accumulators that set each beam's
// phase. The corrected pixels of the partitions are registered again at the output pins.
module bpc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hub_in_valid,
  input  logic         hub_in_cfg,
  input  logic [127:0] hub_in_data,
  output logic         hub_out_valid,
  output logic [127:0] hub_out_data,
  input  logic         pos_clk,
  input  logic         pos_rst_n,
  input  logic         pos_in_valid,
  input  logic         pos_in_first,
  input  logic [15:0]  pos_in_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // core reset
  logic reset_n;

  bpc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  // hub input and configuration
  logic         pixel_valid;
  logic [127:0] hub_data;
  logic [3:0]   cfg_valid;
  logic [9:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic         settings_write;
  logic         settings_load;
  logic [16:0]  settings_select;
  logic [31:0]  settings_value;

  bpc_front_end u_front_end (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .hub_in_valid    (hub_in_valid),
    .hub_in_cfg      (hub_in_cfg),
    .hub_in_data     (hub_in_data),
    .pixel_valid     (pixel_valid),
    .hub_data        (hub_data),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .settings_write  (settings_write),
    .settings_load   (settings_load),
    .settings_select (settings_select),
    .settings_value  (settings_value)
  );

  // position samples
  logic        position_toggle;
  logic [31:0] position_held;
  logic [34:0] time_held;
  logic        sample_load;
  logic        sample_taken;
  logic [34:0] sample_time;
  logic [31:0] sample_position;

  bpc_position_capture u_position_capture (
    .pos_clk         (pos_clk),
    .pos_rst_n       (pos_rst_n),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .pos_in_valid    (pos_in_valid),
    .pos_in_first    (pos_in_first),
    .pos_in_data     (pos_in_data),
    .position_toggle (position_toggle),
    .position_held   (position_held),
    .time_held       (time_held)
  );

  bpc_sample_sync u_sample_sync (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .pos_rst_n       (pos_rst_n),
    .position_toggle (position_toggle),
    .position_held   (position_held),
    .time_held       (time_held),
    .sample_load     (sample_load),
    .sample_taken    (sample_taken),
    .sample_time     (sample_time),
    .sample_position (sample_position)
  );

  // predictor and accumulators
  logic [31:0]       inc;
  logic [5:0]        stripe_seg;
  logic [15:0][31:0] acc;
  logic [31:0]       ref_acc;

  bpc_predictor u_predictor (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .settings_write   (settings_write),
    .settings_address (settings_select[7:0]),
    .settings_value   (settings_value),
    .sample_load      (sample_load),
    .sample_taken     (sample_taken),
    .sample_time      (sample_time),
    .sample_position  (sample_position),
    .ref_acc          (ref_acc),
    .inc              (inc),
    .stripe_seg       (stripe_seg)
  );

  bpc_accumulators u_accumulators (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .settings_write  (settings_write),
    .settings_load   (settings_load),
    .settings_select (settings_select),
    .settings_value  (settings_value),
    .inc             (inc),
    .acc             (acc),
    .ref_acc         (ref_acc)
  );

  // partitions
  logic [3:0]       quad_out_valid;
  logic [3:0][31:0] quad_out_data;

  bpc_quad u_quad0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .pix_in_valid  (pixel_valid),
    .pix_in_data   (hub_data[31:0]),
    .pix_out_valid (quad_out_valid[0]),
    .pix_out_data  (quad_out_data[0]),
    .phase_in      (acc[3:0]),
    .stripe_seg    (stripe_seg),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[4:0]),
    .scan_out      (scan_out[4:0])
  );

  bpc_quad u_quad1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .pix_in_valid  (pixel_valid),
    .pix_in_data   (hub_data[63:32]),
    .pix_out_valid (quad_out_valid[1]),
    .pix_out_data  (quad_out_data[1]),
    .phase_in      (acc[7:4]),
    .stripe_seg    (stripe_seg),
    .cfg_valid     (cfg_valid[1]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[9:5]),
    .scan_out      (scan_out[9:5])
  );

  bpc_quad u_quad2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .pix_in_valid  (pixel_valid),
    .pix_in_data   (hub_data[95:64]),
    .pix_out_valid (quad_out_valid[2]),
    .pix_out_data  (quad_out_data[2]),
    .phase_in      (acc[11:8]),
    .stripe_seg    (stripe_seg),
    .cfg_valid     (cfg_valid[2]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[14:10]),
    .scan_out      (scan_out[14:10])
  );

  bpc_quad u_quad3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .pix_in_valid  (pixel_valid),
    .pix_in_data   (hub_data[127:96]),
    .pix_out_valid (quad_out_valid[3]),
    .pix_out_data  (quad_out_data[3]),
    .phase_in      (acc[15:12]),
    .stripe_seg    (stripe_seg),
    .cfg_valid     (cfg_valid[3]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:15]),
    .scan_out      (scan_out[19:15])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[25:20] = '0;

  // output pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hub_out_valid <= 1'b0;
      hub_out_data <= '0;
    end else begin
      hub_out_valid <= &quad_out_valid;
      hub_out_data <= quad_out_data;
    end
  end

endmodule
