module filter_check #(
  parameter bit NEGATIVE = 1'b0,
  parameter int DEPTH = 52
) (
  input  logic             reset_n,
  input  logic [37:0]      lookup_region_quarter,
  input  logic [11:0][7:0] lookup_offset,
  input  logic             insert0_valid,
  input  logic [45:0]      insert0_address,
  input  logic             insert1_valid,
  input  logic [45:0]      insert1_address,
  input  logic             probe_grant,
  input  logic             probe_victim,
  input  logic [45:0]      probe_address
);

  logic clock;

  clock_toggle clock_source (
    .clock(clock)
  );

  // outputs of the original, then of mutants 90 and 93
  logic [2:0][11:0] lookup_hit;
  logic [2:0] probe_hit;

  // all in functional mode, so that the clock gates open on their enables alone
  install_filter #(
    .DEPTH(DEPTH)
  ) original (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .lookup_region_quarter(lookup_region_quarter),
    .lookup_offset(lookup_offset),
    .lookup_hit(lookup_hit[0]),
    .insert0_valid(insert0_valid),
    .insert0_address(insert0_address),
    .insert1_valid(insert1_valid),
    .insert1_address(insert1_address),
    .probe_grant(probe_grant),
    .probe_victim(probe_victim),
    .probe_address(probe_address),
    .probe_hit(probe_hit[0])
  );

  install_filter_mutant_90 #(
    .DEPTH(DEPTH)
  ) mutant_90 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .lookup_region_quarter(lookup_region_quarter),
    .lookup_offset(lookup_offset),
    .lookup_hit(lookup_hit[1]),
    .insert0_valid(insert0_valid),
    .insert0_address(insert0_address),
    .insert1_valid(insert1_valid),
    .insert1_address(insert1_address),
    .probe_grant(probe_grant),
    .probe_victim(probe_victim),
    .probe_address(probe_address),
    .probe_hit(probe_hit[1])
  );

  install_filter_mutant_93 #(
    .DEPTH(DEPTH)
  ) mutant_93 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .lookup_region_quarter(lookup_region_quarter),
    .lookup_offset(lookup_offset),
    .lookup_hit(lookup_hit[2]),
    .insert0_valid(insert0_valid),
    .insert0_address(insert0_address),
    .insert1_valid(insert1_valid),
    .insert1_address(insert1_address),
    .probe_grant(probe_grant),
    .probe_victim(probe_victim),
    .probe_address(probe_address),
    .probe_hit(probe_hit[2])
  );

  // reset at the first edge
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // the fill pointer selects the lane that an entry loads in reset, so the negative variant starts
  // it equal on every side, and only an entry that one side leaves unloaded can then differ
  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (!NEGATIVE || (mutant_90.pointer == original.pointer && mutant_93.pointer == original.pointer));
    end
  end

  // control state equal in every cycle
  always_comb begin
    if (started) begin
      assert (mutant_90.pointer == original.pointer);
      assert (mutant_93.pointer == original.pointer);
      assert (mutant_90.valid == original.valid);
      assert (mutant_93.valid == original.valid);
      assert (mutant_90.victim_pending == original.victim_pending);
      assert (mutant_93.victim_pending == original.victim_pending);
    end
  end

  // an entry that was not loaded in reset holds any value until its first write, which also sets
  // its valid bit; the negative variant compares every entry from reset and must fail
  logic [DEPTH-1:0] same_address;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    assign same_address[entry] = mutant_90.address[entry] == original.address[entry] && mutant_93.address[entry] == original.address[entry];
  end

  always_comb begin
    if (started) begin
      same_address_once_valid: assert (&(same_address | (NEGATIVE ? '0 : ~original.valid)));
    end
  end

  // matches by entry, lookup hits by slot and entry, then the outputs
  logic [2:0][11:0][DEPTH-1:0] slot_hit;
  logic same_matches;
  logic same_slot_hits;
  logic same_outputs;

  for (genvar slot = 0; slot < 12; slot++) begin : slots
    assign slot_hit[0][slot] = original.region_match & original.offset_match[slot];
    assign slot_hit[1][slot] = mutant_90.region_match & mutant_90.offset_match[slot];
    assign slot_hit[2][slot] = mutant_93.region_match & mutant_93.offset_match[slot];
  end

  assign same_matches = mutant_90.held == original.held && mutant_93.held == original.held
    && mutant_90.write_select == original.write_select && mutant_93.write_select == original.write_select
    && mutant_90.region_match == original.region_match && mutant_93.region_match == original.region_match
    && mutant_90.probe_match == original.probe_match && mutant_93.probe_match == original.probe_match;
  assign same_slot_hits = slot_hit[1] == slot_hit[0] && slot_hit[2] == slot_hit[0];
  assign same_outputs = lookup_hit[1] == lookup_hit[0] && lookup_hit[2] == lookup_hit[0]
    && probe_hit[1] == probe_hit[0] && probe_hit[2] == probe_hit[0];

  // each compare is asserted one solver step after the compares that it rests on, so that the
  // induction step finds those already proved; the outputs are still compared at every step
  logic [5:0] delayed;

  step_delay matches_delay (
    .d(!started || same_matches),
    .q(delayed[0])
  );

  step_delay slot_hits_delay_0 (
    .d(!started || same_slot_hits),
    .q(delayed[1])
  );

  step_delay slot_hits_delay_1 (
    .d(delayed[1]),
    .q(delayed[2])
  );

  step_delay outputs_delay_0 (
    .d(!started || same_outputs),
    .q(delayed[3])
  );

  step_delay outputs_delay_1 (
    .d(delayed[3]),
    .q(delayed[4])
  );

  step_delay outputs_delay_2 (
    .d(delayed[4]),
    .q(delayed[5])
  );

  always_comb begin
    if (started) begin
      same_matches_delayed: assert (delayed[0]);
      same_slot_hits_delayed: assert (delayed[2]);
      same_outputs_delayed: assert (delayed[5]);
    end
  end

endmodule
