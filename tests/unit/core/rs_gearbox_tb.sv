`timescale 1ns/1ps
module rs_gearbox_tb;

  logic         clk = 0;
  logic         reset = 1;
  logic         aligned = 0;
  logic         in_valid = 0;
  logic         in_ready;
  logic [119:0] in_data = '0;
  logic [11:0]  in_erased = '0;
  logic         in_marker = 0;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [119:0] beat_data;
  logic [11:0]  beat_erased;
  logic         beat_abort;
  logic         framed;

  rs_gearbox dut (.*);

  always #0.5 clk = ~clk;

  // model state
  logic [10:0] stream [$];     // symbols since framing, {erased, data}
  int  since = 0;              // groups taken while aligned
  int  first_marker = 0;       // group index of the first frame marker after alignment
  bit  model_framed = 0;
  int  frame_group = 0;        // frame group of the next taken group
  int  codeword = 0;
  int  beat = 0;
  bit  open = 0;
  bit  expect_abort = 0;
  int  errors = 0;
  int  beats_seen = 0;
  int  aborts_seen = 0;
  int  codewords_seen = 0;
  int  stray_markers = 0;
  int  pin = 100;
  bit  last_was_wrap = 0;      // the last group taken was frame group 90 or 135

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("%0t: %s", $time, what);
  endtask

  // compare what the DUT did at the last edge with the model
  task automatic observe();
    if (beat_abort !== expect_abort)
      fail($sformatf("beat_abort %b, expected %b", beat_abort, expect_abort));
    if (beat_abort) begin
      aborts_seen++;
      if (beat_valid)
        fail("beat_valid with beat_abort");
    end
    expect_abort = 0;
    if (beat_valid) begin
      logic [119:0] want_data;
      logic [11:0]  want_erased;
      int base;
      int lanes;
      want_data = '0;
      want_erased = '0;
      base = 544 * codeword + 12 * beat;
      lanes = (beat == 45) ? 4 : 12;
      for (int m = 0; m < lanes; m++) begin
        if (base + m >= stream.size()) begin
          fail("beat before its symbols arrived");
        end else begin
          want_data[10*m +: 10] = stream[base + m][9:0];
          want_erased[m] = stream[base + m][10];
        end
      end
      if (beat_data !== want_data || beat_erased !== want_erased)
        fail($sformatf("codeword %0d beat %0d: data or erasures differ", codeword, beat));
      if (beat_first !== (beat == 0) || beat_last !== (beat == 45))
        fail($sformatf("codeword %0d beat %0d: first %b last %b", codeword, beat, beat_first, beat_last));
      beats_seen++;
      open = beat != 45;
      if (beat == 45) begin
        beat = 0;
        codeword++;
        codewords_seen++;
      end else begin
        beat++;
      end
    end else if (beat_first || beat_last) begin
      fail("first or last without valid");
    end
    if (framed !== model_framed)
      fail($sformatf("framed %b, expected %b", framed, model_framed));
  endtask

  // drive one cycle; returns after the inputs are set
  task automatic cycle(input bit align, input bit stray);
    bit want_ready;
    @(negedge clk);
    observe();
    want_ready = !(model_framed && (frame_group == 91 || frame_group == 0) && last_was_wrap);
    if (aligned && !align) begin
      expect_abort = open;
      open = 0;
      model_framed = 0;
      since = 0;
      stream.delete();
      codeword = 0;
      beat = 0;
    end
    aligned = align;
    in_valid = align && (($urandom % 100) < pin);
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_erased = $urandom;
    in_marker = 0;
    if (align) begin
      // frame markers every 136 groups from first_marker, stray ones elsewhere
      if (since >= first_marker && (since - first_marker) % 136 == 0)
        in_marker = 1;
      else if (stray)
        in_marker = ($urandom % 40) == 0;
    end
    #0.1;
    if (in_ready !== want_ready)
      fail($sformatf("in_ready %b at frame group %0d", in_ready, frame_group));
    if (in_valid && in_ready) begin
      if (in_marker && model_framed && !((since - first_marker) % 136 == 0 && since >= first_marker))
        stray_markers++;
      if (!model_framed && since >= 1232 && in_marker) begin
        model_framed = 1;
        frame_group = 0;
      end
      if (model_framed) begin
        for (int m = 0; m < 12; m++)
          stream.push_back({in_erased[m], in_data[10*m +: 10]});
        last_was_wrap = frame_group == 90 || frame_group == 135;
        frame_group = (frame_group + 1) % 136;
      end
      since++;
    end else begin
      last_was_wrap = 0;
    end
  endtask

  // align, frame, then run until the frame group reaches stop_group, or for whole frames when it is negative
  task automatic session(input int marker_offset, input int frames, input int stop_group, input bit stray);
    first_marker = marker_offset;
    since = 0;
    while (!(model_framed && frames == 0 && (stop_group < 0 || frame_group == stop_group)))
    begin
      cycle(1, stray);
      if (model_framed && frame_group == 0 && in_valid && in_ready && frames > 0)
        frames--;
    end
  endtask

  task automatic unaligned(input int cycles);
    repeat (cycles)
      cycle(0, 0);
  endtask

  initial begin
    void'($urandom(32'h6ea7));
    repeat (3) @(negedge clk);
    reset = 0;
    unaligned(20);
    // frame markers from the end of the ignore window on, cut in codewords A, B and C
    session(1232, 3, 20, 1);        // abort in codeword A
    unaligned(5);
    pin = 80;
    session(1240, 2, 60, 1);        // abort in codeword B
    unaligned(3);
    session(1300, 2, 100, 0);       // abort in codeword C
    unaligned(2);
    pin = 60;
    session(1234, 1, 91, 1);        // abort while beat 45 of B is owed
    unaligned(2);
    pin = 100;
    session(1235, 1, 0, 1);         // abort while beat 45 of C is owed
    unaligned(1);
    session(1500, 1, 46, 1);        // between A and B: no abort
    unaligned(4);
    pin = 90;
    session(1233, 30, -1, 1);       // long run with stray markers
    session(0, 0, 10, 1);           // stays framed: returns at once after ten groups
    unaligned(3);
    // markers inside the window only: frames at the first one after it
    session(100, 2, 30, 0);
    unaligned(3);
    session(1231, 1, 50, 0);
    unaligned(3);
    repeat (4) @(negedge clk);
    observe();
    $display("beats %0d, codewords %0d, aborts %0d, stray markers while framed %0d, errors %0d",
             beats_seen, codewords_seen, aborts_seen, stray_markers, errors);
    if (errors == 0 && aborts_seen == 8 && codewords_seen > 100 && stray_markers > 10)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
