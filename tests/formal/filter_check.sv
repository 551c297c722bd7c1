module filter_check #(
  parameter bit NEGATIVE = 1'b0,
  parameter bit OUTPUTS = 1'b0,
  parameter int DEPTH = 52,
  parameter int FIRST = 0,
  parameter int LAST = DEPTH - 1,
  parameter int ENTRY_90 = 22,
  parameter int ENTRY_93 = 0
) (
  input  logic             reset_n,
  input  logic [37:0]      lookup_region_quarter,
  input  logic [11:0][7:0] lookup_offset,
  input  logic             insert0_valid,
  input  logic [45:0]      insert0_address,
  input  logic             insert1_valid,
  input  logic [45:0]      insert1_address,
  input  logic             probe_grant,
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
    .probe_address(probe_address),
    .probe_hit(probe_hit[2])
  );

  // reset at the first edge
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // the fill pointer selects the lane that an entry loads in reset, so it starts equal on every
  // side, as in one chip, and every entry that both sides load in reset is then equal
  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (mutant_90.pointer == original.pointer && mutant_93.pointer == original.pointer);
    end
  end

  // state relation, entries FIRST to LAST
  logic [DEPTH-1:0] same_address_90;
  logic [DEPTH-1:0] same_address_93;
  logic [DEPTH-1:0] unloaded_90;
  logic [DEPTH-1:0] unloaded_93;
  logic same_pointer;
  logic same_valid;
  logic same_victim_pending;
  logic same_address;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    assign same_address_90[entry] = mutant_90.address[entry] == original.address[entry];
    assign same_address_93[entry] = mutant_93.address[entry] == original.address[entry];
    assign unloaded_90[entry] = !NEGATIVE && entry == ENTRY_90 && !original.valid[entry];
    assign unloaded_93[entry] = !NEGATIVE && entry == ENTRY_93 && !original.valid[entry];
  end

  assign same_pointer = mutant_90.pointer == original.pointer && mutant_93.pointer == original.pointer;
  assign same_valid = mutant_90.valid[LAST:FIRST] == original.valid[LAST:FIRST]
    && mutant_93.valid[LAST:FIRST] == original.valid[LAST:FIRST];
  assign same_victim_pending = mutant_90.victim_pending[LAST:FIRST] == original.victim_pending[LAST:FIRST]
    && mutant_93.victim_pending[LAST:FIRST] == original.victim_pending[LAST:FIRST];
  assign same_address = &(same_address_90[LAST:FIRST] | unloaded_90[LAST:FIRST])
    && &(same_address_93[LAST:FIRST] | unloaded_93[LAST:FIRST]);

  // an entry's next state depends only on its own state, the pointer and the inputs, so the
  // relation is proved a few entries at a time, and the outputs task takes it as given for all
  always_comb begin
    if (started && !OUTPUTS) begin
      same_pointer_always: assert (same_pointer);
      same_valid_always: assert (same_valid);
      same_victim_pending_always: assert (same_victim_pending);
      same_address_once_valid: assert (same_address);
    end
  end

  // outputs
  always_comb begin
    if (started && OUTPUTS) begin
      assume (same_pointer && same_valid && same_victim_pending && same_address);
      same_lookup_hit: assert (lookup_hit[1] == lookup_hit[0] && lookup_hit[2] == lookup_hit[0]);
      same_probe_hit: assert (probe_hit[1] == probe_hit[0] && probe_hit[2] == probe_hit[0]);
    end
  end

endmodule
