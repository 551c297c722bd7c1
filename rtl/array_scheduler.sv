module array_scheduler (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        demand_valid,
  input  logic [37:0] demand_region_quarter,
  input  logic [15:0] demand_entry,
  input  logic        demand_bank,
  input  logic [15:0] allocate_entry,

  input  logic        target_request,
  input  logic [37:0] target_region_quarter,
  input  logic [15:0] target_entry,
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
  input  logic [63:0] array_write_data,
  output logic        array_grant_done,

  output logic        demand_grant,
  output logic        target_grant,
  output logic        writeback_grant,
  output logic        read_grant,
  output logic        read_bank,
  output logic        cancel_clear,
  output logic [15:0] cancel_entry,
  output logic [1:0]  cancel_quarter,
  output logic        request_block,
  output logic        writeback_block,
  output logic        table_clear_busy,

  output logic [11:0] chip_enable,
  output logic        write_enable,
  output logic [7:0]  set,
  output logic [63:0] write_data,

  output logic        compare_lookup,
  output logic [20:0] compare_tag,
  output logic [19:0] compare_page,
  output logic        compare_array_read,
  output logic [11:0] compare_array_way,

  output logic        staging_valid,
  output logic        staging_bank,
  output logic [37:0] staging_region_quarter,
  output logic [15:0] staging_entry,
  output logic        steering_result,
  output logic [1:0]  read_inflight,
  output logic        target_inflight,

  output logic        count_set_read
);

  logic clearing;
  logic [7:0] clear_set;
  logic array_busy;
  logic [4:0] array_wait;
  logic array_pending;
  logic escalated;
  logic open_demand;
  logic open_writeback_urgent;
  logic open_target;
  logic open_writeback;
  logic open_array;
  logic array_grant;
  logic [11:0] array_way_select;

  // read stages: 0 at the grant register, 3 at the compare register
  logic [3:0] stage_lookup;
  logic [3:0] stage_array;
  logic [2:0] stage_array_read;
  // stage 0 of the current-read flags is stage_lookup[0], which synthesis merges with any copy
  logic [3:1] stage_current;
  logic [3:0] stage_cancel;
  logic [3:0] stage_demand;
  logic [3:0] stage_bank;
  logic [3:0][37:0] stage_region_quarter;
  logic [3:0][15:0] stage_entry;
  logic [2:0] stage_allocated;
  logic [2:0][15:0] entry_follow;
  logic [2:0][11:0] stage_way;
  logic [3:0] stage_live;
  logic [2:0] stage_cancelled;
  logic [2:0][1:0] stage_quarter;
  logic [1:0] read_inflight_next;
  logic [3:0] set_inflight;
  logic writeback_ready;
  logic target_inflight_next;

  // A resolved branch at the head of the queue takes part only when no read of its set is in
  // flight and no staging bank holds entries of its quarter, so that no word of the branch read
  // before its write is installed after it; the staging buffer discards such entries meanwhile.
  for (genvar stage = 0; stage < 4; stage++) begin : set_reads
    assign set_inflight[stage] = stage_lookup[stage] && stage_region_quarter[stage][7:0] == writeback_set;
  end

  assign writeback_ready = writeback_valid && (writeback_victim || (set_inflight == '0 && !writeback_staged));

  // priority: table clear, waited array access, demand read, full write-back queue,
  // target-quarter read, write-back, array access
  assign array_pending = array_request && !array_busy;
  assign escalated = array_pending && array_wait[4];
  assign open_demand = !clearing && !escalated;
  assign demand_grant = open_demand && demand_valid;
  assign open_writeback_urgent = open_demand && !demand_valid;
  assign open_target = open_writeback_urgent && !(writeback_ready && writeback_urgent);
  assign target_grant = open_target && target_request;
  assign open_writeback = open_target && !target_request;
  assign writeback_grant = (open_writeback_urgent && writeback_ready && writeback_urgent) || (open_writeback && writeback_ready);
  assign open_array = open_writeback && !writeback_ready;
  assign array_grant = (!clearing && escalated) || (open_array && array_pending);

  assign read_grant = demand_grant || target_grant;
  assign read_bank = demand_valid ? demand_bank : target_bank;
  assign array_way_select = 12'd1 << array_way;

  // table clear after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clearing <= clear_set != 8'd255;
      clear_set <= clear_set + 8'd1;
    end
  end

  assign table_clear_busy = clearing;
  assign writeback_block = clearing && clear_set != 8'd255;

  // array access wait; the request port is held off in the cycle before a waited access
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      array_busy <= 1'b0;
      array_wait <= '0;
    end else begin
      if (array_grant) begin
        array_busy <= 1'b1;
      end else if (stage_array[3]) begin
        array_busy <= 1'b0;
      end
      if (!array_pending || array_grant) begin
        array_wait <= '0;
      end else if (!array_wait[4]) begin
        array_wait <= array_wait + 5'd1;
      end
    end
  end

  assign request_block = writeback_block || (array_pending && !array_grant && array_wait == 5'd14);
  assign array_grant_done = stage_array[3];

  // operation register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      chip_enable <= '0;
      write_enable <= 1'b0;
    end else begin
      if (clearing || read_grant) begin
        chip_enable <= '1;
      end else if (array_grant) begin
        chip_enable <= array_way_select;
      end else if (writeback_grant) begin
        chip_enable <= writeback_way;
      end else begin
        chip_enable <= '0;
      end
      write_enable <= clearing || writeback_grant || (array_grant && array_write);
    end
  end

  always_ff @(posedge clock) begin
    if (clearing) begin
      set <= clear_set;
    end else if (array_grant) begin
      set <= array_set;
    end else if (demand_grant) begin
      set <= demand_region_quarter[7:0];
    end else if (target_grant) begin
      set <= target_region_quarter[7:0];
    end else begin
      set <= writeback_set;
    end
    if (array_grant) begin
      write_data <= array_write_data;
    end else if (writeback_grant) begin
      write_data <= writeback_data;
    end else begin
      write_data <= '0;
    end
  end

  // cancel of a live read into the bank that a demand read takes
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      stage_live[stage] = stage_lookup[stage] && !stage_cancel[stage];
    end
    for (int stage = 0; stage < 3; stage++) begin
      stage_cancelled[stage] = demand_grant && stage_live[stage] && stage_bank[stage] == demand_bank;
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : quarters
    assign stage_quarter[stage] = stage_region_quarter[stage][1:0];
  end

  // Each read's request-filter entry follows its region: an entry reallocated to another region is
  // dropped, and an entry allocated to the read's region is taken, so that a cancel clears the
  // quarter's bit in the entry that holds the region at the time of the cancel. A region is
  // allocated only when no entry holds it, so a read holds at most one entry.
  for (genvar stage = 0; stage < 3; stage++) begin : entries
    assign stage_allocated[stage] = stage_region_quarter[stage][37:2] == demand_region_quarter[37:2];
    assign entry_follow[stage] = (stage_entry[stage] & ~allocate_entry) | (allocate_entry & {16{stage_allocated[stage]}});
  end

  always_comb begin
    cancel_entry = '0;
    cancel_quarter = '0;
    for (int stage = 0; stage < 3; stage++) begin
      cancel_entry = cancel_entry | (stage_entry[stage] & {16{stage_cancelled[stage]}});
      cancel_quarter = cancel_quarter | (stage_quarter[stage] & {2{stage_cancelled[stage]}});
    end
  end

  assign cancel_clear = |stage_cancelled;

  // read stages
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_lookup <= '0;
      stage_array <= '0;
      stage_array_read <= '0;
      stage_current <= '0;
      stage_cancel <= '0;
    end else begin
      stage_lookup <= {stage_lookup[2:0], read_grant};
      stage_array <= {stage_array[2:0], array_grant};
      stage_array_read <= {stage_array_read[1:0], array_grant && !array_write};
      stage_current <= {stage_current[2:1], stage_lookup[0]} & ~{3{demand_grant}};
      stage_cancel <= {stage_cancel[2:0] | stage_cancelled, 1'b0};
    end
  end

  always_ff @(posedge clock) begin
    stage_demand <= {stage_demand[2:0], demand_grant};
    stage_bank <= {stage_bank[2:0], read_bank};
    stage_region_quarter <= {stage_region_quarter[2:0], demand_valid ? demand_region_quarter : target_region_quarter};
    stage_entry[3] <= entry_follow[2];
    stage_entry[2] <= entry_follow[1];
    stage_entry[1] <= entry_follow[0];
    stage_entry[0] <= demand_valid ? demand_entry : target_entry;
    stage_way <= {stage_way[1:0], array_way_select};
  end

  // outputs of the stages
  assign compare_lookup = stage_lookup[2];
  assign compare_tag = stage_region_quarter[2][28:8];
  assign compare_page = stage_region_quarter[2][21:2];
  assign compare_array_read = stage_array_read[2];
  assign compare_array_way = stage_way[2];

  assign staging_valid = stage_live[3];
  assign staging_bank = stage_bank[3];
  assign staging_region_quarter = stage_region_quarter[3];
  assign staging_entry = stage_entry[3];
  assign steering_result = stage_live[3] && stage_current[3];

  // the reads in flight are registered from the stages of the next cycle, so that the staging
  // bank and target-quarter checks ahead of the next grant start at a register
  always_comb begin
    read_inflight_next[0] = read_grant && !read_bank;
    read_inflight_next[1] = read_grant && read_bank;
    target_inflight_next = read_grant && !demand_grant;
    for (int stage = 1; stage < 4; stage++) begin
      read_inflight_next[0] = read_inflight_next[0] || (stage_live[stage - 1] && !stage_cancelled[stage - 1] && !stage_bank[stage - 1]);
      read_inflight_next[1] = read_inflight_next[1] || (stage_live[stage - 1] && !stage_cancelled[stage - 1] && stage_bank[stage - 1]);
      target_inflight_next = target_inflight_next || (stage_live[stage - 1] && !stage_cancelled[stage - 1] && !stage_demand[stage - 1]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_inflight <= '0;
      target_inflight <= 1'b0;
    end else begin
      read_inflight <= read_inflight_next;
      target_inflight <= target_inflight_next;
    end
  end

  assign count_set_read = read_grant;

endmodule
