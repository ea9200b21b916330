module ifft1024
  import ipfb_pkg::frame_meta_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  frame_meta_t in_meta,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output frame_meta_t out_meta,
  output logic        busy
);

  // registered enable
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= enable;
    end
  end

  // input register and frame position
  logic input_valid;
  logic [9:0] input_pos;
  frame_meta_t input_meta;
  logic [15:0] input_re;
  logic [15:0] input_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pos <= '0;
      input_meta <= '0;
    end else if (advance) begin
      input_valid <= in_valid;
      input_pos <= (in_valid && in_first) ? 10'd0 : input_pos + 10'd1;
      if (in_valid && in_first) begin
        input_meta <= in_meta;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_re <= in_re;
      input_im <= in_im;
    end
  end

  // pair 4
  logic span1_valid;
  logic [9:0] span1_pos;
  frame_meta_t span1_meta;
  logic [16:0] span1_re;
  logic [16:0] span1_im;

  ifft_stage #(
    .SPAN      (1),
    .IN_WIDTH  (16),
    .OUT_WIDTH (17)
  ) u_span1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (input_valid),
    .in_pos    (input_pos),
    .in_meta   (input_meta),
    .in_re     (input_re),
    .in_im     (input_im),
    .out_valid (span1_valid),
    .out_pos   (span1_pos),
    .out_meta  (span1_meta),
    .out_re    (span1_re),
    .out_im    (span1_im)
  );

  logic span2_valid;
  logic [9:0] span2_pos;
  frame_meta_t span2_meta;
  logic [17:0] span2_re;
  logic [17:0] span2_im;

  ifft_stage #(
    .SPAN         (2),
    .IN_WIDTH     (17),
    .OUT_WIDTH    (18),
    .ROTATE       (1'b1),
    .ROTATE_WIDTH (18)
  ) u_span2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span1_valid),
    .in_pos    (span1_pos),
    .in_meta   (span1_meta),
    .in_re     (span1_re),
    .in_im     (span1_im),
    .out_valid (span2_valid),
    .out_pos   (span2_pos),
    .out_meta  (span2_meta),
    .out_re    (span2_re),
    .out_im    (span2_im)
  );

  // pair 16
  logic twiddle16_valid;
  logic [9:0] twiddle16_pos;
  frame_meta_t twiddle16_meta;
  logic [17:0] twiddle16_re;
  logic [17:0] twiddle16_im;

  twiddle_multiplier #(
    .POINTS (16),
    .WIDTH  (18)
  ) u_twiddle16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span2_valid),
    .in_pos    (span2_pos),
    .in_meta   (span2_meta),
    .in_re     (span2_re),
    .in_im     (span2_im),
    .out_valid (twiddle16_valid),
    .out_pos   (twiddle16_pos),
    .out_meta  (twiddle16_meta),
    .out_re    (twiddle16_re),
    .out_im    (twiddle16_im)
  );

  logic span4_valid;
  logic [9:0] span4_pos;
  frame_meta_t span4_meta;
  logic [18:0] span4_re;
  logic [18:0] span4_im;

  ifft_stage #(
    .SPAN      (4),
    .IN_WIDTH  (18),
    .OUT_WIDTH (19)
  ) u_span4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (twiddle16_valid),
    .in_pos    (twiddle16_pos),
    .in_meta   (twiddle16_meta),
    .in_re     (twiddle16_re),
    .in_im     (twiddle16_im),
    .out_valid (span4_valid),
    .out_pos   (span4_pos),
    .out_meta  (span4_meta),
    .out_re    (span4_re),
    .out_im    (span4_im)
  );

  logic span8_valid;
  logic [9:0] span8_pos;
  frame_meta_t span8_meta;
  logic [19:0] span8_re;
  logic [19:0] span8_im;

  ifft_stage #(
    .SPAN         (8),
    .IN_WIDTH     (19),
    .OUT_WIDTH    (20),
    .ROTATE       (1'b1),
    .ROTATE_WIDTH (20)
  ) u_span8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span4_valid),
    .in_pos    (span4_pos),
    .in_meta   (span4_meta),
    .in_re     (span4_re),
    .in_im     (span4_im),
    .out_valid (span8_valid),
    .out_pos   (span8_pos),
    .out_meta  (span8_meta),
    .out_re    (span8_re),
    .out_im    (span8_im)
  );

  // pair 64
  logic twiddle64_valid;
  logic [9:0] twiddle64_pos;
  frame_meta_t twiddle64_meta;
  logic [19:0] twiddle64_re;
  logic [19:0] twiddle64_im;

  twiddle_multiplier #(
    .POINTS (64),
    .WIDTH  (20)
  ) u_twiddle64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span8_valid),
    .in_pos    (span8_pos),
    .in_meta   (span8_meta),
    .in_re     (span8_re),
    .in_im     (span8_im),
    .out_valid (twiddle64_valid),
    .out_pos   (twiddle64_pos),
    .out_meta  (twiddle64_meta),
    .out_re    (twiddle64_re),
    .out_im    (twiddle64_im)
  );

  logic span16_valid;
  logic [9:0] span16_pos;
  frame_meta_t span16_meta;
  logic [20:0] span16_re;
  logic [20:0] span16_im;

  ifft_stage #(
    .SPAN      (16),
    .IN_WIDTH  (20),
    .OUT_WIDTH (21)
  ) u_span16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (twiddle64_valid),
    .in_pos    (twiddle64_pos),
    .in_meta   (twiddle64_meta),
    .in_re     (twiddle64_re),
    .in_im     (twiddle64_im),
    .out_valid (span16_valid),
    .out_pos   (span16_pos),
    .out_meta  (span16_meta),
    .out_re    (span16_re),
    .out_im    (span16_im)
  );

  logic span32_valid;
  logic [9:0] span32_pos;
  frame_meta_t span32_meta;
  logic [21:0] span32_re;
  logic [21:0] span32_im;

  ifft_stage #(
    .SPAN         (32),
    .IN_WIDTH     (21),
    .OUT_WIDTH    (22),
    .ROTATE       (1'b1),
    .ROTATE_WIDTH (22)
  ) u_span32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span16_valid),
    .in_pos    (span16_pos),
    .in_meta   (span16_meta),
    .in_re     (span16_re),
    .in_im     (span16_im),
    .out_valid (span32_valid),
    .out_pos   (span32_pos),
    .out_meta  (span32_meta),
    .out_re    (span32_re),
    .out_im    (span32_im)
  );

  // pair 256, scaled by 1/16
  logic twiddle256_valid;
  logic [9:0] twiddle256_pos;
  frame_meta_t twiddle256_meta;
  logic [21:0] twiddle256_re;
  logic [21:0] twiddle256_im;

  twiddle_multiplier #(
    .POINTS (256),
    .WIDTH  (22)
  ) u_twiddle256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span32_valid),
    .in_pos    (span32_pos),
    .in_meta   (span32_meta),
    .in_re     (span32_re),
    .in_im     (span32_im),
    .out_valid (twiddle256_valid),
    .out_pos   (twiddle256_pos),
    .out_meta  (twiddle256_meta),
    .out_re    (twiddle256_re),
    .out_im    (twiddle256_im)
  );

  logic span64_valid;
  logic [9:0] span64_pos;
  frame_meta_t span64_meta;
  logic [15:0] span64_re;
  logic [15:0] span64_im;

  ifft_stage #(
    .SPAN      (64),
    .IN_WIDTH  (22),
    .OUT_WIDTH (16),
    .SHIFT     (3)
  ) u_span64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (twiddle256_valid),
    .in_pos    (twiddle256_pos),
    .in_meta   (twiddle256_meta),
    .in_re     (twiddle256_re),
    .in_im     (twiddle256_im),
    .out_valid (span64_valid),
    .out_pos   (span64_pos),
    .out_meta  (span64_meta),
    .out_re    (span64_re),
    .out_im    (span64_im)
  );

  logic span128_valid;
  logic [9:0] span128_pos;
  frame_meta_t span128_meta;
  logic [15:0] span128_re;
  logic [15:0] span128_im;

  ifft_stage #(
    .SPAN         (128),
    .IN_WIDTH     (16),
    .OUT_WIDTH    (16),
    .SHIFT        (1),
    .ROTATE       (1'b1),
    .ROTATE_WIDTH (16)
  ) u_span128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span64_valid),
    .in_pos    (span64_pos),
    .in_meta   (span64_meta),
    .in_re     (span64_re),
    .in_im     (span64_im),
    .out_valid (span128_valid),
    .out_pos   (span128_pos),
    .out_meta  (span128_meta),
    .out_re    (span128_re),
    .out_im    (span128_im)
  );

  // pair 1024, scaled by 1/4
  logic twiddle1024_valid;
  logic [9:0] twiddle1024_pos;
  frame_meta_t twiddle1024_meta;
  logic [15:0] twiddle1024_re;
  logic [15:0] twiddle1024_im;

  twiddle_multiplier #(
    .POINTS (1024),
    .WIDTH  (16)
  ) u_twiddle1024 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span128_valid),
    .in_pos    (span128_pos),
    .in_meta   (span128_meta),
    .in_re     (span128_re),
    .in_im     (span128_im),
    .out_valid (twiddle1024_valid),
    .out_pos   (twiddle1024_pos),
    .out_meta  (twiddle1024_meta),
    .out_re    (twiddle1024_re),
    .out_im    (twiddle1024_im)
  );

  logic span256_valid;
  logic [9:0] span256_pos;
  frame_meta_t span256_meta;
  logic [15:0] span256_re;
  logic [15:0] span256_im;

  ifft_stage #(
    .SPAN      (256),
    .IN_WIDTH  (16),
    .OUT_WIDTH (16),
    .SHIFT     (1)
  ) u_span256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (twiddle1024_valid),
    .in_pos    (twiddle1024_pos),
    .in_meta   (twiddle1024_meta),
    .in_re     (twiddle1024_re),
    .in_im     (twiddle1024_im),
    .out_valid (span256_valid),
    .out_pos   (span256_pos),
    .out_meta  (span256_meta),
    .out_re    (span256_re),
    .out_im    (span256_im)
  );

  logic span512_valid;
  logic [9:0] span512_pos;

  ifft_stage #(
    .SPAN         (512),
    .IN_WIDTH     (16),
    .OUT_WIDTH    (16),
    .SHIFT        (1),
    .ROTATE       (1'b1),
    .ROTATE_WIDTH (16)
  ) u_span512 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance),
    .in_valid  (span256_valid),
    .in_pos    (span256_pos),
    .in_meta   (span256_meta),
    .in_re     (span256_re),
    .in_im     (span256_im),
    .out_valid (span512_valid),
    .out_pos   (span512_pos),
    .out_meta  (out_meta),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  assign out_valid = span512_valid;
  assign out_first = span512_valid && (span512_pos == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= input_valid | span1_valid | span2_valid | twiddle16_valid | span4_valid | span8_valid
        | twiddle64_valid | span16_valid | span32_valid | twiddle256_valid | span64_valid | span128_valid
        | twiddle1024_valid | span256_valid | span512_valid;
    end
  end

endmodule
