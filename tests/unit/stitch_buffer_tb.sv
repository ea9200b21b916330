module stitch_buffer_tb;

  import ipfb_pkg::frame_meta_t;

  parameter int CHANNELS = 16;
  localparam int BAND = 27 * CHANNELS;
  localparam int DIRECTED_PASSES = 5;
  localparam int CYCLE_LIMIT = 2000000;

  typedef logic [31:0] spectrum_t [1024];
  typedef enum int {ANY, KEEP, LOSE} intent_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic taken = 1'b0;

  always #1 clk = !clk;

  int passes;
  int stall_percent;
  int early_percent;

  // device
  logic write_valid = 1'b0;
  logic write_pol = 1'b0;
  logic [9:0] write_bin = '0;
  logic [15:0] write_re = '0;
  logic [15:0] write_im = '0;
  logic write_last = 1'b0;
  logic write_fresh = 1'b0;
  logic pass_abandoned;
  logic out_valid;
  logic out_first;
  logic [15:0] out_re;
  logic [15:0] out_im;
  frame_meta_t out_meta;
  logic busy;

  stitch_buffer #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_pol      (write_pol),
    .write_bin      (write_bin),
    .write_re       (write_re),
    .write_im       (write_im),
    .write_last     (write_last),
    .write_fresh    (write_fresh),
    .enable         (enable),
    .pass_abandoned (pass_abandoned),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_meta       (out_meta),
    .busy           (busy)
  );

  // enable as stream_out drives it, or steady or held low in the directed passes
  int burst_left = 0;
  bit steady = 1'b0;
  bit hold = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || hold) begin
      enable <= 1'b0;
    end else if (steady) begin
      enable <= 1'b1;
    end else if (burst_left > 0) begin
      burst_left <= burst_left - 1;
      enable <= 1'b0;
    end else if (stall_percent > 0 && $urandom_range(999) < 3) begin
      burst_left <= $urandom_range(1500);
      enable <= 1'b0;
    end else begin
      enable <= $urandom_range(99) >= stall_percent;
    end
    taken <= rst_n && enable;
  end

  // a slot is one set of one pass, 2p for X and 2p + 1 for Y
  spectrum_t frame_data [];
  bit pass_fresh [];
  bit slot_written [];
  bit slot_lost [];
  intent_t intent [];
  int started = 0;
  int write_slot = 0;
  logic write_first = 1'b0;

  function automatic logic stored(int b);
    return (b < BAND) || (b >= 1024 - BAND);
  endfunction

  int order [2 * 486];
  int stored_count;

  task automatic shuffle_bins();
    int j;
    int t;
    stored_count = 0;
    for (int b = 0; b < 1024; b++) begin
      if (stored(b)) begin
        order[stored_count] = b;
        stored_count++;
      end
    end
    for (int i = stored_count - 1; i > 0; i--) begin
      j = $urandom_range(i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
  endtask

  function automatic int new_pass(input intent_t x_intent, input intent_t y_intent);
    int pass;
    pass = started;
    started++;
    pass_fresh[pass] = 1'($urandom_range(1));
    intent[2 * pass] = x_intent;
    intent[2 * pass + 1] = y_intent;
    return pass;
  endfunction

  // all bins of one set in random order, the first one in the coming cycle
  task automatic send_set(input int slot, input int spacing);
    logic [31:0] value;
    shuffle_bins();
    for (int i = 0; i < stored_count; i++) begin
      value = $urandom;
      frame_data[slot][order[i]] = value;
      write_valid = 1'b1;
      write_slot = slot;
      write_pol = slot[0];
      write_bin = 10'(order[i]);
      write_re = value[15:0];
      write_im = value[31:16];
      write_first = i == 0;
      write_last = i == stored_count - 1;
      write_fresh = pass_fresh[slot / 2];
      @(negedge clk);
      write_valid = 1'b0;
      write_first = 1'b0;
      write_last = 1'b0;
      repeat ($urandom_range(spacing)) @(negedge clk);
    end
  endtask

  task automatic send_pass(input int pass, input int spacing, input int pause);
    send_set(2 * pass, spacing);
    repeat (pause) @(negedge clk);
    send_set(2 * pass + 1, spacing);
  endtask

  // model of set ownership, driven by the reads seen at the output
  bit held [2] = '{1'b0, 1'b0};
  bit pass_owns = 1'b0;
  bit pulse_due = 1'b0;
  int due [$];
  int index = 0;
  int frames = 0;
  int kept = 0;
  int lost_x = 0;
  int lost_y = 0;
  int errors = 0;
  int cycles = 0;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("error at cycle %0d: %s", cycles, text);
    end
    errors++;
  endtask

  // returns at the negedge before the edge that consumes sample 1023 - early of a pol frame
  task automatic wait_last_sample(input logic pol, input int early);
    do begin
      @(negedge clk);
    end while (!(taken && out_valid && due.size() > 0 && due[0] % 2 == int'(pol) && index == 1023 - early)
               && cycles < CYCLE_LIMIT);
  endtask

  task automatic wait_drained();
    while ((due.size() > 0 || held[0] || held[1]) && cycles < CYCLE_LIMIT) begin
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    bit release_now;
    int release_pol;
    bit set_free;
    int slot;
    int pass;
    logic [9:0] b;
    logic [31:0] want;

    cycles++;
    if (rst_n) begin
      // abandon pulse, one cycle after the first write that found its set taken
      if (pass_abandoned !== pulse_due) begin
        fail($sformatf("pass_abandoned %b, expected %b", pass_abandoned, pulse_due));
      end
      pulse_due = 1'b0;

      // reads
      release_now = 1'b0;
      release_pol = 0;
      if (taken && out_valid) begin
        for (int i = 0; i < 10; i++) b[i] = index[9 - i];
        if (due.size() == 0) begin
          fail($sformatf("sample %0d with no frame due, got %h%h meta %b", index, out_im, out_re, out_meta));
        end else begin
          slot = due[0];
          want = frame_data[slot][b];
          if (index == 0 && !slot_written[slot]) begin
            fail($sformatf("pass %0d pol %0d read before its last write", slot / 2, slot % 2));
          end
          if ({out_im, out_re} != want || out_first != (index == 0) || out_meta.pol != slot[0]
              || out_meta.fresh != pass_fresh[slot / 2]) begin
            fail($sformatf("pass %0d pol %0d sample %0d bin %0d: got %h%h first %b meta %b, want %h fresh %b",
              slot / 2, slot % 2, index, b, out_im, out_re, out_first, out_meta, want, pass_fresh[slot / 2]));
            for (int s = 0; s < 2 * started && errors < 10; s++) begin
              for (int k = 0; k < 1024; k++) begin
                if (slot_lost[s] && stored(k) && frame_data[s][k] == {out_im, out_re}) begin
                  fail($sformatf("bin %0d of abandoned pass %0d pol %0d at the output", k, s / 2, s % 2));
                end
              end
            end
          end
          if (index == 1023) begin
            release_now = 1'b1;
            release_pol = slot % 2;
            void'(due.pop_front());
            frames++;
          end
        end
        index = (index == 1023) ? 0 : index + 1;
      end else if (taken && index != 0) begin
        fail($sformatf("gap inside a frame at sample %0d", index));
      end

      // first writes claim the set, or abandon the pass if it is still being read
      set_free = 1'b0;
      if (write_valid && write_first) begin
        set_free = !held[write_pol] || (release_now && release_pol == int'(write_pol));
      end
      if (release_now) begin
        held[release_pol] = 1'b0;
      end
      if (write_valid && write_first && (!write_pol || pass_owns)) begin
        slot = write_slot;
        pass = slot / 2;
        if (intent[slot] == KEEP && !set_free) begin
          fail($sformatf("directed pass %0d pol %0d abandoned, it was meant to be kept", pass, slot % 2));
        end
        if (intent[slot] == LOSE && set_free) begin
          fail($sformatf("directed pass %0d pol %0d kept, it was meant to be abandoned", pass, slot % 2));
        end
        if (set_free) begin
          held[write_pol] = 1'b1;
          pass_owns = 1'b1;
          if (write_pol) begin
            due.push_back(slot - 1);
            due.push_back(slot);
            kept++;
          end
        end else begin
          pulse_due = 1'b1;
          pass_owns = 1'b0;
          slot_lost[2 * pass] = 1'b1;
          slot_lost[2 * pass + 1] = 1'b1;
          if (write_pol) begin
            held[0] = 1'b0;
            lost_y++;
          end else begin
            lost_x++;
          end
        end
      end
      if (write_valid && write_last) begin
        slot_written[write_slot] = 1'b1;
      end
    end
  end

  bit sent = 1'b0;

  initial begin
    int pass;
    int slots;

    if (!$value$plusargs("passes=%d", passes)) passes = 6;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("early=%d", early_percent)) early_percent = 0;
    slots = 2 * (DIRECTED_PASSES + passes + 1);
    frame_data = new[slots];
    pass_fresh = new[slots / 2];
    slot_written = new[slots];
    slot_lost = new[slots];
    intent = new[slots];
    for (int s = 0; s < slots; s++) begin
      for (int b = 0; b < 1024; b++) begin
        frame_data[s][b] = 32'd0;
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // directed passes with enable high, the first with X idle until Y is claimed
    steady = 1'b1;
    pass = new_pass(KEEP, KEEP);
    send_pass(pass, 0, 100);

    // first writes in the very cycles the previous X and Y frames release their sets
    pass = new_pass(KEEP, KEEP);
    wait_last_sample(1'b0, 0);
    send_set(2 * pass, 0);
    wait_last_sample(1'b1, 0);
    send_set(2 * pass + 1, 0);

    // first X write a cycle before the release, with the Y frame then held halfway
    pass = new_pass(LOSE, ANY);
    wait_last_sample(1'b0, 1);
    fork
      send_pass(pass, 0, 0);
      begin
        do begin
          @(negedge clk);
        end while (!(due.size() > 0 && due[0] % 2 == 1 && index >= 512) && cycles < CYCLE_LIMIT);
        hold = 1'b1;
      end
    join

    // X kept, then the first Y write a cycle before the release
    pass = new_pass(KEEP, LOSE);
    send_set(2 * pass, 0);
    hold = 1'b0;
    wait_last_sample(1'b1, 1);
    send_set(2 * pass + 1, 0);

    // the X set given back unread is free at once
    pass = new_pass(KEEP, KEEP);
    send_pass(pass, 0, 0);
    steady = 1'b0;

    // random passes, some sent early to meet a busy set
    for (int p = 0; p < passes; p++) begin
      if ($urandom_range(99) >= early_percent) begin
        repeat ($urandom_range(1500)) @(negedge clk);
        while (held[0] && cycles < CYCLE_LIMIT) @(negedge clk);
      end
      pass = new_pass(ANY, ANY);
      send_pass(pass, 2, $urandom_range(300));
    end

    // both sets must be free once everything is read
    wait_drained();
    pass = new_pass(KEEP, KEEP);
    send_pass(pass, 2, 0);
    sent = 1'b1;
  end

  initial begin
    wait (rst_n);
    wait ((sent && due.size() == 0 && !held[0] && !held[1]) || cycles > CYCLE_LIMIT);
    repeat (20) @(posedge clk);
    if (!sent || due.size() != 0) begin
      fail($sformatf("timeout after %0d passes with %0d frames due", started, due.size()));
    end
    if (busy) begin
      fail("busy at the end");
    end
    $display("stitch_buffer_tb channels %0d passes %0d kept %0d abandoned at X %0d at Y %0d frames %0d cycles %0d errors %0d: %s",
      CHANNELS, started, kept, lost_x, lost_y, frames, cycles, errors,
      (errors == 0 && frames == 2 * kept) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
