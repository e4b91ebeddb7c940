`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD_NS = 40.0;
  // tester timing: scan_in changes 10 ns after the rising clk edge and scan_out is strobed
  // 10 ns before the next one
  localparam realtime INPUT_DELAY_NS = 10.0;
  localparam realtime STROBE_NS = 30.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  wire        hb0_rwds;
  wire  [7:0] hb0_dq;
  wire        hb1_rwds;
  wire  [7:0] hb1_dq;

  fbc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_sclk(1'b0),
    .host_cs_n(1'b1),
    .host_io(4'h0),
    .host_rdy(),
    .ring_clk(1'b0),
    .ring_in(1'b0),
    .ring_latch(1'b0),
    .ring_out(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hb0_ck(),
    .hb0_cs_n(),
    .hb0_rst_n(),
    .hb0_rwds(hb0_rwds),
    .hb0_dq(hb0_dq),
    .hb1_ck(),
    .hb1_cs_n(),
    .hb1_rst_n(),
    .hb1_rwds(hb1_rwds),
    .hb1_dq(hb1_dq),
    .panel_pclk(),
    .panel_de(),
    .panel_hsync(),
    .panel_vsync(),
    .panel_r(),
    .panel_g(),
    .panel_b()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // pattern blocks, each as long as the longest chain
  localparam int FLUSH = 0;
  localparam int MARKER = 1;
  localparam int ONES = 2;
  localparam int ALTERNATING = 3;
  localparam int RANDOM = 4;
  localparam int TAIL = 5;
  localparam int BLOCKS = 6;
  string block_name [BLOCKS] = '{"flush", "marker", "all-one", "alternating", "random", "tail"};

  int length [CHAINS];
  bit inverted [CHAINS];
  bit head_falling [CHAINS];
  int longest = 0;
  int seed = 1;
  bit stream [CHAINS][$];
  logic observed [CHAINS][$];
  int errors = 0;

  function automatic bit pattern_bit(int block, int index);
    case (block)
      MARKER: return index == 0;
      ONES: return 1'b1;
      ALTERNATING: return index[0];
      RANDOM: return $urandom_range(1);
      FLUSH, TAIL: return 1'b0;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    int cycles;
    int unknown [CHAINS];
    int mismatches [CHAINS][BLOCKS];
    int measured [CHAINS];
    string lengths_text;

    // chain lengths counted from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift_sim FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      inverted[chain] = 1'b0;
      void'($value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]));
      if (!$value$plusargs($sformatf("chain%0d_head_falling=%%d", chain), head_falling[chain])) begin
        $display("scan_shift_sim FAIL: no head edge for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++)
      for (int block = 0; block < BLOCKS; block++)
        for (int index = 0; index < longest; index++)
          stream[chain].push_back(pattern_bit(block, index));
    cycles = BLOCKS * longest;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(STROBE_NS - INPUT_DELAY_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
    end

    // Bit k of the stream must leave at cycle k + length, or k + length - 1 where the head flop
    // is on the falling edge and takes scan_in in the cycle that drives it. The marker block's
    // one shows the latency that the simulation sees, whatever the other bits do.
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown[chain] = 0;
      measured[chain] = -1;
      for (int cycle = MARKER * longest; cycle < cycles && measured[chain] < 0; cycle++)
        if (observed[chain][cycle] === !inverted[chain])
          measured[chain] = cycle - MARKER * longest + head_falling[chain];

      for (int block = 0; block < BLOCKS; block++)
        mismatches[chain][block] = 0;
      for (int cycle = length[chain] - head_falling[chain]; cycle < cycles; cycle++) begin
        int source;
        source = cycle - length[chain] + head_falling[chain];
        if ($isunknown(observed[chain][cycle]))
          unknown[chain]++;
        if (observed[chain][cycle] !== (stream[chain][source] ^ inverted[chain])) begin
          if (mismatches[chain][source / longest]++ == 0)
            $display("chain %0d: %s block bit %0d left as %b, expected %b", chain, block_name[source / longest],
                     source % longest, observed[chain][cycle], stream[chain][source] ^ inverted[chain]);
        end
      end

      if (measured[chain] != length[chain]) begin
        $display("chain %0d: marker shows %0d flip-flops, netlist has %0d", chain, measured[chain], length[chain]);
        errors++;
      end
      if (unknown[chain] > 0) begin
        $display("chain %0d: %0d unknown bits at scan_out after the flush", chain, unknown[chain]);
        errors++;
      end
      for (int block = 0; block < BLOCKS; block++)
        if (mismatches[chain][block] > 0) begin
          $display("chain %0d: %0d bits of the %s block changed", chain, mismatches[chain][block], block_name[block]);
          errors++;
        end
      lengths_text = {lengths_text, $sformatf(" %0d", measured[chain])};
    end

    if (errors > 0) begin
      $display("scan_shift_sim FAIL: %0d faults, measured lengths%s", errors, lengths_text);
      $fatal(1);
    end
    $display("scan_shift_sim PASS: lengths%s, %0d cycles at %0.0f MHz, patterns all-zero, all-one, alternating, random",
             lengths_text, cycles, 1000.0 / PERIOD_NS);
    $finish;
  end

endmodule
