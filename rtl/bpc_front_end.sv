// Hub input side of the top, placed in the south strip. Each hub word is registered at the
// pins, and the pin registers drive the partitions' pixel inputs directly. Configuration
// packets are decoded one edge later into the partitions' table-write bus and into the narrow
// settings bus, which carries register writes and accumulator loads to the north strip.
module bpc_front_end (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         hub_in_valid,
  input  logic         hub_in_cfg,
  input  logic [127:0] hub_in_data,
  output logic         pixel_valid,
  output logic [127:0] hub_data,
  output logic [3:0]   cfg_valid,
  output logic [9:0]   cfg_addr,
  output logic [63:0]  cfg_data,
  output logic         settings_write,
  output logic         settings_load,
  output logic [16:0]  settings_select,
  output logic [31:0]  settings_value
);

  localparam logic [3:0] KIND_TABLE_WRITE = 4'd1;
  localparam logic [3:0] KIND_REGISTER_WRITE = 4'd2;
  localparam logic [3:0] KIND_ACCUMULATOR_LOAD = 4'd3;

  logic hub_valid;
  logic hub_cfg;

  // pin registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hub_valid <= 1'b0;
      hub_cfg <= 1'b0;
      pixel_valid <= 1'b0;
      hub_data <= '0;
    end else begin
      hub_valid <= hub_in_valid;
      hub_cfg <= hub_in_cfg;
      pixel_valid <= hub_in_valid && !hub_in_cfg;
      hub_data <= hub_in_data;
    end
  end

  // packet decode
  logic       packet;
  logic [3:0] kind;
  logic       table_write;
  logic       register_write;
  logic       accumulator_load;

  assign packet = hub_valid && hub_cfg;
  assign kind = hub_data[127:124];
  assign table_write = packet && kind == KIND_TABLE_WRITE;
  assign register_write = packet && kind == KIND_REGISTER_WRITE;
  assign accumulator_load = packet && kind == KIND_ACCUMULATOR_LOAD;

  // partition table writes
  logic table_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_valid <= 4'b0000;
    end else begin
      cfg_valid <= table_write ? hub_data[123:120] : 4'b0000;
    end
  end

  bpc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_addr <= hub_data[105:96];
      cfg_data <= hub_data[63:0];
    end
  end

  // settings bus
  logic settings_enable;
  logic settings_clock;

  assign settings_enable = register_write || accumulator_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      settings_write <= 1'b0;
      settings_load <= 1'b0;
    end else begin
      settings_write <= register_write;
      settings_load <= accumulator_load;
    end
  end

  bpc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      settings_select <= '0;
      settings_value <= '0;
    end else begin
      settings_select <= hub_data[112:96];
      settings_value <= hub_data[31:0];
    end
  end

endmodule
