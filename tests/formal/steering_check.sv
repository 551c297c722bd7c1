module steering_check #(
  parameter bit NEGATIVE = 1'b0
) (
  input  logic        reset_n,
  input  logic        steer_enable,
  input  logic        demand_valid,
  input  logic [37:0] demand_region_quarter,
  input  logic [15:0] demand_entry,
  input  logic        demand_bank,
  input  logic [15:0] allocate_entry,
  input  logic        any_result,
  input  logic [3:0]  target_quarters,
  input  logic [3:0]  context_mask,
  input  logic        target_bank_free,
  input  logic        target_bank,
  input  logic        writeback_valid,
  input  logic        writeback_victim,
  input  logic        writeback_staged,
  input  logic        writeback_urgent,
  input  logic [7:0]  writeback_set,
  input  logic [11:0] writeback_way,
  input  logic [63:0] writeback_data,
  input  logic        array_request,
  input  logic        array_write,
  input  logic [7:0]  array_set,
  input  logic [3:0]  array_way,
  input  logic [63:0] array_write_data
);

  logic clock;
  logic demand_grant;
  logic target_grant;
  logic steering_result;
  logic result_valid;
  logic target_inflight;

  clock_toggle clock_source (
    .clock(clock)
  );

  // the original in its loop with the scheduler
  logic [15:0] context_entry;
  logic target_request;
  logic [37:0] target_region_quarter;
  logic [15:0] target_entry;

  region_steering original (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .steer_enable(steer_enable),
    .demand_grant(demand_grant),
    .demand_region(demand_region_quarter[37:2]),
    .demand_entry(demand_entry),
    .allocate_entry(allocate_entry),
    .result_valid(result_valid),
    .target_quarters(target_quarters),
    .context_entry(context_entry),
    .context_mask(context_mask),
    .target_bank_free(target_bank_free),
    .target_inflight(target_inflight),
    .target_request(target_request),
    .target_region_quarter(target_region_quarter),
    .target_entry(target_entry),
    .target_grant(target_grant)
  );

  array_scheduler scheduler (
    .clock(clock),
    .reset_n(reset_n),
    .demand_valid(demand_valid),
    .demand_region_quarter(demand_region_quarter),
    .demand_entry(demand_entry),
    .demand_bank(demand_bank),
    .allocate_entry(allocate_entry),
    .target_request(target_request),
    .target_region_quarter(target_region_quarter),
    .target_entry(target_entry),
    .target_bank(target_bank),
    .writeback_valid(writeback_valid),
    .writeback_victim(writeback_victim),
    .writeback_staged(writeback_staged),
    .writeback_urgent(writeback_urgent),
    .writeback_set(writeback_set),
    .writeback_way(writeback_way),
    .writeback_data(writeback_data),
    .array_request(array_request),
    .array_write(array_write),
    .array_set(array_set),
    .array_way(array_way),
    .array_write_data(array_write_data),
    .array_grant_done(),
    .demand_grant(demand_grant),
    .target_grant(target_grant),
    .writeback_grant(),
    .read_grant(),
    .read_bank(),
    .cancel_clear(),
    .cancel_entry(),
    .cancel_quarter(),
    .request_block(),
    .writeback_block(),
    .table_clear_busy(),
    .chip_enable(),
    .write_enable(),
    .set(),
    .write_data(),
    .compare_lookup(),
    .compare_tag(),
    .compare_page(),
    .compare_array_read(),
    .compare_array_way(),
    .staging_valid(),
    .staging_bank(),
    .staging_region_quarter(),
    .staging_entry(),
    .steering_result(steering_result),
    .read_inflight(),
    .target_inflight(target_inflight),
    .count_set_read()
  );

  // the negative variant takes a result that no read of the scheduler stands behind, and must fail
  assign result_valid = NEGATIVE ? any_result : steering_result;

  // both mutants see the inputs of the original, so equal outputs mean an unchanged loop
  logic [1:0][15:0] mutant_context_entry;
  logic [1:0] mutant_target_request;
  logic [1:0][37:0] mutant_target_region_quarter;
  logic [1:0][15:0] mutant_target_entry;

  region_steering_mutant_4 mutant_4 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .steer_enable(steer_enable),
    .demand_grant(demand_grant),
    .demand_region(demand_region_quarter[37:2]),
    .demand_entry(demand_entry),
    .allocate_entry(allocate_entry),
    .result_valid(result_valid),
    .target_quarters(target_quarters),
    .context_entry(mutant_context_entry[0]),
    .context_mask(context_mask),
    .target_bank_free(target_bank_free),
    .target_inflight(target_inflight),
    .target_request(mutant_target_request[0]),
    .target_region_quarter(mutant_target_region_quarter[0]),
    .target_entry(mutant_target_entry[0]),
    .target_grant(target_grant)
  );

  region_steering_mutant_96 mutant_96 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .steer_enable(steer_enable),
    .demand_grant(demand_grant),
    .demand_region(demand_region_quarter[37:2]),
    .demand_entry(demand_entry),
    .allocate_entry(allocate_entry),
    .result_valid(result_valid),
    .target_quarters(target_quarters),
    .context_entry(mutant_context_entry[1]),
    .context_mask(context_mask),
    .target_bank_free(target_bank_free),
    .target_inflight(target_inflight),
    .target_request(mutant_target_request[1]),
    .target_region_quarter(mutant_target_region_quarter[1]),
    .target_entry(mutant_target_entry[1]),
    .target_grant(target_grant)
  );

  // reset at the first edge
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // no quarter is eligible without a steering context
  always_comb begin
    if (started) begin
      no_context_no_quarter: assert (original.context_valid || original.eligible == '0);
    end
  end

  // the mutants keep the original's state and outputs
  always_comb begin
    if (started) begin
      assert (!original.context_valid || mutant_4.context_valid);
      for (int mutant = 0; mutant < 2; mutant++) begin
        assert (mutant_context_entry[mutant] == context_entry);
        assert (mutant_target_request[mutant] == target_request);
        assert (mutant_target_region_quarter[mutant] == target_region_quarter);
        assert (mutant_target_entry[mutant] == target_entry);
      end
      assert (mutant_4.pending == original.pending && mutant_96.pending == original.pending);
      assert (mutant_4.context_region == original.context_region && mutant_96.context_region == original.context_region);
    end
  end

endmodule
