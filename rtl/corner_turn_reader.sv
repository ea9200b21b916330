module corner_turn_reader
  import ipfb_pkg::*;
#(
  parameter int CHANNELS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   window_complete,
  input  logic [4:0]             window_base,
  input  logic [1:0]             window_phase,
  input  logic                   restart,
  input  logic [LANES-1:0]       bank_busy,
  input  logic [LANES-1:0][63:0] read_data,
  input  logic                   pass_abandoned,
  output logic                   read_enable,
  output logic [1:0]             read_bank,
  output logic [7:0]             read_address,
  output logic                   pair_dropped,
  output logic                   sample_valid,
  output logic                   sample_first,
  output logic [7:0]             sample_re,
  output logic [7:0]             sample_im,
  output block_meta_t            sample_meta,
  output logic                   active,
  output logic                   reading,
  output logic [4:0]             base
);

  localparam int RING_WORDS = ring_samples(CHANNELS) / 4;
  localparam int BLOCKS = 2 * CHANNELS;
  localparam int DEPTH = 4;

  // pass control
  logic fresh_pending;
  logic pass_fresh;
  logic [1:0] pass_phase;
  logic begin_pass;
  logic drop_window;
  logic finish;

  assign begin_pass = window_complete & ~active;
  assign drop_window = window_complete & active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fresh_pending <= 1'b1;
      pass_fresh <= 1'b0;
      pass_phase <= '0;
      base <= '0;
    end else begin
      if (begin_pass) begin
        active <= 1'b1;
        fresh_pending <= 1'b0;
        pass_fresh <= fresh_pending;
        pass_phase <= window_phase;
        base <= window_base;
      end
      if (finish) begin
        active <= 1'b0;
      end
      if (restart | drop_window | pass_abandoned) begin
        fresh_pending <= 1'b1;
      end
    end
  end

  // a pass always ends before the next window can complete, so the two kinds of drop never meet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_dropped <= 1'b0;
    end else begin
      pair_dropped <= drop_window | pass_abandoned;
    end
  end

  // word reads, running up to four words ahead of the samples sent
  logic [5:0] issue_block;
  logic [3:0] issue_word;
  logic [4:0] issue_offset;
  logic [7:0] issue_row;
  logic inflight;
  logic [1:0] inflight_bank;
  logic [2:0] reserved;
  logic pop;

  // writes always own their bank, so a read waits for a cycle in which its bank is not written
  assign read_bank = issue_block[1:0];
  assign read_enable = reading & (reserved != 3'(DEPTH)) & ~bank_busy[read_bank];
  assign read_address = issue_row + {3'd0, issue_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issue_block <= '0;
      issue_word <= '0;
      issue_offset <= '0;
      issue_row <= '0;
    end else if (begin_pass) begin
      reading <= 1'b1;
      issue_offset <= window_base;
    end else if (read_enable) begin
      issue_word <= issue_word + 4'd1;
      issue_offset <= (issue_offset == 5'(RING_WORDS - 1)) ? 5'd0 : issue_offset + 5'd1;
      if (&issue_word) begin
        issue_offset <= base;
        if (issue_block == 6'(BLOCKS - 1)) begin
          reading <= 1'b0;
          issue_block <= '0;
          issue_row <= '0;
        end else begin
          issue_block <= issue_block + 6'd1;
          if (&issue_block[1:0]) begin
            issue_row <= issue_row + 8'(RING_WORDS);
          end
        end
      end
    end
  end

  // word buffer
  logic [63:0] buffer [DEPTH];
  logic [1:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
      inflight_bank <= '0;
      reserved <= '0;
      tail <= '0;
    end else begin
      inflight <= read_enable;
      inflight_bank <= read_bank;
      reserved <= reserved + 3'(read_enable) - 3'(pop);
      if (inflight) begin
        tail <= tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inflight) begin
      buffer[tail] <= read_data[inflight_bank];
    end
  end

  // sample output
  logic streaming;
  logic [5:0] out_sample;
  logic [4:0] out_channel;
  logic out_pol;
  logic emit;
  logic [63:0] head_word;
  logic [15:0] sample;

  assign emit = streaming;
  assign pop = emit & (&out_sample[1:0]);
  assign finish = emit & out_pol & (&out_sample) & (out_channel == 5'(CHANNELS - 1));
  assign head_word = buffer[out_sample[3:2]];
  assign sample = head_word[16*out_sample[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      out_sample <= '0;
      out_channel <= '0;
      out_pol <= 1'b0;
    end else if (finish) begin
      streaming <= 1'b0;
      out_sample <= '0;
      out_channel <= '0;
      out_pol <= 1'b0;
    end else if (active & ~streaming & (reserved == 3'(DEPTH)) & ~inflight) begin
      streaming <= 1'b1;
    end else if (emit) begin
      out_sample <= out_sample + 6'd1;
      if (&out_sample) begin
        if (out_channel == 5'(CHANNELS - 1)) begin
          out_channel <= '0;
          out_pol <= 1'b1;
        end else begin
          out_channel <= out_channel + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_meta <= '0;
    end else begin
      sample_valid <= emit;
      sample_first <= emit & (out_sample == '0);
      if (emit) begin
        sample_meta.channel <= out_channel;
        sample_meta.pol <= out_pol;
        sample_meta.frame_phase <= pass_phase;
        sample_meta.fresh <= pass_fresh;
        sample_meta.last_block <= out_channel == 5'(CHANNELS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      sample_re <= sample[15:8];
      sample_im <= sample[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      buffer_underrun: assert (!(emit && reserved == 3'(inflight)));
    end
  end

endmodule
