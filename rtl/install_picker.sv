module install_picker (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [7:0]            l1_busy,
  input  logic [1:0][37:0]      bank_region_quarter,
  input  logic [7:0]            candidate_valid,
  input  logic [7:0]            candidate_bank,
  input  logic [7:0][38:0]      candidate_fields,
  input  logic [7:0][7:0]       candidate_ahead,
  input  logic [1:0][11:0][7:0] candidate_slot,
  input  logic [1:0]            all_candidates,
  output logic [7:0]            picked_level,
  output logic [1:0][11:0][7:0] picked_slot,
  output logic [1:0]            emptied,
  output logic                  inst0_valid,
  output logic [79:0]           inst0_entry,
  output logic                  inst1_valid,
  output logic [79:0]           inst1_entry,
  output logic [1:0]            count_install
);

  logic [7:0] eligible;
  logic [7:0][7:0] eligible_ahead;
  logic [7:0] lane0_bank;
  logic [7:0] lane1_bank;
  logic [1:0][7:0] candidate_in_bank;
  logic [38:0] lane0_fields;
  logic [38:0] lane1_fields;
  logic [2:0] lane0_level;
  logic [2:0] lane1_level;
  logic lane0_staging_bank;
  logic lane1_staging_bank;
  logic [37:0] lane0_region_quarter;
  logic [37:0] lane1_region_quarter;

  function automatic logic at_least_two(input logic [7:0] bits);
    logic low_two;
    logic high_two;
    low_two = ((bits[0] || bits[1]) && (bits[2] || bits[3])) || (bits[0] && bits[1]) || (bits[2] && bits[3]);
    high_two = ((bits[4] || bits[5]) && (bits[6] || bits[7])) || (bits[4] && bits[5]) || (bits[6] && bits[7]);
    at_least_two = ((|bits[3:0]) && (|bits[7:4])) || low_two || high_two;
  endfunction

  function automatic logic [2:0] encode(input logic [7:1] onehot);
    encode[2] = onehot[4] || onehot[5] || onehot[6] || onehot[7];
    encode[1] = onehot[2] || onehot[3] || onehot[6] || onehot[7];
    encode[0] = onehot[1] || onehot[3] || onehot[5] || onehot[7];
  endfunction

  // choice under l1_busy among the staging buffer's candidates, one per first-level bank
  // lane 0 takes the earliest candidate of a free bank, lane 1 the second earliest
  assign eligible = candidate_valid & ~l1_busy;

  for (genvar level = 0; level < 8; level++) begin : choices
    assign eligible_ahead[level] = candidate_ahead[level] & eligible;
    assign lane0_bank[level] = eligible[level] && !(|eligible_ahead[level]);
    assign lane1_bank[level] = eligible[level] && (|eligible_ahead[level]) && !at_least_two(eligible_ahead[level]);
  end

  // staged entries taken by the pick, and the staging banks that it leaves empty
  assign picked_level = lane0_bank | lane1_bank;
  assign candidate_in_bank[0] = candidate_valid & ~candidate_bank;
  assign candidate_in_bank[1] = candidate_valid & candidate_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : clears
    assign picked_slot[bank] = candidate_slot[bank] & {12{picked_level}};
    assign emptied[bank] = all_candidates[bank] && (candidate_in_bank[bank] & ~picked_level) == '0;
  end

  // eight-way select of the candidates
  always_comb begin
    lane0_fields = '0;
    lane1_fields = '0;
    for (int level = 0; level < 8; level++) begin
      lane0_fields = lane0_fields | (candidate_fields[level] & {39{lane0_bank[level]}});
      lane1_fields = lane1_fields | (candidate_fields[level] & {39{lane1_bank[level]}});
    end
  end

  assign lane0_level = encode(lane0_bank[7:1]);
  assign lane1_level = encode(lane1_bank[7:1]);
  assign lane0_staging_bank = |(lane0_bank & candidate_bank);
  assign lane1_staging_bank = |(lane1_bank & candidate_bank);
  assign lane0_region_quarter = lane0_staging_bank ? bank_region_quarter[1] : bank_region_quarter[0];
  assign lane1_region_quarter = lane1_staging_bank ? bank_region_quarter[1] : bank_region_quarter[0];

  // install port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      inst0_valid <= 1'b0;
      inst1_valid <= 1'b0;
    end else begin
      inst0_valid <= |eligible;
      inst1_valid <= at_least_two(eligible);
    end
  end

  // install entry: pc[47:2], tgt[31:2], type, counter
  // the candidate's first-level bank gives pc[4:2]
  always_ff @(posedge clock) begin
    inst0_entry <= {lane0_region_quarter, lane0_fields[34:30], lane0_level, lane0_fields[29:0], lane0_fields[36:35], lane0_fields[38:37]};
    inst1_entry <= {lane1_region_quarter, lane1_fields[34:30], lane1_level, lane1_fields[29:0], lane1_fields[36:35], lane1_fields[38:37]};
  end

  assign count_install = {1'b0, inst0_valid} + {1'b0, inst1_valid};

endmodule
