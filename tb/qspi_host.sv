`timescale 1ns / 1ps

module qspi_host (
  output logic       sclk,
  output logic       cs_n,
  output logic [3:0] io,
  input  wire        rdy
);

  import fbc_bands::*;

  localparam int BAND_BYTES = 12288;
  localparam bit [7:0] WRITE_BAND = 8'h5b;

  real half_period_ns = 10.0;
  real launch_ns = 4.0;
  real lead_ns = 10.0;
  real gap_ns = 100.0;
  realtime cs_rise = 0.0;
  realtime band_start = 0.0;
  realtime band_end = 0.0;
  int bands_sent = 0;
  int transfers = 0;
  bit busy = 1'b0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    io = 4'h0;
  end

  function automatic bit [7:0] band_byte(int id, int index);
    int pixel_index = index / 3;
    bit [23:0] value = pixel(id, pixel_index % 1024, pixel_index / 1024);
    case (index % 3)
      0: return value[23:16];
      1: return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  // host_rdy is sampled only after host_cs_n has been high for the gap
  task automatic wait_ready();
    while ($realtime - cs_rise < gap_ns)
      #(gap_ns - ($realtime - cs_rise));
    while (rdy !== 1'b1)
      #(half_period_ns);
  endtask

  task automatic transfer(bit [7:0] opcode, bit [7:0] row, int id, int bytes);
    bit [7:0] value;
    busy = 1'b1;
    transfers++;
    cs_n = 1'b0;
    band_start = $realtime;
    io = opcode[7:4];
    #(lead_ns);
    for (int index = 0; index < bytes + 2; index++) begin
      value = (index == 0) ? opcode : (index == 1) ? row : band_byte(id, index - 2);
      if (index > 0)
        io = value[7:4];
      #(half_period_ns - launch_ns);
      sclk = 1'b1;
      #(launch_ns);
      io = value[3:0];
      #(half_period_ns - launch_ns);
      sclk = 1'b0;
      #(launch_ns);
    end
    #(half_period_ns - launch_ns);
    cs_n = 1'b1;
    cs_rise = $realtime;
    band_end = $realtime;
    busy = 1'b0;
  endtask

  task automatic send_band(int row, int id);
    wait_ready();
    transfer(WRITE_BAND, 8'(row), id, BAND_BYTES);
    bands_sent++;
  endtask

endmodule
