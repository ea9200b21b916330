module corner_turn_tb;
  import ipfb_pkg::*;

  parameter int CHANNELS = 16;

  localparam int SLOTS = slots(CHANNELS);
  localparam int SILENCE_CYCLES = silence_cycles(CHANNELS);
  localparam int GROUPS = 2 * SLOTS;
  localparam int BLOCKS = 2 * CHANNELS;
  localparam int FRAME_STEPS = MARKER_STEPS / 4;

  typedef enum int {FULL, REDUCED, BURST, FAST} rate_t;

  typedef struct {
    int align;
    int k;
    longint cycle;
    bit fresh;
  } window_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic word_valid = 1'b0;
  logic [LANES-1:0][15:0] word = '0;
  logic word_marker = 1'b0;
  logic discontinuity = 1'b0;
  logic pass_abandoned = 1'b0;
  logic sample_valid;
  logic sample_first;
  logic [7:0] sample_re;
  logic [7:0] sample_im;
  block_meta_t sample_meta;
  logic busy;
  logic pair_dropped;
  logic silence;

  corner_turn #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word           (word),
    .word_marker    (word_marker),
    .discontinuity  (discontinuity),
    .pass_abandoned (pass_abandoned),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_re      (sample_re),
    .sample_im      (sample_im),
    .sample_meta    (sample_meta),
    .busy           (busy),
    .pair_dropped   (pair_dropped),
    .silence        (silence)
  );

  always #1 clk = ~clk;

  longint cycle = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // sample of channel c, polarization pol, at time step serial of the whole run
  function automatic logic [15:0] value(input int c, input int pol, input int serial);
    logic [31:0] h;
    h = 32'(serial) * 32'd2654435761;
    h = h ^ (32'(c) * 32'd40503 + 32'(pol) * 32'd7919 + 32'd12345);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  // driver and its view of the alignment
  rate_t rate = FULL;
  bit traffic = 1'b0;
  int serial = 0;
  int origin = 7;
  bit aligned = 1'b0;
  int align = 0;
  bit expect_fresh = 1'b1;
  int rate_phase = 0;
  bit break_request = 1'b0;
  bit break_on_marker = 1'b0;
  bit partial_request = 1'b0;
  int pause_request = 0;
  int empty_run = 0;
  bit group_seen = 1'b0;
  window_t windows[$];

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      word_valid = 1'b0;
      word_marker = 1'b0;
      discontinuity = 1'b0;
      empty_run++;
      if (group_seen && empty_run == SILENCE_CYCLES) begin
        group_seen = 1'b0;
        aligned = 1'b0;
        expect_fresh = 1'b1;
      end
      if (break_request) begin
        discontinuity = 1'b1;
        break_request = 1'b0;
        aligned = 1'b0;
        expect_fresh = 1'b1;
      end
    end
  endtask

  function automatic int full_rate_gap();
    int gap;
    gap = (rate_phase == 2 || rate_phase == 4) ? 7 : 6;
    rate_phase = (rate_phase + 1) % 5;
    return gap;
  endfunction

  task automatic send_step(input int groups);
    bit marker;
    int gap;
    int empty;

    marker = ((serial - origin) % MARKER_STEPS) == 0;
    for (int w = 0; w < groups; w++) begin
      @(negedge clk);
      word_valid = 1'b1;
      word_marker = marker && w == 0;
      discontinuity = 1'b0;
      empty_run = 0;
      group_seen = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        word[lane] = value(4 * (w / 2) + lane, w % 2, serial);
      end
      if (marker && w == 0) begin
        if (break_on_marker) begin
          discontinuity = 1'b1;
          break_on_marker = 1'b0;
          aligned = 1'b0;
          expect_fresh = 1'b1;
        end else if (!aligned || ((serial - align) % MARKER_STEPS) != 0) begin
          if (aligned) begin
            expect_fresh = 1'b1;
          end
          aligned = 1'b1;
          align = serial;
        end
      end
      if (w == GROUPS - 1 && aligned && serial - align >= FORWARD_POINTS - 1
          && (serial - align - (FORWARD_POINTS - 1)) % FRAME_STEPS == 0) begin
        windows.push_back('{align, (serial - align - (FORWARD_POINTS - 1)) / FRAME_STEPS, cycle, expect_fresh});
        expect_fresh = 1'b0;
      end

      case (rate)
        FULL: gap = full_rate_gap();
        REDUCED: gap = 7 + int'($urandom_range(7));
        FAST: gap = 4;
        default: gap = (w == groups - 1) ? (GROUPS * 32 + 4) / 5 - GROUPS + 1 : 1;
      endcase
      empty = gap - 1;
      if (w == groups - 1 && pause_request > 0) begin
        empty = pause_request;
        pause_request = 0;
      end
      idle(empty);
    end
    serial++;
  endtask

  initial begin
    forever begin
      if (traffic) begin
        if (partial_request) begin
          partial_request = 1'b0;
          send_step(3);
          aligned = 1'b0;
          expect_fresh = 1'b1;
          origin = serial;
        end else begin
          send_step(GROUPS);
        end
      end else begin
        idle(1);
      end
    end
  end

  // checker
  int resolved = 0;
  int passes = 0;
  int abandons = 0;
  int abandons_sent = 0;
  int drops = 0;
  int silences = 0;
  bit running = 1'b0;
  bit streaming = 1'b0;
  bit abandon_due = 1'b0;
  int pass_align;
  int pass_k;
  bit pass_fresh;
  int block;
  int position;
  int quiet = 0;
  bit quiet_armed = 1'b0;
  int armed_age = 0;
  longint silence_due = -1;
  longint last_pass_end = 0;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      quiet = 0;
      quiet_armed = 1'b0;
    end else begin
      // silence: exactly SILENCE_CYCLES empty cycles at the port
      if (silence) begin
        if (cycle != silence_due) begin
          fail($sformatf("silence pulse, expected at %0d", silence_due));
        end
        silences++;
      end else if (cycle == silence_due) begin
        fail("silence pulse missing");
      end
      armed_age = quiet_armed ? armed_age + 1 : 0;
      if (armed_age > 3 && !busy) begin
        fail($sformatf("busy low with traffic in the last %0d cycles", SILENCE_CYCLES));
      end
      if (word_valid) begin
        quiet = 0;
        quiet_armed = 1'b1;
      end else if (quiet_armed) begin
        quiet++;
        if (quiet == SILENCE_CYCLES) begin
          silence_due = cycle + 2;
          quiet_armed = 1'b0;
        end
      end

      // window outcomes, a pass is seen at its first sample 11 cycles after the window
      if (windows.size() > 0 && cycle - windows[0].cycle > 12) begin
        fail($sformatf("window k=%0d completed at %0d without a pass or drop", windows[0].k, windows[0].cycle));
        void'(windows.pop_front());
      end
      if (abandon_due) begin
        if (pair_dropped) begin
          abandons++;
        end else begin
          fail("pass_abandoned without pair_dropped");
        end
        expect_fresh = 1'b1;
      end else if (pair_dropped) begin
        if (windows.size() == 0) begin
          fail("pair_dropped without a complete window or an abandoned pass");
        end else begin
          if (!running && last_pass_end < windows[0].cycle) begin
            fail("window dropped with no pass running");
          end
          void'(windows.pop_front());
        end
        drops++;
        resolved++;
        expect_fresh = 1'b1;
      end
      abandon_due = pass_abandoned;
      if (sample_valid && !running) begin
        if (windows.size() == 0) begin
          fail("pass without a complete window");
        end else begin
          pass_align = windows[0].align;
          pass_k = windows[0].k;
          pass_fresh = windows[0].fresh;
          void'(windows.pop_front());
        end
        running = 1'b1;
        streaming = 1'b0;
        block = 0;
        position = 0;
        passes++;
        resolved++;
      end

      // blocks
      if (sample_valid) begin
        int c;
        int pol;
        logic [15:0] expected;
        c = block % CHANNELS;
        pol = block / CHANNELS;
        expected = value(c, pol, pass_align + FRAME_STEPS * pass_k + position);
        if ({sample_re, sample_im} !== expected) begin
          fail($sformatf("k=%0d c=%0d pol=%0d n=%0d: got %h expected %h",
                         pass_k, c, pol, position, {sample_re, sample_im}, expected));
        end
        if (sample_first !== (position == 0)) begin
          fail($sformatf("sample_first=%b at n=%0d", sample_first, position));
        end
        if (sample_meta.channel != 5'(c) || sample_meta.pol != pol[0]
            || sample_meta.frame_phase != 2'(pass_k) || sample_meta.fresh != pass_fresh
            || sample_meta.last_block != (c == CHANNELS - 1)) begin
          fail($sformatf("meta %p for k=%0d c=%0d pol=%0d fresh=%0b", sample_meta, pass_k, c, pol, pass_fresh));
        end
        if (!busy) begin
          fail("busy low during a pass");
        end
        streaming = 1'b1;
        position++;
        if (position == FORWARD_POINTS) begin
          position = 0;
          block++;
          if (block == BLOCKS) begin
            running = 1'b0;
            streaming = 1'b0;
            last_pass_end = cycle;
          end
        end
      end else if (streaming) begin
        fail($sformatf("gap in a pass at block %0d sample %0d", block, position));
        streaming = 1'b0;
      end
    end
  end

  task automatic wait_windows(input int count);
    int target;
    longint limit;
    target = resolved + count;
    limit = cycle + 400000;
    while (resolved < target) begin
      @(posedge clk);
      if (cycle > limit) begin
        $fatal(1, "timeout waiting for windows");
      end
    end
  endtask

  task automatic wait_pass_start();
    int target;
    target = passes + 1;
    while (passes < target) begin
      @(posedge clk);
    end
  endtask

  // a run takes under 200,000 cycles, and a scenario can wait forever once the device goes wrong
  initial begin
    repeat (1000000) @(posedge clk);
    $fatal(1, "corner_turn_tb timed out");
  end

  task automatic check_idle_outputs(input string where);
    if (sample_valid || pair_dropped || silence || busy) begin
      fail($sformatf("control output high %s", where));
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_idle_outputs("after reset");

    $display("full rate");
    traffic = 1'b1;
    wait_windows(6);

    $display("reduced rate");
    rate = REDUCED;
    wait_windows(3);

    $display("bursts of one group per cycle");
    rate = BURST;
    wait_windows(3);

    // Steps of GROUPS * 4 cycles complete the next window while the pass runs. Traffic stops with the step after
    // it, because further steps would overwrite the window being read.
    $display("window during a pass");
    rate = FULL;
    repeat (2) begin
      wait_pass_start();
      rate = FAST;
      wait_windows(1);
      traffic = 1'b0;
      rate = FULL;
      wait (!running);
      traffic = 1'b1;
      wait_windows(1);
    end

    $display("passes abandoned");
    repeat (3) begin
      wait_pass_start();
      @(negedge clk);
      repeat ($urandom_range(BLOCKS * FORWARD_POINTS - 4)) @(negedge clk);
      pass_abandoned = 1'b1;
      @(negedge clk);
      pass_abandoned = 1'b0;
      abandons_sent++;
    end
    wait_windows(2);

    $display("discontinuity during a pass");
    wait_pass_start();
    repeat (500) @(posedge clk);
    break_request = 1'b1;
    wait_windows(2);

    $display("marker off the grid");
    origin = serial + 5;
    if ((origin - align) % MARKER_STEPS == 0) begin
      origin++;
    end
    wait_windows(2);

    $display("short step before a marker");
    partial_request = 1'b1;
    wait_windows(2);

    $display("discontinuity on a marker");
    origin = serial + 3;
    break_on_marker = 1'b1;
    wait_windows(2);

    $display("gap of %0d cycles", SILENCE_CYCLES - 1);
    wait_pass_start();
    pause_request = SILENCE_CYCLES - 1;
    wait_windows(2);
    if (silences != 0) begin
      fail($sformatf("silence after a gap of %0d cycles", SILENCE_CYCLES - 1));
    end

    $display("gap of %0d cycles", SILENCE_CYCLES);
    wait_pass_start();
    pause_request = SILENCE_CYCLES;
    wait (silences == 1);
    wait_windows(2);

    $display("traffic stopped during a pass");
    wait_pass_start();
    traffic = 1'b0;
    wait (silences == 2);
    wait (!running);
    repeat (3) @(negedge clk);
    if (busy) begin
      fail("busy after silence with no pass running");
    end
    traffic = 1'b1;
    wait_windows(2);

    $display("drain");
    traffic = 1'b0;
    wait (silences == 3);
    wait (!running);
    repeat (3) @(negedge clk);
    check_idle_outputs("after drain");
    if (windows.size() != 0) begin
      fail("complete windows left unresolved");
    end

    $display("CHANNELS=%0d passes=%0d abandons=%0d drops=%0d silences=%0d cycles=%0d",
             CHANNELS, passes, abandons, drops, silences, cycle);
    if (errors == 0 && abandons == abandons_sent && silences == 3 && drops == 2) begin
      $display("PASS");
    end else begin
      $display("FAIL errors=%0d", errors);
      $fatal(1, "corner_turn_tb failed");
    end
    $finish;
  end

endmodule
