// The delay table and the coefficient table work in rounds of five edges,
// four slots for the beams and one for a pending configuration write, with the
// delay table two edges ahead. At a beam's fetch slot its phase and table
// offset are added and clamped into the held delay, whose phase bits address
// the coefficient table in the same cycle. Entries not written since reset
// read as zero.
module bpc_fetch #(
  parameter int TAPS = 4,
  parameter int COEFFICIENT_WIDTH = 16
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [127:0]                              phase_in,
  input  logic [5:0]                                stripe_seg,
  input  logic                                      cfg_valid,
  input  logic [9:0]                                cfg_addr,
  input  logic [63:0]                               cfg_data,
  output logic [7:0]                                background,
  output logic [3:0]                                beam_off,
  output logic [3:0][9:0]                           whole_delay,
  output logic [3:0]                                short_delay,
  output logic [3:0][TAPS*COEFFICIENT_WIDTH-1:0]    coefficient,
  output logic [3:0]                                coefficient_valid
);

  localparam int WORD_WIDTH = TAPS * COEFFICIENT_WIDTH;

  // round position of the coming edge, one-hot
  logic [4:0] round_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_slot <= 5'b00001;
    end else begin
      round_slot <= {round_slot[3:0], round_slot[4]};
    end
  end

  // Configuration decode. The table write is taken at the edge that samples
  // the pins, so BACKGROUND, BEAM_OFF and the pending registers are the pin
  // registers.
  logic coefficient_request;
  logic delay_request;
  logic background_request;
  logic beam_off_request;

  assign coefficient_request = cfg_valid && cfg_addr[9:6] == 4'b0000;
  assign delay_request = cfg_valid && cfg_addr[9:8] == 2'b01;
  assign background_request = cfg_valid && cfg_addr == 10'h200;
  assign beam_off_request = cfg_valid && cfg_addr == 10'h201;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= '0;
    end else if (background_request) begin
      background <= cfg_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_off <= '0;
    end else if (beam_off_request) begin
      beam_off <= cfg_data[3:0];
    end
  end

  // pending coefficient write, performed at slot 4
  logic                  coefficient_accept;
  logic                  coefficient_pending;
  logic [5:0]            coefficient_pending_address;
  logic [WORD_WIDTH-1:0] coefficient_pending_data;

  assign coefficient_accept = coefficient_request && (!coefficient_pending || round_slot[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_pending <= 1'b0;
    end else begin
      coefficient_pending <= coefficient_accept || (coefficient_pending && !round_slot[4]);
    end
  end

  // The accept decode of the pins drives these registers' load enables, not a
  // clock gate: a gate's clock pin stands well ahead of its registers and
  // would leave the decode too little of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_pending_address <= '0;
      coefficient_pending_data <= '0;
    end else if (coefficient_accept) begin
      coefficient_pending_address <= cfg_addr[5:0];
      coefficient_pending_data <= cfg_data[WORD_WIDTH-1:0];
    end
  end

  // pending delay write, performed at slot 2
  logic        delay_accept;
  logic        delay_pending;
  logic [7:0]  delay_pending_address;
  logic [31:0] delay_pending_data;

  assign delay_accept = delay_request && (!delay_pending || round_slot[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pending <= 1'b0;
    end else begin
      delay_pending <= delay_accept || (delay_pending && !round_slot[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pending_address <= '0;
      delay_pending_data <= '0;
    end else if (delay_accept) begin
      delay_pending_address <= cfg_addr[7:0];
      delay_pending_data <= cfg_data[31:0];
    end
  end

  // written since reset
  logic [63:0]  coefficient_written;
  logic [255:0] delay_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_written <= '0;
      delay_written <= '0;
    end else begin
      if (round_slot[4] && coefficient_pending) begin
        coefficient_written[coefficient_pending_address] <= 1'b1;
      end
      if (round_slot[2] && delay_pending) begin
        delay_written[delay_pending_address] <= 1'b1;
      end
    end
  end

  // Delay table. Beams 2, 3, 0 and 1 are read at slots 0, 1, 3 and 4, with
  // stripe_seg straight from the top's register.
  logic [1:0]  offset_beam;
  logic [7:0]  delay_table_address;
  logic [31:0] delay_table_data;

  assign offset_beam = {round_slot[0] || round_slot[1], round_slot[1] || round_slot[4]};
  assign delay_table_address = round_slot[2] ? delay_pending_address : {stripe_seg, offset_beam};

  bpc_sram_1p_256x32 u_delay_table (
    .clk        (clk),
    .enable     (!round_slot[2] || delay_pending),
    .write      (round_slot[2]),
    .address    (delay_table_address),
    .write_data (delay_pending_data),
    .read_data  (delay_table_data)
  );

  logic [7:0]  offset_address;
  logic [31:0] offset_word;
  logic        offset_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_address <= '0;
      offset_word <= '0;
      offset_written <= 1'b0;
    end else begin
      offset_address <= delay_table_address;
      offset_word <= delay_table_data;
      offset_written <= delay_written[offset_address];
    end
  end

  // Phase plus offset. Two 32-bit signed numbers add exactly in 33 bits, of
  // which bits 32 to 16 are kept.
  logic [31:0] phase;
  logic [31:0] offset;
  logic [16:0] delay_upper;

  // The phase multiplexer takes its selects from a copy of the beam slots in
  // the phase band. From the round register they crossed the coefficient
  // table's row and arrived after phase_in.
  logic [3:0] phase_slot;

  bpc_phase_slot u_phase_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .next_slot ({round_slot[2:0], round_slot[4]}),
    .slot      (phase_slot)
  );

  always_comb begin
    phase = '0;
    for (int j = 0; j < 4; j++) begin
      phase = phase | ({32{phase_slot[j]}} & phase_in[32*j +: 32]);
    end
  end

  assign offset = offset_written ? offset_word : 32'd0;
  assign delay_upper = 17'(({phase[31], phase} + {offset[31], offset}) >> 16);

  // Clamp at 0. The sum cannot pass 2^32 - 2, so the delay always fits in
  // 32 bits unsigned.
  logic       delay_below;
  logic [9:0] whole;
  logic [5:0] phase_index;
  logic       whole_short;

  assign delay_below = delay_upper[16];
  assign whole = delay_below ? 10'd0 : delay_upper[15:6];
  assign phase_index = delay_below ? 6'd0 : delay_upper[5:0];
  assign whole_short = delay_below || (delay_upper[15:8] == 8'd0 && delay_upper[7:6] != 2'b11);

  // Held delay, one gated clock per beam. The clamped sum then reaches the
  // four beams' registers south of the coefficient table as one shared bus,
  // where load enables had each register's output cross back north to its
  // own multiplexer.
  for (genvar j = 0; j < 4; j++) begin : g_held
    logic held_clock;

    bpc_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (round_slot[j]),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock or negedge rst_n) begin
      if (!rst_n) begin
        whole_delay[j] <= '0;
        short_delay[j] <= 1'b1;
      end else begin
        whole_delay[j] <= whole;
        short_delay[j] <= whole_short;
      end
    end
  end

  // Coefficient table. The phase bits of the sum address it in the fetch
  // cycle itself, which makes this the longest path of the partition.
  logic [5:0]  coefficient_table_address;
  logic [63:0] coefficient_table_data;

  assign coefficient_table_address = round_slot[4] ? coefficient_pending_address : phase_index;

  bpc_sram_1p_64x64 u_coefficient_table (
    .clk        (clk),
    .enable     (!round_slot[4] || coefficient_pending),
    .write      (round_slot[4]),
    .address    (coefficient_table_address),
    .write_data (64'(coefficient_pending_data)),
    .read_data  (coefficient_table_data)
  );

  logic [5:0] coefficient_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_address <= '0;
    end else begin
      coefficient_address <= phase_index;
    end
  end

  // Coefficient registers beside the table. Each beam's register takes the
  // read data straight from the macro at the edge after its fetch slot.
  for (genvar j = 0; j < 4; j++) begin : g_beam
    logic                  coefficient_clock;
    logic [WORD_WIDTH-1:0] beam_coefficient;
    logic                  beam_valid;

    bpc_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (round_slot[j+1]),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clock)
    );

    always_ff @(posedge coefficient_clock or negedge rst_n) begin
      if (!rst_n) begin
        beam_coefficient <= '0;
        beam_valid <= 1'b0;
      end else begin
        beam_coefficient <= coefficient_table_data[WORD_WIDTH-1:0];
        beam_valid <= coefficient_written[coefficient_address];
      end
    end

    assign coefficient[j] = beam_coefficient;
    assign coefficient_valid[j] = beam_valid;
  end

endmodule
