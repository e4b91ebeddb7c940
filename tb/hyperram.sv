`timescale 1ns / 1ps

// timing from the 64 Mbit HyperRAM self-refresh DRAM datasheet (S27KL0641/S27KS0641):
// configuration register 0 default (initial latency 6 clocks, fixed 2x latency),
// the AC characteristics table (tCSM at or below 85 C, tCSHI, tCKD) and the
// hardware reset section (tRP, tRH).
module hyperram #(
  parameter int CHANNEL = 0,
  parameter int LATENCY_CLOCKS = 6,
  parameter real T_CSM_NS = 4000.0,
  parameter real T_CSHI_NS = 10.0,
  parameter real T_RP_NS = 200.0,
  parameter real T_RH_NS = 200.0,
  parameter real T_CKD_NS = 3.0,
  parameter real T_SETUP_NS = 1.0
) (
  input  wire       ck,
  input  wire       cs_n,
  input  wire       rst_n,
  inout  wire       rwds,
  inout  wire [7:0] dq,
  output int        bursts
);

  localparam int WORDS = 1 << 22;
  localparam int DATA_EDGE = 2 * (3 + 2 * LATENCY_CLOCKS);

  bit [7:0] memory [2 * WORDS];
  bit armed = 1'b0;
  bit last_write = 1'b0;
  int last_address = 0;
  int last_bytes = 0;
  realtime last_start = 0.0;
  realtime last_end = 0.0;
  int errors = 0;
  int starts = 0;
  longint bytes_read = 0;
  longint bytes_written = 0;
  realtime busy_time = 0.0;

  logic [7:0] dq_out;
  logic       dq_enable;
  logic       rwds_out;
  logic       rwds_enable;

  assign dq = dq_enable ? dq_out : 8'bz;
  assign rwds = rwds_enable ? rwds_out : 1'bz;

  bit [47:0] command = '0;
  int edges = 0;
  int data_bytes = 0;
  bit is_read = 1'b0;
  int word_address = 0;
  bit active = 1'b0;
  realtime cs_fall = 0.0;
  realtime cs_rise = -1.0e9;
  realtime reset_fall = 0.0;
  realtime reset_rise = -1.0e9;
  realtime last_edge = -1.0e9;
  realtime dq_change = -1.0e9;

  // nothing is judged before the bench has seen the reset act
  function automatic void fail(string message);
    if (!armed)
      return;
    errors++;
    $error("hyperram %0d: %s", CHANNEL, message);
  endfunction

  function automatic bit [7:0] peek(int address);
    return memory[address & (2 * WORDS - 1)];
  endfunction

  function automatic void poke(int address, bit [7:0] value);
    memory[address & (2 * WORDS - 1)] = value;
  endfunction

  task automatic fill_random();
    for (int i = 0; i < 2 * WORDS; i++)
      memory[i] = 8'($urandom);
  endtask

  initial begin
    bursts = 0;
    dq_enable = 1'b0;
    rwds_enable = 1'b0;
  end

  // hardware reset
  always @(negedge rst_n) begin
    reset_fall = $realtime;
    active = 1'b0;
    dq_enable = 1'b0;
    rwds_enable = 1'b0;
  end

  always @(posedge rst_n) begin
    if ($realtime > 0 && $realtime - reset_fall < T_RP_NS)
      fail($sformatf("RESET# low for %0.1f ns, tRP is %0.1f ns", $realtime - reset_fall, T_RP_NS));
    reset_rise = $realtime;
  end

  // burst start
  always @(negedge cs_n) begin
    if ($isunknown(cs_n) || rst_n !== 1'b1)
      fail("CS# low while RESET# is not high");
    else if ($realtime - reset_rise < T_RH_NS)
      fail($sformatf("CS# low %0.1f ns after RESET# rose, tRH is %0.1f ns", $realtime - reset_rise, T_RH_NS));
    if ($realtime - cs_rise < T_CSHI_NS)
      fail($sformatf("CS# high for %0.1f ns, tCSHI is %0.1f ns", $realtime - cs_rise, T_CSHI_NS));
    if (ck !== 1'b0)
      fail("CK not low when CS# fell");
    cs_fall = $realtime;
    starts++;
    active = rst_n === 1'b1;
    edges = 0;
    data_bytes = 0;
    command = '0;
    #1;
    if (active && !cs_n) begin
      rwds_out = 1'b1;
      rwds_enable = 1'b1;
    end
  end

  // command, latency and data edges
  always @(ck) begin
    if (cs_n === 1'b0 && active && !$isunknown(ck)) begin
      if (edges < 6) begin
        if ($isunknown(dq))
          fail("command-address byte unknown");
        if (rwds !== 1'b1)
          fail("RWDS driven against the device during command-address");
        command[47 - 8 * edges -: 8] = dq;
        if (edges == 5)
          decode_command();
      end else if (edges >= DATA_EDGE && !is_read) begin
        write_edge(edges - DATA_EDGE);
      end else if (edges >= DATA_EDGE) begin
        if (dq_enable && dq !== dq_out)
          fail("DQ driven against the device during a read");
        if (rwds_enable && rwds !== rwds_out)
          fail("RWDS driven against the device during a read");
        data_bytes = edges - DATA_EDGE + 1;
      end
      if ($realtime - cs_fall > T_CSM_NS)
        fail($sformatf("CS# low beyond tCSM (%0.1f ns)", T_CSM_NS));
      last_edge = $realtime;
      edges++;
      if (edges == 6 || (is_read && edges > DATA_EDGE))
        drive_after_edge();
    end else if (cs_n === 1'b1 && $realtime > 0 && ck === 1'b1) begin
      fail("CK toggles while CS# is high");
    end
  end

  always @(dq or rwds) begin
    if (cs_n === 1'b0 && active && !is_read && edges > DATA_EDGE && $realtime - last_edge < T_SETUP_NS)
      fail("write data changed within the hold margin after CK");
    dq_change = $realtime;
  end

  function automatic void decode_command();
    is_read = command[47];
    word_address = int'({command[44:16], command[2:0]});
    if (command[46])
      fail("register space access");
    if (!command[45])
      fail("wrapped burst requested, linear expected");
    if (command[15:3] != 0)
      fail("reserved command-address bits set");
    if (word_address >= WORDS)
      fail($sformatf("word address %h beyond the device", word_address));
  endfunction

  // outputs follow a CK edge by tCKD: RWDS turns around after command-address, read data after each edge
  task automatic drive_after_edge();
    int start = starts;
    int index = edges - 1 - DATA_EDGE;
    #(T_CKD_NS);
    if (cs_n === 1'b0 && active && starts == start) begin
      if (index < 0) begin
        rwds_out = 1'b0;
        rwds_enable = is_read;
      end else begin
        dq_out = memory[(2 * word_address + index) & (2 * WORDS - 1)];
        dq_enable = 1'b1;
        rwds_out = index % 2 == 0;
      end
    end
  endtask

  function automatic void write_edge(int index);
    int address = 2 * word_address + index;
    if ($realtime - dq_change < T_SETUP_NS)
      fail("write data changed within the setup margin before CK");
    if ($isunknown(rwds))
      fail("RWDS unknown at a write data edge");
    else if (rwds == 1'b0) begin
      if ($isunknown(dq))
        fail("DQ unknown at a write data edge");
      memory[address & (2 * WORDS - 1)] = dq;
    end
    data_bytes = index + 1;
  endfunction

  // burst end; a burst cut short is legal only when a reset takes the device down with it
  always @(posedge cs_n) begin
    cs_rise = $realtime;
    dq_enable = 1'b0;
    rwds_enable = 1'b0;
    if (active && cs_fall > 0.0) begin
      busy_time += cs_rise - cs_fall;
      if ($realtime - cs_fall > T_CSM_NS)
        fail($sformatf("CS# low for %0.1f ns, tCSM is %0.1f ns", $realtime - cs_fall, T_CSM_NS));
      if (edges < 6 || data_bytes % 2 || ck !== 1'b0)
        aborted(edges < 6 ? "CS# rose inside command-address" : data_bytes % 2 ? "burst ended inside a 16-bit word" :
                "CK not low when CS# rose");
      else begin
        if (is_read)
          bytes_read += data_bytes;
        else
          bytes_written += data_bytes;
        last_write = !is_read;
        last_address = word_address;
        last_bytes = data_bytes;
        last_start = cs_fall;
        last_end = cs_rise;
        bursts++;
      end
    end
    active = 1'b0;
  end

  task automatic aborted(string message);
    fork
      begin
        #20;
        if (rst_n !== 1'b0)
          fail(message);
      end
    join_none
  endtask

endmodule
