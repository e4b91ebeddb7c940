module hb_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        delayed_clk,
  input  wire        rd_req,
  input  wire [21:0] rd_addr,
  input  wire [6:0]  rd_len,
  output reg         rd_ack,
  output reg         rd_valid,
  output reg  [7:0]  rd_data,
  output reg         rd_done,
  input  wire        rd_hold_writes,
  input  wire        wr_req,
  input  wire [21:0] wr_addr,
  input  wire [6:0]  wr_len,
  output reg         wr_ack,
  output reg         wr_pull,
  input  wire [7:0]  wr_data,
  output reg         wr_done,
  input  wire        quiesce,
  output wire        idle,
  output wire        hb_ck,
  output wire        hb_cs_n,
  output wire        hb_rst_n,
  output wire [7:0]  hb_dq_o,
  output wire        hb_dq_oe,
  output wire        hb_rwds_o,
  output wire        hb_rwds_oe,
  input  wire [7:0]  hb_dq_i,
  input  wire        hb_rwds_i
);

  // Steps count core cycles from the first CA byte at the pads, one CK edge
  // each. Latency is fixed at 2 x 6 CK, so data starts on edge 30. A write
  // byte is pulled four steps ahead of its edge, and a read byte reaches
  // rx_dq three steps after its edge.
  localparam [8:0] COMMAND_STEPS = 9'd6;
  localparam [8:0] DATA_STEP     = 9'd30;
  localparam [8:0] PULL_STEP     = 9'd26;
  localparam [8:0] SEARCH_FIRST  = 9'd13;
  localparam [8:0] SEARCH_LAST   = 9'd33;

  // device reset sequence
  reg [6:0] reset_count;
  reg       device_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_count  <= 7'd0;
      device_ready <= 1'b0;
    end else if (!device_ready) begin
      reset_count  <= reset_count + 7'd1;
      device_ready <= reset_count == 7'd95;
    end
  end

  wire device_rst_n_next = reset_count[6] | reset_count[5];

  // arbitration at burst boundaries
  reg busy;

  wire boundary    = device_ready & ~busy;
  wire start_read  = boundary & rd_req & ~quiesce;
  wire start_write = boundary & wr_req & ~rd_req & ~rd_hold_writes & ~quiesce;
  wire start       = start_read | start_write;

  wire [21:0] address = start_read ? rd_addr : wr_addr;
  wire [6:0]  length  = start_read ? rd_len : wr_len;

  // a length of 0 moves 128 words, which still keeps CS# low under tCSM
  wire [8:0] bytes = {length == 7'd0, length, 1'b0};

  assign idle = ~busy;

  // burst engine
  reg        reading;
  reg [8:0]  step;
  reg [8:0]  data_end;
  reg [8:0]  pull_end;
  reg [8:0]  cs_end;
  reg [8:0]  last_step;
  reg [47:0] command;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      reading   <= 1'b0;
      step      <= 9'd0;
      data_end  <= 9'd0;
      pull_end  <= 9'd0;
      cs_end    <= 9'd0;
      last_step <= 9'd0;
      command   <= 48'd0;
    end else if (start) begin
      busy      <= 1'b1;
      reading   <= start_read;
      step      <= 9'd0;
      data_end  <= DATA_STEP + bytes;
      pull_end  <= PULL_STEP + bytes;
      cs_end    <= DATA_STEP + bytes + {8'd0, start_read};
      last_step <= DATA_STEP + 9'd2 + bytes + {8'd0, start_read};
      command   <= {start_read, 1'b0, 1'b1, 10'd0, address[21:3], 13'd0, address[2:0]};
    end else if (busy) begin
      busy      <= step != last_step;
      step      <= step + 9'd1;
      command   <= {command[39:0], 8'h00};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ack <= 1'b0;
      wr_ack <= 1'b0;
    end else begin
      rd_ack <= start_read;
      wr_ack <= start_write;
    end
  end

  // pin schedule, one step ahead of the pads
  wire in_command = busy & (step < COMMAND_STEPS);
  wire in_data    = busy & (step >= DATA_STEP) & (step < data_end);
  wire writing    = in_data & ~reading;
  wire pull_now   = busy & ~reading & (step >= PULL_STEP) & (step < pull_end);

  wire       ck_run_next = busy & (step < data_end);
  wire       cs_n_next   = ~(busy & (step < cs_end));
  wire [7:0] dq_next;
  wire       dq_oe_next  = in_command | writing;

  // write data, valid two cycles after its pull
  reg       pull_delay1;
  reg       pull_delay2;
  reg [7:0] write_byte;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pull     <= 1'b0;
      pull_delay1 <= 1'b0;
      pull_delay2 <= 1'b0;
      write_byte  <= 8'h00;
      wr_done     <= 1'b0;
    end else begin
      wr_pull     <= pull_now;
      pull_delay1 <= wr_pull;
      pull_delay2 <= pull_delay1;
      if (pull_delay2)
        write_byte <= wr_data;
      wr_done     <= busy & ~reading & (step == cs_end);
    end
  end

  assign dq_next = in_command ? command[47:40] : write_byte;

  // read receive
  wire [7:0] rx_dq;
  wire       rx_rwds;
  reg        searching;
  reg        receiving;
  reg [8:0]  receive_count;
  reg        rd_last;

  // RWDS rising marks the first byte. The search opens two CK after CA, once
  // the device has dropped its latency indication, and closes at the fixed
  // latency, where the byte is taken anyway so that a missing strobe costs
  // data but never the burst length.
  wire search_window = (step >= SEARCH_FIRST) & (step <= SEARCH_LAST);
  wire first_byte    = searching & search_window & (rx_rwds | (step == SEARCH_LAST));
  wire take          = first_byte | receiving;
  wire last_byte     = take & (receive_count == 9'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching     <= 1'b0;
      receiving     <= 1'b0;
      receive_count <= 9'd0;
    end else if (start) begin
      searching     <= start_read;
      receiving     <= 1'b0;
      receive_count <= bytes;
    end else begin
      searching     <= searching & ~first_byte;
      receiving     <= (receiving | first_byte) & ~last_byte;
      if (take)
        receive_count <= receive_count - 9'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= 8'h00;
      rd_last  <= 1'b0;
      rd_done  <= 1'b0;
    end else begin
      rd_valid <= take;
      if (take)
        rd_data <= rx_dq;
      rd_last  <= last_byte;
      rd_done  <= rd_last;
    end
  end

  // pad registers
  hb_phy u_phy (
    .clk               (clk),
    .rst_n             (rst_n),
    .delayed_clk       (delayed_clk),
    .cs_n_next         (cs_n_next),
    .ck_run_next       (ck_run_next),
    .device_rst_n_next (device_rst_n_next),
    .dq_next           (dq_next),
    .dq_oe_next        (dq_oe_next),
    .rwds_next         (1'b0),
    .rwds_oe_next      (writing),
    .rx_dq             (rx_dq),
    .rx_rwds           (rx_rwds),
    .hb_ck             (hb_ck),
    .hb_cs_n           (hb_cs_n),
    .hb_rst_n          (hb_rst_n),
    .hb_dq_o           (hb_dq_o),
    .hb_dq_oe          (hb_dq_oe),
    .hb_rwds_o         (hb_rwds_o),
    .hb_rwds_oe        (hb_rwds_oe),
    .hb_dq_i           (hb_dq_i),
    .hb_rwds_i         (hb_rwds_i)
  );

endmodule
