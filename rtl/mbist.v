module mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [13:0]  mask,
  input  wire [1:0]   hb_idle,
  output reg          quiesce,
  output reg          bist_mode,
  output reg  [13:0]  bist_en,
  output reg          bist_men,
  output reg          bist_wen,
  output reg          bist_ren,
  output reg  [9:0]   bist_addr,
  output wire [63:0]  bist_din,
  input  wire [895:0] bist_dout,
  output reg          bist_clear,
  output wire [29:0]  status
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] DRAIN   = 3'd1;
  localparam [2:0] SELECT  = 3'd2;
  localparam [2:0] RUN     = 3'd3;
  localparam [2:0] FLUSH   = 3'd4;
  localparam [2:0] DISABLE = 3'd5;
  localparam [2:0] RECORD  = 3'd6;
  localparam [2:0] CLEAR   = 3'd7;

  reg [2:0]  state;
  reg [3:0]  count;
  reg [13:0] pending;
  reg [3:0]  macro;
  reg [13:0] done;
  reg [13:0] fail;
  reg        finished;
  reg        data;

  assign bist_din = {64{data}};
  assign status = {finished, quiesce, fail, done};

  // next macro to test, lowest index first
  reg [3:0] next_macro;
  integer i;

  always @(*) begin
    next_macro = 4'd0;
    for (i = 13; i >= 0; i = i - 1) begin
      if (pending[i])
        next_macro = i[3:0];
    end
  end

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  reg [2:0] element;
  reg       phase_write;
  reg [9:0] address;

  wire       long_macro  = (macro >= 4'd12);
  wire [9:0] top         = long_macro ? 10'd1023 : 10'd511;
  wire       down        = (element == 3'd3) | (element == 3'd4);
  wire       has_read    = (element != 3'd0);
  wire       has_write   = (element != 3'd5);
  wire       read_value  = (element == 3'd2) | (element == 3'd4);
  wire       write_value = (element == 3'd1) | (element == 3'd3);
  wire       do_read     = has_read & ~phase_write;
  wire       address_end = down ? (address == 10'd0) : (address == top);
  wire       op_end      = ~do_read | ~has_write;
  wire       last_op     = op_end & address_end & (element == 3'd5);

  // read compare pipeline
  // each macro output is reduced to all-zeros and all-ones flags in flops
  // of its own, so the long macro access time meets only a short gate tree
  reg  [13:0] all_zeros;
  reg  [13:0] all_ones;
  reg         read_issued;
  reg         expect_issued;
  reg         compare_en;
  reg         compare_value;
  integer m;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_zeros <= 14'd0;
      all_ones <= 14'd0;
    end else begin
      for (m = 0; m < 14; m = m + 1) begin
        all_zeros[m] <= ~|bist_dout[64 * m +: 64];
        all_ones[m] <= &bist_dout[64 * m +: 64];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      expect_issued <= 1'b0;
      compare_en <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      read_issued <= bist_men & bist_ren;
      expect_issued <= data;
      compare_en <= read_issued;
      compare_value <= expect_issued;
    end
  end

  wire [15:0] macro_zeros = {2'b00, all_zeros};
  wire [15:0] macro_ones  = {2'b00, all_ones};
  wire        mismatch    = compare_en & ~(compare_value ? macro_ones[macro] : macro_zeros[macro]);

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      pending <= 14'd0;
      macro <= 4'd0;
      done <= 14'd0;
      fail <= 14'd0;
      finished <= 1'b0;
      quiesce <= 1'b0;
      bist_mode <= 1'b0;
      bist_en <= 14'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 10'd0;
      data <= 1'b0;
      bist_clear <= 1'b0;
      element <= 3'd0;
      phase_write <= 1'b0;
      address <= 10'd0;
    end else begin
      if (mismatch)
        fail[macro] <= 1'b1;

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            count <= 4'd0;
            pending <= mask;
            done <= 14'd0;
            fail <= 14'd0;
            finished <= 1'b0;
            quiesce <= 1'b1;
          end
        end

        // the channels see quiesce one cycle late, so their idle flags are
        // trusted only from the third cycle on
        DRAIN: begin
          if (count != 4'd2)
            count <= count + 4'd1;
          else if (&hb_idle) begin
            state <= SELECT;
            bist_mode <= 1'b1;
          end
        end

        // bist_men is low here and in the first run cycle, around the edge
        // where bist_en changes, as the macro requires
        SELECT: begin
          if (|pending) begin
            state <= RUN;
            pending[next_macro] <= 1'b0;
            macro <= next_macro;
            bist_en[next_macro] <= 1'b1;
            element <= 3'd0;
            phase_write <= 1'b0;
            address <= 10'd0;
          end else begin
            state <= CLEAR;
            count <= 4'd0;
            bist_clear <= 1'b1;
          end
        end

        RUN: begin
          bist_men <= 1'b1;
          bist_ren <= do_read;
          bist_wen <= ~do_read;
          bist_addr <= address;
          data <= do_read ? read_value : write_value;

          if (has_read & has_write)
            phase_write <= ~phase_write;

          if (op_end) begin
            if (address_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 | element == 3'd3) ? top : 10'd0;
            end else if (down) begin
              address <= address - 10'd1;
            end else begin
              address <= address + 10'd1;
            end
          end

          if (last_op)
            state <= FLUSH;
        end

        FLUSH: begin
          state <= DISABLE;
          bist_men <= 1'b0;
          bist_ren <= 1'b0;
          bist_wen <= 1'b0;
        end

        DISABLE: begin
          state <= RECORD;
          bist_en <= 14'd0;
        end

        // the last read is compared in this cycle
        RECORD: begin
          state <= SELECT;
          done[macro] <= 1'b1;
        end

        CLEAR: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= IDLE;
            bist_clear <= 1'b0;
            bist_mode <= 1'b0;
            quiesce <= 1'b0;
            finished <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
