`timescale 1ns/1ps

module scan_frame_tb;

  localparam realtime FUNCTION_HIGH = 0.444;
  localparam realtime FUNCTION_LOW = 0.445;
  localparam realtime SHIFT_HALF = 5.0;
  localparam int SHIFT_CYCLES = 200;
  localparam int SHORT_SHIFT_CYCLES = 12;
  localparam int CAPTURE_CYCLES = 4;
  localparam int FULL_SHIFT_CYCLES = 559;
  localparam int LONG_CAPTURE_CYCLES = 3000;
  localparam int RESET_SHIFT_EDGES = 4;
  localparam int RESET_FUNCTION_EDGES = 3;
  localparam int STRENGTH = 6000;
  localparam int COHERENCE = 72;
  localparam int CYCLE_LIMIT = 2_000_000;

  typedef struct {
    int width;
    int height;
    int stop;
    int shift;
    int capture;
    int wset;
    bit after_reset;
    // pixel beats of the frame are offered back to back in every shift cycle
    bit feed_shift;
    // capture stretches, each followed by a shift: stretch k takes capture >> k cycles, at the functional clock
    // when fast_capture is set and k is even, else at the shift clock
    int stretches;
    bit fast_capture;
    // in capture, pixel beats are offered in random cycles and out_ready is random
    bit busy_capture;
  } scan_case_t;

  function automatic scan_case_t plain_case(int width, int height, int stop, int shift, int capture, int wset,
                                            bit after_reset);
    return '{width, height, stop, shift, capture, wset, after_reset, 0, capture > 0, 0, 0};
  endfunction

  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic in_cfg = 0;
  logic [39:0] in_data = '0;
  logic out_ready = 1;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  wire in_ready;
  wire [79:0] out_data;
  wire out_valid;
  wire [11:0] scan_out;

  koala_sr dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cfg(in_cfg),
    .in_data(in_data),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  realtime high_time = FUNCTION_HIGH;
  realtime low_time = FUNCTION_LOW;

  initial
    forever begin
      #(low_time);
      clk = 1;
      #(high_time);
      clk = 0;
    end

  task automatic shift_clock();
    high_time = SHIFT_HALF;
    low_time = SHIFT_HALF;
  endtask

  task automatic function_clock();
    high_time = FUNCTION_HIGH;
    low_time = FUNCTION_LOW;
  endtask

  int cycle = 0;
  int faults = 0;
  int sets = 4;
  bit checking = 0;

  always @(posedge clk)
    cycle++;

  task automatic fault(string text);
    faults++;
    if (faults <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // control outputs are known once reset has been sampled, shift included
  always @(negedge clk) begin
    if (checking && ($isunknown(in_ready) || $isunknown(out_valid)))
      fault($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
  end

  // a run that stops never reaches its verdict
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("scan-frame: stopped after %0d cycles, %0d faults", cycle, faults);
      $error("SCAN-FRAME FAIL");
      $finish;
    end
  end

  // output beats
  typedef enum {IGNORE, RECORD, COMPARE} beat_mode_t;
  beat_mode_t beat_mode = IGNORE;
  logic [79:0] reference [$];
  int received = 0;
  int compared = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready && !scan_en) begin
      if (beat_mode == RECORD) begin
        reference.push_back(out_data);
      end else if (beat_mode == COMPARE) begin
        if (received >= reference.size())
          fault($sformatf("output beat %0d beyond the reference frame's %0d", received, reference.size()));
        else if (out_data !== reference[received])
          fault($sformatf("output beat %0d is %h, the reference frame gave %h", received, out_data, reference[received]));
        else
          compared++;
      end
      received++;
    end
  end

  // stimulus
  function automatic logic [9:0] pixel(int x, int y);
    return 10'((x * 73 + y * 151 + ((x ^ y) & 7) * 97 + (x * y % 17) * 31) % 1024);
  endfunction

  function automatic logic [39:0] pixel_beat(int width, int index);
    int row = index / (width / 4);
    int x0 = 4 * (index % (width / 4));
    return {pixel(x0 + 3, row), pixel(x0 + 2, row), pixel(x0 + 1, row), pixel(x0, row)};
  endfunction

  function automatic logic [7:0] tap(int set, int class_index, int phase, int position);
    return 8'((set * 53 + class_index * 29 + phase * 17 + position * 7 + position * position % 11) % 61 - 30);
  endfunction

  // in_ready comes from a flop, so its value at the falling edge decides the transfer at the next rising edge. the
  // task starts at a falling edge and returns at the one after the transfer, with in_valid still high
  task automatic send(logic cfg, logic [39:0] data);
    in_valid = 1;
    in_cfg = cfg;
    in_data = data;
    while (in_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic release_input();
    in_valid = 0;
    in_cfg = 0;
    in_data = 'x;
  endtask

  task automatic write_control(logic [7:0] address, logic [31:0] value);
    send(1, {4'h1, 28'd0, address});
    send(1, {8'd0, value});
    release_input();
  endtask

  task automatic write_weight_set(int set);
    logic [199:0] word;
    for (int class_index = 0; class_index < 16; class_index++)
      for (int phase = 0; phase < 4; phase++) begin
        for (int position = 0; position < 25; position++)
          word[8 * position +: 8] = tap(set, class_index, phase, position);
        send(1, {4'h2, 27'd0, 3'(set), 4'(class_index), 2'(phase)});
        for (int part = 0; part < 5; part++)
          send(1, word[40 * part +: 40]);
      end
    release_input();
  endtask

  task automatic idle(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // bring-up after every reset: the discarded pixel beat, the weights behind BILINEAR, then the frame's settings
  task automatic bring_up(scan_case_t frame);
    send(0, 40'h0);
    release_input();
    write_control(8'h06, 1);
    for (int set = 0; set < sets; set++)
      write_weight_set(set);
    write_control(8'h06, 0);
    configure(frame);
  endtask

  task automatic configure(scan_case_t frame);
    write_control(8'h01, frame.width);
    write_control(8'h02, frame.height);
    write_control(8'h03, STRENGTH);
    write_control(8'h04, COHERENCE);
    write_control(8'h05, frame.wset);
    write_control(8'h00, 1);
  endtask

  // every output beat, then the end of the frame
  task automatic finish_frame(scan_case_t frame, string name);
    int beats = frame.width * frame.height / 2;
    int start = cycle;
    while ((received < beats || in_ready !== 1'b1) && cycle - start < 20 * beats + 2000)
      @(negedge clk);
    idle(40);
    if (received != beats || in_ready !== 1'b1)
      fault($sformatf("%s: %0d output beats of %0d, in_ready %b", name, received, beats, in_ready));
    beat_mode = IGNORE;
  endtask

  task automatic run_frame(scan_case_t frame, beat_mode_t mode, string name);
    beat_mode = mode;
    received = 0;
    for (int index = 0; index < frame.width * frame.height / 4; index++)
      send(0, pixel_beat(frame.width, index));
    release_input();
    finish_frame(frame, name);
  endtask

  task automatic check_reset_edge(string name);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fault($sformatf("%s: in_ready %b, out_valid %b during reset", name, in_ready, out_valid));
  endtask

  task automatic function_reset(string name);
    rst_n = 0;
    repeat (3)
      @(negedge clk);
    checking = 1;
    check_reset_edge(name);
    rst_n = 1;
    @(negedge clk);
    if (in_ready !== 1'b1)
      fault($sformatf("%s: in_ready %b in the first cycle after reset", name, in_ready));
  endtask

  // the frame stops after frame.stop pixel beats and shift starts in the next cycle. the clock slows from the last
  // transfer edge on, so scan_en rises half a shift period ahead of the first shift edge. With feed_shift the
  // frame's next pixel beats are offered in every shift cycle, and with busy_capture in random capture cycles; a
  // beat counts as transferred when in_ready was high at the falling edge before the rising edge
  task automatic shift_in_frame(scan_case_t frame, int number);
    int sent = 0;
    int beats = frame.width * frame.height / 4;
    int moved = 0;
    bit taken;
    beat_mode = IGNORE;
    while (sent < frame.stop) begin
      in_valid = 1;
      in_cfg = 0;
      in_data = pixel_beat(frame.width, sent);
      taken = in_ready === 1'b1;
      if (taken && sent + 1 == frame.stop)
        shift_clock();
      @(negedge clk);
      if (taken)
        sent++;
    end
    shift_clock();
    release_input();
    scan_en = 1;
    $display("scan-frame: case %0d, shift edges 1 to %0d from %0.3f ns", number, frame.shift, $realtime + SHIFT_HALF);
    for (int stretch = 0; stretch <= frame.stretches; stretch++) begin
      if (stretch > 0) begin
        $display("scan-frame: case %0d, shift edges 1 to %0d from %0.3f ns", number, frame.shift,
                 $realtime + SHIFT_HALF);
        moved = 0;
      end
      repeat (frame.shift) begin
        scan_in = 12'($urandom);
        taken = 0;
        if (frame.feed_shift && sent < beats) begin
          in_valid = 1;
          in_cfg = 0;
          in_data = pixel_beat(frame.width, sent);
          taken = in_ready === 1'b1;
        end else begin
          release_input();
        end
        @(negedge clk);
        if (taken) begin
          sent++;
          moved++;
        end
      end
      release_input();
      if (frame.feed_shift)
        $display("scan-frame: case %0d, %0d pixel beats transferred in the shift", number, moved);
      if (stretch == frame.stretches)
        break;

      // capture cycles, each stretch followed by a shift; the last is followed by the reset, which starts in shift
      begin
        int length = frame.capture >> stretch;
        if (length < 1)
          length = 1;
        scan_en = 0;
        scan_in = '0;
        if (frame.fast_capture && stretch % 2 == 0)
          function_clock();
        $display("scan-frame: case %0d, capture stretch %0d of %0d cycles at %s from %0.3f ns", number, stretch + 1,
                 length, frame.fast_capture && stretch % 2 == 0 ? "889 ps" : "10 ns", $realtime);
        repeat (length) begin
          taken = 0;
          if (frame.busy_capture) begin
            out_ready = 1'($urandom);
            if (sent < beats && $urandom_range(3) != 0) begin
              in_valid = 1;
              in_cfg = 0;
              in_data = pixel_beat(frame.width, sent);
              taken = in_ready === 1'b1;
            end else begin
              release_input();
            end
          end
          @(negedge clk);
          if (taken)
            sent++;
        end
        release_input();
        out_ready = 1;
        shift_clock();
        scan_en = 1;
      end
      if (stretch + 1 == frame.stretches)
        break;
    end
  endtask

  // the reset that ends a scan test starts in shift and ends in func, so its last edges find every clock gate under
  // its own enable
  task automatic end_scan_test(int number, string name);
    $display("scan-frame: case %0d, reset edges from %0.3f ns", number, $realtime + SHIFT_HALF);
    rst_n = 0;
    repeat (RESET_SHIFT_EDGES) begin
      @(negedge clk);
      check_reset_edge(name);
    end
    scan_en = 0;
    scan_in = '0;
    function_clock();
    repeat (RESET_FUNCTION_EDGES) begin
      @(negedge clk);
      check_reset_edge(name);
    end
    rst_n = 1;
    @(negedge clk);
    if (in_ready !== 1'b1)
      fault($sformatf("%s: in_ready %b in the first cycle after reset", name, in_ready));
  endtask

  task automatic run_case(scan_case_t frame, int number);
    string name = $sformatf("case %0d (%0d x %0d, stop %0d, shift %0d%s, capture %0d%s%s%s, set %0d, %s)", number,
                            frame.width, frame.height, frame.stop, frame.shift, frame.feed_shift ? " taking pixel beats" : "",
                            frame.capture, frame.stretches > 1 ? $sformatf(" in %0d stretches", frame.stretches) : "",
                            frame.fast_capture ? " at 889 ps" : "", frame.busy_capture ? " with random traffic" : "",
                            frame.wset, frame.after_reset ? "after reset" : "behind the reference frame");
    int faults_before = faults;

    configure(frame);
    reference.delete();
    run_frame(frame, RECORD, {name, " reference frame"});
    if (frame.after_reset) begin
      function_reset(name);
      bring_up(frame);
    end

    shift_in_frame(frame, number);
    end_scan_test(number, name);
    bring_up(frame);
    compared = 0;
    run_frame(frame, COMPARE, {name, " frame after the scan test"});
    $display("scan-frame: %s, %0d of %0d beats equal, %s", name, compared, reference.size(),
             faults == faults_before ? "ok" : "failed");
  endtask

  scan_case_t cases [$];
  int widths [] = '{8, 12, 24, 32};
  int heights [] = '{4, 8};

  initial begin
    int only;
    int beats;
    int total;

    only = -1;
    total = 0;
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("case=%d", only));

    // the known case with and without capture cycles, after a reset and behind the reference frame, then other
    // sizes and stop points. a short shift ends while the pipeline still drains, so that the capture cycles follow
    // shift cycles that carried work
    cases.push_back(plain_case(16, 8, 22, SHIFT_CYCLES, 0, 1, 1));
    cases.push_back(plain_case(16, 8, 22, SHIFT_CYCLES, CAPTURE_CYCLES, 1, 1));
    cases.push_back(plain_case(16, 8, 22, SHIFT_CYCLES, 0, 1, 0));
    cases.push_back(plain_case(16, 8, 22, SHIFT_CYCLES, CAPTURE_CYCLES, 1, 0));
    cases.push_back(plain_case(16, 8, 22, SHORT_SHIFT_CYCLES, CAPTURE_CYCLES, 1, 1));
    foreach (widths[w])
      foreach (heights[h]) begin
        beats = widths[w] * heights[h] / 4;
        cases.push_back(plain_case(widths[w], heights[h], 1, SHIFT_CYCLES, 0, cases.size() % sets, 1));
        cases.push_back(plain_case(widths[w], heights[h], beats / 2 + 1, SHIFT_CYCLES, CAPTURE_CYCLES, cases.size() % sets, 0));
        cases.push_back(plain_case(widths[w], heights[h], beats - 1, SHIFT_CYCLES, 0, cases.size() % sets, 0));
        cases.push_back(plain_case(widths[w], heights[h], beats, SHIFT_CYCLES, CAPTURE_CYCLES, cases.size() % sets, 1));
        cases.push_back(plain_case(widths[w], heights[h], beats / 2, SHORT_SHIFT_CYCLES, CAPTURE_CYCLES, cases.size() % sets, 0));
      end

    // shifts that take pixel beats, then thousands of capture cycles at the functional clock: the capture cycles run
    // on from a state that no run from reset reaches, until the reset that ends the scan test. Then three capture
    // stretches with random traffic, alternately at the functional and the shift clock, each followed by a shift
    cases.push_back('{44, 8, 1, FULL_SHIFT_CYCLES, LONG_CAPTURE_CYCLES, 1, 1, 1, 1, 1, 0});
    cases.push_back('{44, 8, 4, FULL_SHIFT_CYCLES, LONG_CAPTURE_CYCLES, 1, 1, 1, 1, 1, 0});
    cases.push_back('{48, 10, 7, FULL_SHIFT_CYCLES, LONG_CAPTURE_CYCLES, 2, 0, 1, 3, 1, 1});
    cases.push_back('{48, 10, 60, SHORT_SHIFT_CYCLES, LONG_CAPTURE_CYCLES, 3, 1, 1, 3, 1, 1});

    function_reset("power-up reset");
    bring_up(cases[0]);
    foreach (cases[index]) begin
      if (only >= 0 && index != only)
        continue;
      run_case(cases[index], index);
      total++;
    end

    $display("scan-frame: %0d sets, %0d cases, %0d faults", sets, total, faults);
    if (faults == 0 && total > 0)
      $display("SCAN-FRAME PASS");
    else
      $error("SCAN-FRAME FAIL");
    $finish;
  end

endmodule
