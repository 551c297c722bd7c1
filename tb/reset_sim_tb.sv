`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_PERIOD = 1.072;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam real RESET_ASSERT = 0.2;
  localparam real CORE_RELEASE = 62.3;
  localparam real APB_RELEASE = 65.7;
  localparam int CYCLES_AFTER_RELEASE = 700;
  localparam int CONTROLS = 7;
  localparam int SHOWN_ERRORS = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  bit done = 1'b0;

  wire req_ready;
  wire inst0_valid;
  wire [79:0] inst0_entry;
  wire inst1_valid;
  wire [79:0] inst1_entry;
  wire vic_ready;
  wire res_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  pombal_btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr(48'h0),
    .l1_busy(8'h0),
    .inst0_valid(inst0_valid),
    .inst0_entry(inst0_entry),
    .inst1_valid(inst1_valid),
    .inst1_entry(inst1_entry),
    .vic_valid(1'b0),
    .vic_ready(vic_ready),
    .vic_entry(96'h0),
    .res_valid(1'b0),
    .res_ready(res_ready),
    .res_entry(96'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // control outputs, core domain first
  wire [CONTROLS - 1:0] control = {apb_pslverr, apb_pready, inst1_valid, inst0_valid, res_ready,
                                   vic_ready, req_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "req_ready";
      1: return "vic_ready";
      2: return "res_ready";
      3: return "inst0_valid";
      4: return "inst1_valid";
      5: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  function automatic bit in_apb_domain(input int index);
    return index >= 5;
  endfunction

  // clocks and resets
  initial begin
    while (!done) begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    while (!done) begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  // Both resets fall from unknown shortly after time 0, so that the RTL's edge-triggered model
  // of the reset synchronizers sees the asynchronous clear.
  initial begin
    #(RESET_ASSERT) rst_n = 1'b0;
    #(CORE_RELEASE - RESET_ASSERT) rst_n = 1'b1;
  end

  initial begin
    #(RESET_ASSERT) presetn = 1'b0;
    #(APB_RELEASE - RESET_ASSERT) presetn = 1'b1;
  end

  int pclk_edges_in_reset = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_in_reset++;
    end
  end

  int samples [0:CONTROLS - 1];
  int unknown [0:CONTROLS - 1];
  int wrong [0:CONTROLS - 1];
  int unknown_data = 0;
  int unknown_scan_out = 0;
  int errors_shown = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      wrong[index] = 0;
    end
  end

  task automatic report(input string message);
    if (errors_shown < SHOWN_ERRORS) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    errors_shown++;
  endtask

  // Every output is sampled in the middle of each cycle of its own clock. Readies must be low
  // while rst_n is low, and apb_pready from the first pclk edge of an APB reset.
  task automatic sample(input bit apb_domain);
    for (int index = 0; index < CONTROLS; index++) begin
      if (in_apb_domain(index) == apb_domain) begin
        logic value;
        bit released;
        bit must_be_low;
        value = control[index];
        released = apb_domain ? presetn : rst_n;
        must_be_low = apb_domain ? (index == 5 && !presetn && pclk_edges_in_reset > 0)
                                 : (index <= 2 && !rst_n);
        if (released || must_be_low) begin
          samples[index]++;
          if (value !== 1'b0 && value !== 1'b1) begin
            unknown[index]++;
            report($sformatf("%s is %b %s", control_name(index), value,
                             released ? "after reset release" : "during reset"));
          end else if (must_be_low && value !== 1'b0) begin
            wrong[index]++;
            report($sformatf("%s is 1 during reset", control_name(index)));
          end
        end
      end
    end
    if (!apb_domain && rst_n) begin
      if ((inst0_valid === 1'b1 && $isunknown(inst0_entry)) ||
          (inst1_valid === 1'b1 && $isunknown(inst1_entry))) begin
        unknown_data++;
        report("install entry unknown while its valid is high");
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
      end
    end
    if (apb_domain && presetn && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
      unknown_data++;
      report("apb_prdata unknown while apb_pready is high");
    end
  endtask

  always @(negedge clk) begin
    if (!done) begin
      sample(1'b0);
    end
  end

  always @(negedge pclk) begin
    if (!done) begin
      sample(1'b1);
    end
  end

  // verdict
  initial begin
    int failed;
    #(CORE_RELEASE);
    repeat (CYCLES_AFTER_RELEASE) @(posedge clk);
    #(CLK_PERIOD / 4);
    done = 1'b1;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      bit pass;
      pass = samples[index] > 0 && unknown[index] == 0 && wrong[index] == 0;
      $display("%-12s %s  samples %0d  unknown %0d  high in reset %0d  at end %b  %s",
               control_name(index), in_apb_domain(index) ? "pclk" : "clk ", samples[index],
               unknown[index], wrong[index], control[index], pass ? "PASS" : "FAIL");
      failed += pass ? 0 : 1;
    end

    // the table clear has ended, so every ready is high again
    if (req_ready !== 1'b1 || vic_ready !== 1'b1 || res_ready !== 1'b1) begin
      $display("ERROR readies %b %b %b at the end, after the table clear", req_ready, vic_ready,
               res_ready);
      failed++;
    end
    if (unknown_data != 0) begin
      failed++;
    end
    $display("data outputs unknown while their valid is high: %0d samples", unknown_data);
    $display("scan_out unknown after core reset release: %0d samples, %b at the end (not a control output)",
             unknown_scan_out, scan_out);

    if (failed == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d checks", failed);
    end
    $finish;
  end

endmodule
