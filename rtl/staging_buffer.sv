module staging_buffer (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,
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
  input  logic [35:0]            allocate_region,

  input  logic                   writeback_resolved,
  input  logic [37:0]            writeback_region_quarter,
  input  logic                   writeback_head_loaded,
  output logic                   writeback_staged,

  input  logic [7:0]             picked_level,
  input  logic [1:0][11:0][7:0]  picked_slot,
  input  logic [1:0]             emptied,
  output logic [1:0][37:0]       bank_region_quarter,
  output logic [7:0]             candidate_valid,
  output logic [7:0]             candidate_bank,
  output logic [7:0][38:0]       candidate_fields,
  output logic [7:0][7:0]        candidate_ahead,
  output logic [1:0][11:0][7:0]  candidate_slot,
  output logic [1:0]             all_candidates,

  output logic                   demand_bank,
  output logic                   target_bank,
  output logic                   target_bank_free,

  output logic                   discard_clear,
  output logic [15:0]            discard_entry,
  output logic [1:0]             discard_quarter,
  output logic [3:0]             count_duplicate,
  output logic [3:0]             count_discard
);

  logic [11:0][38:0] written_fields;
  logic [11:0][7:0] written_level;
  logic [1:0][11:0][7:0] valid_level;
  logic [1:0][11:0][38:0] fields;
  logic first_bank;
  logic [1:0][7:0][11:0] bank_match;
  logic [1:0][7:0][11:0] match_through;
  logic [1:0][7:0] bank_present;
  logic [1:0][7:0][7:0] bank_ahead;
  logic [1:0][15:0] bank_entry;
  logic write_allocated;
  logic [1:0] bank_allocated;
  logic [1:0][15:0] bank_follow;
  logic [1:0] demand_newest;
  logic [1:0] target_kind;
  logic older_bank;
  logic [1:0] free;
  logic [1:0] bank_clock;
  logic [1:0] bank_write;
  logic other_bank;
  logic other_region_match;
  logic [11:0][38:0] other_fields;
  logic [11:0][7:0] other_level;
  logic [1:0][3:0] valid_count;
  logic [1:0][7:0] picked_in_bank;
  logic [1:0] bank_empty;
  logic [1:0] region_match;
  logic [1:0] staged_quarter;
  logic [1:0] discard_next;
  logic [1:0] discard_staged;
  logic [1:0] match_registered;
  logic [1:0] bank_enable;
  logic [1:0] bank_clocked;
  logic [1:0][7:0] candidate_in_bank;
  logic [1:0][11:0] entry_candidate;
  logic [3:0] written_count;
  logic [7:0] written_picked;
  logic [11:0] other_duplicate;
  logic [11:0] duplicate_next;
  logic [11:0] duplicate;

  function automatic logic at_least_two(input logic [7:0] bits);
    logic low_two;
    logic high_two;
    low_two = ((bits[0] || bits[1]) && (bits[2] || bits[3])) || (bits[0] && bits[1]) || (bits[2] && bits[3]);
    high_two = ((bits[4] || bits[5]) && (bits[6] || bits[7])) || (bits[4] && bits[5]) || (bits[6] && bits[7]);
    at_least_two = ((|bits[3:0]) && (|bits[7:4])) || low_two || high_two;
  endfunction

  // A resolved branch at the head of the write-back queue discards the entries staged from its
  // quarter, in a bank with no read in flight into it, and waits for its write until no bank holds
  // such entries. The discard is registered, so that the bank's clock gate and state start from a
  // flip-flop, and a discarded bank is cleared as at a reset one cycle after the compare.
  for (genvar bank = 0; bank < 2; bank++) begin : refreshes
    assign region_match[bank] = bank_region_quarter[bank] == writeback_region_quarter;
    assign staged_quarter[bank] = !bank_empty[bank] && region_match[bank];
    assign discard_next[bank] = writeback_resolved && staged_quarter[bank] && !read_inflight[bank];
    assign bank_enable[bank] = bank_write[bank] || !reset_n || discard_staged[bank];
  end

  // The wait reads the compare as registered at the last edge, so that the scheduler's grant starts
  // from flip-flops and not from the 38-bit compare. A non-empty bank counts as holding the head's
  // quarter while its registered compare matched, and for one cycle after the bank's clock ran or
  // the head was loaded, since the compare of the edge before does not cover the new contents.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      discard_staged <= '0;
      match_registered <= '0;
    end else begin
      discard_staged <= discard_next;
      match_registered <= region_match;
    end
    bank_clocked <= bank_enable;
  end

  assign writeback_staged = |(~bank_empty & (match_registered | bank_clocked | {2{writeback_head_loaded}}));

  assign other_bank = !write_bank;
  assign bank_write[0] = write_valid && !write_bank;
  assign bank_write[1] = write_valid && write_bank;

  // staged form: counter, type, offset[7:3] and target, and pc[4:2] as the first-level bank one-hot
  for (genvar slot = 0; slot < 12; slot++) begin : forms
    assign written_fields[slot] = {hit_fields[slot][41:33], hit_fields[slot][29:0]};
    assign written_level[slot] = 8'd1 << hit_fields[slot][32:30];
  end

  // duplicates against the other bank and the installed-tag filter
  assign other_fields = other_bank ? fields[1] : fields[0];
  assign other_level = other_bank ? valid_level[1] : valid_level[0];
  assign other_region_match = (other_bank ? bank_region_quarter[1] : bank_region_quarter[0]) == write_region_quarter;

  for (genvar slot = 0; slot < 12; slot++) begin : slots
    assign other_duplicate[slot] = other_region_match && other_fields[slot][34:30] == written_fields[slot][34:30] && (other_level[slot] & written_level[slot]) != '0;
    assign duplicate_next[slot] = hit[slot] && (other_duplicate[slot] || (install_filter_enable && filter_hit[slot]));
  end

  // each staged entry is held valid as the one-hot of its first-level bank, zero when empty, so
  // that the candidate search starts at a flip-flop
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_level <= '0;
      duplicate <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < 12; slot++) begin
          if (bank_write[bank]) begin
            valid_level[bank][slot] <= written_level[slot] & {8{hit[slot] && !duplicate_next[slot]}};
          end else if (discard_staged[bank]) begin
            valid_level[bank][slot] <= '0;
          end else begin
            valid_level[bank][slot] <= valid_level[bank][slot] & ~picked_slot[bank][slot];
          end
        end
      end
      duplicate <= {12{write_valid}} & duplicate_next;
    end
  end

  // entries held in each bank, and the picked candidates among them
  always_comb begin
    valid_count = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 12; slot++) begin
        valid_count[bank] = valid_count[bank] + 4'(valid_level[bank][slot] != '0);
      end
    end
  end

  assign candidate_in_bank[0] = candidate_valid & ~candidate_bank;
  assign candidate_in_bank[1] = candidate_valid & candidate_bank;
  assign picked_in_bank[0] = picked_level & candidate_in_bank[0];
  assign picked_in_bank[1] = picked_level & candidate_in_bank[1];

  for (genvar bank = 0; bank < 2; bank++) begin : empties
    for (genvar slot = 0; slot < 12; slot++) begin : slots
      assign entry_candidate[bank][slot] = valid_level[bank][slot] == '0 || candidate_slot[bank][slot] != '0;
    end
    assign all_candidates[bank] = &entry_candidate[bank];
  end

  // a bank is left empty by the pick when all its entries are candidates and all of them are
  // picked; the empty flags are registered, so that the read grant starts at a register, and the
  // discard count is kept as the overwritten bank's entries and its picks
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_empty <= '1;
      written_count <= '0;
      written_picked <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          bank_empty[bank] <= (hit & ~duplicate_next) == '0;
        end else begin
          bank_empty[bank] <= emptied[bank] || discard_staged[bank];
        end
      end
      if (write_valid) begin
        written_count <= write_bank ? valid_count[1] : valid_count[0];
        written_picked <= write_bank ? picked_in_bank[1] : picked_in_bank[0];
      end else begin
        written_count <= '0;
        written_picked <= '0;
      end
    end
  end

  // bank contents
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    clock_gate bank_gate (
      .clock(clock),
      .enable(bank_enable[bank]),
      .test_enable(scan_en),
      .gated_clock(bank_clock[bank])
    );

    logic [37:0] stored_region_quarter;
    logic [11:0][38:0] stored_fields;

    always_ff @(posedge bank_clock[bank]) begin
      stored_region_quarter <= write_region_quarter;
      stored_fields <= written_fields;
    end

    assign bank_region_quarter[bank] = stored_region_quarter;
    assign fields[bank] = stored_fields;
  end

  // Each bank's request-filter entry follows the bank's region: an entry reallocated to another
  // region is dropped, and one allocated to the bank's region is taken, so that a discard, one cycle
  // after the staging write, clears the bit in the entry that holds the region then. A region is
  // allocated only when no entry holds it, so a bank holds at most one entry.
  assign write_allocated = write_region_quarter[37:2] == allocate_region;
  for (genvar bank = 0; bank < 2; bank++) begin : entries
    assign bank_allocated[bank] = bank_region_quarter[bank][37:2] == allocate_region;
    assign bank_follow[bank] = (bank_entry[bank] & ~allocate_entry) | (allocate_entry & {16{bank_allocated[bank]}});
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_entry <= '0;
      discard_entry <= '0;
      discard_quarter <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          bank_entry[bank] <= (write_entry & ~allocate_entry) | (allocate_entry & {16{write_allocated}});
        end else if (discard_staged[bank]) begin
          bank_entry[bank] <= '0;
        end else begin
          bank_entry[bank] <= bank_follow[bank];
        end
      end
      discard_entry <= write_bank ? bank_follow[1] : bank_follow[0];
      discard_quarter <= write_bank ? bank_region_quarter[1][1:0] : bank_region_quarter[0][1:0];
    end
  end

  // bank order and kind of read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      older_bank <= 1'b0;
      demand_newest <= '0;
      target_kind <= '0;
    end else if (read_grant) begin
      older_bank <= !read_bank;
      if (read_demand) begin
        demand_newest <= read_bank ? 2'b10 : 2'b01;
      end else begin
        demand_newest[read_bank] <= 1'b0;
      end
      target_kind[read_bank] <= !read_demand;
    end
  end

  assign first_bank = demand_newest[1] || (!demand_newest[0] && older_bank);

  // staged entries of each first-level bank, and those at or before each slot
  for (genvar bank = 0; bank < 2; bank++) begin : levels
    for (genvar level = 0; level < 8; level++) begin : level_matches
      for (genvar slot = 0; slot < 12; slot++) begin : slots
        assign bank_match[bank][level][slot] = valid_level[bank][slot][level];
        assign match_through[bank][level][slot] = |bank_match[bank][level][slot:0];
      end
      assign bank_present[bank][level] = bank_match[bank][level] != '0;
    end
  end

  // within each staging bank, the first-level banks with an entry ahead of each bank's first entry
  always_comb begin
    bank_ahead = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int level = 0; level < 8; level++) begin
        for (int other = 0; other < 8; other++) begin
          bank_ahead[bank][level][other] = |(bank_match[bank][other] & ~match_through[bank][level]);
        end
      end
    end
  end

  // candidate of each first-level bank, its first entry in the picker's order (the first bank's
  // slots, then the other bank's), prepared from registered state before l1_busy arrives
  assign candidate_valid = bank_present[0] | bank_present[1];

  for (genvar level = 0; level < 8; level++) begin : candidates
    assign candidate_bank[level] = first_bank ? bank_present[1][level] : !bank_present[0][level];
    assign candidate_ahead[level] = first_bank ? bank_ahead[1][level] | (bank_ahead[0][level] & {8{!bank_present[1][level]}}) : bank_ahead[0][level] | (bank_ahead[1][level] & {8{!bank_present[0][level]}});
  end

  for (genvar bank = 0; bank < 2; bank++) begin : candidate_slots
    for (genvar slot = 0; slot < 12; slot++) begin : slots
      for (genvar level = 0; level < 8; level++) begin : levels
        if (slot == 0) begin : first
          assign candidate_slot[bank][slot][level] = bank_match[bank][level][slot] && (candidate_bank[level] == 1'(bank));
        end else begin : later
          assign candidate_slot[bank][slot][level] = bank_match[bank][level][slot] && !match_through[bank][level][slot - 1] && (candidate_bank[level] == 1'(bank));
        end
      end
    end
  end

  always_comb begin
    candidate_fields = '0;
    for (int level = 0; level < 8; level++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < 12; slot++) begin
          candidate_fields[level] = candidate_fields[level] | (fields[bank][slot] & {39{candidate_slot[bank][slot][level]}});
        end
      end
    end
  end

  // bank choice for the next read
  assign free[0] = bank_empty[0] && !read_inflight[0];
  assign free[1] = bank_empty[1] && !read_inflight[1];

  always_comb begin
    if (free[0]) begin
      demand_bank = 1'b0;
    end else if (free[1]) begin
      demand_bank = 1'b1;
    end else if (target_kind[0] && target_kind[1]) begin
      demand_bank = older_bank;
    end else if (target_kind[0] || target_kind[1]) begin
      demand_bank = target_kind[1];
    end else begin
      demand_bank = older_bank;
    end
  end

  assign target_bank = !free[0];
  assign target_bank_free = free[0] || free[1];

  // event counts
  assign count_discard = written_count - 4'(written_picked != '0) - 4'(at_least_two(written_picked));
  assign discard_clear = count_discard != '0;

  always_comb begin
    count_duplicate = '0;
    for (int slot = 0; slot < 12; slot++) begin
      count_duplicate = count_duplicate + 4'(duplicate[slot]);
    end
  end

endmodule
