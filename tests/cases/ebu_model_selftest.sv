`timescale 1ns/1ps

// Self-test of the reference model on cases worked out by hand

module ebu_model_selftest;
  import ebu_model_pkg::*;

  int failures = 0;
  ebu_model model;
  ebu_error_log log;
  ebu_bag bag;
  bit [511:0] ramp;
  bit [31:0] word;

  task automatic expect_word(string what, bit [31:0] got, bit [31:0] expected);
    if (got !== expected) begin
      $display("MODEL FAIL %s: expected %08h, got %08h", what, expected, got);
      failures++;
    end
  endtask

  function automatic bit [511:0] constant_row(bit [7:0] value);
    return {64{value}};
  endfunction

  initial begin
    model = new();
    log = new();

    // Rows used below
    model.fill(10'h001, constant_row(8'h01), 32'd64);
    model.fill(10'h002, constant_row(8'h80), 32'hFFFF_E000);
    for (int j = 0; j < 64; j++)
      ramp[8*j +: 8] = 8'(j - 32);
    model.fill(10'h003, ramp, 32'hFFFF_FFE0);
    model.fill(10'h004, constant_row(8'h02), 32'd129);
    model.fill(10'h005, constant_row(8'h7F), 32'h8000_0000);
    expect_word("checksum of -128 row", row_checksum(constant_row(8'h80)), 32'hFFFF_E000);
    expect_word("checksum of ramp", row_checksum(ramp), 32'hFFFF_FFE0);

    // 3 * 1 + (-2) * (-128) = 259 in every element
    model.lookup(lookup_field(10'h001, 8'd3, 8'h11, 0));
    model.lookup(lookup_field(10'h002, 8'hFE, 8'h5A, 1));
    bag = model.closed.pop_front();
    expect_word("two-row bag tag", bag.tag, 32'h5A);
    for (int d = 0; d < 64; d++)
      expect_word("two-row bag element", bag.element[d], 32'd259);
    expect_word("two-row bag error", bag.error, 0);
    expect_word("two-row bag checksum", bag.weighted_checksum, 32'd16576);

    // -128 * (d - 32): element 0 is 4096, element 63 is -3968
    model.lookup(lookup_field(10'h003, 8'h80, 8'h07, 1));
    bag = model.closed.pop_front();
    expect_word("ramp element 0", bag.element[0], 32'h0000_1000);
    expect_word("ramp element 32", bag.element[32], 32'h0000_0000);
    expect_word("ramp element 63", bag.element[63], 32'hFFFF_F080);
    expect_word("ramp beat 3 lane 15", bag.beat_data(3)[511:480], 32'hFFFF_F080);
    expect_word("ramp beat 0 lane 1", bag.beat_data(0)[63:32], 32'h0000_0F80);
    expect_word("ramp error", bag.error, 0);

    // Checksum 129 against a true 128: weight 1 fails, weight 0 does not
    model.lookup(lookup_field(10'h004, 8'd1, 8'h21, 1));
    model.lookup(lookup_field(10'h004, 8'd0, 8'h22, 1));
    bag = model.closed.pop_front();
    expect_word("bad row sum", bag.element_sum(), 32'd128);
    expect_word("bad row weighted checksum", bag.weighted_checksum, 32'd129);
    expect_word("bad row error", bag.error, 1);
    bag = model.closed.pop_front();
    expect_word("bad row at weight 0 error", bag.error, 0);

    // 127 * 0x8000_0000 wraps to 0x8000_0000, against a sum of 1,032,256
    model.lookup(lookup_field(10'h005, 8'h7F, 8'h23, 1));
    bag = model.closed.pop_front();
    expect_word("wrapped checksum", bag.weighted_checksum, 32'h8000_0000);
    expect_word("127 row element", bag.element[9], 32'd16129);
    expect_word("127 row error", bag.error, 1);

    // 256 rows of -128 at weight -128: 4,194,304 per element
    for (int r = 0; r < 256; r++)
      model.lookup(lookup_field(10'h002, 8'h80, 8'hEE, r == 255));
    bag = model.closed.pop_front();
    expect_word("256-row element", bag.element[40], 32'h0040_0000);
    expect_word("256-row sum", bag.element_sum(), 32'h1000_0000);
    expect_word("256-row checksum", bag.weighted_checksum, 32'h1000_0000);
    expect_word("256-row rows", bag.rows, 256);
    expect_word("256-row error", bag.error, 0);

    // Port order: the lookup before the fill reads the old row (1 + 2 * -128)
    model.lookup(lookup_field(10'h001, 8'd1, 8'h30, 0));
    model.fill(10'h001, constant_row(8'h80), 32'hFFFF_E000);
    model.lookup(lookup_field(10'h001, 8'd2, 8'h31, 1));
    bag = model.closed.pop_front();
    expect_word("port order element", bag.element[17], 32'hFFFF_FF01);
    expect_word("port order tag", bag.tag, 32'h31);

    // Lookup 0 closes one bag and lookup 1 opens the next; an absent field is ignored
    model.lookup_beat({lookup_field(10'h003, 8'd1, 8'h00, 0), lookup_field(10'h003, 8'd2, 8'h41, 1)});
    model.lookup_beat({32'hF7FF_FFFF, lookup_field(10'h003, 8'd5, 8'h42, 1)});
    expect_word("bags closed by beats", model.closed.size(), 2);
    bag = model.closed.pop_front();
    expect_word("first bag element 0", bag.element[0], 32'hFFFF_FFC0);
    expect_word("first bag tag", bag.tag, 32'h41);
    bag = model.closed.pop_front();
    expect_word("second bag element 63", bag.element[63], 32'd186);
    expect_word("second bag tag", bag.tag, 32'h42);

    // An unfilled slot makes the bag unknown; a reset drops the open bag
    model.lookup(lookup_field(10'h3FF, 8'd1, 8'h50, 1));
    bag = model.closed.pop_front();
    expect_word("unfilled slot", bag.known, 0);
    model.lookup(lookup_field(10'h001, 8'd1, 8'h51, 0));
    model.core_reset();
    model.lookup(lookup_field(10'h003, 8'd1, 8'h52, 1));
    bag = model.closed.pop_front();
    expect_word("bag after reset rows", bag.rows, 1);
    expect_word("bag after reset element 0", bag.element[0], 32'hFFFF_FFE0);

    // CHECK_ENABLE at 0: 3 * 2 + (d - 32) per element, sum 352 against a weighted checksum of 355
    expect_word("CHECK_ENABLE after reset", model.check_enable, 1);
    model.check_enable = 0;
    model.lookup(lookup_field(10'h004, 8'd3, 8'h60, 0));
    model.lookup(lookup_field(10'h003, 8'd1, 8'h61, 1));
    bag = model.closed.pop_front();
    if (bag.error)
      log.fail(bag.tag);
    expect_word("unchecked bag mismatch", bag.mismatch, 1);
    expect_word("unchecked bag error", bag.error, 0);
    expect_word("unchecked bag log", log.status(), 32'h0);
    expect_word("unchecked bag tag", bag.tag, 32'h61);
    expect_word("unchecked bag element 0", bag.element[0], 32'hFFFF_FFE6);
    expect_word("unchecked bag element 63", bag.element[63], 32'd37);
    expect_word("unchecked bag sum", bag.element_sum(), 32'd352);
    expect_word("unchecked bag checksum", bag.weighted_checksum, 32'd355);

    // A core reset leaves the bit at 0
    model.core_reset();
    model.lookup(lookup_field(10'h004, 8'd1, 8'h62, 1));
    bag = model.closed.pop_front();
    expect_word("unchecked bag after core reset mismatch", bag.mismatch, 1);
    expect_word("unchecked bag after core reset error", bag.error, 0);

    // Set again before the last lookup, the bit applies to the bag
    model.lookup(lookup_field(10'h004, 8'd3, 8'h63, 0));
    model.check_enable = 1;
    model.lookup(lookup_field(10'h003, 8'd1, 8'h64, 1));
    bag = model.closed.pop_front();
    if (bag.error)
      log.fail(bag.tag);
    expect_word("checked bag error", bag.error, 1);
    expect_word("checked bag log", log.status(), 32'h0000_0164);
    expect_word("checked bag element 0", bag.element[0], 32'hFFFF_FFE6);
    expect_word("checked bag element 63", bag.element[63], 32'd37);
    log.empty();

    // FORCE_MISMATCH: a good bag fails while it is 1, unless CHECK_ENABLE is 0
    expect_word("FORCE_MISMATCH after reset", model.force_mismatch, 0);
    model.force_mismatch = 1;
    model.lookup(lookup_field(10'h003, 8'd1, 8'h65, 1));
    bag = model.closed.pop_front();
    expect_word("forced bag mismatch", bag.mismatch, 0);
    expect_word("forced bag error", bag.error, 1);
    expect_word("forced bag element 0", bag.element[0], 32'hFFFF_FFE0);
    model.lookup(lookup_field(10'h004, 8'd3, 8'h66, 0));
    model.lookup(lookup_field(10'h003, 8'd1, 8'h67, 1));
    bag = model.closed.pop_front();
    expect_word("forced failing bag mismatch", bag.mismatch, 1);
    expect_word("forced failing bag error", bag.error, 1);
    model.check_enable = 0;
    model.lookup(lookup_field(10'h003, 8'd1, 8'h68, 1));
    bag = model.closed.pop_front();
    expect_word("forced bag without CHECK_ENABLE error", bag.error, 0);
    model.check_enable = 1;
    model.force_mismatch = 0;

    // Error log: first tag and count, read clears, tag reads zero when empty
    expect_word("empty log", log.status(), 32'h0);
    log.fail(8'h11);
    log.fail(8'h22);
    expect_word("log of two", log.status(), 32'h0000_0211);
    expect_word("read of two", log.read(), 32'h0000_0211);
    expect_word("log after read", log.status(), 32'h0);

    // Saturation at 65,535, overflow on the next failure
    for (int i = 0; i < 65535; i++)
      log.fail(8'h33);
    expect_word("saturated log", log.status(), 32'h00FF_FF33);
    log.fail(8'h34);
    expect_word("overflowed log", log.status(), 32'h80FF_FF33);
    log.empty();

    // Moves add counts with saturation and keep the first tag
    log.absorb(8'h44, 65000, 0);
    log.absorb(8'h55, 600, 0);
    expect_word("merged log", log.status(), 32'h80FF_FF44);
    word = log.read();
    log.absorb(8'h66, 3, 0);
    expect_word("merge into empty log", log.status(), 32'h0000_0366);
    log.absorb(8'h77, 0, 0);
    expect_word("empty move", log.status(), 32'h0000_0366);

    // A wrong expectation, to see the self-test fail
`ifdef BREAK_EXPECTED
    expect_word("deliberately wrong", log.status(), 32'h0000_0367);
`endif

    if (failures != 0)
      $fatal(1, "MODEL FAIL: %0d checks", failures);
    $display("MODEL PASS");
    $finish;
  end
endmodule
