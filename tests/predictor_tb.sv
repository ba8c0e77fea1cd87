// Unit testbench of bpc_predictor's reference advance over the whole 34-bit time count
`timescale 1ns/1ps

module predictor_tb;

  localparam int REPORT_LIMIT = 12;
  localparam int NO_WRITE = 1000;
  localparam int RANDOM_SAMPLES = 16000;
  localparam logic [7:0] POS_REF_ADDRESS = 8'h10;
  localparam logic [7:0] POS_STEP_ADDRESS = 8'h11;
  localparam logic [31:0] STEP_MIN = 32'h8000_0000;
  localparam logic [31:0] STEP_MAX = 32'h7FFF_FFFF;

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        settings_write = 1'b0;
  logic [7:0]  settings_address = '0;
  logic [31:0] settings_value = '0;
  logic        sample_load = 1'b0;
  logic        sample_taken = 1'b0;
  logic [34:0] sample_time = '0;
  logic [31:0] sample_position = '0;
  logic [31:0] inc;
  logic [5:0]  stripe_seg;

  bpc_predictor dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .settings_write   (settings_write),
    .settings_address (settings_address),
    .settings_value   (settings_value),
    .sample_load      (sample_load),
    .sample_taken     (sample_taken),
    .sample_time      (sample_time),
    .sample_position  (sample_position),
    .ref_acc          (32'd0),
    .inc              (inc),
    .stripe_seg       (stripe_seg)
  );

  // random numbers
  // A bench-owned xorshift keeps the run identical on every simulator and seed option.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // reference model, as after the last edge
  logic [33:0] model_ref = '0;
  logic [31:0] model_step = '0;
  logic [31:0] model_step_earlier = '0;
  logic [33:0] model_advance = '0;
  logic [34:0] model_stamp = '0;
  logic [33:0] model_last_time = '0;
  logic        model_tracked = 1'b0;
  logic [15:0] model_err = '0;
  int          tracked_samples = 0;
  int          anchors = 0;
  int          saturated_samples = 0;

  function automatic logic [15:0] saturate_16(input logic signed [31:0] value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [33:0] advance_of(input logic [31:0] step, input logic [33:0] cycles);
    longint product;
    product = longint'($signed(step)) * longint'({30'd0, cycles});
    return product[33:0];
  endfunction

  function automatic logic [33:0] reference_at_sample();
    return model_tracked ? model_ref + model_advance : model_ref;
  endfunction

  task automatic clear_model();
    model_ref = '0;
    model_step = '0;
    model_step_earlier = '0;
    model_advance = '0;
    model_tracked = 1'b0;
    model_err = '0;
  endtask

  // Applies one edge with the inputs as they stand before it.
  task automatic model_edge();
    logic [31:0] step_next;
    logic [33:0] advance_next;
    logic [33:0] reference;

    if (!reset_n) return;
    step_next = model_step;
    advance_next = model_advance;
    if (settings_write && settings_address == POS_STEP_ADDRESS) step_next = settings_value;

    if (sample_load) begin
      advance_next = advance_of(model_step_earlier, sample_time[33:0] - model_last_time - 34'd4);
      model_stamp = sample_time;
    end

    if (sample_taken) begin
      reference = reference_at_sample();
      model_err = saturate_16(sample_position - reference[33:2]);
      if (model_tracked) tracked_samples++; else anchors++;
      if (model_err == 16'h7FFF || model_err == 16'h8000) saturated_samples++;
      model_ref = reference + {model_step, 2'b00};
      model_last_time = model_stamp[33:0];
      model_tracked = model_stamp[34];
    end

    if (settings_write && settings_address == POS_REF_ADDRESS) begin
      model_ref = {settings_value, 2'b00};
      model_tracked = 1'b0;
    end

    model_step_earlier = model_step;
    model_step = step_next;
    model_advance = advance_next;
  endtask

  // results
  int    edges = 0;
  int    mismatches = 0;
  int    passed = 0;
  int    failed = 0;
  bit    sample_failed;
  int    offset_now = NO_WRITE;
  string sample_label = "reset";

  function automatic string edge_name(input int offset);
    if (offset == NO_WRITE) return "none";
    if (offset == 0) return "s";
    return offset > 0 ? $sformatf("s+%0d", offset) : $sformatf("s-%0d", -offset);
  endfunction

  task automatic report(input string message);
    mismatches++;
    sample_failed = 1'b1;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH edge %0d (%s of %s): %s", edges, edge_name(offset_now), sample_label, message);
    end
  endtask

  // After a mismatch the model takes the design's values, so that each
  // later sample is judged on its own advance.
  task automatic check_edge();
    if (dut.pos_ref_quarters !== model_ref) begin
      report($sformatf("pos_ref_quarters %h, expected %h", dut.pos_ref_quarters, model_ref));
      model_ref = dut.pos_ref_quarters;
    end
    if (dut.err !== model_err) begin
      report($sformatf("err %h, expected %h", dut.err, model_err));
      model_err = dut.err;
    end
  endtask

  task automatic clock_edge();
    model_edge();
    #4 clk = 1'b1;
    #1 check_edge();
    #3 clk = 1'b0;
    edges++;
  endtask

  // settings bus
  // Address and value carry noise while the strobe is low, and writes to the
  // other loop registers land on free edges.
  task automatic drive_settings(input int offset, input int step_edge, input logic [31:0] step_value,
                                input int ref_edge, input logic [31:0] ref_value);
    logic [63:0] noise;

    noise = random64();
    settings_write = 1'b0;
    settings_address = noise[7:0];
    settings_value = noise[63:32];
    if (offset == ref_edge) begin
      settings_write = 1'b1;
      settings_address = POS_REF_ADDRESS;
      settings_value = ref_value;
    end else if (offset == step_edge) begin
      settings_write = 1'b1;
      settings_address = POS_STEP_ADDRESS;
      settings_value = step_value;
    end else if (noise[15:13] == 3'd0) begin
      settings_write = 1'b1;
      settings_address = 8'h12 + 8'(noise[11:9] % 3'd5);
    end
  endtask

  // One sample at edge s, with the block running from s-4 to s+spacing-5.
  // The time register loads at s-1 and the sample register at s, as
  // bpc_sample_sync does. A write offset of NO_WRITE leaves the register alone.
  task automatic take_sample(input logic [34:0] stamp, input int spacing,
                             input int step_edge, input logic [31:0] step_value,
                             input int ref_edge, input logic [31:0] ref_value,
                             input logic [31:0] offset, input bit lost_toggle = 1'b0);
    logic [33:0] reference;

    sample_failed = 1'b0;
    sample_label = $sformatf("stamp %b_%h after %h, step %h, step write %h at %s, ref write at %s",
                             stamp[34], stamp[33:0], model_last_time, model_step,
                             step_value, edge_name(step_edge), edge_name(ref_edge));
    for (int k = -4; k < spacing - 4; k++) begin
      offset_now = k;
      sample_load = k == 0;
      sample_taken = k == 1;
      if (k == 0) sample_time = stamp;
      if (k == 1) begin
        reference = reference_at_sample();
        sample_position = reference[33:2] + offset;
      end
      if (lost_toggle && k == spacing - 5) sample_time = 35'(random64());
      drive_settings(k, step_edge, step_value, ref_edge, ref_value);
      clock_edge();
    end
    settings_write = 1'b0;
    sample_load = 1'b0;
    sample_taken = 1'b0;
    if (sample_failed) failed++; else passed++;
  endtask

  // A mismatch between samples counts as one more failure.
  task automatic idle(input int count);
    sample_failed = 1'b0;
    offset_now = NO_WRITE;
    sample_label = "idle";
    repeat (count) begin
      drive_settings(0, NO_WRITE, '0, NO_WRITE, '0);
      clock_edge();
    end
    settings_write = 1'b0;
    if (sample_failed) failed++;
  endtask

  // The reset clears the sample time too, as in bpc_sample_sync.
  task automatic core_reset();
    settings_write = 1'b0;
    sample_load = 1'b0;
    sample_taken = 1'b0;
    #1 reset_n = 1'b0;
    sample_time = '0;
    sample_position = '0;
    clear_model();
    sample_failed = 1'b0;
    sample_label = "reset";
    repeat (3) clock_edge();
    if (sample_failed) failed++;
    reset_n = 1'b1;
    idle(6);
  endtask

  // stimulus values
  function automatic logic [31:0] random_step();
    case (below(10))
      0: return STEP_MIN;
      1: return STEP_MAX;
      2: return 32'(below(3)) - 32'd1;
      3: return random64() >> 32;
      4: return 32'd1 << below(32);
      5: return -(32'd1 << below(32));
      6, 7: return 32'(below(4000));
      default: return -32'(below(4000));
    endcase
  endfunction

  function automatic logic [33:0] random_gap();
    case (below(12))
      0: return 34'(random64());
      1: return 34'd1 << (2 + below(32));
      2: return (34'd1 << (2 + below(32))) + 34'd4;
      3: return (34'd1 << 12) + 34'(below(17)) - 34'd8;
      4: return (34'd1 << 13) + 34'(below(17)) - 34'd8;
      5: return (34'd1 << 33) + 34'(below(17)) - 34'd8;
      6: return -34'(1 + below(64));
      7: return 34'd4;
      8: return 34'(below(16));
      default: return 34'(4 + below(5000));
    endcase
  endfunction

  // Most errors are small, because a saturated ERR hides the reference.
  function automatic logic [31:0] random_offset();
    case (below(40))
      0: return 32'(random64());
      1: return 32'd32767 + 32'(below(3)) - 32'd1;
      2: return -32'd32768 + 32'(below(3)) - 32'd1;
      default: return 32'(below(401)) - 32'd200;
    endcase
  endfunction

  function automatic int random_spacing();
    return below(40) == 0 ? 13 + below(20) : 10 + below(3);
  endfunction

  // sample with a chosen gap and step, the step written at s-4
  task automatic gap_sample(input logic [33:0] gap, input logic [31:0] step, input bit valid = 1'b1);
    take_sample({valid, model_last_time + gap}, 10 + below(3), -4, step, NO_WRITE, '0, random_offset());
  endtask

  task automatic anchor(input logic [33:0] stamp, input logic [31:0] position);
    take_sample({1'b1, stamp}, 10 + below(3), NO_WRITE, '0, -4, position, 32'd0);
  endtask

  // fixed result of the last sample
  task automatic expect_reference(input logic [33:0] expected, input string what);
    if (dut.pos_ref_quarters !== expected) begin
      mismatches++;
      $display("MISMATCH %s: pos_ref_quarters %h, expected %h", what, dut.pos_ref_quarters, expected);
      if (!sample_failed) begin
        sample_failed = 1'b1;
        passed--;
        failed++;
      end
    end
  endtask

  logic [31:0] fixed_steps [4];

  initial begin
    logic [33:0] reference_before;

    core_reset();

    // worked examples, checked against fixed numbers
    take_sample({1'b1, 34'h1_0000_0000}, 11, -4, 32'd442, -3, 32'd100000, 32'd0);
    take_sample({1'b1, 34'h1_0000_0008}, 11, NO_WRITE, '0, NO_WRITE, '0, 32'd5);
    expect_reference(34'(100000 * 4 + 3 * 1768), "gap of 8 at step 442");
    reference_before = model_ref;
    take_sample({1'b1, 34'h1_0000_0008 + 34'd4116}, 11, -4, 32'd533, NO_WRITE, '0, 32'd0);
    expect_reference(reference_before + 34'd2191696 + 34'd2132, "gap of 4,116 at step 533");
    take_sample({1'b1, 34'h3_FFFF_FFFE}, 12, -4, -32'd7, NO_WRITE, '0, 32'd0);
    reference_before = model_ref;
    take_sample({1'b1, 34'h0_0000_0006}, 12, NO_WRITE, '0, NO_WRITE, '0, 32'd0);
    expect_reference(reference_before - 34'd56, "wrap past 2^34 at step -7");

    // single bits of the gap and of the stamp
    fixed_steps = '{STEP_MIN, STEP_MAX, 32'd442, -32'd533};
    for (int bit_index = 2; bit_index < 34; bit_index++) begin
      foreach (fixed_steps[index]) begin
        gap_sample(34'd1 << bit_index, fixed_steps[index]);
        gap_sample((34'd1 << bit_index) + 34'd4, fixed_steps[index]);
        gap_sample((34'd1 << bit_index) - 34'd1, random_step());
      end
    end
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      gap_sample((34'd1 << bit_index) - model_last_time, random_step());
      gap_sample(-(34'd1 << bit_index) - model_last_time, random_step());
      gap_sample((34'd1 << bit_index) - 34'd4 - model_last_time, random_step());
    end

    // gaps near 2^12, 2^13, 2^33 and 2^34
    foreach (fixed_steps[index]) begin
      for (int delta = -8; delta <= 8; delta++) begin
        gap_sample((34'd1 << 12) + 34'(delta), fixed_steps[index]);
        gap_sample((34'd1 << 13) + 34'(delta), fixed_steps[index]);
        gap_sample((34'd1 << 33) + 34'(delta), fixed_steps[index]);
      end
      for (int back = 1; back <= 24; back++) begin
        gap_sample(-34'(back), fixed_steps[index]);
      end
    end

    // stamps that wrap past 2^34
    repeat (200) begin
      gap_sample(-34'(below(40)) - 34'd1 - model_last_time, random_step());
      gap_sample(34'(below(80)), random_step());
    end

    // anchors and stamps that are not valid
    repeat (100) begin
      anchor(34'(random64()), 32'(random64()));
      gap_sample(random_gap(), random_step(), below(2));
      gap_sample(random_gap(), random_step(), below(2));
      gap_sample(random_gap(), random_step());
    end

    // a POS_STEP or POS_REF write at each edge from s-4 to s+3
    for (int edge_offset = -4; edge_offset <= 3; edge_offset++) begin
      repeat (60) begin
        take_sample({1'b1, model_last_time + random_gap()}, 10 + below(3),
                    edge_offset, random_step(), NO_WRITE, '0, random_offset());
        take_sample({1'b1, model_last_time + random_gap()}, 10 + below(3),
                    NO_WRITE, '0, edge_offset, 32'(random64()), random_offset());
        take_sample({1'b1, model_last_time + random_gap()}, 10 + below(3),
                    edge_offset, random_step(), edge_offset == 3 ? -4 : edge_offset + 1,
                    32'(random64()), random_offset());
      end
    end

    // samples 10, 11 and 12 edges apart
    for (int spacing = 10; spacing <= 12; spacing++) begin
      repeat (300) begin
        take_sample({1'b1, model_last_time + random_gap()}, spacing,
                    below(3) == 0 ? below(8) - 4 : NO_WRITE, random_step(),
                    below(10) == 0 ? below(8) - 4 : NO_WRITE, 32'(random64()), random_offset());
      end
    end

    // random mix with resets
    for (int count = 0; count < RANDOM_SAMPLES; count++) begin
      int step_edge;
      int ref_edge;

      if (count % 4000 == 3999) core_reset();
      step_edge = below(4) == 0 ? below(8) - 4 : NO_WRITE;
      ref_edge = below(12) == 0 ? below(8) - 4 : NO_WRITE;
      if (ref_edge == step_edge) step_edge = NO_WRITE;
      take_sample({below(10) != 0, model_last_time + random_gap()}, random_spacing(),
                  step_edge, random_step(), ref_edge, 32'(random64()), random_offset(),
                  below(20) == 0);
    end

    $display("predictor_tb: %0d samples over %0d edges (%0d tracked, %0d with ERR at a limit), %0d mismatches",
             tracked_samples + anchors, edges, tracked_samples, saturated_samples, mismatches);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || mismatches != 0) $fatal(1, "predictor_tb failed");
    $finish;
  end

endmodule
