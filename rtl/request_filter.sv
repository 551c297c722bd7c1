module request_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ready_reset_n,
  input  logic        scan_en,
  input  logic        request_filter_enable,

  input  logic        req_valid,
  input  logic [47:10] req_addr,
  output logic        req_ready,
  input  logic        request_block,

  output logic        demand_valid,
  output logic [37:0] demand_region_quarter,
  output logic [15:0] demand_entry,
  output logic [15:0] allocate_entry,

  input  logic        target_grant,
  input  logic [15:0] target_entry,
  input  logic [1:0]  target_quarter,
  input  logic        cancel_clear,
  input  logic [15:0] cancel_entry,
  input  logic [1:0]  cancel_quarter,
  input  logic        discard_clear,
  input  logic [15:0] discard_entry,
  input  logic [1:0]  discard_quarter,
  input  logic        writeback_grant,
  input  logic [37:0] writeback_region_quarter,

  input  logic [15:0] context_entry,
  output logic [3:0]  context_mask,

  output logic        count_request,
  output logic        count_request_dropped
);

  logic ready;
  logic request_valid;
  logic [37:0] request_region_quarter;
  logic [15:0] entry_valid;
  logic [15:0][35:0] entry_region;
  logic [15:0][3:0] entry_mask;
  logic [15:0][3:0] entry_mask_held;
  logic [15:0] entry_clock;
  logic [15:0] pointer;
  logic [15:0] region_hit;
  logic [15:0] region_hit_next;
  logic [15:0] stored_match;
  logic same_region;
  logic [15:0] writeback_match;
  logic region_held;
  logic quarter_read;
  logic dropped;
  logic writeback_clear;
  logic [15:0] quarter_hit;
  logic [3:0] demand_quarter;
  logic [15:0][3:0] writeback_pending;
  logic [3:0] target_quarter_bit;
  logic [3:0] cancel_quarter_bit;
  logic [3:0] discard_quarter_bit;
  logic [3:0] writeback_quarter_bit;
  logic [15:0][3:0] mask_set;
  logic [15:0][3:0] mask_clear;

  // request port register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ready <= !request_block;
      request_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clock) begin
    request_region_quarter <= req_addr;
    demand_quarter <= 4'd1 << req_addr[11:10];
  end

  // ready falls with the asynchronously asserted reset
  assign req_ready = ready && ready_reset_n;

  // the region lookup is done on the port a cycle ahead to shorten the grant path. An entry
  // allocated in that cycle is compared with the allocating request instead of its old region.
  assign same_region = request_region_quarter[37:2] == req_addr[47:12];

  for (genvar entry = 0; entry < 16; entry++) begin : lookups
    assign stored_match[entry] = entry_valid[entry] && entry_region[entry] == req_addr[47:12];
    assign region_hit_next[entry] = allocate_entry[entry] ? same_region : stored_match[entry];
    assign writeback_match[entry] = entry_valid[entry] && entry_region[entry] == writeback_region_quarter[37:2];
    assign quarter_hit[entry] = region_hit[entry] && (entry_mask_held[entry] & demand_quarter) != '0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      region_hit <= '0;
    end else begin
      region_hit <= region_hit_next;
    end
  end

  assign region_held = |region_hit;

  assign quarter_read = |quarter_hit;

  assign dropped = request_valid && request_filter_enable && quarter_read;
  assign demand_valid = request_valid && !dropped;
  assign demand_region_quarter = request_region_quarter;
  assign demand_entry = region_held ? region_hit : pointer;
  assign allocate_entry = (demand_valid && !region_held) ? pointer : '0;

  // quarter bits set by reads and cleared by cancels, discards and write-backs of either kind
  assign writeback_clear = writeback_grant;

  assign target_quarter_bit = 4'd1 << target_quarter;
  assign cancel_quarter_bit = 4'd1 << cancel_quarter;
  assign discard_quarter_bit = 4'd1 << discard_quarter;
  assign writeback_quarter_bit = 4'd1 << writeback_region_quarter[1:0];

  // a write-back's clear is registered and taken out of the masks in the next cycle, while every
  // reader sees the held masks, so that the late grant and filter probe reach a register directly;
  // no read grant or allocation sets a bit in a write-back's cycle
  for (genvar entry = 0; entry < 16; entry++) begin : masks
    assign entry_mask_held[entry] = entry_mask[entry] & ~writeback_pending[entry];
    assign mask_set[entry] = ((demand_valid && region_hit[entry]) ? demand_quarter : 4'd0) | ((target_grant && target_entry[entry]) ? target_quarter_bit : 4'd0);
    assign mask_clear[entry] = ((cancel_clear && cancel_entry[entry]) ? cancel_quarter_bit : 4'd0) | ((discard_clear && discard_entry[entry]) ? discard_quarter_bit : 4'd0);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_mask <= '0;
      writeback_pending <= '0;
      pointer <= 16'd1;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (allocate_entry[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_mask[entry] <= demand_quarter;
        end else begin
          entry_mask[entry] <= (entry_mask_held[entry] & ~mask_clear[entry]) | mask_set[entry];
        end
      end
      for (int entry = 0; entry < 16; entry++) begin
        writeback_pending[entry] <= (writeback_clear && writeback_match[entry]) ? writeback_quarter_bit : 4'd0;
      end
      if (|allocate_entry) begin
        pointer <= {pointer[14:0], pointer[15]};
      end
    end
  end

  // region tags
  for (genvar entry = 0; entry < 16; entry++) begin : entries
    clock_gate entry_gate (
      .clock(clock),
      .enable(allocate_entry[entry] || !reset_n),
      .test_enable(scan_en),
      .gated_clock(entry_clock[entry])
    );

    logic [35:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= request_region_quarter[37:2];
    end

    assign entry_region[entry] = stored;
  end

  // mask of the steering context's region
  always_comb begin
    context_mask = '0;
    for (int entry = 0; entry < 16; entry++) begin
      context_mask = context_mask | (entry_mask_held[entry] & {4{context_entry[entry]}});
    end
  end

  // event counts
  assign count_request = request_valid;
  assign count_request_dropped = dropped;

endmodule
