module ipfb
  import ipfb_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  // lanes
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [15:0] lane0_data,
  input  logic [1:0]  lane0_ctrl,
  input  logic        lane0_marker,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [15:0] lane1_data,
  input  logic [1:0]  lane1_ctrl,
  input  logic        lane1_marker,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [15:0] lane2_data,
  input  logic [1:0]  lane2_ctrl,
  input  logic        lane2_marker,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [15:0] lane3_data,
  input  logic [1:0]  lane3_ctrl,
  input  logic        lane3_marker,

  // core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  // register interface
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0][15:0] lane_data;
  logic [LANES-1:0][1:0] lane_ctrl;
  logic [LANES-1:0] lane_marker;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_ctrl = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // resets
  logic core_rst_n_sync;
  logic preset_n_sync;
  logic [LANES-1:0] rx_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_sync)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_n       (preset_n_sync)
  );

  // core clock and its root gate
  logic core_gclk;
  logic gate_enable;
  logic core_reset_n;
  logic pipeline_busy;
  logic [LANES-1:0] lane_activity;
  logic [LANES-1:0] lane_reset_pending;
  logic [LANES-1:0] lane_flush_done;
  logic core_request;
  logic core_acknowledge;

  core_clock_control u_core_clock_control (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .lane_activity      (lane_activity),
    .lane_reset_n       (rx_reset_n),
    .apb_request        (core_request),
    .apb_acknowledge    (core_acknowledge),
    .pipeline_busy      (pipeline_busy),
    .lane_flush_done    (lane_flush_done),
    .lane_reset_pending (lane_reset_pending),
    .gate_enable        (gate_enable),
    .core_reset_n       (core_reset_n)
  );

  clock_gate u_core_root_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (core_gclk)
  );

  // lanes and their buffers
  logic [LANES-1:0][POINTER_BITS-1:0] write_gray;
  logic [LANES-1:0][POINTER_BITS-1:0] read_gray;
  logic [LANES-1:0] lane_read_enable;
  logic [LANES-1:0][4:0] lane_read_address;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic buffer_write_enable;
    logic [4:0] buffer_write_address;
    logic [ENTRY_BITS-1:0] buffer_write_data;

    reset_sync u_rx_reset_sync (
      .clk         (rx_clk[lane]),
      .rst_n_async (rx_rst_n[lane]),
      .rst_n       (rx_reset_n[lane])
    );

    lane_rx u_lane_rx (
      .clk           (rx_clk[lane]),
      .rst_n         (rx_reset_n[lane]),
      .lane_data     (lane_data[lane]),
      .lane_ctrl     (lane_ctrl[lane]),
      .lane_marker   (lane_marker[lane]),
      .core_reset_n  (core_reset_n),
      .read_gray     (read_gray[lane]),
      .write_enable  (buffer_write_enable),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .write_gray    (write_gray[lane]),
      .activity      (lane_activity[lane])
    );

    lane_buffer u_lane_buffer (
      .write_clk     (rx_clk[lane]),
      .write_enable  (buffer_write_enable),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .read_clk      (core_gclk),
      .read_enable   (lane_read_enable[lane]),
      .read_address  (lane_read_address[lane]),
      .read_data     (lane_read_data[lane])
    );
  end

  // deskew
  logic word_valid;
  logic [LANES-1:0][15:0] word;
  logic word_marker;
  logic locked;
  logic deskew_discontinuity;
  logic skew_failure;
  logic deskew_loss;

  deskew u_deskew (
    .clk                (core_gclk),
    .rst_n              (core_reset_n),
    .write_gray         (write_gray),
    .lane_reset_pending (lane_reset_pending),
    .lane_flush_done    (lane_flush_done),
    .read_enable        (lane_read_enable),
    .read_address       (lane_read_address),
    .read_data          (lane_read_data),
    .read_gray          (read_gray),
    .word_valid         (word_valid),
    .word               (word),
    .word_marker        (word_marker),
    .locked             (locked),
    .discontinuity      (deskew_discontinuity),
    .skew_failure       (skew_failure),
    .deskew_loss        (deskew_loss)
  );

  // corner turn
  logic pass_abandoned;
  logic sample_valid;
  logic sample_first;
  logic [7:0] sample_re;
  logic [7:0] sample_im;
  block_meta_t sample_meta;
  logic corner_busy;
  logic pair_dropped;
  logic silence;

  corner_turn #(
    .CHANNELS (CHANNELS)
  ) u_corner_turn (
    .clk           (core_gclk),
    .rst_n         (core_reset_n),
    .word_valid    (word_valid),
    .word          (word),
    .word_marker   (word_marker),
    .discontinuity (deskew_discontinuity),
    .pass_abandoned (pass_abandoned),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .sample_meta   (sample_meta),
    .busy          (corner_busy),
    .pair_dropped  (pair_dropped),
    .silence       (silence)
  );

  // forward transform
  logic bin_valid;
  logic bin_first;
  logic [5:0] bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  block_meta_t bin_meta;

  fft64 #(
    .META_BITS (BLOCK_META_BITS)
  ) u_fft64 (
    .clk       (core_gclk),
    .rst_n     (core_reset_n),
    .in_valid  (sample_valid),
    .in_first  (sample_first),
    .in_re     (sample_re),
    .in_im     (sample_im),
    .in_meta   (sample_meta),
    .out_valid (bin_valid),
    .out_first (bin_first),
    .out_index (bin_index),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .out_meta  (bin_meta)
  );

  // bin selection and passband gain
  logic [5:0] gain_read_index;
  logic [15:0] gain_read_value;
  logic stitch_write_valid;
  logic stitch_write_pol;
  logic [9:0] stitch_write_bin;
  logic [15:0] stitch_write_re;
  logic [15:0] stitch_write_im;
  logic stitch_write_last;
  logic stitch_write_fresh;

  bin_select #(
    .CHANNELS (CHANNELS)
  ) u_bin_select (
    .clk         (core_gclk),
    .rst_n       (core_reset_n),
    .in_valid    (bin_valid),
    .in_first    (bin_first),
    .in_index    (bin_index),
    .in_re       (bin_re),
    .in_im       (bin_im),
    .in_meta     (bin_meta),
    .gain_index  (gain_read_index),
    .gain        (gain_read_value),
    .write_valid (stitch_write_valid),
    .write_pol   (stitch_write_pol),
    .write_bin   (stitch_write_bin),
    .write_re    (stitch_write_re),
    .write_im    (stitch_write_im),
    .write_last  (stitch_write_last),
    .write_fresh (stitch_write_fresh)
  );

  logic gain_write_enable;
  logic [5:0] gain_write_index;
  logic [15:0] gain_write_value;
  logic [5:0] gain_register_index;
  logic [15:0] gain_register_value;

  gain_table u_gain_table (
    .clk            (core_gclk),
    .rst_n          (core_reset_n),
    .write_enable   (gain_write_enable),
    .write_index    (gain_write_index),
    .write_gain     (gain_write_value),
    .read_index     (gain_read_index),
    .read_gain      (gain_read_value),
    .register_index (gain_register_index),
    .register_gain  (gain_register_value)
  );

  // stitched spectra
  logic stream_enable;
  logic spectrum_valid;
  logic spectrum_first;
  logic [15:0] spectrum_re;
  logic [15:0] spectrum_im;
  frame_meta_t spectrum_meta;
  logic stitch_busy;

  stitch_buffer #(
    .CHANNELS (CHANNELS)
  ) u_stitch_buffer (
    .clk         (core_gclk),
    .rst_n       (core_reset_n),
    .write_valid (stitch_write_valid),
    .write_pol   (stitch_write_pol),
    .write_bin   (stitch_write_bin),
    .write_re    (stitch_write_re),
    .write_im    (stitch_write_im),
    .write_last  (stitch_write_last),
    .write_fresh (stitch_write_fresh),
    .pass_abandoned (pass_abandoned),
    .enable      (stream_enable),
    .out_valid   (spectrum_valid),
    .out_first   (spectrum_first),
    .out_re      (spectrum_re),
    .out_im      (spectrum_im),
    .out_meta    (spectrum_meta),
    .busy        (stitch_busy)
  );

  // inverse transform
  logic sample_out_valid;
  logic sample_out_first;
  logic [15:0] sample_out_re;
  logic [15:0] sample_out_im;
  frame_meta_t sample_out_meta;
  logic inverse_busy;

  ifft1024 u_ifft1024 (
    .clk       (core_gclk),
    .rst_n     (core_reset_n),
    .enable    (stream_enable),
    .in_valid  (spectrum_valid),
    .in_first  (spectrum_first),
    .in_re     (spectrum_re),
    .in_im     (spectrum_im),
    .in_meta   (spectrum_meta),
    .out_valid (sample_out_valid),
    .out_first (sample_out_first),
    .out_re    (sample_out_re),
    .out_im    (sample_out_im),
    .out_meta  (sample_out_meta),
    .busy      (inverse_busy)
  );

  // stream to the east
  logic pair_sent;
  logic stream_busy;

  stream_out u_stream_out (
    .clk           (core_gclk),
    .rst_n         (core_reset_n),
    .in_valid      (sample_out_valid),
    .in_first      (sample_out_first),
    .in_re         (sample_out_re),
    .in_im         (sample_out_im),
    .in_meta       (sample_out_meta),
    .enable        (stream_enable),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .pair_sent     (pair_sent),
    .busy          (stream_busy)
  );

  assign pipeline_busy = corner_busy | stitch_busy | inverse_busy | stream_busy;

  // registers
  logic core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic [31:0] core_read_data;
  logic core_error;
  logic core_irq;

  apb_regs #(
    .CHANNELS (CHANNELS)
  ) u_apb_regs (
    .clk              (pclk),
    .rst_n            (preset_n_sync),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_error       (core_error),
    .core_reset_n     (core_reset_n),
    .core_irq         (core_irq)
  );

  core_regs #(
    .CHANNELS (CHANNELS)
  ) u_core_regs (
    .clk                 (core_gclk),
    .rst_n               (core_reset_n),
    .request             (core_request),
    .write               (core_write),
    .address             (core_address),
    .write_data          (core_write_data),
    .acknowledge         (core_acknowledge),
    .read_data           (core_read_data),
    .error               (core_error),
    .irq                 (core_irq),
    .locked              (locked),
    .busy                (pipeline_busy),
    .lane_reset_pending  (lane_reset_pending),
    .skew_failure        (skew_failure),
    .deskew_loss         (deskew_loss),
    .pair_dropped        (pair_dropped),
    .silence             (silence),
    .pair_sent           (pair_sent),
    .gain_write_enable   (gain_write_enable),
    .gain_write_index    (gain_write_index),
    .gain_write_value    (gain_write_value),
    .gain_register_index (gain_register_index),
    .gain_register_value (gain_register_value)
  );

endmodule
