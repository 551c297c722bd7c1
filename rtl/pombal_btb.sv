module pombal_btb #(
  parameter int INSTALL_FILTER_DEPTH = 52
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_addr,

  input  logic [7:0]  l1_busy,

  output logic        inst0_valid,
  output logic [79:0] inst0_entry,
  output logic        inst1_valid,
  output logic [79:0] inst1_entry,

  input  logic        vic_valid,
  output logic        vic_ready,
  input  logic [95:0] vic_entry,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [95:0] res_entry,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic reset_n;
  logic ready_reset_n;

  logic apb_request;
  logic [11:2] apb_request_address;
  logic apb_request_write;
  logic [31:0] apb_request_write_data;
  logic apb_acknowledge;
  logic core_idle;
  logic [31:0] apb_response_data;
  logic apb_response_error;

  logic steer_enable;
  logic request_filter_enable;
  logic install_filter_enable;
  logic array_request;
  logic array_write;
  logic [7:0] array_set;
  logic [3:0] array_way;
  logic [63:0] array_write_data;
  logic array_grant_done;
  logic [63:0] array_read_data;
  logic table_clear_busy;

  logic count_request;
  logic count_request_dropped;
  logic count_set_read;
  logic count_victim;
  logic count_resolved;
  logic count_not_stored;
  logic [1:0] count_install;
  logic [3:0] count_duplicate;
  logic [3:0] count_discard;
  logic [3:0] count_parity_error;
  logic count_refresh;

  logic demand_valid;
  logic [37:0] demand_region_quarter;
  logic [15:0] demand_entry;
  logic [15:0] allocate_entry;
  logic demand_bank;
  logic demand_grant;

  logic target_request;
  logic [37:0] target_region_quarter;
  logic [15:0] target_entry;
  logic target_bank;
  logic target_bank_free;
  logic target_inflight;
  logic target_grant;
  logic [15:0] context_entry;
  logic [3:0] context_mask;

  logic writeback_valid;
  logic writeback_urgent;
  logic [7:0] writeback_set;
  logic [11:0] writeback_way;
  logic [63:0] writeback_data;
  logic [45:0] writeback_address;
  logic writeback_victim;
  logic writeback_grant;
  logic writeback_block;
  logic writeback_filter_hit;
  logic writeback_resolved;
  logic writeback_staged;
  logic writeback_head_loaded;

  logic read_grant;
  logic read_bank;
  logic [1:0] read_inflight;
  logic cancel_clear;
  logic [15:0] cancel_entry;
  logic [1:0] cancel_quarter;
  logic request_block;

  logic [11:0] chip_enable;
  logic write_enable;
  logic [7:0] set;
  logic [63:0] write_data;
  logic [11:0][63:0] read_data;

  logic compare_lookup;
  logic [20:0] compare_tag;
  logic [19:0] compare_page;
  logic compare_array_read;
  logic [11:0] compare_array_way;
  logic [11:0] hit;
  logic [11:0][41:0] hit_fields;
  logic [3:0] target_quarters;
  logic [11:0][7:0] hit_offset;
  logic [11:0] filter_hit;

  logic staging_valid;
  logic staging_bank;
  logic [37:0] staging_region_quarter;
  logic [15:0] staging_entry;
  logic steering_result;

  logic [1:0][37:0] staged_region_quarter;
  logic [7:0] candidate_valid;
  logic [7:0] candidate_bank;
  logic [7:0][38:0] candidate_fields;
  logic [7:0][7:0] candidate_ahead;
  logic [1:0][11:0][7:0] candidate_slot;
  logic [1:0] all_candidates;
  logic [7:0] picked_level;
  logic [1:0][11:0][7:0] picked_slot;
  logic [1:0] emptied;
  logic discard_clear;
  logic [15:0] discard_entry;
  logic [1:0] discard_quarter;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  reset_sync core_reset_sync (
    .clock(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  // the ready outputs are forced low by a synchronizer of their own, so that the path from rst_n
  // to the ready pins does not run through the reset tree of the core
  reset_sync ready_reset_sync (
    .clock(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(ready_reset_n)
  );

  apb_bridge apb_bridge (
    .clock(pclk),
    .reset_in_n(presetn),
    .core_reset_in_n(rst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(apb_request),
    .request_address(apb_request_address),
    .request_write(apb_request_write),
    .request_write_data(apb_request_write_data),
    .acknowledge(apb_acknowledge),
    .core_idle(core_idle),
    .response_data(apb_response_data),
    .response_error(apb_response_error)
  );

  control_registers control_registers (
    .clock(clk),
    .reset_n(reset_n),
    .request(apb_request),
    .request_address(apb_request_address),
    .request_write(apb_request_write),
    .request_write_data(apb_request_write_data),
    .acknowledge(apb_acknowledge),
    .core_idle(core_idle),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .steer_enable(steer_enable),
    .request_filter_enable(request_filter_enable),
    .install_filter_enable(install_filter_enable),
    .array_request(array_request),
    .array_write(array_write),
    .array_set(array_set),
    .array_way(array_way),
    .array_write_data(array_write_data),
    .array_grant_done(array_grant_done),
    .array_read_data(array_read_data),
    .table_clear_busy(table_clear_busy),
    .count_request(count_request),
    .count_request_dropped(count_request_dropped),
    .count_set_read(count_set_read),
    .count_victim(count_victim),
    .count_resolved(count_resolved),
    .count_not_stored(count_not_stored),
    .count_install(count_install),
    .count_duplicate(count_duplicate),
    .count_discard(count_discard),
    .count_parity_error(count_parity_error),
    .count_refresh(count_refresh)
  );

  // a resolved branch's write that finds its branch held in the installed-tag filter
  assign count_refresh = count_resolved && writeback_filter_hit;

  request_filter request_filter (
    .clock(clk),
    .reset_n(reset_n),
    .ready_reset_n(ready_reset_n),
    .scan_en(scan_en),
    .request_filter_enable(request_filter_enable),
    .req_valid(req_valid),
    .req_addr(req_addr[47:10]),
    .req_ready(req_ready),
    .request_block(request_block),
    .demand_valid(demand_valid),
    .demand_region_quarter(demand_region_quarter),
    .demand_entry(demand_entry),
    .allocate_entry(allocate_entry),
    .target_grant(target_grant),
    .target_entry(target_entry),
    .target_quarter(target_region_quarter[1:0]),
    .cancel_clear(cancel_clear),
    .cancel_entry(cancel_entry),
    .cancel_quarter(cancel_quarter),
    .discard_clear(discard_clear),
    .discard_entry(discard_entry),
    .discard_quarter(discard_quarter),
    .writeback_grant(writeback_grant),
    .writeback_region_quarter(writeback_address[45:8]),
    .context_entry(context_entry),
    .context_mask(context_mask),
    .count_request(count_request),
    .count_request_dropped(count_request_dropped)
  );

  region_steering region_steering (
    .clock(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .steer_enable(steer_enable),
    .demand_grant(demand_grant),
    .demand_region(demand_region_quarter[37:2]),
    .demand_entry(demand_entry),
    .allocate_entry(allocate_entry),
    .result_valid(steering_result),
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

  array_scheduler array_scheduler (
    .clock(clk),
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
    .array_grant_done(array_grant_done),
    .demand_grant(demand_grant),
    .target_grant(target_grant),
    .writeback_grant(writeback_grant),
    .read_grant(read_grant),
    .read_bank(read_bank),
    .cancel_clear(cancel_clear),
    .cancel_entry(cancel_entry),
    .cancel_quarter(cancel_quarter),
    .request_block(request_block),
    .writeback_block(writeback_block),
    .table_clear_busy(table_clear_busy),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .set(set),
    .write_data(write_data),
    .compare_lookup(compare_lookup),
    .compare_tag(compare_tag),
    .compare_page(compare_page),
    .compare_array_read(compare_array_read),
    .compare_array_way(compare_array_way),
    .staging_valid(staging_valid),
    .staging_bank(staging_bank),
    .staging_region_quarter(staging_region_quarter),
    .staging_entry(staging_entry),
    .steering_result(steering_result),
    .read_inflight(read_inflight),
    .target_inflight(target_inflight),
    .count_set_read(count_set_read)
  );

  way_array way_array (
    .clock(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .set(set),
    .write_data(write_data),
    .read_data(read_data)
  );

  tag_compare tag_compare (
    .clock(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_data(read_data),
    .lookup(compare_lookup),
    .lookup_tag(compare_tag),
    .lookup_page(compare_page),
    .array_read(compare_array_read),
    .array_way(compare_array_way),
    .hit(hit),
    .hit_fields(hit_fields),
    .target_quarters(target_quarters),
    .array_read_data(array_read_data),
    .count_parity_error(count_parity_error)
  );

  for (genvar slot = 0; slot < 12; slot++) begin : offsets
    assign hit_offset[slot] = hit_fields[slot][37:30];
  end

  install_filter #(
    .DEPTH(INSTALL_FILTER_DEPTH)
  ) install_filter (
    .clock(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lookup_region_quarter(staging_region_quarter),
    .lookup_offset(hit_offset),
    .lookup_hit(filter_hit),
    .insert0_valid(inst0_valid),
    .insert0_address(inst0_entry[79:34]),
    .insert1_valid(inst1_valid),
    .insert1_address(inst1_entry[79:34]),
    .probe_grant(writeback_grant),
    .probe_address(writeback_address),
    .probe_hit(writeback_filter_hit)
  );

  staging_buffer staging_buffer (
    .clock(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .install_filter_enable(install_filter_enable),
    .write_valid(staging_valid),
    .write_bank(staging_bank),
    .write_region_quarter(staging_region_quarter),
    .write_entry(staging_entry),
    .hit(hit),
    .hit_fields(hit_fields),
    .filter_hit(filter_hit),
    .read_grant(read_grant),
    .read_bank(read_bank),
    .read_demand(demand_grant),
    .read_inflight(read_inflight),
    .allocate_entry(allocate_entry),
    .allocate_region(demand_region_quarter[37:2]),
    .writeback_resolved(writeback_resolved),
    .writeback_region_quarter(writeback_address[45:8]),
    .writeback_head_loaded(writeback_head_loaded),
    .writeback_staged(writeback_staged),
    .picked_level(picked_level),
    .picked_slot(picked_slot),
    .emptied(emptied),
    .bank_region_quarter(staged_region_quarter),
    .candidate_valid(candidate_valid),
    .candidate_bank(candidate_bank),
    .candidate_fields(candidate_fields),
    .candidate_ahead(candidate_ahead),
    .candidate_slot(candidate_slot),
    .all_candidates(all_candidates),
    .demand_bank(demand_bank),
    .target_bank(target_bank),
    .target_bank_free(target_bank_free),
    .discard_clear(discard_clear),
    .discard_entry(discard_entry),
    .discard_quarter(discard_quarter),
    .count_duplicate(count_duplicate),
    .count_discard(count_discard)
  );

  install_picker install_picker (
    .clock(clk),
    .reset_n(reset_n),
    .l1_busy(l1_busy),
    .bank_region_quarter(staged_region_quarter),
    .candidate_valid(candidate_valid),
    .candidate_bank(candidate_bank),
    .candidate_fields(candidate_fields),
    .candidate_ahead(candidate_ahead),
    .candidate_slot(candidate_slot),
    .all_candidates(all_candidates),
    .picked_level(picked_level),
    .picked_slot(picked_slot),
    .emptied(emptied),
    .inst0_valid(inst0_valid),
    .inst0_entry(inst0_entry),
    .inst1_valid(inst1_valid),
    .inst1_entry(inst1_entry),
    .count_install(count_install)
  );

  assign writeback_resolved = writeback_valid && !writeback_victim;

  writeback_queue writeback_queue (
    .clock(clk),
    .reset_n(reset_n),
    .ready_reset_n(ready_reset_n),
    .scan_en(scan_en),
    .vic_valid(vic_valid),
    .vic_ready(vic_ready),
    .vic_entry(vic_entry),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_entry(res_entry),
    .ready_block(writeback_block),
    .writeback_valid(writeback_valid),
    .writeback_urgent(writeback_urgent),
    .writeback_set(writeback_set),
    .writeback_way(writeback_way),
    .writeback_data(writeback_data),
    .writeback_address(writeback_address),
    .writeback_victim(writeback_victim),
    .head_loaded(writeback_head_loaded),
    .writeback_grant(writeback_grant),
    .count_victim(count_victim),
    .count_resolved(count_resolved),
    .count_not_stored(count_not_stored)
  );

endmodule
