module stitch_buffer
  import ipfb_pkg::frame_meta_t;
#(
  parameter int CHANNELS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic        write_pol,
  input  logic [9:0]  write_bin,
  input  logic [15:0] write_re,
  input  logic [15:0] write_im,
  input  logic        write_last,
  input  logic        write_fresh,
  input  logic        enable,
  output logic        pass_abandoned,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output frame_meta_t out_meta,
  output logic        busy
);

  localparam int BAND = 27 * CHANNELS;

  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= enable;
    end
  end

  // set ownership, index 0 is X and 1 is Y
  logic [1:0] claimed;
  logic [1:0] written;
  logic [1:0] fresh;
  logic committed;
  logic [1:0] ready;
  logic release_set;

  assign ready[0] = claimed[0] && written[0] && committed;
  assign ready[1] = claimed[1] && written[1];

  // A pass claims each set at its first write into it. A set whose last sample is consumed in that cycle counts
  // as free, because the write reaches the banks one cycle later.
  logic [1:0] open;
  logic owned;
  logic first_write;
  logic set_free;
  logic accept;
  logic abandon;

  assign first_write = write_valid && !open[write_pol];
  assign set_free = !claimed[write_pol] || (release_set && out_meta.pol == write_pol);
  assign accept = first_write ? set_free && (owned || !write_pol) : owned;
  assign abandon = first_write && !set_free && (owned || !write_pol);

  // registered write request
  logic write_pending;
  logic write_done;
  logic [2:0] write_bank;
  logic [7:0] write_address;
  logic [31:0] write_word;
  logic write_fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_done <= 1'b0;
      pass_abandoned <= 1'b0;
    end else begin
      write_pending <= write_valid && accept;
      write_done <= write_valid && write_last && accept;
      pass_abandoned <= abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_bank <= {write_pol, write_bin[1:0]};
      write_address <= write_bin[9:2];
      write_word <= {write_im, write_re};
      write_fresh_q <= write_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      owned <= 1'b0;
    end else if (write_valid) begin
      open[write_pol] <= !write_last;
      if (first_write) begin
        owned <= accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      written <= '0;
      fresh <= '0;
      committed <= 1'b0;
    end else begin
      if (release_set) begin
        claimed[out_meta.pol] <= 1'b0;
      end

      if (write_done) begin
        written[write_bank[2]] <= 1'b1;
        fresh[write_bank[2]] <= write_fresh_q;
      end

      // X is read only once Y is claimed too, and an abandoned pass gives X back unread
      if (first_write && accept) begin
        claimed[write_pol] <= 1'b1;
        written[write_pol] <= 1'b0;
        committed <= write_pol;
      end

      if (abandon && write_pol) begin
        claimed[0] <= 1'b0;
      end
    end
  end

  // bit-reversed reader, X frame then Y frame
  logic active;
  logic read_set;
  logic [9:0] count;
  logic [9:0] bin;
  logic in_band;
  logic issue;
  logic out_zero;
  logic out_last;
  logic [2:0] out_bank;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      bin[i] = count[9 - i];
    end
  end

  assign in_band = (bin < 10'(BAND)) || (bin >= 10'(1024 - BAND));
  assign issue = advance && (active || ready[read_set]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_set <= 1'b0;
      count <= '0;
    end else if (issue) begin
      count <= count + 10'd1;
      active <= (count != 10'd1023);
      if (count == 10'd1023) begin
        read_set <= !read_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_meta <= '0;
      out_zero <= 1'b1;
      out_bank <= '0;
    end else if (advance) begin
      out_valid <= issue;
      out_first <= issue && (count == 10'd0);
      out_last <= issue && (count == 10'd1023);
      out_meta.fresh <= fresh[read_set];
      out_meta.pol <= read_set;
      out_zero <= !in_band;
      out_bank <= {read_set, bin[1:0]};
    end
  end

  // the last sample of a set is consumed here, so its banks may be written from the next cycle
  assign release_set = advance && out_valid && out_last;

  // banks: 0 to 3 hold X, 4 to 7 hold Y
  logic [7:0][31:0] bank_data;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic reading;
    logic read_hit;
    logic write_hit;

    assign reading = (read_set == k[2]) && (active || ready[k[2]]);
    assign read_hit = issue && in_band && (bin[1:0] == k[1:0]) && (read_set == k[2]);
    assign write_hit = write_pending && (write_bank == 3'(k));

    sram_256x32 u_bank (
      .clk        (clk),
      .enable     (read_hit || write_hit),
      .write      (write_hit),
      .address    (reading ? bin[9:2] : write_address),
      .write_data (write_word),
      .read_data  (bank_data[k])
    );
  end

  // the macro holds its read data until the next access, which is never before the sample is consumed
  logic [31:0] selected_word;

  assign selected_word = bank_data[out_bank];
  assign out_re = out_zero ? 16'd0 : selected_word[15:0];
  assign out_im = out_zero ? 16'd0 : selected_word[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|claimed) || out_valid;
    end
  end

endmodule
