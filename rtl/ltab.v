module ltab (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         bist_mode,
  input  wire         quiesce,
  input  wire         row_req,
  input  wire [7:0]   row_req_row,
  output wire         row_grant,
  output wire         row_copy,
  input  wire         lt_wr_req,
  input  wire [7:0]   lt_wr_row,
  input  wire [2:0]   lt_wr_word,
  input  wire [59:0]  lt_wr_data,
  output wire         lt_wr_ack,
  input  wire         row_done,
  input  wire [7:0]   row_done_row,
  input  wire         swap,
  input  wire [1:0]   rd_req,
  input  wire [15:0]  rd_row,
  input  wire [5:0]   rd_word,
  output reg  [1:0]   rd_ack,
  output wire [119:0] rd_data,
  output reg  [1:0]   rd_row_valid,
  output reg  [1:0]   rd_copy,
  input  wire [1:0]   bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [9:0]   bist_addr,
  input  wire [63:0]  bist_din,
  output wire [127:0] bist_dout
);

  localparam ROWS = 150;

  // row state
  reg [ROWS-1:0] owner;
  reg [ROWS-1:0] pending;
  reg [ROWS-1:0] valid;

  wire [ROWS-1:0] done_mask;

  genvar i;
  generate
    for (i = 0; i < ROWS; i = i + 1) begin : row
      assign done_mask[i] = row_done & (row_done_row == i);
    end
  endgenerate

  // BIST can start between the start of blanking and the swap pulse, so the
  // swap is gated with quiesce in the cycle where it is applied.
  wire swap_now = swap & ~quiesce;

  // A row_done that meets the swap sets pending after the swap, so that row
  // waits for the next vertical blanking instead of being lost.
  // owner and valid change only at the swap, pending only at the swap or a
  // row_done, so both load through clock gates
  wire swap_clock;
  wire pending_clock;

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_now),
    .test_enable (test_enable),
    .gated_clk   (swap_clock)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (swap_now | row_done),
    .test_enable (test_enable),
    .gated_clk   (pending_clock)
  );

  always @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      owner <= {ROWS{1'b0}};
      valid <= {ROWS{1'b0}};
    end else begin
      owner <= owner ^ pending;
      valid <= valid | pending;
    end
  end

  always @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n)
      pending <= {ROWS{1'b0}};
    else
      pending <= (swap_now ? {ROWS{1'b0}} : pending) | done_mask;
  end

  // Lookups run over 256 entries so that a row number past 149 reads as an
  // invalid, never pending row of owner 0.
  wire [255:0] owner_table   = {{(256-ROWS){1'b0}}, owner};
  wire [255:0] pending_table = {{(256-ROWS){1'b0}}, pending};
  wire [255:0] valid_table   = {{(256-ROWS){1'b0}}, valid};

  // row gate
  assign row_grant = row_req & ~pending_table[row_req_row];
  assign row_copy  = ~owner_table[row_req_row];

  // writer side of the macro ports
  // Both copies' addresses are formed beside the owner lookup, which then only
  // picks one, to keep the adder off the end of that path.
  wire       write_in_range = lt_wr_row < ROWS;
  wire       write_copy     = ~owner_table[lt_wr_row];
  wire [9:0] write_first    = {lt_wr_row[7:1], 3'b000} + {1'b0, lt_wr_row[7:1], 2'b00} + {7'd0, lt_wr_word};
  wire [9:0] write_second   = write_first + 10'd6;
  wire [9:0] write_address  = write_copy ? write_second : write_first;

  wire [1:0]   read_issue;
  wire [1:0]   write_issue;
  wire [127:0] macro_dout;

  // Rows out of range are acknowledged without a write, so a bad row number
  // can neither hang the encoder nor land on another row's entries.
  assign lt_wr_ack = lt_wr_req & ~bist_mode & ~read_issue[lt_wr_row[0]];

  // one macro per channel, lane n reads rows of parity n only
  wire unused_parity = rd_row[8] ^ rd_row[0];

  generate
    for (i = 0; i < 2; i = i + 1) begin : channel
      localparam [0:0] PARITY = i;

      wire [7:0] lane_row = {rd_row[8*i+7:8*i+1], PARITY};
      wire [2:0] lane_word = rd_word[3*i+2:3*i];

      // a read in the cycle of a swap sees the row as swapped
      wire lane_swapped = swap_now & pending_table[lane_row];
      wire lane_owner   = owner_table[lane_row] ^ lane_swapped;
      wire lane_valid   = valid_table[lane_row] | lane_swapped;

      wire [9:0] read_first   = {lane_row[7:1], 3'b000} + {1'b0, lane_row[7:1], 2'b00} + {7'd0, lane_word};
      wire [9:0] read_second  = read_first + 10'd6;
      wire [9:0] read_address = lane_owner ? read_second : read_first;

      // a lane read goes first
      assign read_issue[i]  = rd_req[i] & ~rd_ack[i] & ~bist_mode;
      assign write_issue[i] = lt_wr_req & write_in_range & (lt_wr_row[0] == PARITY) & ~read_issue[i] & ~bist_mode;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rd_ack[i]       <= 1'b0;
          rd_copy[i]      <= 1'b0;
          rd_row_valid[i] <= 1'b0;
        end else begin
          rd_ack[i] <= read_issue[i];
          if (read_issue[i]) begin
            rd_copy[i]      <= lane_owner;
            rd_row_valid[i] <= lane_valid;
          end
        end
      end

      sram_1024x64 u_macro (
        .clk       (clk),
        .bist_mode (bist_mode),
        .men       (read_issue[i] | write_issue[i]),
        .wen       (write_issue[i]),
        .ren       (read_issue[i]),
        .addr      (read_issue[i] ? read_address : write_address),
        .din       ({4'd0, lt_wr_data}),
        .dout      (macro_dout[64*i+63:64*i]),
        .bist_en   (bist_en[i]),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );

      assign rd_data[60*i+59:60*i] = macro_dout[64*i+59:64*i];
    end
  endgenerate

  assign bist_dout = macro_dout;

endmodule
