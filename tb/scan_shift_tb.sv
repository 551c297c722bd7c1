`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam int CHECKED_BITS = 128;
  localparam int CYCLES = MAX_LATENCY + CHECKED_BITS;
  localparam int SHOWN_ERRORS = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [7:0] pattern [0:CYCLES - 1];
  int checked [0:7];
  int errors [0:7];
  int unknown [0:7];
  bit clock_done [0:1];

  pombal_btb dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_addr(48'h0),
    .l1_busy(8'h0),
    .inst0_valid(),
    .inst0_entry(),
    .inst1_valid(),
    .inst1_entry(),
    .vic_valid(1'b0),
    .vic_ready(),
    .vic_entry(96'h0),
    .res_valid(1'b0),
    .res_ready(),
    .res_entry(96'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern per chain
  initial begin
    logic [31:0] state;
    state = 32'h1d87_2b41;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[cycle][chain] = state[0];
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
    end
  end

  // Sample m at 3/4 of cycle m holds the bit driven CHAIN_LATENCY cycles earlier, inverted when
  // the chain has an odd count of inverting stages.
  task automatic sample_and_drive(input bit apb_domain, input int cycle);
    for (int chain = 0; chain < 8; chain++) begin
      if (CHAIN_ON_PCLK[chain] == apb_domain) begin
        int latency;
        logic expected;
        latency = CHAIN_LATENCY[32 * chain +: 32];
        if (cycle >= latency) begin
          expected = pattern[cycle - latency][chain] ^ CHAIN_PARITY[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (errors[chain] + unknown[chain] <= SHOWN_ERRORS) begin
              $display("ERROR chain %0d cycle %0d: scan_out is %b after the chain has flushed",
                       chain, cycle, scan_out[chain]);
            end
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] + unknown[chain] <= SHOWN_ERRORS) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[cycle][chain];
      end
    end
  endtask

  initial begin
    #(PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
      sample_and_drive(1'b0, cycle);
      #(PERIOD / 4);
    end
    clock_done[0] = 1'b1;
  end

  initial begin
    #(PERIOD + PCLK_OFFSET);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pclk = 1'b1;
      #(PERIOD / 2);
      pclk = 1'b0;
      #(PERIOD / 4);
      sample_and_drive(1'b1, cycle);
      #(PERIOD / 4);
    end
    clock_done[1] = 1'b1;
  end

  // verdict
  initial begin
    int failed;
    wait (clock_done[0] && clock_done[1]);
    failed = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d  %s  flops %0d  shift cycles %0d  inversion %s  checked %0d  mismatches %0d  unknown %0d  %s",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk ", CHAIN_FLOPS[32 * chain +: 32],
               CHAIN_LATENCY[32 * chain +: 32], CHAIN_PARITY[chain] ? "odd " : "even",
               checked[chain], errors[chain], unknown[chain],
               errors[chain] == 0 && unknown[chain] == 0 && checked[chain] >= CHECKED_BITS ? "PASS" : "FAIL");
      if (errors[chain] != 0 || unknown[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of 8 chains", failed);
    end
    $finish;
  end

endmodule
