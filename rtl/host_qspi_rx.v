module host_qspi_rx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  host_io,
  output wire        fifo_wr_en,
  output wire [25:0] fifo_wr_data,
  input  wire        fifo_full
);

  localparam [7:0]  WRITE_BAND = 8'h5B;
  localparam [7:0]  LAST_ROW   = 8'd149;
  localparam [11:0] LAST_PIXEL = 12'd4095;

  localparam [1:0] OPCODE = 2'd0;
  localparam [1:0] ROW    = 2'd1;
  localparam [1:0] PIXELS = 2'd2;
  localparam [1:0] IGNORE = 2'd3;

  // high nibble on the rising edge
  reg [3:0] high_nibble;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_nibble <= 4'd0;
    end else begin
      high_nibble <= host_io;
    end
  end

  // A byte ends on a falling edge and no rising edge follows the last one,
  // so the framing and the FIFO push both run on the falling edge.
  wire [7:0] byte_in = {high_nibble, host_io};

  reg [1:0]  state;
  reg [7:0]  row;
  reg [1:0]  color;
  reg [11:0] pixel_count;
  reg [7:0]  red;
  reg [7:0]  green;

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= OPCODE;
      row         <= 8'd0;
      color       <= 2'd0;
      pixel_count <= 12'd0;
      red         <= 8'd0;
      green       <= 8'd0;
    end else begin
      case (state)
        OPCODE: begin
          if (byte_in == WRITE_BAND) begin
            state <= ROW;
          end else begin
            state <= IGNORE;
          end
        end

        ROW: begin
          row <= byte_in;
          if (byte_in <= LAST_ROW) begin
            state <= PIXELS;
          end else begin
            state <= IGNORE;
          end
        end

        PIXELS: begin
          case (color)
            2'd0: begin
              red   <= byte_in;
              color <= 2'd1;
            end
            2'd1: begin
              green <= byte_in;
              color <= 2'd2;
            end
            default: begin
              color       <= 2'd0;
              pixel_count <= pixel_count + 12'd1;
              if (pixel_count == LAST_PIXEL) begin
                state <= IGNORE;
              end
            end
          endcase
        end

        default: begin
          state <= IGNORE;
        end
      endcase
    end
  end

  // push
  // The start of band goes out with the first red byte, so the row check
  // is already registered and a transfer cut after the row pushes nothing.
  wire in_pixels   = (state == PIXELS);
  wire start_entry = in_pixels & (color == 2'd0) & (pixel_count == 12'd0);
  wire pixel_entry = in_pixels & (color == 2'd2);

  assign fifo_wr_en   = start_entry | pixel_entry;
  assign fifo_wr_data = pixel_entry ? {2'b00, red, green, byte_in} : {2'b01, 16'd0, row};

  // a full FIFO drops the entry and raises its overflow flag
  wire unused_full = fifo_full;

endmodule
