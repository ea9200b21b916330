`timescale 1ns/1ps
module stream_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [1:0]  tuser,
  output logic        tready
);

  import bench_pkg::*;

  localparam int FRAME_WORDS = 768;
  localparam int PAIR_WORDS = 2 * FRAME_WORDS;
  localparam int MAX_PAIRS = 96;
  localparam int NONE = -1;

  // expected pairs, and a second set taken from switch_pair on
  logic [31:0] expected [MAX_PAIRS * PAIR_WORDS];
  logic [31:0] second [MAX_PAIRS * PAIR_WORDS];
  int pairs_total = 0;
  int switch_pair = MAX_PAIRS;
  int unchecked_low = MAX_PAIRS;
  int unchecked_high = MAX_PAIRS;

  // every pair received, by matched index
  logic [31:0] received [MAX_PAIRS * PAIR_WORDS];
  bit received_pair [MAX_PAIRS];

  // rules for the next fresh pair
  bit armed = 0;
  bit drops_allowed = 0;
  int floor_pair = NONE;
  int required_pair = NONE;

  ready_t ready_mode = READY;
  logic [31:0] lfsr = 32'h1234_5678;
  int gap_left = 0;
  int stall_cycles = 0;
  bit stall_now = 0;

  int last_pair = NONE;
  int word_index = 0;
  int current_pair = NONE;
  bit current_fresh = 0;
  logic [31:0] buffer [PAIR_WORDS];

  int pairs_checked = 0;
  int fresh_pairs = 0;
  int drop_gaps = 0;
  int missed_pairs = 0;
  int cut_pairs = 0;
  longint words_checked = 0;
  longint cycle = 0;
  longint done_cycle [$];
  int fresh_list [$];
  int since_reset = 1000;

  logic        prev_valid = 0;
  logic        prev_ready = 0;
  logic        prev_rst_n = 0;
  logic [31:0] prev_data;
  logic        prev_last;
  logic [1:0]  prev_user;

  task automatic load(input string path, input int pairs);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    if (pairs > MAX_PAIRS || pairs < 1) begin
      fail($sformatf("%0d expected pairs, the checker holds 1 to %0d", pairs, MAX_PAIRS));
    end
    $readmemh(path, expected, 0, pairs * PAIR_WORDS - 1);
    pairs_total = pairs;
  endtask

  task automatic load_second(input string path, input int pairs);
    $readmemh(path, second, 0, pairs * PAIR_WORDS - 1);
  endtask

  function automatic logic [31:0] expected_word(input int pair, input int index);
    if (pair >= switch_pair) begin
      return second[pair * PAIR_WORDS + index];
    end
    return expected[pair * PAIR_WORDS + index];
  endfunction

  function automatic bit data_checked(input int pair);
    return !(pair >= unchecked_low && pair < unchecked_high);
  endfunction

  function automatic bit buffer_matches(input int pair);
    if (!data_checked(pair)) begin
      return 0;
    end
    for (int i = 0; i < PAIR_WORDS; i++) begin
      if (buffer[i] !== expected_word(pair, i)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A fresh pair follows a restart at marker j and must equal pair 4j, or follows a drop when drops are allowed.
  function automatic int match_fresh_pair();
    int low;
    low = (floor_pair != NONE) ? floor_pair : (last_pair == NONE) ? 0 : last_pair + 2;
    if (required_pair != NONE) begin
      return buffer_matches(required_pair) ? required_pair : NONE;
    end
    for (int p = low; p < pairs_total; p++) begin
      if ((p % 4 == 0 || drops_allowed) && buffer_matches(p)) begin
        return p;
      end
    end
    return NONE;
  endfunction

  function automatic void finish_pair();
    if (current_pair == NONE) begin
      current_pair = match_fresh_pair();
      if (current_pair == NONE) begin
        int any;
        any = NONE;
        for (int p = 0; p < pairs_total && any == NONE; p++) begin
          if (buffer_matches(p)) begin
            any = p;
          end
        end
        fail($sformatf("fresh pair after pair %0d is not allowed (floor %0d, required %0d); it equals pair %0d",
                       last_pair, floor_pair, required_pair, any));
        return;
      end
      for (int i = 0; i < PAIR_WORDS; i++) begin
        received[current_pair * PAIR_WORDS + i] = buffer[i];
      end
    end
    if (current_fresh) begin
      if (required_pair == NONE && floor_pair == NONE && last_pair != NONE) begin
        drop_gaps++;
        missed_pairs += current_pair - last_pair - 1;
      end
      fresh_pairs++;
      fresh_list.push_back(current_pair);
      floor_pair = NONE;
      required_pair = NONE;
    end
    received_pair[current_pair] = 1;
    last_pair = current_pair;
    pairs_checked++;
    done_cycle.push_back(cycle);
    if (current_fresh) begin
      note($sformatf("pair %0d received, fresh", current_pair));
    end else begin
      note($sformatf("pair %0d received", current_pair));
    end
  endfunction

  function automatic void take_word();
    bit pol;
    pol = word_index >= FRAME_WORDS;
    if (tuser[0] !== pol) begin
      fail($sformatf("word %0d of a pair has tuser[0] = %b", word_index, tuser[0]));
    end
    if (tlast !== (word_index == FRAME_WORDS - 1 || word_index == PAIR_WORDS - 1)) begin
      fail($sformatf("word %0d of a pair has tlast = %b", word_index, tlast));
    end

    if (word_index == 0) begin
      current_fresh = tuser[1];
      if (current_fresh) begin
        current_pair = NONE;
      end else if (last_pair == NONE) begin
        fail("the first pair after start has no fresh mark");
      end else begin
        current_pair = last_pair + 1;
        if (floor_pair != NONE && current_pair >= floor_pair) begin
          fail($sformatf("pair %0d sent without the fresh mark after a restart at pair %0d", current_pair,
                         floor_pair));
        end
        if (current_pair >= pairs_total) begin
          fail($sformatf("pair %0d sent, but only %0d pairs are expected", current_pair, pairs_total));
        end
      end
    end else if (tuser[1] !== current_fresh) begin
      fail($sformatf("tuser[1] changes inside a pair at word %0d", word_index));
    end

    if (current_pair == NONE) begin
      buffer[word_index] = tdata;
    end else begin
      received[current_pair * PAIR_WORDS + word_index] = tdata;
      if (data_checked(current_pair) && tdata !== expected_word(current_pair, word_index)) begin
        fail($sformatf("pair %0d word %0d (%s %0d): 0x%08h, expected 0x%08h", current_pair, word_index,
                       pol ? "Y" : "X", word_index % FRAME_WORDS, tdata, expected_word(current_pair, word_index)));
      end
    end
    words_checked++;

    word_index++;
    if (word_index == PAIR_WORDS) begin
      finish_pair();
      word_index = 0;
    end
  endfunction

  initial begin
    tready = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;

    // A core reset reaches the stream a few cycles late through the synchronizer, and is stretched to 64 cycles
    // at least, so the pair in progress is cut 8 cycles after the reset starts and tvalid must be low from then on.
    if (!rst_n && prev_rst_n) begin
      since_reset = 0;
    end else if (since_reset < 1000) begin
      since_reset++;
    end
    if (since_reset == 8 && word_index != 0) begin
      cut_pairs++;
      note($sformatf("pair cut by core reset at word %0d", word_index));
      word_index = 0;
    end
    if (armed && since_reset >= 8 && (since_reset < 64 || !rst_n) && tvalid) begin
      fail("m_axis_tvalid high during core reset");
    end

    // valid must hold with stable payload until accepted
    if (armed && since_reset >= 100 && prev_valid && !prev_ready) begin
      if (!tvalid) begin
        fail("m_axis_tvalid fell before the transfer");
      end else if (tdata !== prev_data || tlast !== prev_last || tuser !== prev_user) begin
        fail("stream payload changed while m_axis_tready was low");
      end
    end

    stall_now = 0;
    if (armed && (since_reset < 8 || since_reset >= 64 && rst_n) && tvalid && tready) begin
      stall_now = word_index == 0;
      take_word();
    end

    prev_valid = tvalid;
    prev_ready = tready;
    prev_rst_n = rst_n;
    prev_data = tdata;
    prev_last = tlast;
    prev_user = tuser;

    // next tready
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    #0.1;
    case (ready_mode)
      HOLD: tready = 1'b0;
      GAPS: begin
        if (gap_left > 0) begin
          gap_left--;
          tready = 1'b0;
        end else if (lfsr[3:0] == 4'd0) begin
          gap_left = int'(lfsr[10:8]) % 6;
          tready = 1'b0;
        end else begin
          tready = 1'b1;
        end
      end
      // low for stall_cycles cycles from the transfer of each pair's first word
      STALL: begin
        if (stall_now) begin
          gap_left = stall_cycles;
        end
        if (gap_left > 0) begin
          gap_left--;
          tready = 1'b0;
        end else begin
          tready = 1'b1;
        end
      end
      default: tready = 1'b1;
    endcase
  end

  // mean core cycles between pair completions, from the second completed pair on
  function automatic real pair_cycles();
    int n;
    n = done_cycle.size();
    if (n < 6) begin
      return 0.0;
    end
    return real'(done_cycle[n - 1] - done_cycle[1]) / (n - 2);
  endfunction

endmodule
