`timescale 1ns / 1ps

module ring_host (
  output logic ring_clk,
  output logic ring_in,
  output logic ring_latch,
  input  wire  ring_out
);

  real period_ns = 100.0;
  real phase_ns = 0.0;
  real input_delay_ns = 40.0;
  real output_delay_ns = 45.0;
  bit running = 1'b0;
  int errors = 0;

  // one frame at a time, posted by the tasks below and shifted by the process that follows
  int requests = 0;
  int served = 0;
  int latches = 0;
  int action = 0;
  bit [39:0] frame = '0;
  bit read_back = 1'b0;
  bit [39:0] echo = '0;
  bit [40:0] leaving = '0;
  bit stray_latch = 1'b0;
  realtime last_latch = 0.0;

  initial begin
    ring_clk = 1'b0;
    ring_in = 1'b0;
    ring_latch = 1'b0;
    while (!running)
      #10;
    #(phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(period_ns / 2.0);
      ring_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Each input changes one input delay after a rising edge and is taken at the next one, and ring_out is
  // read one output delay before the following edge. A stray latch is driven for one edge ahead of the
  // frame that is waiting, with no frame in the shift register.
  int cycle = 0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (stray_latch) begin
        #(input_delay_ns);
        ring_in = 1'b0;
        ring_latch = 1'b1;
        stray_latch = 1'b0;
      end else if (served != requests) begin
        if (cycle == 41) begin
          last_latch = $realtime;
          latches++;
        end
        #(input_delay_ns);
        ring_in = (cycle < 40) ? frame[39 - cycle] : 1'b0;
        ring_latch = cycle == 40;
        #(period_ns - output_delay_ns - input_delay_ns);
        if (cycle <= 40)
          leaving[40 - cycle] = ring_out;
        else
          echo[80 - cycle] = ring_out;
        if (cycle == (read_back ? 80 : 41)) begin
          if (read_back && echo[39:32] !== frame[39:32]) begin
            errors++;
            $error("ring: frame %h echoed as %h", frame[39:32], echo[39:32]);
          end
          cycle = 0;
          served++;
        end else
          cycle++;
      end
    end
  end

  task automatic transfer(bit write, bit [6:0] address, bit [31:0] data, bit read, int latch_action);
    while (served != requests)
      #(period_ns);
    frame = {write, address, data};
    read_back = read;
    action = latch_action;
    requests++;
    while (served != requests)
      #(period_ns);
  endtask

  task automatic write(bit [6:0] address, bit [31:0] data, int latch_action = 0);
    transfer(1'b1, address, data, 1'b0, latch_action);
  endtask

  task automatic read(bit [6:0] address, output bit [31:0] data);
    transfer(1'b0, address, 32'h0, 1'b1, 0);
    data = echo[31:0];
  endtask

endmodule
