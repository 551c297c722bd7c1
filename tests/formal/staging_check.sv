module staging_check #(
  parameter bit NEGATIVE = 1'b0
) (
  input  logic                   reset_n,
  input  logic                   install_filter_enable,
  input  logic                   write_valid,
  input  logic                   write_bank,
  input  logic [37:0]            write_region_quarter,
  input  logic [15:0]            write_entry,
  input  logic [11:0]            hit,
  input  logic [11:0][41:0]      hit_fields,
  input  logic [11:0]            filter_hit,
  input  logic                   read_grant,
  input  logic                   read_bank,
  input  logic                   read_demand,
  input  logic [1:0]             read_inflight,
  input  logic [15:0]            allocate_entry,
  input  logic [7:0]             picked_level,
  input  logic [1:0][11:0][7:0]  picked_slot,
  input  logic [1:0]             emptied
);

  logic clock;

  clock_toggle clock_source (
    .clock(clock)
  );

  // outputs of the original, then the mutant's
  logic [1:0][1:0][37:0] bank_region_quarter;
  logic [1:0][7:0] candidate_valid;
  logic [1:0][7:0] candidate_bank;
  logic [1:0][7:0][38:0] candidate_fields;
  logic [1:0][7:0][7:0] candidate_ahead;
  logic [1:0][1:0][11:0][7:0] candidate_slot;
  logic [1:0][1:0] all_candidates;
  logic [1:0] demand_bank;
  logic [1:0] target_bank;
  logic [1:0] target_bank_free;
  logic [1:0] discard_clear;
  logic [1:0][15:0] discard_entry;
  logic [1:0][1:0] discard_quarter;
  logic [1:0][3:0] count_duplicate;
  logic [1:0][3:0] count_discard;

  // both in functional mode, so that the clock gates open on their enables alone
  staging_buffer original (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .install_filter_enable(install_filter_enable),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_region_quarter(write_region_quarter),
    .write_entry(write_entry),
    .hit(hit),
    .hit_fields(hit_fields),
    .filter_hit(filter_hit),
    .read_grant(read_grant),
    .read_bank(read_bank),
    .read_demand(read_demand),
    .read_inflight(read_inflight),
    .allocate_entry(allocate_entry),
    .picked_level(picked_level),
    .picked_slot(picked_slot),
    .emptied(emptied),
    .bank_region_quarter(bank_region_quarter[0]),
    .candidate_valid(candidate_valid[0]),
    .candidate_bank(candidate_bank[0]),
    .candidate_fields(candidate_fields[0]),
    .candidate_ahead(candidate_ahead[0]),
    .candidate_slot(candidate_slot[0]),
    .all_candidates(all_candidates[0]),
    .demand_bank(demand_bank[0]),
    .target_bank(target_bank[0]),
    .target_bank_free(target_bank_free[0]),
    .discard_clear(discard_clear[0]),
    .discard_entry(discard_entry[0]),
    .discard_quarter(discard_quarter[0]),
    .count_duplicate(count_duplicate[0]),
    .count_discard(count_discard[0])
  );

  staging_buffer_mutant_108 mutant (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .install_filter_enable(install_filter_enable),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_region_quarter(write_region_quarter),
    .write_entry(write_entry),
    .hit(hit),
    .hit_fields(hit_fields),
    .filter_hit(filter_hit),
    .read_grant(read_grant),
    .read_bank(read_bank),
    .read_demand(read_demand),
    .read_inflight(read_inflight),
    .allocate_entry(allocate_entry),
    .picked_level(picked_level),
    .picked_slot(picked_slot),
    .emptied(emptied),
    .bank_region_quarter(bank_region_quarter[1]),
    .candidate_valid(candidate_valid[1]),
    .candidate_bank(candidate_bank[1]),
    .candidate_fields(candidate_fields[1]),
    .candidate_ahead(candidate_ahead[1]),
    .candidate_slot(candidate_slot[1]),
    .all_candidates(all_candidates[1]),
    .demand_bank(demand_bank[1]),
    .target_bank(target_bank[1]),
    .target_bank_free(target_bank_free[1]),
    .discard_clear(discard_clear[1]),
    .discard_entry(discard_entry[1]),
    .discard_quarter(discard_quarter[1]),
    .count_duplicate(count_duplicate[1]),
    .count_discard(count_discard[1])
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

  // bank 1 written since reset, and a write into it before that
  logic loaded;
  logic unloaded_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loaded <= 1'b0;
      unloaded_write <= 1'b0;
    end else begin
      loaded <= loaded || (write_valid && write_bank);
      unloaded_write <= write_valid && write_bank && !loaded;
    end
  end

  // until its first write bank 1 holds nothing valid, offers no candidate and no duplicate, and
  // counts no discard; the negative variant compares its contents from reset and must fail
  always_comb begin
    if (started) begin
      same_bank_once_loaded: assert ((!loaded && !NEGATIVE) || (bank_region_quarter[1][1] == bank_region_quarter[0][1] && mutant.fields[1] == original.fields[1]));
      if (!loaded) begin
        assert (original.valid_level[1] == '0);
        assert (candidate_slot[0][1] == '0);
        assert ((candidate_valid[0] & candidate_bank[0]) == '0);
        assert (write_bank || original.other_duplicate == '0);
      end
      if (unloaded_write) begin
        assert (count_discard[0] == '0);
      end
    end
  end

  // every other output and register is equal
  always_comb begin
    if (started) begin
      assert (bank_region_quarter[1][0] == bank_region_quarter[0][0]);
      assert (candidate_valid[1] == candidate_valid[0]);
      assert (candidate_bank[1] == candidate_bank[0]);
      assert (candidate_fields[1] == candidate_fields[0]);
      assert (candidate_ahead[1] == candidate_ahead[0]);
      assert (candidate_slot[1] == candidate_slot[0]);
      assert (all_candidates[1] == all_candidates[0]);
      assert (demand_bank[1] == demand_bank[0]);
      assert (target_bank[1] == target_bank[0]);
      assert (target_bank_free[1] == target_bank_free[0]);
      assert (discard_clear[1] == discard_clear[0]);
      assert (discard_entry[1] == discard_entry[0]);
      assert (!discard_clear[0] || discard_quarter[1] == discard_quarter[0]);
      assert (count_duplicate[1] == count_duplicate[0]);
      assert (count_discard[1] == count_discard[0]);
      assert (mutant.fields[0] == original.fields[0]);
      assert (mutant.valid_level == original.valid_level);
      assert (mutant.duplicate == original.duplicate);
      assert (mutant.bank_empty == original.bank_empty);
      assert (mutant.written_count == original.written_count);
      assert (mutant.written_picked == original.written_picked);
      assert (mutant.bank_entry == original.bank_entry);
      assert (mutant.older_bank == original.older_bank);
      assert (mutant.demand_newest == original.demand_newest);
      assert (mutant.target_kind == original.target_kind);
    end
  end

endmodule
