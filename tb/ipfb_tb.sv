`timescale 1ns/1ps
module ipfb_tb;

  import bench_pkg::*;

  localparam int MARKER_STEPS = 192;
  localparam int FRAME_STEPS = 48;
  localparam int WINDOW_STEPS = 64;
  localparam int PAIR_WORDS = 1536;
  localparam int FRAME_WORDS = 768;
  localparam int KEPT_BINS = 54;
  localparam int NONE = -1;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] EVENTS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] DROPPED = 12'h014;
  localparam logic [11:0] SKEW_FAILURES = 12'h018;
  localparam logic [11:0] DESKEW_LOSSES = 12'h01C;
  localparam logic [11:0] PAIRS_SENT = 12'h020;
  localparam logic [11:0] GAIN = 12'h100;
  localparam logic [11:0] UNMAPPED [8] = '{12'h024, 12'h0F8, 12'h0FC, 12'h1D8, 12'h1DC, 12'h200, 12'h800, 12'hFFC};
  localparam logic [31:0] ID_VALUE = 32'h4950_4642;
  localparam logic [15:0] UNITY = 16'h1000;

  localparam int EVENT_SKEW = 0;
  localparam int EVENT_LOSS = 1;
  localparam int EVENT_DROP = 2;
  localparam int EVENT_SILENCE = 3;
  localparam int EVENT_LANE_RESET = 4;

  string test = "workload";
  real core_ns = 1.0;
  real pclk_ns = 10.0;
  real rx_ns [4] = '{6.39936, 6.39936, 6.39936, 6.39936};
  real rx_phase [4] = '{0.0, 1.7, 3.1, 4.6};
  real lane_offset [4] = '{0.0, 0.0, 0.0, 0.0};
  bit clocks_on = 0;

  logic core_clk = 0;
  logic pclk = 0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n = 0;
  logic presetn = 0;
  logic [3:0] rx_rst_n = '0;

  logic [15:0] lane_data [4];
  logic [1:0]  lane_ctrl [4];
  logic        lane_marker [4];

  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tready;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [12:0] scan_out;

  // case under test
  string case_path;
  int lane_words = 0;
  int pairs_total = 0;
  int channels = 16;
  int step_words = 8;
  int marker_words = 1536;
  bit case_gains = 0;
  logic [15:0] gains [KEPT_BINS];
  logic [16:0] other_words [1 << 17];

  // clocks
  initial begin : core_clock
    longint n;
    realtime base;
    wait (clocks_on);
    base = $realtime;
    n = 0;
    forever begin
      n++;
      #(base + n * core_ns / 2 - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    longint n;
    realtime base;
    wait (clocks_on);
    base = $realtime + 0.37;
    n = 0;
    forever begin
      n++;
      #(base + n * pclk_ns / 2 - $realtime) pclk = ~pclk;
    end
  end

  // Each lane clock is placed by absolute edge time, so that periods 100 ppm apart keep their ratio with
  // 1 ps resolution.
  for (genvar lane = 0; lane < 4; lane++) begin : rx_clock
    initial begin
      longint n;
      realtime base;
      wait (clocks_on);
      base = $realtime + rx_phase[lane];
      n = 0;
      forever begin
        n++;
        #(base + n * rx_ns[lane] / 2 - $realtime) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // lanes
  lane_driver #(.LANE(0)) lane0 (.clk(rx_clk[0]), .data(lane_data[0]), .ctrl(lane_ctrl[0]), .marker(lane_marker[0]));
  lane_driver #(.LANE(1)) lane1 (.clk(rx_clk[1]), .data(lane_data[1]), .ctrl(lane_ctrl[1]), .marker(lane_marker[1]));
  lane_driver #(.LANE(2)) lane2 (.clk(rx_clk[2]), .data(lane_data[2]), .ctrl(lane_ctrl[2]), .marker(lane_marker[2]));
  lane_driver #(.LANE(3)) lane3 (.clk(rx_clk[3]), .data(lane_data[3]), .ctrl(lane_ctrl[3]), .marker(lane_marker[3]));

  apb_driver apb (
    .clk(pclk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  stream_checker stream (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser),
    .tready(m_axis_tready)
  );

  ipfb dut (
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_ctrl(lane_ctrl[0]),
    .lane0_marker(lane_marker[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_ctrl(lane_ctrl[1]),
    .lane1_marker(lane_marker[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_ctrl(lane_ctrl[2]),
    .lane2_marker(lane_marker[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_ctrl(lane_ctrl[3]),
    .lane3_marker(lane_marker[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // watchdog
  realtime watchdog_ns = 1_000_000.0;

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
  end

  // timing tasks
  task automatic core_cycles(input int count);
    #(count * core_ns);
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  // case loading
  task automatic load_case(input string name);
    logic [31:0] params [4];
    int handle;
    case_path = {"tests/cases/", name, "/"};
    handle = $fopen({case_path, "params.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (no %sparams.hex)", name, case_path));
    end
    $fclose(handle);
    $readmemh({case_path, "params.hex"}, params);
    lane_words = params[0];
    pairs_total = params[1];
    channels = params[2];
    case_gains = params[3][0];
    step_words = 2 * ((channels + 3) / 4);
    marker_words = MARKER_STEPS * step_words;
    lane0.load({case_path, "lane0.hex"}, lane_words, step_words);
    lane1.load({case_path, "lane1.hex"}, lane_words, step_words);
    lane2.load({case_path, "lane2.hex"}, lane_words, step_words);
    lane3.load({case_path, "lane3.hex"}, lane_words, step_words);
    stream.load({case_path, "expected.hex"}, pairs_total);
    for (int i = 0; i < KEPT_BINS; i++) begin
      gains[i] = UNITY;
    end
    if (case_gains) begin
      $readmemh({case_path, "gains.hex"}, gains);
    end
    note($sformatf("case %s: %0d words per lane, %0d pairs, %0d channels, gain table %0d", name, lane_words,
                   pairs_total, channels, case_gains));
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 0;
    presetn = 0;
    rx_rst_n = '0;
    clocks_on = 1;
    #50;
    stream.armed = 1;
    #150;
    rx_rst_n = '1;
    presetn = 1;
    core_rst_n = 1;
    core_cycles(200);
    check_config();
  endtask

  task automatic check_config();
    logic [31:0] value;
    apb_wait_ready(CONFIG, value);
    if (value !== {8'd0, 8'd32, 8'd54, 3'd0, 5'(channels)}) begin
      fail($sformatf("CONFIG reads 0x%08h, the case needs %0d channels, 54 bins, depth 32", value, channels));
    end
  endtask

  task automatic lane_reset(input int lane, input int cycles);
    #(0.37 * rx_ns[lane]);
    rx_rst_n[lane] = 0;
    repeat (cycles) @(posedge rx_clk[lane]);
    #1;
    force_lane_word(lane);
    @(posedge rx_clk[lane]);
    #1;
    rx_rst_n[lane] = 1;
    note($sformatf("lane %0d reset released, data word in the next rx cycle", lane));
  endtask

  // core register access that retries while the core is still in reset
  task automatic apb_wait_ready(input logic [11:0] address, output logic [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      pclk_align();
      apb.read(address, value, error);
      if (!error) begin
        return;
      end
    end
    fail($sformatf("register 0x%03h still answers pslverr", address));
  endtask

  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] value);
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      pclk_align();
      apb.write(address, value, error);
      if (!error) begin
        return;
      end
    end
    fail($sformatf("write to 0x%03h still answers pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    pclk_align();
    apb.expect_read(address, expected, 32'hFFFF_FFFF);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    pclk_align();
    apb.read_ok(address, value);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    pclk_align();
    apb.write_ok(address, value);
  endtask

  task automatic expect_event(input int bit_index, input bit expected);
    logic [31:0] value;
    read_register(EVENTS, value);
    if (value[bit_index] !== expected) begin
      fail($sformatf("EVENTS[%0d] is %b, expected %b (EVENTS 0x%02h)", bit_index, value[bit_index], expected,
                     value));
    end
  endtask

  task automatic clear_events();
    write_register(EVENTS, 32'h1F);
  endtask

  task automatic write_gains(input logic [15:0] table_values [KEPT_BINS]);
    for (int i = 0; i < KEPT_BINS; i++) begin
      write_register(GAIN + 12'(4 * i), {16'hA5A5, table_values[i]});
    end
  endtask

  task automatic check_gains(input logic [15:0] table_values [KEPT_BINS]);
    for (int i = 0; i < KEPT_BINS; i++) begin
      expect_register(GAIN + 12'(4 * i), {16'd0, table_values[i]});
    end
  endtask

  // lane control
  task automatic lanes_start(input pace_t mode, input int index, input int late [4]);
    lane0.start(mode, index, lane_offset[0], late[0]);
    lane1.start(mode, index, lane_offset[1], late[1]);
    lane2.start(mode, index, lane_offset[2], late[2]);
    lane3.start(mode, index, lane_offset[3], late[3]);
  endtask

  task automatic lanes_go(input pace_t mode, input int index);
    int late [4] = '{0, 0, 0, 0};
    lanes_start(mode, index, late);
  endtask

  // All lanes stop after the same time step, so that a later restart of the four at one index keeps them aligned.
  task automatic lanes_halt();
    int index;
    index = lane0.position;
    if (lane1.position > index) index = lane1.position;
    if (lane2.position > index) index = lane2.position;
    if (lane3.position > index) index = lane3.position;
    index = (index / step_words + 1) * step_words;
    fork
      lane0.halt_at(index);
      lane1.halt_at(index);
      lane2.halt_at(index);
      lane3.halt_at(index);
    join
  endtask

  task automatic lanes_seek(input int index);
    lane0.seek(index, lane_offset[0]);
    lane1.seek(index, lane_offset[1]);
    lane2.seek(index, lane_offset[2]);
    lane3.seek(index, lane_offset[3]);
  endtask

  task automatic force_lane_word(input int lane);
    case (lane)
      0: lane0.force_word = 1;
      1: lane1.force_word = 1;
      2: lane2.force_word = 1;
      default: lane3.force_word = 1;
    endcase
  endtask

  function automatic int lane_position();
    return lane0.position;
  endfunction

  function automatic bit lanes_done();
    return lane0.position >= lane_words && lane1.position >= lane_words && lane2.position >= lane_words &&
           lane3.position >= lane_words;
  endfunction

  // A restart needs the marker and the two windows after it in the case; otherwise the bench starts over at
  // marker 0, which the checker accepts because its floor is set with the restart.
  function automatic int restart_marker(input int after_word);
    int j;
    j = after_word / marker_words + 1;
    if (j * marker_words + (WINDOW_STEPS + FRAME_STEPS) * step_words > lane_words || 4 * j + 1 >= pairs_total) begin
      j = 0;
    end
    return j;
  endfunction

  // start index a few steps before marker j, and the pair the checker must see first
  function automatic int lead_in(input int j);
    return (j == 0) ? 0 : j * marker_words - 8 * step_words;
  endfunction

  int fresh_count_at_restart = 0;

  task automatic expect_restart_at(input int j);
    stream.required_pair = 4 * j;
    stream.floor_pair = 4 * j;
    fresh_count_at_restart = stream.fresh_pairs;
  endtask

  task automatic wait_restart(input int j, input int pairs_after, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (stream.fresh_pairs == fresh_count_at_restart || stream.last_pair < 4 * j + pairs_after ||
           stream.word_index != 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("no restart at pair %0d within %0.0f ns (last pair %0d)", 4 * j, limit_ns,
                       stream.last_pair));
        return;
      end
      #100;
    end
  endtask

  task automatic wait_last_pair(input int index, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (stream.last_pair < index || stream.word_index != 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("pair %0d not received within %0.0f ns (last pair %0d)", index, limit_ns,
                       stream.last_pair));
        return;
      end
      #100;
    end
  endtask

  task automatic wait_word(input int index);
    while (stream.word_index != index) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_position(input int index);
    while (lane0.position < index) begin
      #20;
    end
  endtask

  task automatic wait_all_pairs();
    real limit;
    limit = (lane_words - lane_position()) * 67.5 / step_words * 1.2 + 20_000.0;
    wait_last_pair(pairs_total - 1, limit);
  endtask

  // Silence is declared later where a frame sent as one burst leaves a longer gap.
  function automatic int silence_cycles();
    case (step_words / 2)
      2: return 2560;
      3: return 2048;
      default: return 1024;
    endcase
  endfunction

  // The last windows may be dropped, so the stream ends when the lanes are done and no word has come for
  // 10 us.
  task automatic wait_stream_end();
    longint words;
    wait_position(lane_words);
    while (1) begin
      if (stream.last_pair == pairs_total - 1 && stream.word_index == 0) begin
        return;
      end
      words = stream.words_checked;
      #10_000;
      if (stream.words_checked == words && stream.word_index == 0) begin
        return;
      end
    end
  endtask

  task automatic restart_after(input int j, input int pairs_after);
    lanes_seek(lead_in(j));
    expect_restart_at(j);
    wait_restart(j, pairs_after, 40_000.0);
  endtask

  task automatic finish_run();
    realtime deadline;
    deadline = $realtime + 5_000.0;
    while (stream.word_index != 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("partial pair: %0d words sent of pair after %0d", stream.word_index, stream.last_pair));
        break;
      end
      #100;
    end
    note($sformatf("%0d pairs checked (%0d fresh, %0d cut by core reset), %0d words", stream.pairs_checked,
                   stream.fresh_pairs, stream.cut_pairs, stream.words_checked));
    if (failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    load_case("noise");
    reset_all();
    lanes_go(RATE, 0);
    wait_all_pairs();
    expect_register(DROPPED, 0);
    expect_register(SKEW_FAILURES, 0);
    expect_register(DESKEW_LOSSES, 0);
    expect_register(PAIRS_SENT, pairs_total);
    if (stream.fresh_pairs != 1) begin
      fail($sformatf("%0d fresh pairs in an undisturbed run", stream.fresh_pairs));
    end
  endtask

  // Below 13 channels the peak input completes a window faster than the inverse transform takes a pair, so
  // windows are dropped whenever the X set is still being read.
  function automatic bit peak_drops();
    return FRAME_STEPS * step_words * 6.4 < 2048.0 * core_ns;
  endfunction

  function automatic int windows_completed();
    int steps;
    int position;
    position = lane0.position;
    if (lane1.position > position) position = lane1.position;
    if (lane2.position > position) position = lane2.position;
    if (lane3.position > position) position = lane3.position;
    steps = position / step_words;
    if (steps < WINDOW_STEPS) begin
      return 0;
    end
    return (steps - WINDOW_STEPS) / FRAME_STEPS + 1;
  endfunction

  bit watch_drops = 0;

  // Every fresh pair after a drop is followed by a DROPPED read, which must cover the pairs missed so far and
  // no window that has not been completed yet. EVENTS[2] is read after DROPPED, and must be set when DROPPED
  // has grown since the read that followed the last clear.
  task automatic check_drops();
    int seen;
    int missed;
    int received;
    logic [31:0] dropped;
    logic [31:0] dropped_at_clear;
    seen = 0;
    dropped_at_clear = 0;
    while (watch_drops) begin
      wait (stream.drop_gaps > seen || !watch_drops);
      if (!watch_drops) begin
        break;
      end
      seen = stream.drop_gaps;
      missed = stream.missed_pairs;
      received = stream.pairs_checked;
      read_register(DROPPED, dropped);
      if (dropped < missed || dropped > windows_completed() - received) begin
        fail($sformatf("DROPPED is %0d after %0d pairs missed, %0d received and %0d windows sent", dropped,
                       missed, received, windows_completed()));
      end
      if (dropped > dropped_at_clear) begin
        expect_event(EVENT_DROP, 1);
      end
      write_register(EVENTS, 32'(1 << EVENT_DROP));
      read_register(DROPPED, dropped_at_clear);
    end
  endtask

  task automatic run_peak();
    real cycles;
    logic [31:0] dropped;
    rx_ns = '{6.39936, 6.40000, 6.40032, 6.40064};
    load_case("noise");
    reset_all();
    stream.drops_allowed = peak_drops();
    lanes_go(PEAK, 0);
    watch_drops = 1;
    fork
      check_drops();
      begin
        wait_stream_end();
        watch_drops = 0;
      end
    join
    cycles = stream.pair_cycles();
    if (cycles == 0.0) begin
      fail($sformatf("%0d pairs are too few to measure the pair interval", stream.pairs_checked));
    end
    $display("FIGURE pair_cycles %0d", int'(cycles));
    if (cycles > 3240.0) begin
      fail($sformatf("%0.1f core cycles per pair at peak input, the limit is 3240", cycles));
    end

    // every window is either sent or counted
    core_cycles(3000);
    read_register(DROPPED, dropped);
    note($sformatf("%0d pairs sent, %0d dropped in %0d gaps", stream.pairs_checked, dropped, stream.drop_gaps));
    expect_register(PAIRS_SENT, stream.pairs_checked);
    if (dropped != pairs_total - stream.pairs_checked) begin
      fail($sformatf("DROPPED is %0d, %0d of %0d windows were not sent", dropped, pairs_total - stream.pairs_checked,
                     pairs_total));
    end
    if (stream.fresh_pairs != 1 + stream.drop_gaps) begin
      fail($sformatf("%0d fresh pairs for %0d drops", stream.fresh_pairs, stream.drop_gaps));
    end
    if (peak_drops() && dropped == 0) begin
      fail("no pair dropped at peak input, which outruns the inverse transform");
    end
  endtask

  // Above 16 channels the Y set is complete only at the end of the pass's Y half.
  function automatic int backpressure_slack();
    return (channels <= 16) ? 3240 - 2048 : 3240 - 1024 - 64 * channels;
  endfunction

  task automatic run_backpressure();
    logic [31:0] dropped;
    int stall;
    rx_ns = '{6.39936, 6.40050, 6.39990, 6.40020};
    lane_offset = '{0.0, 11.3, 5.9, 17.2};
    load_case("noise");
    reset_all();
    stream.ready_mode = GAPS;
    lanes_go(RATE, 0);
    wait_last_pair(2, 40_000.0);

    // one stall per pair from its first word, up to the slack less one lane word
    stall = backpressure_slack() - 7;
    note($sformatf("stall of %0d cycles per pair", stall));
    stream.stall_cycles = stall;
    stream.ready_mode = STALL;
    wait_last_pair(7, 40_000.0);

    // one stall above the slack, on pair 8, which must cost pair 9 alone
    stream.drops_allowed = 1;
    stream.stall_cycles = 1400;
    wait_word(1);
    stream.stall_cycles = stall;
    expect_register(DROPPED, 0);
    expect_event(EVENT_DROP, 0);
    wait_last_pair(10, 40_000.0);
    read_register(DROPPED, dropped);
    note($sformatf("DROPPED = %0d after a 1400-cycle stall", dropped));
    if (dropped != 1) begin
      fail($sformatf("a single 1400-cycle stall gave DROPPED = %0d, expected 1", dropped));
    end
    expect_event(EVENT_DROP, 1);
    if (stream.fresh_pairs != 2 || stream.drop_gaps != 1) begin
      fail($sformatf("%0d fresh pairs and %0d drop gaps, expected 2 and 1", stream.fresh_pairs, stream.drop_gaps));
    end
    clear_events();

    // long hold in mid-frame
    wait_word(300);
    stream.ready_mode = HOLD;
    core_cycles(9000);
    stream.ready_mode = GAPS;
    wait_all_pairs();

    read_register(DROPPED, dropped);
    note($sformatf("DROPPED = %0d after the hold", dropped));
    if (dropped < 2) begin
      fail("a 9000-cycle hold of m_axis_tready dropped no pair");
    end
    expect_event(EVENT_DROP, 1);
    if (stream.fresh_pairs < 3) begin
      fail("no fresh pair after the pairs dropped by the hold");
    end
  endtask

  // Lanes start in the rx period that begins with lane 0's edge, so lane 1 (1.5 ns later) is late by exactly
  // the given number of words against lane 0 and early against lanes 2 and 3.
  task automatic skew_start(input int index, input int words);
    int late [4];
    late = '{0, words, 0, 0};
    @(posedge rx_clk[0]);
    #6.0;
    lanes_start(PEAK, index, late);
  endtask

  task automatic run_skew();
    int j;
    logic [31:0] failures_before;
    logic [31:0] failures_after;
    rx_ns = '{6.39936, 6.39936, 6.39936, 6.39936};
    rx_phase = '{0.0, 1.5, 3.0, 4.5};
    load_case("noise");
    reset_all();
    stream.drops_allowed = peak_drops();

    // lane 1 late by 20 words
    skew_start(0, 20);
    wait_last_pair(2, 40_000.0);
    expect_register(SKEW_FAILURES, 0);
    expect_event(EVENT_SKEW, 0);

    // restart with 21 words
    lanes_halt();
    core_cycles(3000);
    lane_reset(1, 4);
    core_cycles(2000);
    read_register(SKEW_FAILURES, failures_before);
    clear_events();
    j = restart_marker(lane_position());
    skew_start(j * marker_words, 21);
    core_cycles(4000);
    read_register(SKEW_FAILURES, failures_after);
    note($sformatf("SKEW_FAILURES %0d -> %0d with 21 words of skew", failures_before, failures_after));
    if (failures_after <= failures_before) begin
      fail("21 words of lane skew were not reported in SKEW_FAILURES");
    end
    expect_event(EVENT_SKEW, 1);

    // restart with 19 words, an odd fill level in the leading lanes
    lanes_halt();
    core_cycles(3000);
    lane_reset(1, 4);
    core_cycles(2000);
    j = restart_marker(lane_position());
    expect_restart_at(j);
    skew_start(j * marker_words, 19);
    wait_restart(j, 1, 40_000.0);

    // recovery without skew
    lanes_halt();
    core_cycles(3000);
    lane_reset(1, 4);
    core_cycles(2000);
    j = restart_marker(lane_position());
    expect_restart_at(j);
    lanes_go(PEAK, lead_in(j));
    wait_restart(j, 1, 40_000.0);

    // peak input from mid-period
    // The lanes send data words on every edge for 2,458 cycles before marker 1 reaches the heads, longer than the
    // idle count, so the core clock must keep running while they wait and the stream must resume at pair 4.
    lanes_halt();
    core_cycles(3000);
    lane_reset(1, 4);
    core_cycles(2000);
    expect_restart_at(1);
    lanes_go(PEAK, marker_words - 2 * FRAME_STEPS * step_words);
    wait_restart(1, 1, 40_000.0);
  endtask

  // The gain write is started in the first pclk cycle of the reset or after it. Only pslverr with the write
  // performed is wrong, and a write that ended OKAY must have taken effect unless the core reset came later.
  task automatic core_reset_with_write(input int cycles, input int index, input logic [15:0] value,
                                       input bit reset_first);
    bit error;
    logic [31:0] after;
    pclk_align();
    fork
      apb.write(GAIN + 12'(4 * index), {16'd0, value}, error);
      begin
        if (!reset_first) begin
          @(posedge pclk);
          #2;
        end
        @(posedge core_clk);
        #0.2;
        core_rst_n = 0;
        repeat (cycles) @(posedge core_clk);
        #0.2;
        core_rst_n = 1;
      end
    join
    apb_wait_ready(GAIN + 12'(4 * index), after);
    note($sformatf("%0d-cycle core reset, GAIN[%0d] write ended with pslverr %0d, reads 0x%04h", cycles, index,
                   error, after[15:0]));
    if (error && after[15:0] !== UNITY) begin
      fail($sformatf("GAIN[%0d] write ended with pslverr but was performed", index));
    end
    if (!error && after[15:0] !== value && (reset_first || after[15:0] !== UNITY)) begin
      fail($sformatf("GAIN[%0d] write ended OKAY but GAIN reads 0x%04h", index, after[15:0]));
    end
    apb_write_retry(GAIN + 12'(4 * index), {16'd0, UNITY});
  endtask

  task automatic run_resets();
    int j;
    int fresh_before;
    int last_before;
    bit error;
    logic [31:0] value;
    rx_ns = '{6.39936, 6.40011, 6.39977, 6.40064};
    lane_offset = '{0.0, 13.1, 4.4, 8.8};
    load_case("noise");
    reset_all();
    lanes_go(RATE, 0);
    wait_last_pair(1, 40_000.0);

    // each lane reset alone
    for (int lane = 0; lane < 4; lane++) begin
      clear_events();
      wait_word(500);
      lane_reset(lane, 5);
      core_cycles(1000);
      expect_event(EVENT_LANE_RESET, 1);
      j = restart_marker(lane_position());
      restart_after(j, 1);
    end

    // long core reset: pslverr from core registers, pclk registers still answer
    wait_word(500);
    #0.3;
    core_rst_n = 0;
    #150;
    pclk_align();
    apb.expect_error(1'b0, STATUS);
    pclk_align();
    apb.expect_read(ID, ID_VALUE, 32'hFFFF_FFFF);
    #100;
    pclk_align();
    core_rst_n = 1;
    apb.write(GAIN + 12'(4 * 10), 32'h0C00, error);
    apb_wait_ready(GAIN + 12'(4 * 10), value);
    if (error && value[15:0] !== UNITY || !error && value[15:0] !== 16'h0C00) begin
      fail($sformatf("GAIN[10] write after core reset ended with pslverr %0d and reads 0x%04h", error,
                     value[15:0]));
    end
    apb_write_retry(GAIN + 12'(4 * 10), {16'd0, UNITY});
    j = restart_marker(lane_position());
    restart_after(j, 1);

    // short core resets with a gain write waiting
    wait_word(500);
    core_reset_with_write(1, 11, 16'h0D00, 0);
    j = restart_marker(lane_position());
    restart_after(j, 1);
    wait_word(500);
    core_reset_with_write(15, 12, 16'h0E00, 1);
    j = restart_marker(lane_position());
    restart_after(j, 1);

    // presetn alone: core state kept, stream undisturbed
    write_register(IRQ_ENABLE, 32'h0A);
    fresh_before = stream.fresh_pairs;
    last_before = stream.last_pair;
    wait_word(500);
    #3.3;
    presetn = 0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1;
    apb.expect_read(IRQ_ENABLE, 32'h0A, 32'hFFFF_FFFF);
    expect_register(GAIN + 12'(4 * 10), UNITY);
    wait_last_pair(last_before + 2, 20_000.0);
    if (stream.fresh_pairs != fresh_before) begin
      fail("presetn disturbed the stream");
    end
  endtask

  task automatic run_sleep();
    int j;
    bit error;
    logic [31:0] value;
    int idle_cycles;
    idle_cycles = silence_cycles() + 2000;
    rx_ns = '{6.40064, 6.39936, 6.40000, 6.39950};
    lane_offset = '{0.0, 6.0, 12.0, 3.0};
    load_case("noise");
    reset_all();

    // core registers while the core clock is stopped
    core_cycles(silence_cycles() + 1200);
    $display("FIGURE idle_from_ns %0d", int'($realtime));
    core_cycles(700);
    $display("FIGURE idle_to_ns %0d", int'($realtime));
    core_cycles(100);
    write_register(IRQ_ENABLE, 32'h15);
    core_cycles(idle_cycles);
    expect_register(IRQ_ENABLE, 32'h15);
    core_cycles(idle_cycles);
    write_register(GAIN + 12'(4 * 7), 32'h1234);
    core_cycles(idle_cycles);
    expect_register(GAIN + 12'(4 * 7), 32'h1234);
    core_cycles(idle_cycles);
    write_register(GAIN + 12'(4 * 7), {16'd0, UNITY});
    core_cycles(idle_cycles);
    expect_register(STATUS, 32'h0);
    expect_register(IRQ_ENABLE, 32'h15);

    // traffic, then a lane reset while stopped
    lanes_go(RATE, 0);
    wait_last_pair(1, 40_000.0);
    lanes_halt();
    core_cycles(idle_cycles);
    clear_events();
    core_cycles(idle_cycles);
    lane_reset(1, 3);
    core_cycles(idle_cycles);
    expect_event(EVENT_LANE_RESET, 1);
    core_cycles(idle_cycles);
    j = restart_marker(lane_position());
    expect_restart_at(j);
    lanes_go(RATE, lead_in(j));
    wait_restart(j, 1, 40_000.0);

    // core reset with a write waiting, while stopped
    lanes_halt();
    core_cycles(idle_cycles);
    core_reset_with_write(15, 20, 16'h0F00, 1);
    core_cycles(idle_cycles);

    // presetn while a core write waits
    pclk_align();
    fork
      apb.write(GAIN + 12'(4 * 21), 32'h0B00, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3;
        presetn = 0;
        apb.abort = 1;
      end
    join
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1;
    apb.read_ok(GAIN + 12'(4 * 21), value);
    if (value[15:0] !== 16'h0B00 && value[15:0] !== UNITY) begin
      fail($sformatf("GAIN[21] reads 0x%04h after presetn during its write", value[15:0]));
    end
    write_register(GAIN + 12'(4 * 21), {16'd0, UNITY});
    expect_register(GAIN + 12'(4 * 21), {16'd0, UNITY});
    expect_register(ID, ID_VALUE);

    // traffic after both
    core_cycles(idle_cycles);
    j = restart_marker(lane_position());
    expect_restart_at(j);
    lanes_go(RATE, lead_in(j));
    wait_restart(j, 1, 40_000.0);
  endtask

  task automatic run_idle_return();
    int j;
    int fresh_before;
    int last_before;
    real gap_ns;
    rx_ns = '{6.39990, 6.40064, 6.39936, 6.40030};
    lane_offset = '{7.0, 0.0, 15.0, 3.5};
    load_case("noise");
    reset_all();
    lanes_go(RATE, 0);
    wait_last_pair(1, 40_000.0);

    // idle entry, then return elsewhere in the stream
    lanes_halt();
    core_cycles(4000);
    expect_event(EVENT_SILENCE, 1);
    clear_events();
    j = restart_marker(lane_position() + marker_words);
    expect_restart_at(j);
    lanes_go(RATE, (j == 0) ? 0 : j * marker_words - 72 * step_words);
    wait_restart(j, 1, 40_000.0);

    // frames as bursts keep the pipeline running
    lanes_halt();
    core_cycles(4000);
    j = restart_marker(lane_position());
    if (4 * j + 4 >= pairs_total) begin
      j = 0;
    end
    expect_restart_at(j);
    lanes_go(BURST, j * marker_words);
    wait_restart(j, 0, 40_000.0);
    clear_events();
    fresh_before = stream.fresh_pairs;
    wait_last_pair(4 * j + 3, 40_000.0);
    expect_event(EVENT_SILENCE, 0);
    if (stream.fresh_pairs != fresh_before) begin
      fail("burst frames caused a restart");
    end

    // a gap below the silence threshold is traffic
    lanes_halt();
    lanes_go(RATE, lane_position());
    wait_last_pair(stream.last_pair + 1, 20_000.0);
    clear_events();
    fresh_before = stream.fresh_pairs;
    last_before = stream.last_pair;
    gap_ns = 0.6 * silence_cycles() * core_ns;
    lanes_halt();
    #(gap_ns);
    lanes_go(RATE, lane_position());
    wait_last_pair(last_before + 2, 40_000.0);
    expect_event(EVENT_SILENCE, 0);
    if (stream.fresh_pairs != fresh_before) begin
      fail($sformatf("a gap of %0.0f ns caused a restart, the silence threshold is %0d cycles", gap_ns,
                     silence_cycles()));
    end

    // a gap above it restarts the windows at the next marker
    gap_ns = (silence_cycles() + 500) * core_ns;
    lanes_halt();
    #(gap_ns);
    j = restart_marker(lane_position());
    expect_restart_at(j);
    lanes_go(RATE, (j == 0) ? 0 : lane_position());
    wait_restart(j, 1, 60_000.0);
    expect_event(EVENT_SILENCE, 1);
  endtask

  // Phase of each channel's tone across frame boundaries, from the received samples. Tone frequencies are
  // found in the first frame, a bin by the largest response inside each channel's kept band, then refined by
  // the phase drift across that frame.
  function automatic void check_tone_continuity();
    real pi;
    real cos_table [1024];
    real sin_table [1024];
    int first;
    int frames;
    int checked;
    pi = 3.14159265358979;
    for (int i = 0; i < 1024; i++) begin
      cos_table[i] = $cos(2.0 * pi * i / 1024.0);
      sin_table[i] = $sin(2.0 * pi * i / 1024.0);
    end

    // longest run of consecutive pairs
    first = NONE;
    frames = 0;
    for (int p = 0; p < pairs_total; p++) begin
      int length;
      length = 0;
      while (p + length < pairs_total && stream.received_pair[p + length]) begin
        length++;
      end
      if (length > frames) begin
        frames = length;
        first = p;
      end
    end
    if (frames < 5) begin
      fail($sformatf("tone check needs five consecutive frames, %0d received", frames));
      return;
    end

    checked = 0;
    for (int pol = 0; pol < 2; pol++) begin
      real strongest;
      real amplitude [32];
      real frequency [32];
      strongest = 0.0;
      for (int c = 0; c < channels; c++) begin
        int centre;
        int best;
        real best_power;
        real re1;
        real im1;
        real re2;
        real im2;
        real drift;
        centre = 54 * c - 27 * (channels - 1);
        best = 0;
        best_power = -1.0;
        for (int m = -27; m < 27; m++) begin
          real re;
          real im;
          int b;
          b = (centre + m) & 1023;
          re = 0.0;
          im = 0.0;
          for (int n = 0; n < FRAME_WORDS; n++) begin
            logic [31:0] word;
            int e;
            word = stream.received[first * PAIR_WORDS + pol * FRAME_WORDS + n];
            e = (b * n) & 1023;
            re += $itor($signed(word[15:0])) * cos_table[e] + $itor($signed(word[31:16])) * sin_table[e];
            im += $itor($signed(word[31:16])) * cos_table[e] - $itor($signed(word[15:0])) * sin_table[e];
          end
          if (re * re + im * im > best_power) begin
            best_power = re * re + im * im;
            best = centre + m;
          end
        end
        frequency[c] = best / 1024.0;
        tone_sum(first, pol, 0, frequency[c], 0, 256, re1, im1);
        tone_sum(first, pol, 0, frequency[c], 512, 256, re2, im2);
        drift = $atan2(im2 * re1 - re2 * im1, re2 * re1 + im2 * im1) / (2.0 * pi);
        frequency[c] += drift / 512.0;
        amplitude[c] = $sqrt(best_power) / FRAME_WORDS;
        if (amplitude[c] > strongest) begin
          strongest = amplitude[c];
        end
      end

      for (int c = 0; c < channels; c++) begin
        if (amplitude[c] < 0.1 * strongest) begin
          fail($sformatf("no tone found in channel %0d (pol %0d)", c, pol));
        end
        for (int k = 0; k + 1 < frames; k++) begin
          real re1;
          real im1;
          real re2;
          real im2;
          real step;
          tone_sum(first + k, pol, k, frequency[c], FRAME_WORDS - 64, 64, re1, im1);
          tone_sum(first + k + 1, pol, k + 1, frequency[c], 0, 64, re2, im2);
          step = $atan2(im2 * re1 - re2 * im1, re2 * re1 + im2 * im1) / (2.0 * pi);
          if (step > 0.125 || step < -0.125) begin
            fail($sformatf("tone in channel %0d (pol %0d) jumps %0.3f turns from frame %0d to %0d", c, pol, step,
                           first + k, first + k + 1));
          end
          checked++;
        end
      end
    end
    note($sformatf("tone phase continuous at %0d channel boundaries over %0d frames", checked, frames));
  endfunction

  // windowed response at frequency (cycles per sample), in the time base of the first frame
  function automatic void tone_sum(input int pair, input int pol, input int frame, input real frequency,
                                   input int start, input int length, output real re, output real im);
    real pi;
    pi = 3.14159265358979;
    re = 0.0;
    im = 0.0;
    for (int n = start; n < start + length; n++) begin
      logic [31:0] word;
      real phase;
      real weight;
      real x;
      real y;
      word = stream.received[pair * PAIR_WORDS + pol * FRAME_WORDS + n];
      phase = 2.0 * pi * frequency * (frame * FRAME_WORDS + n);
      phase -= 2.0 * pi * $floor(frequency * (frame * FRAME_WORDS + n));
      weight = 0.5 - 0.5 * $cos(2.0 * pi * (n - start + 0.5) / length);
      x = $itor($signed(word[15:0]));
      y = $itor($signed(word[31:16]));
      re += weight * (x * $cos(phase) + y * $sin(phase));
      im += weight * (y * $cos(phase) - x * $sin(phase));
    end
  endfunction

  task automatic run_tones();
    rx_ns = '{6.40064, 6.39936, 6.40020, 6.39980};
    lane_offset = '{3.0, 0.0, 9.0, 14.0};
    lane0.other_controls = 1;
    lane1.other_controls = 1;
    lane2.other_controls = 1;
    lane3.other_controls = 1;
    load_case("tones");
    reset_all();
    lanes_go(RATE, 0);
    wait_all_pairs();
    check_tone_continuity();
  endtask

  // Lane resets fall in frame 0, 1, 2 and 3 of a marker period in turn. The lanes realign at the next marker,
  // which must give that marker's pair 4j next.
  task automatic run_restart_phases();
    int period;
    int reset_word;
    rx_ns = '{6.39936, 6.40064, 6.40010, 6.39960};
    lane_offset = '{0.0, 8.0, 16.0, 4.0};
    load_case("span");
    reset_all();
    lanes_go(RATE, 0);
    for (int phase = 0; phase < 4; phase++) begin
      period = 2 * phase;
      reset_word = (period * MARKER_STEPS + 24 + FRAME_STEPS * phase) * step_words;
      if ((period + 1) * marker_words + (WINDOW_STEPS + FRAME_STEPS) * step_words > lane_words) begin
        fail($sformatf("span case too short for a restart in frame %0d", phase));
      end
      wait_position(reset_word);
      lane_reset(phase, 4);
      expect_restart_at(period + 1);
      wait_restart(period + 1, 1, 40_000.0);
    end
    wait_all_pairs();
  endtask

  task automatic run_gains();
    bit same_lanes;
    int start_word;
    int end_word;
    int first_unchecked;
    rx_ns = '{6.39950, 6.40040, 6.39936, 6.40064};
    lane_offset = '{2.0, 10.0, 0.0, 6.0};

    // the noise case has the same lanes when the gains case is built from it
    load_case("noise");
    same_lanes = 1;
    for (int lane = 0; lane < 4 && same_lanes; lane++) begin
      $readmemh($sformatf("tests/cases/gains/lane%0d.hex", lane), other_words, 0, lane_words - 1);
      for (int i = 0; i < lane_words; i++) begin
        logic [16:0] word;
        case (lane)
          0: word = lane0.words[i];
          1: word = lane1.words[i];
          2: word = lane2.words[i];
          default: word = lane3.words[i];
        endcase
        if (word !== other_words[i]) begin
          same_lanes = 0;
          break;
        end
      end
    end
    load_case("gains");
    if (!case_gains) begin
      fail("the gains case has no gain table");
    end
    reset_all();
    for (int i = 0; i < KEPT_BINS; i++) begin
      expect_register(GAIN + 12'(4 * i), {16'd0, UNITY});
    end

    if (same_lanes) begin
      // unity gains first, the table written in traffic
      stream.load("tests/cases/noise/expected.hex", pairs_total);
      stream.load_second({case_path, "expected.hex"}, pairs_total);
      lanes_go(RATE, 0);
      wait_last_pair(1, 40_000.0);
      start_word = lane_position();
      first_unchecked = stream.last_pair + 1;
      stream.unchecked_low = first_unchecked;
      stream.unchecked_high = pairs_total;
      write_gains(gains);
      end_word = lane_position();
      stream.switch_pair = 0;
      while ((FRAME_STEPS * stream.switch_pair + WINDOW_STEPS) * step_words <= end_word + step_words) begin
        stream.switch_pair++;
      end
      stream.unchecked_high = stream.switch_pair;
      note($sformatf("gain table written in traffic from word %0d to %0d", start_word, end_word));
      note($sformatf("gain table written in traffic: pairs %0d to %0d unchecked, new gains from pair %0d", first_unchecked,
                     stream.switch_pair - 1, stream.switch_pair));
    end else begin
      // the table before traffic, then the same values again in traffic
      note("gains and noise lanes differ: gain table written before traffic");
      write_gains(gains);
      lanes_go(RATE, 0);
      wait_last_pair(1, 40_000.0);
      write_gains(gains);
    end
    check_gains(gains);

    // presetn keeps the table
    wait_word(700);
    #2.1;
    presetn = 0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1;
    check_gains(gains);
    wait_all_pairs();
    if (stream.fresh_pairs != 1) begin
      fail($sformatf("%0d fresh pairs in an undisturbed run", stream.fresh_pairs));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    rx_ns = '{6.40000, 6.39936, 6.40064, 6.40032};
    load_case("noise");
    reset_all();

    expect_register(ID, ID_VALUE);
    expect_register(CONFIG, {8'd0, 8'd32, 8'd54, 3'd0, 5'(channels)});
    expect_register(IRQ_ENABLE, 0);
    expect_register(DROPPED, 0);
    expect_register(SKEW_FAILURES, 0);
    expect_register(DESKEW_LOSSES, 0);
    expect_register(PAIRS_SENT, 0);
    for (int i = 0; i < KEPT_BINS; i++) begin
      expect_register(GAIN + 12'(4 * i), {16'd0, UNITY});
    end

    // unmapped addresses
    foreach (UNMAPPED[i]) begin
      pclk_align();
      apb.expect_error(1'b0, UNMAPPED[i]);
      pclk_align();
      apb.expect_error(1'b1, UNMAPPED[i]);
    end
    expect_register(GAIN + 12'(4 * 53), {16'd0, UNITY});
    expect_register(GAIN, {16'd0, UNITY});

    // read-only registers ignore writes
    for (int i = 0; i < 9; i++) begin
      if (i != 3 && i != 4) begin
        write_register(12'(4 * i), 32'hFFFF_FFFF);
      end
    end
    expect_register(ID, ID_VALUE);
    expect_register(CONFIG, {8'd0, 8'd32, 8'd54, 3'd0, 5'(channels)});
    expect_register(DROPPED, 0);
    expect_register(SKEW_FAILURES, 0);
    expect_register(DESKEW_LOSSES, 0);
    expect_register(PAIRS_SENT, 0);

    // read-write registers keep only their bits
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h1F);
    write_register(IRQ_ENABLE, 32'h0);
    for (int i = 0; i < KEPT_BINS; i++) begin
      write_register(GAIN + 12'(4 * i), {16'hFFFF, 16'(i * 16'h0123 + 16'h0101)});
    end
    for (int i = 0; i < KEPT_BINS; i++) begin
      expect_register(GAIN + 12'(4 * i), {16'd0, 16'(i * 16'h0123 + 16'h0101)});
    end
    write_gains(gains);

    // traffic: locked, pairs counted, silence
    lanes_go(RATE, 0);
    wait_last_pair(1, 40_000.0);
    read_register(STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS 0x%08h not locked in traffic", value));
    end
    lanes_halt();
    core_cycles(5000);
    read_register(PAIRS_SENT, value);
    if (value != stream.pairs_checked) begin
      fail($sformatf("PAIRS_SENT %0d, %0d pairs received", value, stream.pairs_checked));
    end
    expect_event(EVENT_SILENCE, 1);
    expect_register(STATUS, 32'h1);

    // write one to clear, and the interrupt
    clear_events();
    expect_register(EVENTS, 0);
    #100;
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with EVENTS clear");
    end
    lane_reset(2, 4);
    core_cycles(1000);
    pclk_align();
    apb.expect_read(EVENTS, 32'h10, 32'h17);
    pclk_align();
    apb.expect_read(STATUS, 32'h0, 32'h5);
    #200;
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with IRQ_ENABLE clear");
    end
    write_register(IRQ_ENABLE, 32'h0F);
    #200;
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high for a disabled event");
    end
    write_register(IRQ_ENABLE, 32'h10);
    #200;
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with a lane reset event enabled");
    end
    write_register(EVENTS, 32'h0F);
    pclk_align();
    apb.expect_read(EVENTS, 32'h10, 32'h10);
    write_register(EVENTS, 32'h10);
    pclk_align();
    apb.expect_read(EVENTS, 32'h00, 32'h10);
    #200;
    if (apb_irq !== 1'b0) begin
      fail("apb_irq still high after EVENTS was cleared");
    end

    // long lane resets
    for (int i = 0; i < 4; i++) begin
      long_lane_reset(i, 1000.0 + 32.0 * i);
    end
  endtask

  // A lane reset held for 1,000 core cycles has been flushed long before its release, and the pending bit must
  // fall once the release has crossed into the core. Hold times 32 cycles apart move the release across the
  // 128-cycle flush count.
  task automatic long_lane_reset(input int lane, input real hold_cycles);
    realtime start;
    start = $realtime;
    rx_rst_n[lane] = 0;
    core_cycles(300);
    pclk_align();
    apb.expect_read(STATUS, 32'h4, 32'h4);
    #(start + hold_cycles * core_ns - $realtime);
    rx_rst_n[lane] = 1;
    #30;
    pclk_align();
    apb.expect_read(STATUS, 32'h0, 32'h4);
    core_cycles(300);
  endtask

  // Clipped full-scale tones meet gains from 0xE000 to 0xFFFF, and their harmonics gains from 0x0000 to 0xC000.
  task automatic run_extremes();
    rx_ns = '{6.40020, 6.39936, 6.40064, 6.39990};
    lane_offset = '{0.0, 5.0, 10.0, 2.5};
    load_case("extremes");
    if (!case_gains) begin
      fail("the extremes case has no gain table");
    end
    reset_all();
    write_gains(gains);
    lanes_go(RATE, 0);
    wait_all_pairs();
    if (stream.fresh_pairs != 1) begin
      fail($sformatf("%0d fresh pairs in an undisturbed run", stream.fresh_pairs));
    end
  endtask

  initial begin
    if ($test$plusargs("keep_going")) begin
      keep_going = 1;
    end
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_ns));
    note($sformatf("test %s, core period %0.3f ns", test, core_ns));
    case (test)
      "workload":       run_workload();
      "peak":           run_peak();
      "backpressure":   run_backpressure();
      "skew":           run_skew();
      "resets":         run_resets();
      "sleep":          run_sleep();
      "idle_return":    run_idle_return();
      "tones":          run_tones();
      "restart_phases": run_restart_phases();
      "gains":          run_gains();
      "registers":      run_registers();
      "extremes":       run_extremes();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
