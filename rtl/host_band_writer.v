module host_band_writer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hrst_n,
  input  wire         test_enable,
  input  wire         host_idle,
  input  wire         fifo_empty,
  input  wire [25:0]  fifo_data,
  output wire         fifo_rd_en,
  output wire         hbuf_we,
  output wire         hbuf_half,
  output wire [8:0]   hbuf_addr,
  output wire [191:0] hbuf_wdata,
  output wire [1:0]   half_full,
  output wire [15:0]  half_row,
  output wire         oldest_half,
  input  wire [1:0]   half_release,
  input  wire         quiesce,
  output wire         host_rdy
);

  reg         in_progress;
  reg         closing;
  reg  [3:0]  idle_cycles;
  reg         cut;
  reg         current_half;
  reg  [7:0]  current_row;
  reg  [2:0]  pixel_index;
  reg  [8:0]  word_count;
  wire [191:0] word;
  reg         write_enable;
  reg  [8:0]  write_address;
  reg         write_half;
  reg         settled;
  reg         ready;
  reg  [1:0]  full;
  reg  [7:0]  row_of_half [0:1];
  reg         oldest;

  // entry decode
  wire pop         = ~fifo_empty & ~closing;
  wire start_entry = pop & (fifo_data[25:24] == 2'b01);
  wire pixel_entry = pop & (fifo_data[25:24] == 2'b00) & in_progress;
  wire word_done   = pixel_entry & (pixel_index == 3'd7);
  wire band_done   = word_done & (word_count == 9'd511);

  // half selection
  // An unfinished half is taken again, so a band cut short costs nothing.
  // With both halves full the band is dropped and its pixels are drained.
  wire any_free  = ~full[0] | ~full[1];
  wire next_half = in_progress ? current_half : full[0];
  wire can_start = in_progress | any_free;

  // band progress
  always @(posedge clk or negedge hrst_n) begin
    if (!hrst_n) begin
      in_progress  <= 1'b0;
      closing      <= 1'b0;
      current_half <= 1'b0;
      current_row  <= 8'd0;
      pixel_index  <= 3'd0;
      word_count   <= 9'd0;
    end else begin
      if (closing) begin
        closing     <= 1'b0;
        in_progress <= 1'b0;
      end else if (start_entry) begin
        in_progress  <= can_start;
        current_half <= next_half;
        current_row  <= fifo_data[7:0];
        pixel_index  <= 3'd0;
        word_count   <= 9'd0;
      end else if (pixel_entry) begin
        pixel_index <= pixel_index + 3'd1;
        if (word_done) begin
          word_count <= word_count + 9'd1;
        end
        if (band_done) begin
          closing <= 1'b1;
        end
      end
    end
  end

  // cut band
  // A transfer that ends before its last pixel leaves its band open, to be
  // taken again by the next band. Once host_cs_n has been high for four
  // cycles the FIFO holds every entry of that transfer, so an open band with
  // the FIFO empty then was cut and no longer holds host_rdy low. A band
  // that starts after host_cs_n has risen was cut after its first pixel.
  wire transfer_over = &idle_cycles & fifo_empty;
  wire band_cut      = cut | (in_progress & transfer_over & ~closing);

  always @(posedge clk or negedge hrst_n) begin
    if (!hrst_n) begin
      idle_cycles <= 4'd0;
      cut         <= 1'b0;
    end else begin
      idle_cycles <= {idle_cycles[2:0], host_idle};
      if (start_entry) begin
        cut <= host_idle;
      end else if (closing) begin
        cut <= 1'b0;
      end else begin
        cut <= band_cut;
      end
    end
  end

  // pixel packing
  // The word register is the write data, because the next pixel of slot 0
  // lands only after the memory has taken the word.
  // each pixel slot loads through its own clock gate instead of a hold
  // multiplexer on every bit
  genvar lane_slot;

  generate
    for (lane_slot = 0; lane_slot < 8; lane_slot = lane_slot + 1) begin : slot_load
      wire       slot_clock;
      reg [23:0] slot_pixel;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (pixel_entry & (pixel_index == lane_slot)),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock or negedge hrst_n) begin
        if (!hrst_n)
          slot_pixel <= 24'd0;
        else
          slot_pixel <= fifo_data[23:0];
      end

      assign word[24*lane_slot +: 24] = slot_pixel;
    end
  endgenerate

  always @(posedge clk or negedge hrst_n) begin
    if (!hrst_n) begin
      write_enable  <= 1'b0;
      write_address <= 9'd0;
      write_half    <= 1'b0;
    end else begin
      write_enable <= word_done;
      if (word_done) begin
        write_address <= word_count;
        write_half    <= current_half;
      end
    end
  end

  // full halves and fill order
  // The half is marked full in the cycle its last word is written.
  wire [1:0] mark_full = {closing & current_half, closing & ~current_half};
  wire [1:0] full_next = (full | mark_full) & ~half_release;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full           <= 2'b00;
      row_of_half[0] <= 8'd0;
      row_of_half[1] <= 8'd0;
      oldest         <= 1'b0;
    end else begin
      full <= full_next;
      if (closing) begin
        row_of_half[current_half] <= current_row;
      end
      if (mark_full != 2'b00) begin
        if (~full_next[~current_half]) begin
          oldest <= current_half;
        end
      end else if (half_release[oldest]) begin
        oldest <= ~oldest;
      end
    end
  end

  // host ready
  // A band in progress may still be draining from the FIFO when the host
  // checks host_rdy, so while one is open and not cut both halves must be
  // free. The host reset is released twice in a row, so host_rdy waits for a
  // whole cycle out of reset before it rises.
  wire ready_next = ~quiesce & ((in_progress & ~band_cut) ? (~full[0] & ~full[1]) : any_free);

  always @(posedge clk or negedge hrst_n) begin
    if (!hrst_n) begin
      settled <= 1'b0;
      ready   <= 1'b0;
    end else begin
      settled <= 1'b1;
      ready   <= settled & ready_next;
    end
  end

  assign fifo_rd_en  = pop;
  assign hbuf_we     = write_enable;
  assign hbuf_half   = write_half;
  assign hbuf_addr   = write_address;
  assign hbuf_wdata  = word;
  assign half_full   = full;
  assign half_row    = {row_of_half[1], row_of_half[0]};
  assign oldest_half = oldest;
  assign host_rdy    = ready;

endmodule
