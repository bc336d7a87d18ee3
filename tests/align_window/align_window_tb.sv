`timescale 1ns/1fs

module align_window_tb;

  localparam int CORE = 0;
  localparam int DIV2 = 1;
  localparam int DIV4 = 2;
  localparam int NEVER = 1 << 29;

  // clock
  real  period_ns = 0.8333;
  logic clk_core = 1'b0;

  always #(period_ns / 2.0) clk_core = ~clk_core;

  // ports
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       align_clear = 1'b0;
  logic       div_align = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_div2_n = 1'b0;
  logic       rst_div4_n = 1'b0;
  logic       core_clk;
  logic       div2_clk;
  logic       div4_clk;
  logic [1:0] frame_phase;
  logic       rst_core;
  logic       rst_div2;
  logic       rst_div4;
  logic       rst_core_div2;
  logic       rst_core_div4;
  logic       rst_div2_core;
  logic       align_mismatch;

  // div2_reset_seen is left out so that the earlier form of the unit, which
  // lacks it, elaborates too
  txs_clocking dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .div_align     (div_align),
    .rst_core_n    (rst_core_n),
    .rst_div2_n    (rst_div2_n),
    .rst_div4_n    (rst_div4_n),
    .align_clear   (align_clear),
    .core_clk      (core_clk),
    .div2_clk      (div2_clk),
    .div4_clk      (div4_clk),
    .frame_phase   (frame_phase),
    .rst_core      (rst_core),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rst_core_div2 (rst_core_div2),
    .rst_core_div4 (rst_core_div4),
    .rst_div2_core (rst_div2_core),
    .align_mismatch(align_mismatch)
  );

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // results
  int    failures = 0;
  string first_failures = "";
  int    strobes_taken = 0;
  int    strobes_ignored = 0;
  int    strobes_agreeing = 0;
  int    mismatch_set_checks = 0;
  int    mismatch_hold_checks = 0;
  int    mismatch_unchecked = 0;
  int    cases_run = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("align: FAIL %s", text);
    if (failures == 1) first_failures = text;
    else if (failures <= 3) first_failures = {first_failures, "; ", text};
  endfunction

  // a pin written after a falling edge is first seen at edge_count + 1
  int edge_count = 0;

  // low interval of each reset pin: [fall_edge, rise_edge)
  int fall_edge[3] = '{1, 1, 1};
  int rise_edge[3] = '{NEVER, NEVER, NEVER};

  function automatic bit in_window(int s);
    int low_from = max2(fall_edge[CORE] + 1, max2(fall_edge[DIV2], fall_edge[DIV4]) + 7);
    int low_to = min2(rise_edge[CORE] + 2, min2(rise_edge[DIV2], rise_edge[DIV4]) + 3);
    return s >= low_from && s <= low_to;
  endfunction

  // case being run
  string case_name = "first alignment";
  string anchor_name = "F";
  int    anchor_edge = 1;
  int    anchor_phase = 0;

  function automatic string where_is(int e);
    return $sformatf("%s, %s at phase %0d: %s+%0d (edge %0d)", case_name, anchor_name,
                     anchor_phase, anchor_name, e - anchor_edge, e);
  endfunction

  class Strobe;
    int         s;
    string      label;
    bit         first;
    bit         window;
    logic [1:0] natural;
    bit         expect_load;
    logic       core_at;
    logic       div2_at;
    logic       div4_at;
    logic       mismatch_before;
    bit         set_rule;
    bit         core_seen;
    bit         reported;
    int         hold_until;
  endclass

  Strobe strobes[$];

  // counter model
  logic [1:0] model_phase;
  bit         model_known = 0;
  int         load_edge = -1;
  logic       align_seen = 1'b0;

  always @(posedge clk_core) begin
    edge_count++;
    if (edge_count == load_edge) begin
      model_phase = 2'd3;
      model_known = 1;
    end else begin
      model_phase = model_phase + 2'd1;
    end
    if (div_align && !align_seen) strobe_seen(edge_count);
    align_seen = div_align;
  end

  function automatic void strobe_seen(int s);
    Strobe t = new();
    t.s = s;
    t.label = $sformatf("%s, %s at phase %0d, S=%s+%0d (edge %0d)", case_name, anchor_name,
                        anchor_phase, anchor_name, s - anchor_edge, s);
    t.first = !model_known;
    t.window = in_window(s);
    t.natural = model_phase + 2'd1;
    t.expect_load = t.first || (t.window && t.natural != 2'd3);
    t.hold_until = s + 8;
    if (strobes.size() > 0) strobes[$].hold_until = min2(strobes[$].hold_until, s);
    if (t.expect_load) load_edge = s + 1;
    if (t.first) begin
    end else if (t.natural == 2'd3) strobes_agreeing++;
    else if (t.expect_load) strobes_taken++;
    else strobes_ignored++;
    strobes.push_back(t);
  endfunction

  // divided clock edges since the last falling edge
  bit div2_rose = 0;
  bit div4_rose = 0;

  always @(posedge div2_clk) div2_rose = 1;
  always @(posedge div4_clk) div4_rose = 1;

  // judged at the falling edge after edge_count
  function automatic void judge_strobe(Strobe t);
    int after = edge_count - t.s;
    bit loaded;

    // resets held into edge S+1, where a load acts
    if (after == 0) begin
      t.core_at = rst_core;
      t.div2_at = rst_div2;
      t.div4_at = rst_div4;
      t.mismatch_before = align_mismatch;
      t.set_rule = !t.first && rst_core === 1'b0 && t.natural != 2'd3 && !t.expect_load;
      t.core_seen = rst_core !== 1'b0;
      return;
    end

    if (after == 1) begin
      loaded = frame_phase === 2'd3 && (t.first || t.natural != 2'd3);
      if (t.expect_load && !loaded) begin
        fail($sformatf("%s: not taken inside the window, frame_phase %0d after S+1", t.label,
                       frame_phase));
        model_phase = frame_phase;
      end
      if (!t.expect_load && loaded) begin
        fail($sformatf("%s: taken outside the window, frame_phase 3 after S+1 where the count runs on to %0d",
                       t.label, t.natural));
        model_phase = frame_phase;
      end
      if (loaded && !(t.core_at === 1'b1 && t.div2_at === 1'b1 && t.div4_at === 1'b1))
        fail($sformatf("%s: taken with rst_core=%b rst_div2=%b rst_div4=%b at S+1", t.label,
                       t.core_at, t.div2_at, t.div4_at));
    end

    if (t.first) return;

    // align_mismatch
    if (t.set_rule) begin
      if (rst_core !== 1'b0) t.core_seen = 1;
      if (after == 8) begin
        if (t.core_seen || t.mismatch_before !== 1'b0) begin
          mismatch_unchecked++;
        end else begin
          mismatch_set_checks++;
          if (align_mismatch !== 1'b1)
            fail($sformatf("%s: align_mismatch %b at S+8 after a strobe ignored with rst_core low",
                           t.label, align_mismatch));
        end
      end
    end else if (after <= 8 && edge_count <= t.hold_until) begin
      // with the core reset asserted the bit must read 0, otherwise it must
      // keep the value it had at S
      logic  held = t.core_at === 1'b1 ? 1'b0 : t.mismatch_before;
      string kind = "ignored";
      if (t.natural == 2'd3) kind = "agrees";
      else if (t.expect_load) kind = "taken";
      if (after == 1) mismatch_hold_checks++;
      if (align_mismatch !== held && !t.reported) begin
        t.reported = 1;
        fail($sformatf("%s: align_mismatch %b at S+%0d, expected %b (rst_core=%b at S+1, strobe %s)",
                       t.label, align_mismatch, after, held, t.core_at, kind));
      end
    end
  endfunction

  always @(negedge clk_core) begin
    foreach (strobes[i]) judge_strobe(strobes[i]);
    while (strobes.size() > 0 && edge_count >= strobes[0].s + 8) void'(strobes.pop_front());

    if (model_known) begin
      if (frame_phase !== model_phase) begin
        fail($sformatf("%s: frame_phase %0d, expected %0d", where_is(edge_count), frame_phase,
                       model_phase));
        model_phase = frame_phase;
      end
      if (div4_rose != (frame_phase === 2'd0) || div2_rose != (frame_phase === 2'd0 || frame_phase === 2'd2))
        fail($sformatf("%s: clk_div2 rose %0d, clk_div4 rose %0d, frame_phase %0d", where_is(edge_count),
                       div2_rose, div4_rose, frame_phase));
    end
    div2_rose = 0;
    div4_rose = 0;
  end

  // stimulus, written after a falling edge
  function automatic void drive_pin(int pin, logic value, int e);
    logic old_value = pin == CORE ? rst_core_n : pin == DIV2 ? rst_div2_n : rst_div4_n;
    if (value === old_value) return;
    if (value) begin
      rise_edge[pin] = e;
    end else begin
      fall_edge[pin] = e;
      rise_edge[pin] = NEVER;
    end
    case (pin)
      CORE: rst_core_n = value;
      DIV2: rst_div2_n = value;
      default: rst_div4_n = value;
    endcase
  endfunction

  // one reset pulse of the three pins. times are edges relative to the
  // anchor edge, which starts frame phase `phase`.
  task automatic pulse(string name, string anchor, int phase, int core_fall, int div2_fall,
                       int div4_fall, int core_rise, int div2_rise, int div4_rise,
                       int strobe_at[$], int width = 1);
    int falls[3] = '{core_fall, div2_fall, div4_fall};
    int rises[3] = '{core_rise, div2_rise, div4_rise};
    int lead = 16 - min2(core_fall, min2(div2_fall, div4_fall));
    int last = max2(core_rise, max2(div2_rise, div4_rise));
    int start;

    foreach (strobe_at[i]) last = max2(last, strobe_at[i] + width + 9);

    // no load is pending here, so the count runs on from the model
    start = edge_count + lead;
    while (2'(int'(model_phase) + start - edge_count) != 2'(phase)) start++;

    case_name = name;
    anchor_name = anchor;
    anchor_edge = start;
    anchor_phase = phase;
    cases_run++;

    for (int e = edge_count + 1; e <= start + last; e++) begin
      int rel = e - start;
      bit high = 0;
      for (int pin = 0; pin < 3; pin++) drive_pin(pin, !(rel >= falls[pin] && rel < rises[pin]), e);
      foreach (strobe_at[i]) if (rel >= strobe_at[i] && rel < strobe_at[i] + width) high = 1;
      div_align = high;
      @(negedge clk_core);
    end
  endtask

  int strobe_list[$];

  initial begin
    string fall_names[3] = '{"div2 and div4 fall together", "div4 falls 3 cycles after div2",
                             "div2 falls 3 cycles after div4"};
    string rise_names[3] = '{"div2 and div4 rise together", "div2 rises 3 cycles before div4",
                             "div4 rises 3 cycles before div2"};
    int fall_offsets[5] = '{1, 2, 6, 7, 8};
    void'($urandom(5));
    @(negedge clk_core);

    // start in reset and align once
    repeat (39) @(negedge clk_core);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
    repeat (12) @(negedge clk_core);
    for (int pin = 0; pin < 3; pin++) drive_pin(pin, 1'b1, edge_count + 1);
    @(negedge clk_core);
    if (!model_known) fail("first alignment: strobe at edge 41 not seen");

    // divided pins as the later fall: outside at F+1, F+2, F+6, inside at F+7
    for (int variant = 0; variant < 3; variant++) begin
      for (int phase = 0; phase < 4; phase++) begin
        foreach (fall_offsets[i]) begin
          strobe_list = {fall_offsets[i]};
          pulse(fall_names[variant], "F", phase, -4, variant == 2 ? 0 : variant == 1 ? -3 : 0,
                variant == 2 ? -3 : 0, 48, 48, 48, strobe_list);
        end
      end
    end

    // divided pins as the earlier rise: inside at R+3, outside at R+4. where
    // the count would agree with S anyway, a taken strobe at S-2 moves it
    // first, so that S can tell taken from ignored.
    for (int variant = 0; variant < 3; variant++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int k = 3; k <= 4; k++) begin
          strobe_list = {};
          if ((phase + k) % 4 == 2) strobe_list.push_back(k - 2);
          strobe_list.push_back(k);
          pulse(rise_names[variant], "R", phase, -48, -48, -48, 8, variant == 2 ? 3 : 0,
                variant == 1 ? 3 : 0, strobe_list);
        end
      end
    end

    // core pin as the later fall: outside at F+0, inside at F+1
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k <= 1; k++) begin
        strobe_list = {k};
        pulse("core falls 12 cycles after div2 and div4", "F", phase, 0, -12, -12, 48, 48, 48,
              strobe_list);
      end
    end

    // core pin as the earlier rise: inside at R+2, outside at R+3, with the
    // same strobe at S-2 where needed
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 2; k <= 3; k++) begin
        strobe_list = {};
        if ((phase + k) % 4 == 2) strobe_list.push_back(k - 2);
        strobe_list.push_back(k);
        pulse("core rises 4 cycles before div2 and div4", "R", phase, -48, -48, -48, 0, 4, 4,
              strobe_list);
      end
    end

    // integration rule: a strobe 8 or more cycles after the last fall and at
    // least one cycle before the first rise
    for (int trial = 0; trial < 48; trial++) begin
      int falls[3];
      int rises[3];
      int first_fall;
      int last_fall;
      int first_rise;
      int base;
      int phase;
      int s;
      int width;
      for (int pin = 0; pin < 3; pin++) falls[pin] = $urandom_range(0, 6);
      first_fall = min2(falls[0], min2(falls[1], falls[2]));
      for (int pin = 0; pin < 3; pin++) falls[pin] -= first_fall;
      last_fall = max2(falls[0], max2(falls[1], falls[2]));
      base = last_fall + 33 + $urandom_range(0, 15);
      for (int pin = 0; pin < 3; pin++) rises[pin] = base + $urandom_range(0, 6);
      first_rise = min2(rises[0], min2(rises[1], rises[2]));
      phase = $urandom_range(0, 3);
      s = $urandom_range(last_fall + 8, first_rise - 1);
      // only a strobe that changes the counter shows that it was taken
      if ((phase + s) % 4 == 2) s = s < first_rise - 1 ? s + 1 : s - 1;
      width = $urandom_range(1, min2(4, first_rise - s));
      strobe_list = {s};
      pulse($sformatf("integration trial %0d (falls %0d/%0d/%0d, rises %0d/%0d/%0d, width %0d)",
                      trial, falls[0], falls[1], falls[2], rises[0], rises[1], rises[2], width),
            "F", phase, falls[0], falls[1], falls[2], rises[0], rises[1], rises[2], strobe_list,
            width);
    end

    repeat (4) @(negedge clk_core);
    finish_run();
  end

  // watchdog
  initial begin
    #(real'(40000) * period_ns);
    fail($sformatf("watchdog: still running at edge %0d in %s", edge_count, case_name));
    finish_run();
  end

  function automatic void finish_run();
    $display("align: %0d cases, strobes %0d taken, %0d ignored, %0d agreeing; align_mismatch %0d set, %0d held, %0d unchecked",
             cases_run, strobes_taken, strobes_ignored, strobes_agreeing, mismatch_set_checks,
             mismatch_hold_checks, mismatch_unchecked);
    if (failures == 0) begin
      $display("ALIGN PASS");
      $finish;
    end else begin
      $display("ALIGN FAIL: %0d failed checks, first: %s", failures, first_failures);
      $fatal(1, "align window test failed");
    end
  endfunction

endmodule
