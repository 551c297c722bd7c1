module install_filter #(
  parameter int DEPTH = 64
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [37:0]      lookup_region_quarter,
  input  logic [11:0][7:0] lookup_offset,
  output logic [11:0]      lookup_hit,

  input  logic             insert0_valid,
  input  logic [45:0]      insert0_address,
  input  logic             insert1_valid,
  input  logic [45:0]      insert1_address,

  input  logic             probe_grant,
  input  logic [45:0]      probe_address,
  output logic             probe_hit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][45:0] address;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] victim_pending;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] entry_clock;
  logic [POINTER_WIDTH-1:0] pointer;
  logic [POINTER_WIDTH-1:0] pointer_plus_one;
  logic [POINTER_WIDTH-1:0] pointer_plus_two;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] region_match;
  logic [DEPTH-1:0] probe_match;
  logic [11:0][DEPTH-1:0] offset_match;
  logic [11:0][1:0] lane_offset_match;
  logic [1:0] lane_region_match;
  logic [1:0] lane_probe_match;
  logic write_clear;
  logic [45:0] even_address;
  logic [45:0] odd_address;
  logic even_probe_match;
  logic odd_probe_match;
  logic [DEPTH-1:0] victim_match;

  // a write-back's clear is registered and taken out of the valid bits in the next cycle, while the
  // lookups and probes see the held entries, so that the late grant reaches a register directly
  assign held = valid & ~victim_pending;

  // lookup of the staged offsets, region and quarter compared once per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : lookups
    assign region_match[entry] = held[entry] && address[entry][45:8] == lookup_region_quarter;
    for (genvar slot = 0; slot < 12; slot++) begin : slots
      assign offset_match[slot][entry] = address[entry][7:0] == lookup_offset[slot];
    end
  end

  assign lane_region_match[0] = insert0_valid && insert0_address[45:8] == lookup_region_quarter;
  assign lane_region_match[1] = insert1_valid && insert1_address[45:8] == lookup_region_quarter;

  for (genvar slot = 0; slot < 12; slot++) begin : slots
    assign lane_offset_match[slot][0] = insert0_address[7:0] == lookup_offset[slot];
    assign lane_offset_match[slot][1] = insert1_address[7:0] == lookup_offset[slot];
    assign lookup_hit[slot] = (|(region_match & offset_match[slot])) || (|(lane_region_match & lane_offset_match[slot]));
  end

  // probe by a write-back, and the clear by a write-back of either kind
  for (genvar entry = 0; entry < DEPTH; entry++) begin : probes
    assign probe_match[entry] = held[entry] && address[entry] == probe_address;
  end

  assign lane_probe_match[0] = insert0_valid && insert0_address == probe_address;
  assign lane_probe_match[1] = insert1_valid && insert1_address == probe_address;
  assign probe_hit = (|probe_match) || (|lane_probe_match);
  assign write_clear = probe_grant;

  // round robin fill, lane 0 at the pointer and lane 1 after it
  assign pointer_plus_one = (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  assign pointer_plus_two = (pointer_plus_one == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer_plus_one + 1'b1;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_select[entry] = (insert0_valid && pointer == POINTER_WIDTH'(entry)) || (insert1_valid && pointer_plus_one == POINTER_WIDTH'(entry));
    end
  end

  // with an even depth every even entry takes one lane and every odd entry the other, as the
  // pointer's parity selects, so no entry needs its own lane multiplexer
  assign even_address = pointer[0] ? insert1_address : insert0_address;
  assign odd_address = pointer[0] ? insert0_address : insert1_address;

  // installed entries are written from the install port registers, a cycle after the pick, to keep
  // this fan-out off the pick loop. The lookups and the probe also compare the port registers, and a
  // write-back granted in that cycle clears the new entries with the held ones, so the filter acts as if
  // filled at the pick.
  assign even_probe_match = pointer[0] ? lane_probe_match[1] : lane_probe_match[0];
  assign odd_probe_match = pointer[0] ? lane_probe_match[0] : lane_probe_match[1];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : victims
    if (entry % 2 == 0) begin : even
      assign victim_match[entry] = write_select[entry] ? even_probe_match : probe_match[entry];
    end else begin : odd
      assign victim_match[entry] = write_select[entry] ? odd_probe_match : probe_match[entry];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (insert1_valid) begin
      pointer <= pointer_plus_two;
    end else if (insert0_valid) begin
      pointer <= pointer_plus_one;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      victim_pending <= '0;
    end else begin
      valid <= write_select | held;
      victim_pending <= write_clear ? victim_match : '0;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    clock_gate entry_gate (
      .clock(clock),
      .enable(write_select[entry] || !reset_n),
      .test_enable(scan_en),
      .gated_clock(entry_clock[entry])
    );

    logic [45:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= (entry % 2 == 0) ? even_address : odd_address;
    end

    assign address[entry] = stored;
  end

endmodule
