module corner_turn
  import ipfb_pkg::*;
#(
  parameter int CHANNELS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 word_valid,
  input  logic [LANES-1:0][LANE_WORD_BITS-1:0] word,
  input  logic                                 word_marker,
  input  logic                                 discontinuity,
  input  logic                                 pass_abandoned,
  output logic                                 sample_valid,
  output logic                                 sample_first,
  output logic [7:0]                           sample_re,
  output logic [7:0]                           sample_im,
  output block_meta_t                          sample_meta,
  output logic                                 busy,
  output logic                                 pair_dropped,
  output logic                                 silence
);

  localparam int RING_WORDS = ring_samples(CHANNELS) / 4;
  localparam int WINDOW_WORDS = FORWARD_POINTS / 4;

  logic [LANES-1:0] bank_write;
  logic [LANES-1:0][7:0] bank_address;
  logic [LANES-1:0][63:0] bank_data;
  logic [LANES-1:0][63:0] bank_read_data;
  logic [4:0] write_word;
  logic window_complete;
  logic [4:0] window_base;
  logic [1:0] window_phase;
  logic restart;
  logic armed;

  corner_turn_writer #(
    .CHANNELS (CHANNELS)
  ) u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word            (word),
    .word_marker     (word_marker),
    .discontinuity   (discontinuity),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .write_word      (write_word),
    .window_complete (window_complete),
    .window_base     (window_base),
    .window_phase    (window_phase),
    .restart         (restart),
    .silence         (silence),
    .armed           (armed)
  );

  logic read_enable;
  logic [1:0] read_bank;
  logic [7:0] read_address;
  logic active;
  logic reading;
  logic [4:0] read_base;

  corner_turn_reader #(
    .CHANNELS (CHANNELS)
  ) u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_complete (window_complete),
    .window_base     (window_base),
    .window_phase    (window_phase),
    .restart         (restart),
    .bank_busy       (bank_write),
    .read_data       (bank_read_data),
    .pass_abandoned  (pass_abandoned),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .pair_dropped    (pair_dropped),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_re       (sample_re),
    .sample_im       (sample_im),
    .sample_meta     (sample_meta),
    .active          (active),
    .reading         (reading),
    .base            (read_base)
  );

  // banks
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    logic read_here;

    assign read_here = read_enable & (read_bank == 2'(bank));

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_write[bank] | read_here),
      .write      (bank_write[bank]),
      .address    (bank_write[bank] ? bank_address[bank] : read_address),
      .write_data (bank_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= armed | active;
    end
  end

  // every ring shares the write word, so a write inside the window while reads remain overwrites unread samples
  logic [4:0] write_offset;

  assign write_offset = (write_word >= read_base)
                      ? write_word - read_base
                      : write_word + 5'(RING_WORDS) - read_base;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      ring_overwrite: assert (!(|bank_write && reading && write_offset < 5'(WINDOW_WORDS)));
    end
  end

endmodule
