`timescale 1ns/1ps

module pombal_btb_tb;

  localparam real WATCHDOG_NS = 200000.0;
  localparam int HISTORY_WINDOW = 1000;
  localparam int VERSIONS = 8;
  localparam int STAGED_WINDOW = 600;

  // the bench relies on the design's default INSTALL_FILTER_DEPTH, the depth chosen for the
  // specification's planned size, to predict evictions from the installed-tag filter
  localparam int FILTER_DEPTH = 52;

  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_CASES = 2;
  localparam int RUN_RESETS = 3;
  localparam int RUN_APB = 4;
  localparam int RUN_WRITEBACK = 5;
  localparam int RUN_BUSY = 6;
  localparam int RUN_PARITY = 7;
  localparam int RUN_REVIEW = 8;
  localparam int RUN_FILTERS = 9;
  localparam int RUN_REFRESH = 10;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_REQUESTS = 12'h010;
  localparam logic [11:0] ADDRESS_REQUESTS_DROPPED = 12'h014;
  localparam logic [11:0] ADDRESS_SET_READS = 12'h018;
  localparam logic [11:0] ADDRESS_INSTALLS = 12'h01C;
  localparam logic [11:0] ADDRESS_DUPLICATES = 12'h020;
  localparam logic [11:0] ADDRESS_DISCARDS = 12'h024;
  localparam logic [11:0] ADDRESS_VICTIMS = 12'h028;
  localparam logic [11:0] ADDRESS_RESOLVED = 12'h02C;
  localparam logic [11:0] ADDRESS_NOT_STORED = 12'h030;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS = 12'h034;
  localparam logic [11:0] ADDRESS_REFRESHES = 12'h038;
  localparam logic [11:0] ADDRESS_ARRAY_INDEX = 12'h040;
  localparam logic [11:0] ADDRESS_ARRAY_DATA_LOW = 12'h044;
  localparam logic [11:0] ADDRESS_ARRAY_DATA_HIGH = 12'h048;
  localparam logic [11:0] ADDRESS_ARRAY_COMMAND = 12'h04C;

  real         period_ns;
  int          cycle;
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic        req_valid;
  logic        req_ready;
  logic [47:0] req_addr;
  logic [7:0]  l1_busy;
  logic        inst0_valid;
  logic [79:0] inst0_entry;
  logic        inst1_valid;
  logic [79:0] inst1_entry;
  logic        vic_valid;
  logic        vic_ready;
  logic [95:0] vic_entry;
  logic        res_valid;
  logic        res_ready;
  logic [95:0] res_entry;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  int          checker_violations;

  pombal_btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .l1_busy(l1_busy),
    .inst0_valid(inst0_valid),
    .inst0_entry(inst0_entry),
    .inst1_valid(inst1_valid),
    .inst1_entry(inst1_entry),
    .vic_valid(vic_valid),
    .vic_ready(vic_ready),
    .vic_entry(vic_entry),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_entry(res_entry),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pombal_btb_checker port_checker (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_ready(req_ready),
    .vic_ready(vic_ready),
    .res_ready(res_ready),
    .l1_busy(l1_busy),
    .inst0_valid(inst0_valid),
    .inst0_entry(inst0_entry),
    .inst1_valid(inst1_valid),
    .inst1_entry(inst1_entry),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .violations(checker_violations)
  );

  // clocks
  // cycle counts rising edges and is updated just before each one, so every process woken by an
  // edge reads the number of that edge
  initial begin
    period_ns = 1.072;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // run bookkeeping
  string       test_name;
  string       cases_dir;
  int          selected;
  int          seed;
  int          fail_count;
  string       first_failure;
  logic [63:0] random_state;

  // table shadow
  // every way keeps its last eight words with the edge at which each was replaced, so that an
  // entry read before a later write can still be matched when its beat comes out
  logic [63:0] table_now [256][12];
  logic [63:0] table_old [256][12][VERSIONS];
  int          replaced_at [256][12][VERSIONS];

  // filter model
  logic        region_valid [16];
  logic [35:0] region_tag [16];
  logic [3:0]  region_mask [16];
  int          region_pointer;
  logic [45:0] installed_pc [$];
  logic        installed_live [$];
  bit          requested_region [logic [35:0]];
  logic [2:0]  control_model;

  // write-backs accepted and not yet granted, in queue order, each with the first cycle in which
  // it can be granted; one is granted per cycle, none in a cycle that grants a predicted read, and
  // a resolved branch at the head waits while a predicted read of its set is in flight or entries
  // of its quarter are staged, which it discards
  logic [95:0] queued_entry [$];
  bit          queued_victim [$];
  int          queued_from [$];

  // demand reads predicted by the model, with the entries that each stages; target-quarter reads
  // are not followed, so directed tests keep resolved branches out of the quarters that steering
  // reads meanwhile
  int          read_granted [$];
  logic [37:0] read_quarter [$];
  logic [79:0] staged_entry [$];
  int          staged_from [$];
  int          staged_discard [$];
  logic [79:0] refresh_discarded [$];
  int          refresh_events [$];

  // requests that the model has predicted and the bench has not yet seen taken
  logic [47:0] modelled_address [$];
  bit          modelled_read [$];
  int          modelled_serial [$];
  logic [79:0] modelled_entry [$];
  int          modelled_entry_serial [$];
  int          model_serial;
  bit          model_tracking;

  // expected counters
  int expected_requests;
  int expected_dropped;
  int expected_set_reads;
  int expected_installs;
  int expected_duplicates;
  int expected_discards;
  int expected_victims;
  int expected_resolved;
  int expected_not_stored;
  int expected_parity_errors;
  int expected_refreshes;
  int unstorable_victims;
  int unstorable_resolved;

  logic [79:0] expected_beats [$];

  // monitor
  logic [79:0] beat_entry [$];
  int          beat_cycle [$];
  bit          beat_lane [$];
  logic [7:0]  busy_at [4096];
  bit          check_sound;

  int          request_accepted_at;
  int          victims_accepted;
  int          resolved_accepted;
  int          ready_low_count;
  bit          reset_seen;
  real         ready_rise_ns;

  // scenario data
  logic [11:0] ways_taken;
  logic [95:0] writeback_list [$];
  logic [35:0] work_regions [13];
  logic [95:0] known_branches [$];
  int          workload_start;
  int          workload_end;
  logic [127:0] case_stimulus [4096];
  logic [127:0] case_expected [16384];

  // entry formats
  function automatic logic [3:0] way_hash(input logic [47:0] pc);
    logic [7:0] fold;
    fold = pc[9:2] ^ pc[25:18] ^ pc[33:26] ^ {3'b000, pc[38:34]};
    return 4'(fold % 8'd12);
  endfunction

  function automatic logic parity_ok(input logic [63:0] word);
    return word[63] == ^word[62:0];
  endfunction

  function automatic logic [95:0] branch(input logic [47:0] pc, input logic [47:0] target, input logic [1:0] branch_type, input logic [1:0] counter);
    return {pc[47:2], target[47:2], branch_type, counter};
  endfunction

  function automatic logic [47:0] pc_of(input logic [95:0] writeback);
    return {writeback[95:50], 2'b00};
  endfunction

  function automatic logic storable(input logic [95:0] writeback);
    return writeback[3:2] != 2'd0 && writeback[49:34] == writeback[95:80];
  endfunction

  function automatic logic [63:0] table_word(input logic [95:0] writeback);
    logic [62:0] body;
    body = {writeback[1:0], writeback[3:2], writeback[57:50], writeback[86:66], writeback[33:4]};
    return {^body, body};
  endfunction

  function automatic logic [79:0] installed(input logic [95:0] writeback);
    return {writeback[95:50], writeback[33:4], writeback[3:0]};
  endfunction

  function automatic logic [79:0] install_entry(input logic [47:0] read_address, input logic [63:0] word);
    return {read_address[47:10], word[58:51], word[29:0], word[60:59], word[62:61]};
  endfunction

  function automatic logic is_hit(input logic [47:0] read_address, input logic [63:0] word);
    return parity_ok(word) && word[60:59] != 2'd0 && word[50:30] == read_address[38:18];
  endfunction

  function automatic logic [47:0] beat_pc(input logic [79:0] entry);
    return {entry[79:34], 2'b00};
  endfunction

  function automatic logic [2:0] bank_of(input logic [79:0] entry);
    return entry[36:34];
  endfunction

  // branch construction
  function automatic logic [35:0] scenario_region(input int index);
    logic [29:0] upper;
    upper = 30'h15A3C7E ^ (30'(index) * 30'h0104_2081);
    return {upper, 6'(index)};
  endfunction

  function automatic logic [47:0] quarter_target(input logic [47:0] pc, input int quarter);
    return {pc[47:12], 2'(quarter), pc[9:2] ^ 8'h5A, 2'b00};
  endfunction

  function automatic logic [47:0] outside_target(input logic [47:0] pc);
    return {pc[47:21], ~pc[20], pc[19:2], 2'b00};
  endfunction

  function automatic logic [47:0] far_target(input logic [47:0] pc);
    return {pc[47:33], ~pc[32], pc[31:2], 2'b00};
  endfunction

  function automatic logic [47:0] region_address(input logic [35:0] region, input int quarter);
    return {region, 2'(quarter), 10'h000};
  endfunction

  // random numbers and failures
  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random_next();
    return int'(value % limit);
  endfunction

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count == 1) first_failure = message;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // model
  function automatic void shadow_write(input int set, input int way, input logic [63:0] word);
    for (int age = VERSIONS - 1; age > 0; age--) begin
      table_old[set][way][age] = table_old[set][way][age - 1];
      replaced_at[set][way][age] = replaced_at[set][way][age - 1];
    end
    table_old[set][way][0] = table_now[set][way];
    replaced_at[set][way][0] = cycle;
    table_now[set][way] = word;
  endfunction

  function automatic void model_reset();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 12; way++) begin
        table_now[set][way] = 64'h0;
        for (int age = 0; age < VERSIONS; age++) begin
          table_old[set][way][age] = 64'h0;
          replaced_at[set][way][age] = -10 * HISTORY_WINDOW;
        end
      end
    end
    for (int index = 0; index < 16; index++) begin
      region_valid[index] = 1'b0;
      region_tag[index] = 36'h0;
      region_mask[index] = 4'h0;
    end
    region_pointer = 0;
    installed_pc.delete();
    installed_live.delete();
    queued_entry.delete();
    queued_victim.delete();
    queued_from.delete();
    read_granted.delete();
    read_quarter.delete();
    staged_entry.delete();
    staged_from.delete();
    staged_discard.delete();
    modelled_address.delete();
    modelled_read.delete();
    modelled_serial.delete();
    modelled_entry.delete();
    modelled_entry_serial.delete();
    requested_region.delete();
    control_model = 3'b111;
    expected_requests = 0;
    expected_dropped = 0;
    expected_set_reads = 0;
    expected_installs = 0;
    expected_duplicates = 0;
    expected_discards = 0;
    expected_victims = 0;
    expected_resolved = 0;
    expected_not_stored = 0;
    expected_parity_errors = 0;
    expected_refreshes = 0;
    unstorable_victims = 0;
    unstorable_resolved = 0;
  endfunction

  function automatic bit filter_holds(input logic [45:0] pc);
    int size;
    size = installed_pc.size();
    for (int age = 0; age < size && age < FILTER_DEPTH; age++) begin
      if (installed_live[size - 1 - age] && installed_pc[size - 1 - age] == pc) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int region_find(input logic [35:0] region);
    for (int index = 0; index < 16; index++) begin
      if (region_valid[index] && region_tag[index] == region) return index;
    end
    return -1;
  endfunction

  function automatic void region_clear_bit(input logic [47:0] pc);
    int index;
    index = region_find(pc[47:12]);
    if (index >= 0) region_mask[index][pc[11:10]] = 1'b0;
  endfunction

  function automatic void model_writeback(input logic [95:0] writeback, input bit victim);
    logic [47:0] pc;
    logic [63:0] word;
    pc = pc_of(writeback);
    word = storable(writeback) ? table_word(writeback) : 64'h0;
    shadow_write(int'(pc[17:10]), int'(way_hash(pc)), word);
    if (victim) expected_victims++;
    else expected_resolved++;
    if (!storable(writeback)) begin
      expected_not_stored++;
      if (victim) unstorable_victims++;
      else unstorable_resolved++;
    end
    queued_entry.push_back(writeback);
    queued_victim.push_back(victim);
    queued_from.push_back(cycle + 2);
  endfunction

  // the filters see a write-back in its grant cycle, when the install port holds the entries
  // picked in the cycle before, so this runs at the edge that ends the grant cycle after that
  // edge's beats are recorded; both kinds remove the branch and clear its quarter's bit, and a
  // resolved branch that finds it held counts a refresh
  function automatic void model_writeback_grant(input logic [95:0] writeback, input bit victim);
    logic [47:0] pc;
    int size;
    pc = pc_of(writeback);
    if (!victim && filter_holds(pc[47:2])) begin
      expected_refreshes++;
      refresh_events.push_back(cycle);
    end
    size = installed_pc.size();
    for (int age = 0; age < size && age < FILTER_DEPTH; age++) begin
      if (installed_pc[size - 1 - age] == pc[47:2]) installed_live[size - 1 - age] = 1'b0;
    end
    region_clear_bit(pc);
  endfunction

  // write-back grant of the cycle that ends at this edge
  function automatic void writeback_cycle();
    logic [47:0] pc;
    bit          held;
    bit          read_now;

    // entries that a resolved head discarded in the cycle before, unless picked in it
    for (int index = staged_entry.size() - 1; index >= 0; index--) begin
      if ((staged_discard[index] >= 0 && staged_discard[index] < cycle) || staged_from[index] < cycle - STAGED_WINDOW) begin
        if (staged_discard[index] >= 0) begin
          refresh_discarded.push_back(staged_entry[index]);
          foreach (expected_beats[beat]) begin
            if (expected_beats[beat] == staged_entry[index]) begin
              expected_beats.delete(beat);
              break;
            end
          end
        end
        staged_entry.delete(index);
        staged_from.delete(index);
        staged_discard.delete(index);
      end
    end
    while (read_granted.size() > 0 && read_granted[0] < cycle - 8) begin
      void'(read_granted.pop_front());
      void'(read_quarter.pop_front());
    end

    if (queued_entry.size() == 0 || queued_from[0] > cycle) return;
    pc = pc_of(queued_entry[0]);
    held = 1'b0;
    read_now = 1'b0;
    foreach (read_granted[index]) begin
      if (read_granted[index] == cycle) read_now = 1'b1;
      if (!queued_victim[0] && read_quarter[index][7:0] == pc[17:10] && read_granted[index] >= cycle - 4 && read_granted[index] < cycle) held = 1'b1;
    end
    if (!queued_victim[0]) begin
      foreach (staged_entry[index]) begin
        if (staged_entry[index][79:42] == pc[47:10] && staged_from[index] <= cycle) begin
          held = 1'b1;
          if (staged_discard[index] < 0) staged_discard[index] = cycle;
        end
      end
    end
    if (held || read_now) return;
    model_writeback_grant(queued_entry[0], queued_victim[0]);
    void'(queued_entry.pop_front());
    void'(queued_victim.pop_front());
    void'(queued_from.pop_front());
    if (queued_from.size() > 0 && queued_from[0] <= cycle) queued_from[0] = cycle + 1;
  endfunction

  // a request taken at this edge whose demand read the model predicted is granted in the next
  // cycle, and its entries can be picked four cycles after that
  function automatic void track_taken_request(input logic [47:0] address);
    int found;
    int serial;
    found = -1;
    foreach (modelled_address[index]) begin
      if (found < 0 && modelled_address[index] == address) found = index;
    end
    if (found < 0) return;
    for (int index = 0; index < found; index++) begin
      void'(modelled_address.pop_front());
      void'(modelled_read.pop_front());
      void'(modelled_serial.pop_front());
    end
    serial = modelled_serial[0];
    if (modelled_read[0]) begin
      read_granted.push_back(cycle + 1);
      read_quarter.push_back(address[47:10]);
      foreach (modelled_entry[index]) begin
        if (modelled_entry_serial[index] == serial) begin
          staged_entry.push_back(modelled_entry[index]);
          staged_from.push_back(cycle + 6);
          staged_discard.push_back(-1);
        end
      end
    end
    for (int index = modelled_entry.size() - 1; index >= 0; index--) begin
      if (modelled_entry_serial[index] <= serial) begin
        modelled_entry.delete(index);
        modelled_entry_serial.delete(index);
      end
    end
    void'(modelled_address.pop_front());
    void'(modelled_read.pop_front());
    void'(modelled_serial.pop_front());
  endfunction

  function automatic void track_request(input logic [47:0] address, input bit reads);
    if (!model_tracking) return;
    model_serial++;
    modelled_address.push_back(address);
    modelled_read.push_back(reads);
    modelled_serial.push_back(model_serial);
  endfunction

  function automatic void track_staged(input logic [79:0] entry);
    if (!model_tracking) return;
    modelled_entry.push_back(entry);
    modelled_entry_serial.push_back(model_serial);
  endfunction

  // the newest predicted request does not stage this entry after all
  function automatic void untrack_staged(input logic [79:0] entry);
    for (int index = modelled_entry.size() - 1; index >= 0; index--) begin
      if (modelled_entry_serial[index] == model_serial && modelled_entry[index] == entry) begin
        modelled_entry.delete(index);
        modelled_entry_serial.delete(index);
        return;
      end
    end
    fail("bench: an entry to untrack is not staged by the newest predicted request");
  endfunction

  function automatic logic [3:0] model_read(input int index, input logic [35:0] region, input int quarter);
    logic [47:0] read_address;
    logic [63:0] word;
    logic [79:0] entry;
    logic [3:0]  targets;
    int          set;
    read_address = region_address(region, quarter);
    set = int'(read_address[17:10]);
    targets = 4'h0;
    region_mask[index][quarter] = 1'b1;
    expected_set_reads++;
    for (int way = 0; way < 12; way++) begin
      word = table_now[set][way];
      if (!parity_ok(word)) begin
        expected_parity_errors++;
      end else if (is_hit(read_address, word)) begin
        entry = install_entry(read_address, word);
        if (control_model[0] && word[29:10] == read_address[31:12]) targets = targets | (4'b0001 << word[9:8]);
        if (control_model[2] && filter_holds(entry[79:34])) expected_duplicates++;
        else expected_beats.push_back(entry);
      end
    end
    return targets;
  endfunction

  // appends the installs that a request causes on a quiet block
  function automatic void model_request(input logic [47:0] address);
    logic [35:0] region;
    logic [3:0]  targets;
    logic [3:0]  pending;
    int          index;
    int          quarter;
    int          first;
    region = address[47:12];
    index = region_find(region);
    if (index >= 0 && region_mask[index][address[11:10]] && control_model[1]) begin
      expected_dropped++;
      track_request(address, 1'b0);
      return;
    end
    if (index < 0) begin
      index = region_pointer;
      region_pointer = (region_pointer + 1) % 16;
      region_valid[index] = 1'b1;
      region_tag[index] = region;
      region_mask[index] = 4'h0;
    end
    first = expected_beats.size();
    targets = model_read(index, region, int'(address[11:10]));
    track_request(address, 1'b1);
    for (int beat = first; beat < expected_beats.size(); beat++) track_staged(expected_beats[beat]);
    pending = targets & ~region_mask[index];
    while (pending != 4'h0) begin
      quarter = pending[0] ? 0 : pending[1] ? 1 : pending[2] ? 2 : 3;
      targets = targets | model_read(index, region, quarter);
      pending = targets & ~region_mask[index];
    end
  endfunction

  function automatic bit version_matches(input logic [63:0] word, input logic [47:0] pc, input logic [79:0] entry);
    return is_hit(pc, word) && install_entry(pc, word) == entry;
  endfunction

  function automatic void check_beat(input logic [79:0] entry);
    logic [47:0] pc;
    int          set;
    bit          found;
    pc = beat_pc(entry);
    set = int'(pc[17:10]);
    found = 1'b0;
    if (!requested_region.exists(pc[47:12])) begin
      fail($sformatf("install %h is of region %h, not requested since reset", entry, pc[47:12]));
      return;
    end
    for (int way = 0; way < 12; way++) begin
      if (version_matches(table_now[set][way], pc, entry)) found = 1'b1;
      for (int age = 0; age < VERSIONS; age++) begin
        if (replaced_at[set][way][age] > cycle - HISTORY_WINDOW && version_matches(table_old[set][way][age], pc, entry)) found = 1'b1;
      end
    end
    if (!found) fail($sformatf("install %h matches no entry written to set %0d", entry, set));
  endfunction

  function automatic void record_beat(input logic [79:0] entry, input bit lane);
    foreach (staged_entry[index]) begin
      if (staged_entry[index] == entry && staged_from[index] < cycle) begin
        staged_entry.delete(index);
        staged_from.delete(index);
        staged_discard.delete(index);
        break;
      end
    end
    beat_entry.push_back(entry);
    beat_cycle.push_back(cycle);
    beat_lane.push_back(lane);
    expected_installs++;
    installed_pc.push_back(entry[79:34]);
    installed_live.push_back(1'b1);
    if (check_sound) check_beat(entry);
  endfunction

  // beat comparison
  function automatic void compare_beats(input string label, input int first);
    logic [79:0] actual [$];
    int          found;
    int          missing;
    missing = 0;
    for (int index = first; index < beat_entry.size(); index++) actual.push_back(beat_entry[index]);
    foreach (expected_beats[index]) begin
      found = -1;
      foreach (actual[other]) begin
        if (found < 0 && actual[other] == expected_beats[index]) found = other;
      end
      if (found >= 0) begin
        actual.delete(found);
      end else begin
        missing++;
        if (missing <= 4) $display("  %s: expected install %h not seen", label, expected_beats[index]);
      end
    end
    foreach (actual[other]) begin
      if (other < 4) $display("  %s: unexpected install %h", label, actual[other]);
    end
    if (missing != 0 || actual.size() != 0) begin
      fail($sformatf("%s: installs differ from the expected %0d, %0d missing and %0d unexpected", label, expected_beats.size(), missing, actual.size()));
    end
  endfunction

  function automatic int count_beats_of(input int first, input logic [47:0] pc);
    int count;
    count = 0;
    for (int index = first; index < beat_entry.size(); index++) begin
      if (beat_entry[index][79:34] == pc[47:2]) count++;
    end
    return count;
  endfunction

  function automatic int first_beat_of_region(input int first, input logic [35:0] region);
    for (int index = first; index < beat_entry.size(); index++) begin
      if (beat_entry[index][79:44] == region) return index;
    end
    return -1;
  endfunction

  // predicts every beat of a staged set read from the recorded busy history and compares edge,
  // lane and entry, so that latency, pick order and the busy rule are checked exactly; the expected
  // entries from later_first on belong to a second read, staged behind the first and pickable
  // from edge later_edge
  function automatic void compare_pick_order(input string label, input int first, input int accepted, input int later_first, input int later_edge);
    logic [79:0] remaining [$];
    int          remaining_from [$];
    logic [79:0] predicted_entry [$];
    int          predicted_cycle [$];
    bit          predicted_lane [$];
    logic [7:0]  busy;
    int          lane0;
    int          lane1;
    int          mismatches;
    remaining = expected_beats;
    foreach (remaining[index]) remaining_from.push_back(index < later_first ? accepted + 6 : later_edge);
    for (int edge_index = accepted + 6; remaining.size() > 0 && edge_index < accepted + 2000; edge_index++) begin
      busy = busy_at[edge_index % 4096];
      lane0 = -1;
      lane1 = -1;
      foreach (remaining[index]) begin
        if (lane0 < 0 && remaining_from[index] <= edge_index && !busy[bank_of(remaining[index])]) lane0 = index;
      end
      if (lane0 >= 0) begin
        foreach (remaining[index]) begin
          if (lane1 < 0 && index != lane0 && remaining_from[index] <= edge_index && !busy[bank_of(remaining[index])] && bank_of(remaining[index]) != bank_of(remaining[lane0])) lane1 = index;
        end
        predicted_entry.push_back(remaining[lane0]);
        predicted_cycle.push_back(edge_index + 1);
        predicted_lane.push_back(1'b0);
        if (lane1 >= 0) begin
          predicted_entry.push_back(remaining[lane1]);
          predicted_cycle.push_back(edge_index + 1);
          predicted_lane.push_back(1'b1);
          remaining.delete(lane1);
          remaining_from.delete(lane1);
        end
        remaining.delete(lane0);
        remaining_from.delete(lane0);
      end
    end
    mismatches = 0;
    if (beat_entry.size() - first != predicted_entry.size()) begin
      fail($sformatf("%s: %0d beats, %0d predicted", label, beat_entry.size() - first, predicted_entry.size()));
    end
    for (int index = 0; index < predicted_entry.size() && first + index < beat_entry.size(); index++) begin
      if (beat_entry[first + index] != predicted_entry[index] || beat_cycle[first + index] != predicted_cycle[index] || beat_lane[first + index] != predicted_lane[index]) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("  %s: beat %0d is %h on lane %0d at edge %0d, predicted %h on lane %0d at edge %0d", label, index,
                   beat_entry[first + index], beat_lane[first + index], beat_cycle[first + index] - accepted,
                   predicted_entry[index], predicted_lane[index], predicted_cycle[index] - accepted);
        end
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d beats differ from the predicted pick order", label, mismatches));
  endfunction

  function automatic logic [47:0] pc_at_way_after(input logic [35:0] region, input int quarter, input int way, input int skip);
    logic [47:0] pc;
    int          seen;
    seen = 0;
    for (int offset = 0; offset < 256; offset++) begin
      pc = {region, 2'(quarter), 8'(offset), 2'b00};
      if (way_hash(pc) == 4'(way)) begin
        if (seen == skip) return pc;
        seen++;
      end
    end
    fail("bench: no offset hashes to the requested way");
    return pc;
  endfunction

  function automatic logic [47:0] pc_at_way(input logic [35:0] region, input int quarter, input int way);
    return pc_at_way_after(region, quarter, way, 0);
  endfunction

  function automatic logic [47:0] pc_with_bank(input logic [35:0] region, input int quarter, input int bank);
    logic [47:0] pc;
    for (int offset = 0; offset < 256; offset++) begin
      pc = {region, 2'(quarter), 8'(offset), 2'b00};
      if (pc[4:2] == 3'(bank) && !ways_taken[way_hash(pc)]) begin
        ways_taken[way_hash(pc)] = 1'b1;
        return pc;
      end
    end
    fail("bench: no free way for the requested first-level bank");
    return pc;
  endfunction

  // gives 0 when no offset of the quarter hashes to the way with that first-level bank
  function automatic logic [47:0] pc_at_way_and_bank(input logic [35:0] region, input int quarter, input int way, input int bank);
    logic [47:0] pc;
    for (int offset = 0; offset < 256; offset++) begin
      pc = {region, 2'(quarter), 8'(offset), 2'b00};
      if (way_hash(pc) == 4'(way) && pc[4:2] == 3'(bank)) return pc;
    end
    return 48'h0;
  endfunction

  function automatic void add_full_region(input logic [35:0] region);
    logic [47:0] pc;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int way = 0; way < 12; way++) begin
        pc = pc_at_way(region, quarter, way);
        writeback_list.push_back(branch(pc, quarter_target(pc, (quarter + 1 + way % 3) % 4), 2'(1 + way % 3), 2'(way % 4)));
      end
    end
  endfunction

  function automatic void add_expected_quarter(input logic [35:0] region, input int quarter);
    logic [47:0] pc;
    for (int way = 0; way < 12; way++) begin
      pc = pc_at_way(region, quarter, way);
      expected_beats.push_back(installed(branch(pc, quarter_target(pc, (quarter + 1 + way % 3) % 4), 2'(1 + way % 3), 2'(way % 4))));
    end
  endfunction

  function automatic logic [95:0] workload_branch(input logic [47:0] pc);
    logic [47:0] target;
    logic [31:0] bits;
    logic [1:0]  branch_type;
    int          roll;
    bits = random_next();
    roll = random_below(100);
    branch_type = 2'(1 + random_below(3));
    if (roll < 55) target = {pc[47:12], bits[11:2], 2'b00};
    else if (roll < 92) target = {pc[47:32], bits[31:2], 2'b00};
    else if (roll < 96) target = far_target(pc);
    else begin
      target = {pc[47:32], bits[31:2], 2'b00};
      branch_type = 2'd0;
    end
    return branch(pc, target, branch_type, 2'(random_below(4)));
  endfunction

  function automatic void drop_expected(input logic [79:0] entry);
    foreach (expected_beats[index]) begin
      if (expected_beats[index] == entry) begin
        expected_beats.delete(index);
        return;
      end
    end
    fail("bench: an entry to set aside is not among the expected installs");
  endfunction

  function automatic void model_set_mask(input logic [35:0] region, input logic [3:0] mask);
    int index;
    index = region_find(region);
    if (index < 0) begin
      index = region_pointer;
      region_pointer = (region_pointer + 1) % 16;
      region_valid[index] = 1'b1;
      region_tag[index] = region;
    end
    region_mask[index] = mask;
  endfunction

  // monitor
  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge req_ready) ready_rise_ns = $realtime;

  // apb_pready is low from the first pclk edge after presetn falls. The power-on reset is left
  // out, because the bridge may not have been reset before its first edge
  bit apb_reset_armed;

  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      apb_reset_armed = 1'b1;
    end else if (apb_reset_armed) begin
      #0.001;
      if (apb_pready !== 1'b0) fail("apb_pready is high after a pclk edge with presetn low");
    end
  end

  always @(posedge clk) begin
    busy_at[cycle % 4096] = l1_busy;
    if (reset_seen || rst_n !== 1'b1) begin
      model_reset();
      reset_seen = (rst_n !== 1'b1);
    end else begin
      if (inst0_valid === 1'b1) record_beat(inst0_entry, 1'b0);
      if (inst1_valid === 1'b1) record_beat(inst1_entry, 1'b1);
      writeback_cycle();
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        expected_requests++;
        requested_region[req_addr[47:12]] = 1'b1;
        track_taken_request(req_addr);
      end
      if (req_valid === 1'b1 && req_ready !== 1'b1) ready_low_count++;
      if (vic_valid === 1'b1 && vic_ready === 1'b1) begin
        victims_accepted++;
        model_writeback(vic_entry, 1'b1);
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        resolved_accepted++;
        model_writeback(res_entry, 1'b0);
      end
    end
  end

  // model process
  // the model and the comparison each run in one process so that their code exists once, and a
  // caller waits for them without any time passing
  logic [47:0] model_address;
  bit          model_busy;

  always @(posedge model_busy) begin
    model_request(model_address);
    model_busy = 1'b0;
  end

  task automatic expect_request(input logic [47:0] address);
    model_address = address;
    model_busy = 1'b1;
    wait (!model_busy);
  endtask

  string       compare_label;
  int          compare_first;
  bit          compare_busy;

  always @(posedge compare_busy) begin
    compare_beats(compare_label, compare_first);
    compare_busy = 1'b0;
  end

  task automatic check_beats(input string label, input int first);
    compare_label = label;
    compare_first = first;
    compare_busy = 1'b1;
    wait (!compare_busy);
  endtask

  // core-side drivers
  // each starts at a falling edge and returns at the falling edge after its transfer was taken
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drive_request(input logic [47:0] address);
    int waited;
    @(negedge clk);
    req_valid = 1'b1;
    req_addr = address;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < 3000);
    if (req_ready !== 1'b1) fail($sformatf("request %h not accepted in %0d cycles", address, waited));
    request_accepted_at = cycle;
  endtask

  task automatic send_request(input logic [47:0] address);
    drive_request(address);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic drive_victim(input logic [95:0] entry);
    int waited;
    @(negedge clk);
    vic_valid = 1'b1;
    vic_entry = entry;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (vic_ready !== 1'b1 && waited < 3000);
    if (vic_ready !== 1'b1) fail("victim not accepted in 3000 cycles");
  endtask

  task automatic drive_resolved(input logic [95:0] entry);
    int waited;
    @(negedge clk);
    res_valid = 1'b1;
    res_entry = entry;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (res_ready !== 1'b1 && waited < 3000);
    if (res_ready !== 1'b1) fail("resolved branch not accepted in 3000 cycles");
  endtask

  task automatic send_writeback(input logic [95:0] entry, input bit victim);
    if (victim) drive_victim(entry);
    else drive_resolved(entry);
    @(negedge clk);
    vic_valid = 1'b0;
    res_valid = 1'b0;
  endtask

  // a victim and a resolved branch offered together must be taken at one edge
  task automatic send_pair(input logic [95:0] victim, input logic [95:0] resolved);
    @(negedge clk);
    vic_valid = 1'b1;
    vic_entry = victim;
    res_valid = 1'b1;
    res_entry = resolved;
    @(posedge clk);
    if (vic_ready !== 1'b1 || res_ready !== 1'b1) fail("a victim and a resolved branch offered together on a quiet block were not taken at one edge");
    @(negedge clk);
    vic_valid = 1'b0;
    res_valid = 1'b0;
  endtask

  // even entries go out as victims and odd ones as resolved branches, each port moving to its
  // next entry as soon as the current one is taken
  task automatic send_writeback_list();
    int victim_index;
    int resolved_index;
    int waited;
    victim_index = 0;
    resolved_index = 1;
    waited = 0;
    while ((victim_index < writeback_list.size() || resolved_index < writeback_list.size()) && waited < 3000) begin
      @(negedge clk);
      vic_valid = victim_index < writeback_list.size();
      if (vic_valid) vic_entry = writeback_list[victim_index];
      res_valid = resolved_index < writeback_list.size();
      if (res_valid) res_entry = writeback_list[resolved_index];
      @(posedge clk);
      waited++;
      if (vic_valid && vic_ready === 1'b1) victim_index += 2;
      if (res_valid && res_ready === 1'b1) resolved_index += 2;
    end
    if (waited >= 3000) fail("write-backs not taken in 3000 cycles");
    @(negedge clk);
    vic_valid = 1'b0;
    res_valid = 1'b0;
    writeback_list.delete();
  endtask

  // requests a region on a quiet block and compares its installs with the model
  task automatic check_request(input string label, input logic [47:0] address, input int settle);
    int first;
    expected_beats.delete();
    expect_request(address);
    first = beat_entry.size();
    send_request(address);
    wait_cycles(settle);
    check_beats(label, first);
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < 1000);
    if (req_ready !== 1'b1) fail("req_ready did not rise after core reset");
    @(negedge clk);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40) @(negedge clk);
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_clear();
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    wait_clear();
  endtask

  // APB master
  // one process drives every transfer, so that its code exists once
  logic [31:0] apb_data;
  logic        apb_error;
  int          apb_cycles;
  bit          apb_aborted;
  real         apb_done_ns;
  bit          apb_go;
  bit          apb_write_transfer;
  logic [11:0] apb_address;
  logic [31:0] apb_write_data;

  always @(posedge apb_go) begin
    apb_aborted = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_write_transfer;
    apb_paddr = apb_address;
    apb_pwdata = apb_write_transfer ? apb_write_data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_cycles = 0;
    forever begin
      @(posedge pclk);
      apb_cycles++;
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (apb_cycles >= 2000) begin
        fail($sformatf("APB transfer to %h did not complete in %0d cycles", apb_address, apb_cycles));
        break;
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_done_ns = $realtime;
    if (!apb_aborted) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_go = 1'b0;
  end

  task automatic apb_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_write_transfer = write;
    apb_address = address;
    apb_write_data = data;
    apb_go = 1'b1;
  endtask

  task automatic apb_finish();
    wait (!apb_go);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_start(write, address, data);
    apb_finish();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_error !== 1'b0) fail($sformatf("APB write of %h to %h completed with pslverr", data, address));
    if (address[11:2] == ADDRESS_CONTROL[11:2] && apb_error === 1'b0) control_model = data[2:0];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0);
    if (apb_error !== 1'b0) fail($sformatf("APB read of %h completed with pslverr", address));
    data = apb_data;
  endtask

  task automatic apb_expect(input string label, input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data & mask, expected & mask));
  endtask

  task automatic apb_expect_error(input string label, input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_transfer(write, address, data);
    if (apb_error !== 1'b1) fail($sformatf("%s: %s of %h completed without pslverr", label, write ? "write" : "read", address));
    if (!write && apb_data !== 32'h0) fail($sformatf("%s: read of %h with pslverr returned %h", label, address, apb_data));
  endtask

  task automatic array_write(input int set, input int way, input logic [63:0] word);
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'(way), 8'(set)});
    apb_write(ADDRESS_ARRAY_DATA_LOW, word[31:0]);
    apb_write(ADDRESS_ARRAY_DATA_HIGH, word[63:32]);
    apb_write(ADDRESS_ARRAY_COMMAND, 32'd2);
    shadow_write(set, way, word);
  endtask

  task automatic array_read(input int set, input int way, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'(way), 8'(set)});
    apb_write(ADDRESS_ARRAY_COMMAND, 32'd1);
    apb_read(ADDRESS_ARRAY_DATA_LOW, low);
    apb_read(ADDRESS_ARRAY_DATA_HIGH, high);
    word = {high, low};
  endtask

  task automatic array_expect(input string label, input logic [47:0] pc, input logic [63:0] expected);
    logic [63:0] word;
    array_read(int'(pc[17:10]), int'(way_hash(pc)), word);
    if (word !== expected) fail($sformatf("%s: set %0d way %0d holds %h, expected %h", label, pc[17:10], way_hash(pc), word, expected));
  endtask

  // VICTIMS and RESOLVED may count unstorable write-backs or not, but both the same way
  task automatic check_writeback_counters(input string label);
    logic [31:0] victims;
    logic [31:0] resolved;
    apb_expect(label, ADDRESS_NOT_STORED, expected_not_stored, '1);
    apb_read(ADDRESS_VICTIMS, victims);
    apb_read(ADDRESS_RESOLVED, resolved);
    if (!((victims == expected_victims && resolved == expected_resolved) ||
          (victims == expected_victims - unstorable_victims && resolved == expected_resolved - unstorable_resolved))) begin
      fail($sformatf("%s: VICTIMS %0d and RESOLVED %0d, expected %0d and %0d with unstorable write-backs counted, or %0d and %0d without",
                     label, victims, resolved, expected_victims, expected_resolved,
                     expected_victims - unstorable_victims, expected_resolved - unstorable_resolved));
    end
  endtask

  task automatic check_counters(input string label);
    apb_expect(label, ADDRESS_REQUESTS, expected_requests, '1);
    apb_expect(label, ADDRESS_REQUESTS_DROPPED, expected_dropped, '1);
    apb_expect(label, ADDRESS_SET_READS, expected_set_reads, '1);
    apb_expect(label, ADDRESS_INSTALLS, expected_installs, '1);
    apb_expect(label, ADDRESS_DUPLICATES, expected_duplicates, '1);
    apb_expect(label, ADDRESS_DISCARDS, expected_discards, '1);
    apb_expect(label, ADDRESS_PARITY_ERRORS, expected_parity_errors, '1);
    apb_expect(label, ADDRESS_REFRESHES, expected_refreshes, '1);
    check_writeback_counters(label);
  endtask

  task automatic write_control(input logic [2:0] value);
    apb_write(ADDRESS_CONTROL, {29'h0, value});
  endtask

  // more drivers
  task automatic request_at_edge(input logic [47:0] address, input int edge_index);
    while (cycle < edge_index - 1) @(negedge clk);
    req_valid = 1'b1;
    req_addr = address;
    @(posedge clk);
    if (req_ready !== 1'b1 || cycle != edge_index) fail($sformatf("request %h not taken at edge %0d", address, edge_index));
    request_accepted_at = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic send_request_and_writeback(input logic [47:0] address, input logic [95:0] entry, input bit victim);
    @(negedge clk);
    req_valid = 1'b1;
    req_addr = address;
    if (victim) begin
      vic_valid = 1'b1;
      vic_entry = entry;
    end else begin
      res_valid = 1'b1;
      res_entry = entry;
    end
    @(posedge clk);
    if (req_ready !== 1'b1 || (victim ? vic_ready : res_ready) !== 1'b1) fail("a request and a write-back offered together on a quiet block were not taken at one edge");
    request_accepted_at = cycle;
    @(negedge clk);
    req_valid = 1'b0;
    vic_valid = 1'b0;
    res_valid = 1'b0;
  endtask

  // write-back saturation
  // while saturate_on is set, both ports offer a new storable branch of saturate_region in every
  // cycle, each held until it is taken
  bit          saturate_on;
  bit          saturating;
  logic [35:0] saturate_region;

  initial begin
    bit          victim_taken;
    bit          resolved_taken;
    logic [31:0] bits;
    logic [47:0] pc;
    saturate_on = 1'b0;
    saturating = 1'b0;
    saturate_region = 36'h0;
    forever begin
      @(posedge clk);
      victim_taken = vic_valid === 1'b1 && vic_ready === 1'b1;
      resolved_taken = res_valid === 1'b1 && res_ready === 1'b1;
      @(negedge clk);
      if (saturate_on) begin
        if (!saturating || victim_taken) begin
          bits = random_next();
          pc = {saturate_region, bits[9:0], 2'b00};
          vic_entry = branch(pc, outside_target(pc), 2'd1, bits[11:10]);
        end
        if (!saturating || resolved_taken) begin
          bits = random_next();
          pc = {saturate_region, bits[9:0], 2'b00};
          res_entry = branch(pc, quarter_target(pc, int'(bits[13:12])), 2'd2, bits[11:10]);
        end
        vic_valid = 1'b1;
        res_valid = 1'b1;
        saturating = 1'b1;
      end else if (saturating) begin
        vic_valid = 1'b0;
        res_valid = 1'b0;
        saturating = 1'b0;
      end
    end
  end

  task automatic saturate_start(input logic [35:0] region);
    saturate_region = region;
    saturate_on = 1'b1;
  endtask

  task automatic saturate_stop();
    saturate_on = 1'b0;
    wait (!saturating);
  endtask

  // busy pattern
  // for busy_pattern_cycles cycles l1_busy takes random values, each bank busy with about
  // busy_pattern_percent percent, and then returns to 0
  int busy_pattern_cycles;
  int busy_pattern_percent;

  initial begin
    busy_pattern_cycles = 0;
    busy_pattern_percent = 0;
    forever begin
      @(negedge clk);
      if (busy_pattern_cycles > 0) begin
        busy_pattern_cycles--;
        if (busy_pattern_cycles == 0) l1_busy = 8'h00;
        else for (int bank = 0; bank < 8; bank++) l1_busy[bank] = random_below(100) < busy_pattern_percent;
      end
    end
  end

  task automatic check_latency(input string label, input int first, input logic [35:0] region, input int accepted, input int expected);
    int index;
    index = first_beat_of_region(first, region);
    if (index < 0) fail($sformatf("%s: no install", label));
    else if (beat_cycle[index] - accepted != expected) fail($sformatf("%s: first install %0d cycles after the request, %0d expected", label, beat_cycle[index] - accepted, expected));
  endtask

  // victim then resolved branch at one edge, for one branch and for two branches of one way
  task automatic check_same_edge_order(input logic [35:0] region);
    logic [47:0] pc;
    logic [47:0] other;
    logic [95:0] newer;
    pc = pc_at_way(region, 0, 5);
    newer = branch(pc, quarter_target(pc, 2), 2'd2, 2'd3);
    send_pair(branch(pc, outside_target(pc), 2'd1, 2'd1), newer);
    wait_cycles(8);
    check_request("C3: victim and resolved branch of one branch at one edge", region_address(region, 0), 30);
    array_expect("C3: victim and resolved branch of one branch at one edge", pc, table_word(newer));
    pc = pc_at_way(region, 1, 7);
    other = pc_at_way_after(region, 1, 7, 1);
    send_pair(branch(pc, outside_target(pc), 2'd3, 2'd0), branch(other, outside_target(other), 2'd1, 2'd2));
    wait_cycles(8);
    check_request("C3: victim and resolved branch of one way at one edge", region_address(region, 1), 30);
  endtask

  // workload
  function automatic bit in_burst(input int at);
    int offset;
    offset = at - workload_start;
    return (offset >= 700 && offset < 740) || (offset >= 1900 && offset < 1940);
  endfunction

  task automatic workload_preload();
    logic [31:0] bits;
    logic [47:0] pc;
    logic [95:0] entry;
    for (int index = 0; index < 12; index++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int count = 0; count < 6; count++) begin
          bits = random_next();
          pc = {work_regions[index], 2'(quarter), bits[7:0], 2'b00};
          entry = workload_branch(pc);
          writeback_list.push_back(entry);
          known_branches.push_back(entry);
        end
      end
    end
    send_writeback_list();
  endtask

  task automatic workload_requests();
    logic [31:0] bits;
    logic [35:0] region;
    while (cycle < workload_end) begin
      bits = random_next();
      if (bits[31:28] == 4'd0) region = work_regions[12];
      else if (bits[27:26] != 2'd0) region = work_regions[bits[25:24]];
      else region = work_regions[4 + bits[22:20]];
      if (in_burst(cycle)) begin
        drive_request({region, bits[11:0]});
      end else begin
        send_request({region, bits[11:0]});
        wait_cycles(1 + random_below(14));
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic workload_victims();
    logic [79:0] entry;
    int          size;
    while (cycle < workload_end) begin
      size = beat_entry.size();
      if (size > 8 && (in_burst(cycle) || random_below(100) < 8)) begin
        entry = beat_entry[size - 1 - random_below(size < 64 ? size : 64)];
        drive_victim({entry[79:34], entry[79:64], entry[33:4], entry[3:2], 2'(random_below(4))});
      end else begin
        @(negedge clk);
        vic_valid = 1'b0;
      end
    end
    @(negedge clk);
    vic_valid = 1'b0;
  endtask

  task automatic workload_resolved();
    logic [31:0] bits;
    logic [47:0] pc;
    logic [95:0] entry;
    while (cycle < workload_end) begin
      if (in_burst(cycle) || random_below(100) < 10) begin
        bits = random_next();
        if (bits[0] && known_branches.size() > 0) begin
          entry = known_branches[random_below(known_branches.size())];
          if (bits[1]) entry = workload_branch(pc_of(entry));
          else entry[1:0] = bits[3:2];
        end else begin
          pc = {work_regions[bits[7:4] % 12], bits[19:10], 2'b00};
          entry = workload_branch(pc);
          known_branches.push_back(entry);
        end
        drive_resolved(entry);
      end else begin
        @(negedge clk);
        res_valid = 1'b0;
      end
    end
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  task automatic workload_busy();
    int remaining [8];
    foreach (remaining[bank]) remaining[bank] = 0;
    while (cycle < workload_end) begin
      @(negedge clk);
      foreach (remaining[bank]) begin
        if (remaining[bank] > 0) remaining[bank]--;
        else if (random_below(1000) < 20) remaining[bank] = 1 + random_below(random_below(10) == 0 ? 80 : 10);
        l1_busy[bank] = remaining[bank] > 0;
      end
    end
    @(negedge clk);
    l1_busy = 8'h00;
  endtask

  // counters read under traffic lie between the counts at the start and at the end of the read
  task automatic workload_apb_polls();
    logic [31:0] value;
    int          low;
    while (cycle + 700 < workload_end) begin
      wait_cycles(500);
      low = expected_installs;
      apb_read(ADDRESS_INSTALLS, value);
      if (int'(value) + 2 < low || int'(value) > expected_installs + 2) fail($sformatf("INSTALLS reads %0d under traffic, between %0d and %0d expected", value, low, expected_installs));
      low = expected_requests;
      apb_read(ADDRESS_REQUESTS, value);
      if (int'(value) + 2 < low || int'(value) > expected_requests + 2) fail($sformatf("REQUESTS reads %0d under traffic, between %0d and %0d expected", value, low, expected_requests));
    end
  endtask

  // the five streams of the sustained workload run as processes of their own
  bit workload_on;
  int workload_finished;

  initial begin
    #1.0;
    wait (workload_on);
    workload_requests();
    workload_finished++;
  end

  initial begin
    #1.0;
    wait (workload_on);
    workload_victims();
    workload_finished++;
  end

  initial begin
    #1.0;
    wait (workload_on);
    workload_resolved();
    workload_finished++;
  end

  initial begin
    #1.0;
    wait (workload_on);
    workload_busy();
    workload_finished++;
  end

  initial begin
    #1.0;
    wait (workload_on);
    workload_apb_polls();
    workload_finished++;
  end

  task automatic run_workload();
    logic [31:0] bits;
    int          first;
    int          accepted;
    int          waited;
    int          first_install_cycles;
    int          region_install_cycles;
    power_on_reset();
    for (int index = 0; index < 12; index++) begin
      bits = random_next();
      work_regions[index] = {bits[29:0], 6'(4 * index + 1)};
    end
    work_regions[12] = scenario_region(46);

    // preload
    workload_preload();

    // figure region
    add_full_region(work_regions[12]);
    send_writeback_list();
    wait_cycles(40);
    expected_beats.delete();
    expect_request(region_address(work_regions[12], 0));
    if (expected_beats.size() != 48) fail("bench: the figure region does not model as 48 installs");
    first = beat_entry.size();
    send_request(region_address(work_regions[12], 0));
    accepted = request_accepted_at;
    waited = 0;
    while (beat_entry.size() - first < 48 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    check_beats("figure region", first);
    first_install_cycles = -1;
    region_install_cycles = -1;
    if (beat_entry.size() > first) first_install_cycles = beat_cycle[first] - accepted;
    if (beat_entry.size() - first == 48) region_install_cycles = beat_cycle[first + 47] - beat_cycle[first] + 1;

    // sustained traffic
    workload_start = cycle;
    workload_end = cycle + 3000;
    workload_finished = 0;
    workload_on = 1'b1;
    wait (workload_finished == 5);
    workload_on = 1'b0;
    wait_cycles(100);

    // sweep of every quarter with filters and steering off
    write_control(3'b000);
    expected_beats.delete();
    first = beat_entry.size();
    for (int index = 0; index < 13; index++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        expect_request(region_address(work_regions[index], quarter));
        send_request(region_address(work_regions[index], quarter));
        wait_cycles(9);
      end
    end
    wait_cycles(40);
    check_beats("table sweep after the workload", first);
    apb_expect("workload", ADDRESS_REQUESTS, expected_requests, '1);
    apb_expect("workload", ADDRESS_INSTALLS, expected_installs, '1);
    check_writeback_counters("workload");

    // the workload's requests are not modelled, so the grant prediction sees none of their reads
    // and its refresh count is not exact; only the resolved writes bound the register
    apb_read(ADDRESS_REFRESHES, bits);
    $display("workload: REFRESHES %0d, %0d predicted without the reads", bits, expected_refreshes);
    if (int'(bits) > expected_resolved) fail($sformatf("workload: REFRESHES %0d exceeds the %0d resolved writes", bits, expected_resolved));

    $display("workload: %0d requests, %0d installs, %0d victims and %0d resolved branches taken", expected_requests, expected_installs, victims_accepted, resolved_accepted);
    $display("FIGURE first_install_cycles %0d", first_install_cycles);
    $display("FIGURE region_install_cycles %0d", region_install_cycles);
    if (first_install_cycles < 0 || first_install_cycles > 8) fail($sformatf("first_install_cycles is %0d, the limit is 8", first_install_cycles));
    if (region_install_cycles < 0 || region_install_cycles > 24) fail($sformatf("region_install_cycles is %0d, the limit is 24", region_install_cycles));
  endtask

  // model cases

  task automatic run_case(input string name);
    string        stimulus_path;
    string        expected_path;
    logic [127:0] word;
    logic [127:0] header;
    int           handle;
    int           line;
    int           expected_line;
    int           operations;
    int           count;
    int           first;
    stimulus_path = {cases_dir, "/", name, ".stim.hex"};
    expected_path = {cases_dir, "/", name, ".expect.hex"};
    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: %s cannot be read", name, stimulus_path));
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: %s cannot be read", name, expected_path));
      return;
    end
    $fclose(handle);

    // 4'hE marks a line that the file did not fill
    foreach (case_stimulus[index]) case_stimulus[index] = {4'hE, 124'h0};
    foreach (case_expected[index]) case_expected[index] = {4'hE, 124'h0};
    $readmemh(stimulus_path, case_stimulus);
    $readmemh(expected_path, case_expected);
    core_reset(4);

    line = 0;
    expected_line = 0;
    operations = 0;
    forever begin
      word = case_stimulus[line];
      if (word[127:124] == 4'd0) break;
      if (word[127:124] > 4'd4 || line >= 4094) begin
        fail($sformatf("case %s: stimulus line %0d has kind %0d", name, line, word[127:124]));
        break;
      end
      header = case_expected[expected_line];
      if (header[127:124] != 4'hF) begin
        fail($sformatf("case %s: no expected header for operation %0d", name, operations));
        break;
      end
      count = int'(header[15:0]);
      if (expected_line + count >= 16383) begin
        fail($sformatf("case %s: expected file too long", name));
        break;
      end
      expected_beats.delete();
      for (int index = 1; index <= count; index++) begin
        if (case_expected[expected_line + index][127:124] == 4'hE) fail($sformatf("case %s: expected entries of operation %0d cut short", name, operations));
        expected_beats.push_back(case_expected[expected_line + index][79:0]);
      end
      expected_line += count + 1;
      first = beat_entry.size();
      case (word[127:124])
        4'd1: send_request(word[47:0]);
        4'd2: send_writeback(word[95:0], 1'b1);
        4'd3: send_writeback(word[95:0], 1'b0);
        default: begin
          send_pair(word[95:0], case_stimulus[line + 1][95:0]);
          line++;
        end
      endcase
      wait_cycles(int'(word[111:96]));
      check_beats($sformatf("case %s operation %0d", name, operations), first);
      line++;
      operations++;
    end
    if (case_expected[expected_line][127:124] != 4'hE) fail($sformatf("case %s: the expected file holds more operations than the stimulus", name));
    if (operations == 0) fail($sformatf("case %s holds no operation", name));
    $display("case %s: %0d operations compared", name, operations);
  endtask

  task automatic run_cases();
    string names [4];
    names = '{"basic", "filters", "steering", "random"};
    power_on_reset();
    foreach (names[index]) run_case(names[index]);
  endtask

  // resets
  task automatic run_resets();
    logic [35:0] region_a;
    logic [35:0] region_b;
    logic [35:0] region_c;
    logic [35:0] region_d;
    logic [35:0] region_e;
    logic [35:0] region_f;
    logic [35:0] region_g;
    logic [35:0] region_h;
    logic [47:0] pc;
    logic [31:0] value;
    logic [63:0] word;
    bit          request_done;
    bit          victim_done;
    bit          pulsed;
    int          first;
    int          waited;
    real         pulse_ns;
    region_a = scenario_region(1);
    region_b = scenario_region(2);
    region_c = scenario_region(3);
    region_d = scenario_region(4);
    region_e = scenario_region(5);
    region_f = scenario_region(6);
    region_g = scenario_region(7);
    region_h = scenario_region(8);

    // power-on with the APB side released first, and a request and a victim offered through the
    // whole core reset and table clear, so that both are taken at the first edge with ready high
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40) @(negedge clk);
    presetn = 1'b1;
    repeat (40) @(negedge clk);
    pc = pc_at_way(region_b, 0, 3);
    req_valid = 1'b1;
    req_addr = region_address(region_a, 0);
    vic_valid = 1'b1;
    vic_entry = branch(pc, outside_target(pc), 2'd1, 2'd2);
    rst_n = 1'b1;
    request_done = 1'b0;
    victim_done = 1'b0;
    waited = 0;
    while (!(request_done && victim_done) && waited < 1000) begin
      @(posedge clk);
      waited++;
      if (req_valid && req_ready === 1'b1) request_done = 1'b1;
      if (vic_valid && vic_ready === 1'b1) victim_done = 1'b1;
      @(negedge clk);
      if (request_done) req_valid = 1'b0;
      if (victim_done) vic_valid = 1'b0;
    end
    if (!(request_done && victim_done)) fail("a request and a victim offered through core reset were not taken after the table clear");
    first = beat_entry.size();
    wait_cycles(40);
    if (beat_entry.size() != first) fail("a request taken in the first cycle after the table clear installed from a cleared table");
    apb_expect("after the table clear", ADDRESS_STATUS, 32'h0, 32'h1);
    check_request("victim taken in the first cycle after the table clear", region_address(region_b, 0), 30);
    apb_expect("requests taken after the table clear", ADDRESS_REQUESTS, expected_requests, '1);

    // core reset alone with entries staged behind a busy first level (R7), transfers offered as
    // rst_n falls (R16), and every state back at its reset value afterwards
    for (int way = 0; way < 6; way++) begin
      pc = pc_at_way(region_f, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
    end
    for (int way = 0; way < 12; way++) begin
      pc = pc_at_way(region_c, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd2, 2'(way)));
    end
    for (int way = 0; way < 4; way++) begin
      pc = pc_at_way(region_e, 1, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd3, 2'(way)));
    end
    send_writeback_list();
    wait_cycles(8);
    check_request("region installed before the core reset", region_address(region_f, 0), 30);
    write_control(3'b011);
    apb_write(ADDRESS_ARRAY_INDEX, 32'h5A3);
    @(negedge clk);
    l1_busy = 8'hFF;
    send_request(region_address(region_c, 0));
    wait_cycles(20);
    first = beat_entry.size();
    @(negedge clk);
    pc = pc_at_way(region_d, 0, 1);
    req_valid = 1'b1;
    req_addr = region_address(region_d, 0);
    vic_valid = 1'b1;
    vic_entry = branch(pc, outside_target(pc), 2'd1, 2'd1);
    pc = pc_at_way(region_d, 0, 2);
    res_valid = 1'b1;
    res_entry = branch(pc, outside_target(pc), 2'd1, 2'd1);
    #(period_ns / 2.0 - 0.05);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    l1_busy = 8'h00;
    repeat (3) @(negedge clk);
    req_valid = 1'b0;
    vic_valid = 1'b0;
    res_valid = 1'b0;
    rst_n = 1'b1;
    wait_clear();
    wait_cycles(60);
    if (beat_entry.size() != first) fail($sformatf("R7: %0d entries staged before the core reset were installed after it", beat_entry.size() - first));
    apb_expect("CONTROL after core reset", ADDRESS_CONTROL, 32'h7, '1);
    apb_expect("ARRAY_INDEX after core reset", ADDRESS_ARRAY_INDEX, 32'h0, '1);
    check_counters("counters after core reset");
    check_request("table cleared by core reset", region_address(region_e, 1), 30);
    check_request("transfers offered as rst_n fell were not taken", region_address(region_d, 0), 30);
    for (int way = 0; way < 6; way++) begin
      pc = pc_at_way(region_f, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
    end
    for (int way = 0; way < 12; way++) begin
      pc = pc_at_way(region_c, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd2, 2'(way)));
    end
    send_writeback_list();
    wait_cycles(8);
    check_request("filters cleared by core reset", region_address(region_f, 0), 30);
    check_request("staging cleared by core reset", region_address(region_c, 0), 30);

    // APB reset alone during an array read that waits behind saturated write-backs, while the
    // core keeps serving and the first transfer after the reset sees the registers unchanged
    write_control(3'b101);
    for (int way = 0; way < 5; way++) begin
      pc = pc_at_way(region_g, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
    end
    send_writeback_list();
    wait_cycles(8);
    pc = pc_at_way(region_g, 0, 3);
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'(way_hash(pc)), pc[17:10]});
    expected_beats.delete();
    expect_request(region_address(region_g, 0));
    first = beat_entry.size();
    saturate_start(region_h);
    wait_cycles(10);
    apb_start(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    wait (apb_penable === 1'b1);
    #15.0;
    presetn = 1'b0;
    send_request(region_address(region_g, 0));
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_finish();
    if (!apb_aborted) fail("the array read completed before the APB reset that should interrupt it");
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0);
    if (apb_error !== 1'b0 || apb_data !== 32'h5) fail($sformatf("first APB transfer after the APB reset: CONTROL %h, pslverr %b", apb_data, apb_error));
    apb_expect("ARRAY_INDEX kept through the APB reset", ADDRESS_ARRAY_INDEX, {20'h0, 4'(way_hash(pc)), pc[17:10]}, '1);
    saturate_stop();
    wait_cycles(40);
    check_beats("core serves a request during an APB reset", first);
    apb_expect("REQUESTS kept through the APB reset", ADDRESS_REQUESTS, expected_requests, '1);
    apb_expect("INSTALLS kept through the APB reset", ADDRESS_INSTALLS, expected_installs, '1);
    array_expect("array read after the APB reset", pc, table_now[pc[17:10]][way_hash(pc)]);

    // core reset shorter than a pclk period during a CONTROL write (R6)
    apb_start(1'b1, ADDRESS_CONTROL, 32'h0);
    wait (apb_penable === 1'b1);
    #2.0;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    apb_finish();
    if (apb_error !== 1'b1) fail("R6: a CONTROL write overlapped by a short core reset completed without pslverr");
    wait_clear();
    apb_expect("R6: a write overlapped by a core reset has no effect", ADDRESS_CONTROL, 32'h7, '1);

    // long core reset during an array read
    apb_write(ADDRESS_ARRAY_INDEX, 32'h0A5);
    apb_start(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    wait (apb_penable === 1'b1);
    #4.0;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    apb_finish();
    if (apb_error !== 1'b1) fail("R6: an array read overlapped by a core reset completed without pslverr");
    wait_clear();

    // core reset pulses swept across a read of CONTROL
    // a pulse that starts a pclk period or more before the completing edge must end the read with
    // pslverr, and a read without pslverr must return the register, not words cleared by the reset
    for (int step = 0; step < 14; step++) begin
      apb_start(1'b0, ADDRESS_CONTROL, 32'h0);
      wait (apb_penable === 1'b1);
      #(1.0 + 4.0 * step);
      pulse_ns = $realtime;
      pulsed = apb_go;
      if (pulsed) begin
        rst_n = 1'b0;
        #3.0;
        rst_n = 1'b1;
      end
      apb_finish();
      if (pulsed && pulse_ns < apb_done_ns - 10.0 && apb_error !== 1'b1) begin
        fail($sformatf("R6: a read overlapped by a core reset %0.1f ns before its end completed without pslverr", apb_done_ns - pulse_ns));
      end
      if (apb_error === 1'b0 && apb_data !== 32'h7) fail($sformatf("R6: a read of CONTROL completed without pslverr and with data %h", apb_data));
      if (pulsed) wait_clear();
    end

    // transfer that starts while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    #20.0;
    apb_start(1'b0, ADDRESS_CONTROL, 32'h0);
    #180.0;
    rst_n = 1'b1;
    apb_finish();
    if (apb_error !== 1'b1 || apb_data !== 32'h0) fail($sformatf("a read started during core reset completed with pslverr %b and data %h", apb_error, apb_data));
    wait_clear();

    // first APB transfers after a core reset
    // the APB side sees the core in reset until the second pclk edge after rst_n rises, so a
    // transfer whose setup phase ends at that edge completes with pslverr and no effect, the next
    // one completes while the table clears, and an array read taken during the clear is served
    // within the bound after it
    @(negedge clk);
    rst_n = 1'b0;
    #50.0;
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h3);
    if (apb_error !== 1'b1) fail("a CONTROL write whose setup phase ends at the second pclk edge after rst_n rises completed without pslverr");
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0);
    if (apb_error !== 1'b0 || apb_data[0] !== 1'b1) fail($sformatf("second APB transfer after core reset: STATUS %h, pslverr %b, clear bit expected", apb_data, apb_error));
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'd4, 8'd200});
    if (req_ready === 1'b1) fail("bench: the array read was meant to start during the table clear");
    apb_transfer(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    if (apb_error !== 1'b0) fail("an array read taken during the table clear completed with pslverr");
    if ($realtime > ready_rise_ns + 23.0 * period_ns + 35.0) begin
      fail($sformatf("an array read taken during the table clear completed %0.1f ns after the clear ended", $realtime - ready_rise_ns));
    end
    apb_expect("a write completed with pslverr after core reset has no effect", ADDRESS_CONTROL, 32'h7, '1);
    apb_read(ADDRESS_ARRAY_DATA_LOW, value);
    word[31:0] = value;
    apb_read(ADDRESS_ARRAY_DATA_HIGH, value);
    word[63:32] = value;
    if (word !== 64'h0) fail($sformatf("a word read after the table clear is %h", word));
    apb_expect("after the table clear", ADDRESS_STATUS, 32'h0, 32'h1);

    // a setup phase that ends at the third pclk edge after rst_n rises is served normally
    @(negedge clk);
    rst_n = 1'b0;
    #50.0;
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #1.0;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h3);
    if (apb_error !== 1'b0) fail("a CONTROL write whose setup phase ends at the third pclk edge after rst_n rises completed with pslverr");
    apb_expect("a write served after the core-reset window", ADDRESS_CONTROL, 32'h3, '1);
    wait_clear();
    write_control(3'b111);

    resets_apb_reset_at_response();
    resets_test_mode();
  endtask

  // an APB reset in the cycle in which pready is high abandons the transfer, pready is low from
  // the next pclk edge, and the first transfer after the reset is served normally
  task automatic resets_apb_reset_at_response();
    apb_start(1'b0, ADDRESS_ARRAY_INDEX, 32'h0);
    wait (apb_pready === 1'b1);
    #2.0;
    presetn = 1'b0;
    apb_finish();
    if (!apb_aborted) fail("a transfer whose pready rose just before an APB reset was not abandoned by it");
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0);
    if (apb_error !== 1'b0 || apb_data !== 32'h7) fail($sformatf("first APB transfer after an APB reset at a response: CONTROL %h, pslverr %b", apb_data, apb_error));
  endtask

  // edges from the release of rst_n at a falling clk edge to the first edge with req_ready high
  task automatic release_to_ready(output int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (req_ready !== 1'b1 && edges < 1000);
    @(negedge clk);
  endtask

  // test_mode bypasses the reset synchronizers, so the table clear starts two edges earlier and
  // the APB side sees the core out of reset as soon as rst_n rises
  task automatic resets_test_mode();
    int functional_edges;
    int test_edges;
    release_to_ready(functional_edges);
    test_mode = 1'b1;
    release_to_ready(test_edges);
    $display("req_ready rose %0d edges after rst_n in functional mode and %0d in test mode", functional_edges, test_edges);
    if (functional_edges - test_edges != 2) begin
      fail($sformatf("req_ready rose %0d edges after rst_n in test mode and %0d in functional mode, 2 fewer expected", test_edges, functional_edges));
    end

    @(negedge clk);
    rst_n = 1'b0;
    #50.0;
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h3);
    if (apb_error !== 1'b0) fail("test mode: a CONTROL write whose setup phase ends at the first pclk edge after rst_n rises completed with pslverr");
    apb_expect("test mode: a write served right after core reset", ADDRESS_CONTROL, 32'h3, '1);
    wait_clear();
    write_control(3'b111);
    test_mode = 1'b0;
  endtask

  // APB registers and array access
  task automatic run_apb();
    logic [11:0] unmapped [8];
    logic [11:0] counters [11];
    logic [35:0] region;
    logic [47:0] pc;
    logic [95:0] entry;
    logic [63:0] raw;
    logic [63:0] word;
    logic [31:0] value;
    int          quiet_cycles;
    int          saturated_cycles;
    int          bound;
    logic [31:0] bits;
    power_on_reset();
    counters = '{ADDRESS_REQUESTS, ADDRESS_REQUESTS_DROPPED, ADDRESS_SET_READS, ADDRESS_INSTALLS, ADDRESS_DUPLICATES,
                 ADDRESS_DISCARDS, ADDRESS_VICTIMS, ADDRESS_RESOLVED, ADDRESS_NOT_STORED, ADDRESS_PARITY_ERRORS,
                 ADDRESS_REFRESHES};
    unmapped = '{12'h008, 12'h00C, 12'h03C, 12'h050, 12'h080, 12'h100, 12'h400, 12'hFFC};

    // reset values
    apb_expect("reset value", ADDRESS_CONTROL, 32'h7, '1);
    apb_expect("reset value", ADDRESS_STATUS, 32'h0, 32'h1);
    foreach (counters[index]) apb_expect("reset value", counters[index], 32'h0, '1);
    apb_expect("reset value", ADDRESS_ARRAY_INDEX, 32'h0, '1);
    apb_expect("reset value", ADDRESS_ARRAY_DATA_LOW, 32'h0, '1);
    apb_expect("reset value", ADDRESS_ARRAY_DATA_HIGH, 32'h0, '1);
    apb_expect("ARRAY_COMMAND reads 0", ADDRESS_ARRAY_COMMAND, 32'h0, '1);

    // read and write
    write_control(3'b010);
    apb_expect("CONTROL written", ADDRESS_CONTROL, 32'h2, 32'h7);
    write_control(3'b111);
    apb_write(ADDRESS_ARRAY_INDEX, 32'hB5C);
    apb_expect("ARRAY_INDEX written", ADDRESS_ARRAY_INDEX, 32'hB5C, 32'hFFF);
    apb_write(ADDRESS_ARRAY_DATA_LOW, 32'hDEAD_BEEF);
    apb_write(ADDRESS_ARRAY_DATA_HIGH, 32'h0123_4567);
    apb_expect("ARRAY_DATA_LOW written", ADDRESS_ARRAY_DATA_LOW, 32'hDEAD_BEEF, '1);
    apb_expect("ARRAY_DATA_HIGH written", ADDRESS_ARRAY_DATA_HIGH, 32'h0123_4567, '1);
    apb_write(12'h043, 32'h1A5);
    apb_expect("paddr[1:0] ignored", ADDRESS_ARRAY_INDEX, 32'h1A5, 32'hFFF);
    apb_expect("paddr[1:0] ignored", 12'h042, 32'h1A5, 32'hFFF);

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_expect_error("unmapped address", 1'b0, unmapped[index], 32'h0);
      apb_expect_error("unmapped address", 1'b1, unmapped[index], 32'hFFFF_FFFF);
    end
    apb_expect("no effect of unmapped writes", ADDRESS_CONTROL, 32'h7, '1);
    apb_expect("no effect of unmapped writes", ADDRESS_ARRAY_INDEX, 32'h1A5, 32'hFFF);
    apb_expect("no effect of unmapped writes", ADDRESS_ARRAY_DATA_LOW, 32'hDEAD_BEEF, '1);
    apb_expect("no effect of unmapped writes", ADDRESS_ARRAY_DATA_HIGH, 32'h0123_4567, '1);

    // raw array access
    raw = 64'hA5A5_0F0F_3C3C_9697;
    array_write(60, 11, raw);
    array_write(60, 0, ~raw);
    apb_write(ADDRESS_ARRAY_DATA_LOW, 32'h0);
    apb_write(ADDRESS_ARRAY_DATA_HIGH, 32'h0);
    array_read(60, 11, word);
    if (word !== raw) fail($sformatf("array word written as %h reads %h", raw, word));
    array_read(60, 0, word);
    if (word !== ~raw) fail($sformatf("array word written as %h reads %h", ~raw, word));
    apb_expect("ARRAY_COMMAND reads 0", ADDRESS_ARRAY_COMMAND, 32'h0, '1);

    // bad way and bad command
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'd12, 8'd60});
    apb_expect_error("way 12", 1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    apb_expect("no read for way 12", ADDRESS_ARRAY_DATA_LOW, ~raw[31:0], '1);
    apb_write(ADDRESS_ARRAY_DATA_LOW, 32'h1111_1111);
    apb_write(ADDRESS_ARRAY_DATA_HIGH, 32'h2222_2222);
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'd15, 8'd60});
    apb_expect_error("way 15", 1'b1, ADDRESS_ARRAY_COMMAND, 32'd2);
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'd3, 8'd60});
    apb_expect_error("command 0", 1'b1, ADDRESS_ARRAY_COMMAND, 32'd0);
    apb_expect_error("command 3", 1'b1, ADDRESS_ARRAY_COMMAND, 32'd3);
    apb_expect_error("command 5", 1'b1, ADDRESS_ARRAY_COMMAND, 32'd5);
    array_read(60, 3, word);
    if (word !== 64'h0) fail($sformatf("a rejected array command changed set 60 way 3 to %h", word));
    array_read(60, 7, word);
    if (word !== 64'h0) fail($sformatf("a rejected array command changed set 60 way 7 to %h", word));
    array_read(60, 11, word);
    if (word !== raw) fail($sformatf("a rejected array command changed set 60 way 11 to %h", word));

    // an array write is seen by a request, and a write-back is stored in the table format
    region = scenario_region(20);
    pc = pc_at_way(region, 1, 5);
    entry = branch(pc, outside_target(pc), 2'd2, 2'd1);
    array_write(int'(pc[17:10]), 9, table_word(entry));
    check_request("array write seen by a request", region_address(region, 1), 30);
    pc = pc_at_way(region, 2, 7);
    entry = branch(pc, quarter_target(pc, 3), 2'd3, 2'd2);
    send_writeback(entry, 1'b0);
    wait_cycles(8);
    array_expect("write-back stored in the table format", pc, table_word(entry));
    send_writeback(branch(pc, far_target(pc), 2'd3, 2'd2), 1'b1);
    wait_cycles(8);
    array_expect("far-target write-back stored as an empty way", pc, 64'h0);

    // counters against directed traffic
    region = scenario_region(21);
    for (int way = 0; way < 3; way++) begin
      pc = pc_at_way(region, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
    end
    pc = pc_at_way(region, 0, 4);
    writeback_list.push_back(branch(pc, far_target(pc), 2'd1, 2'd0));
    pc = pc_at_way(region, 0, 5);
    writeback_list.push_back(branch(pc, outside_target(pc), 2'd0, 2'd0));
    send_writeback_list();
    wait_cycles(8);
    check_request("counter traffic, first read", region_address(region, 0), 30);
    check_request("counter traffic, dropped request", region_address(region, 0), 30);
    write_control(3'b101);
    check_request("counter traffic, duplicates", region_address(region, 0), 30);
    write_control(3'b111);
    pc = pc_at_way(region, 1, 2);
    array_write(int'(pc[17:10]), 2, table_word(branch(pc, outside_target(pc), 2'd1, 2'd1)) ^ 64'h1);
    check_request("counter traffic, parity error", region_address(region, 1), 30);
    check_counters("counters after directed traffic");

    // any write clears a counter
    foreach (counters[index]) begin
      apb_write(counters[index], 32'hFFFF_FFFF);
      apb_expect("counter cleared by a write", counters[index], 32'h0, '1);
    end
    expected_requests = 0;
    expected_dropped = 0;
    expected_set_reads = 0;
    expected_installs = 0;
    expected_duplicates = 0;
    expected_discards = 0;
    expected_victims = 0;
    expected_resolved = 0;
    expected_not_stored = 0;
    expected_parity_errors = 0;
    expected_refreshes = 0;
    unstorable_victims = 0;
    unstorable_resolved = 0;

    // array read under saturated write-backs (R5)
    array_write(77, 4, 64'h0123_4567_89AB_CDEF);
    apb_write(ADDRESS_ARRAY_INDEX, {20'h0, 4'd4, 8'd77});
    apb_transfer(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    quiet_cycles = apb_cycles;
    bound = quiet_cycles + int'($ceil(19.0 * period_ns / 10.0)) + 1;
    saturate_start(scenario_region(30));
    wait_cycles(30);
    apb_transfer(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
    saturated_cycles = apb_cycles;
    if (apb_error !== 1'b0) fail("R5: array read under saturated write-backs completed with pslverr");
    saturate_stop();
    $display("array read: %0d APB cycles quiet, %0d under saturated write-backs, bound %0d", quiet_cycles, saturated_cycles, bound);
    if (saturated_cycles > bound) fail($sformatf("R5: array read under saturated write-backs took %0d APB cycles, bound %0d", saturated_cycles, bound));
    apb_expect("R5: array read data", ADDRESS_ARRAY_DATA_LOW, 32'h89AB_CDEF, '1);
    apb_expect("R5: array read data", ADDRESS_ARRAY_DATA_HIGH, 32'h0123_4567, '1);

    // array read under a demand read in every cycle, for which req_ready gives up one cycle
    write_control(3'b000);
    for (int index = 0; index < 30 || apb_go; index++) begin
      bits = random_next();
      drive_request({scenario_region(21 + int'(bits[1:0])), bits[11:0]});
      if (index == 29) begin
        ready_low_count = 0;
        apb_start(1'b1, ADDRESS_ARRAY_COMMAND, 32'd1);
      end
    end
    value = 32'(ready_low_count);
    @(negedge clk);
    req_valid = 1'b0;
    saturated_cycles = apb_cycles;
    $display("array read under saturated requests: %0d APB cycles, req_ready low for %0d cycles", saturated_cycles, value);
    if (saturated_cycles > bound) fail($sformatf("R5: array read under saturated requests took %0d APB cycles, bound %0d", saturated_cycles, bound));
    if (value != 1) fail($sformatf("req_ready was low for %0d cycles during an escalated array access, 1 expected", value));
    wait_cycles(40);
    apb_expect("R5: array read data", ADDRESS_ARRAY_DATA_LOW, 32'h89AB_CDEF, '1);

    counter_write_under_traffic();
  endtask

  // REQUESTS written while a request is taken at every edge is cleared and counts on from the
  // write. The write cycle is not seen at the ports, so the count is bounded by the requests taken
  // after the transfer completed and after it started
  task automatic counter_write_under_traffic();
    logic [31:0] bits;
    logic [31:0] value;
    int          total;
    int          taken_at_completion;
    int          after_start;
    int          after_completion;
    write_control(3'b000);
    taken_at_completion = -1;
    total = 0;
    for (int index = 0; index < 200 || apb_go; index++) begin
      bits = random_next();
      drive_request({scenario_region(21 + int'(bits[1:0])), bits[11:0]});
      total++;
      if (index == 100) apb_start(1'b1, ADDRESS_REQUESTS, 32'h5A5A_5A5A);
      if (index > 100 && !apb_go && taken_at_completion < 0) taken_at_completion = total;
    end
    @(negedge clk);
    req_valid = 1'b0;
    after_start = total - 101;
    after_completion = total - taken_at_completion;
    if (apb_error !== 1'b0) fail("a write of REQUESTS under traffic completed with pslverr");
    wait_cycles(40);
    apb_read(ADDRESS_REQUESTS, value);
    $display("REQUESTS written under traffic: %0d, %0d taken after the transfer started and %0d after it completed", value, after_start, after_completion);
    if (int'(value) < after_completion || int'(value) > after_start) begin
      fail($sformatf("REQUESTS written under traffic reads %0d, between %0d and %0d expected", value, after_completion, after_start));
    end
    write_control(3'b111);
  endtask

  // write-back ports
  task automatic back_pressure();
    logic [35:0] region;
    logic [31:0] bits;
    logic [47:0] pc;
    int          victim_index;
    int          resolved_index;
    int          first;
    region = scenario_region(40);
    write_control(3'b000);
    for (int index = 0; index < 40; index++) begin
      bits = random_next();
      pc = {region, bits[9:0], 2'b00};
      writeback_list.push_back(branch(pc, quarter_target(pc, int'(bits[11:10])), 2'(1 + index % 3), bits[13:12]));
    end
    victim_index = 0;
    resolved_index = 1;
    for (int step = 0; step < 40 || victim_index < writeback_list.size() || resolved_index < writeback_list.size(); step++) begin
      @(negedge clk);
      req_valid = step < 40;
      req_addr = region_address(scenario_region(41 + step % 4), step % 4);
      vic_valid = step >= 3 && victim_index < writeback_list.size();
      if (vic_valid) vic_entry = writeback_list[victim_index];
      res_valid = step >= 3 && resolved_index < writeback_list.size();
      if (res_valid) res_entry = writeback_list[resolved_index];
      @(posedge clk);
      if (req_valid && req_ready !== 1'b1) fail("req_ready low while write-backs back up");
      if (vic_valid && vic_ready === 1'b1) victim_index += 2;
      if (res_valid && res_ready === 1'b1) resolved_index += 2;
      if (step == 33) begin
        if (victim_index / 2 + (resolved_index - 1) / 2 != 16) begin
          fail($sformatf("the write-back queue took %0d entries while every cycle held a demand read, 16 expected", victim_index / 2 + (resolved_index - 1) / 2));
        end
        if (vic_ready !== 1'b0 || res_ready !== 1'b0) fail("a write-back ready is high with the queue full");
      end
      if (step > 2000) begin
        fail("write-backs not taken after the demand reads stopped");
        break;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    vic_valid = 1'b0;
    res_valid = 1'b0;
    writeback_list.delete();
    wait_cycles(40);
    expected_beats.delete();
    first = beat_entry.size();
    for (int quarter = 0; quarter < 4; quarter++) begin
      expect_request(region_address(region, quarter));
      send_request(region_address(region, quarter));
      wait_cycles(12);
    end
    wait_cycles(30);
    check_beats("back-pressure: every write-back taken is stored in order", first);
    check_writeback_counters("back-pressure");
    apb_expect("back-pressure", ADDRESS_REQUESTS, expected_requests, '1);
    apb_expect("back-pressure", ADDRESS_INSTALLS, expected_installs, '1);
  endtask

  task automatic run_writeback();
    logic [35:0] region;
    logic [47:0] pc;
    logic [47:0] other;
    logic [95:0] older;
    logic [95:0] newer;
    int          first;
    power_on_reset();

    // victim before resolved branch at one edge (C3)
    check_same_edge_order(scenario_region(1));

    // one port, back to back: the last write wins
    region = scenario_region(2);
    pc = pc_at_way(region, 1, 4);
    drive_resolved(branch(pc, outside_target(pc), 2'd1, 2'd0));
    drive_resolved(branch(pc, outside_target(pc), 2'd1, 2'd1));
    drive_resolved(branch(pc, quarter_target(pc, 3), 2'd2, 2'd2));
    @(negedge clk);
    res_valid = 1'b0;
    wait_cycles(8);
    check_request("back-to-back resolved branches of one branch", region_address(region, 1), 30);
    pc = pc_at_way(region, 2, 8);
    drive_victim(branch(pc, outside_target(pc), 2'd3, 2'd3));
    drive_victim(branch(pc, outside_target(pc), 2'd3, 2'd0));
    @(negedge clk);
    vic_valid = 1'b0;
    wait_cycles(8);
    array_expect("back-to-back victims of one branch", pc, table_now[pc[17:10]][way_hash(pc)]);

    // far target and type 0 (R14)
    region = scenario_region(3);
    pc = pc_at_way(region, 1, 6);
    send_writeback(branch(pc, outside_target(pc), 2'd1, 2'd2), 1'b0);
    wait_cycles(8);
    check_request("R14: branch installed before its far-target victim", region_address(region, 1), 30);
    send_writeback(branch(pc, far_target(pc), 2'd1, 2'd3), 1'b1);
    wait_cycles(8);
    check_request("R14: far-target victim erases its branch", region_address(region, 1), 30);
    array_expect("R14: far-target victim", pc, 64'h0);
    pc = pc_at_way(region, 2, 3);
    other = pc_at_way_after(region, 2, 3, 1);
    send_writeback(branch(pc, outside_target(pc), 2'd2, 2'd1), 1'b0);
    send_writeback(branch(other, outside_target(other), 2'd0, 2'd1), 1'b0);
    wait_cycles(8);
    check_request("R14: type-0 write-back empties its way", region_address(region, 2), 30);
    array_expect("R14: type-0 write-back", pc, 64'h0);

    // read and write of one set at one edge take effect in grant order (R13)
    region = scenario_region(4);
    pc = pc_at_way(region, 3, 2);
    older = branch(pc, outside_target(pc), 2'd1, 2'd0);
    newer = branch(pc, quarter_target(pc, 1), 2'd2, 2'd3);
    send_writeback(older, 1'b0);
    wait_cycles(8);
    expected_beats.delete();
    expect_request(region_address(region, 3));
    first = beat_entry.size();
    send_request_and_writeback(region_address(region, 3), newer, 1'b0);
    wait_cycles(30);
    check_beats("R13: a demand read taken with a write of its set installs the older entry", first);
    array_expect("R13: the write follows the read", pc, table_word(newer));
    check_request("R13: the next request reads the set again", region_address(region, 3), 30);
    newer = branch(pc, outside_target(pc), 2'd3, 2'd1);
    send_writeback(newer, 1'b1);
    wait_cycles(8);
    check_request("R13: a write taken before a request is seen by it", region_address(region, 3), 30);
    check_counters("write-back");

    back_pressure();
  endtask

  // first-level busy
  task automatic busy_one_bank_held();
    logic [35:0] regions [3];
    logic [79:0] waiting [$];
    int          waiting_region [$];
    int          first_waiting;
    logic [47:0] pc;
    int          banks [3][6];
    int          sizes [3];
    int          first;
    int          release_edge;
    regions[0] = scenario_region(3);
    regions[1] = scenario_region(7);
    regions[2] = scenario_region(11);
    banks = '{'{3, 0, 1, 3, 2, 4}, '{3, 5, 6, 7, 0, 0}, '{0, 1, 3, 2, 0, 0}};
    sizes = '{6, 4, 4};
    for (int index = 0; index < 3; index++) begin
      ways_taken = 12'h000;
      for (int count = 0; count < sizes[index]; count++) begin
        pc = pc_with_bank(regions[index], 0, banks[index][count]);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(count)));
      end
    end
    send_writeback_list();
    wait_cycles(8);
    @(negedge clk);
    l1_busy = 8'h08;

    // three regions, each with entries for the busy bank
    for (int index = 0; index < 3; index++) begin
      expected_beats.delete();
      expect_request(region_address(regions[index], 0));
      first_waiting = waiting.size();
      for (int entry = 0; entry < expected_beats.size(); entry++) begin
        if (bank_of(expected_beats[entry]) == 3'd3) begin
          waiting.push_back(expected_beats[entry]);
          waiting_region.push_back(index);
        end
      end
      for (int entry = first_waiting; entry < waiting.size(); entry++) drop_expected(waiting[entry]);
      first = beat_entry.size();
      send_request(region_address(regions[index], 0));
      wait_cycles(30);
      check_beats($sformatf("R3: region %0d with bank 3 busy", index), first);
      check_latency($sformatf("R3: region %0d with bank 3 busy", index), first, regions[index], request_accepted_at, 7);
    end

    // the third demand read took the oldest staging bank and discarded its waiting entries
    foreach (waiting_region[entry]) begin
      if (waiting_region[entry] == 0) expected_discards++;
    end
    if (waiting.size() != 4 || waiting_region[2] != 1 || waiting_region[3] != 2) fail("bench: the R3 regions do not hold 2, 1 and 1 entries for bank 3");
    model_set_mask(regions[0], 4'b0000);
    first = beat_entry.size();
    @(negedge clk);
    l1_busy = 8'h00;
    release_edge = cycle + 1;
    wait_cycles(12);
    if (beat_entry.size() - first != 2) begin
      fail($sformatf("R3: %0d installs after bank 3 was released, 2 expected", beat_entry.size() - first));
    end else begin
      if (beat_entry[first] != waiting[3] || beat_cycle[first] != release_edge + 1) fail("R3: the newest region's waiting entry is not installed in the cycle after the release");
      if (beat_entry[first + 1] != waiting[2] || beat_cycle[first + 1] != release_edge + 2) fail("R3: the older region's waiting entry does not follow in the next cycle");
    end
    check_request("R3: a discarded quarter is read again", region_address(regions[0], 0), 30);
    check_counters("R3");
  endtask

  task automatic busy_pick_order();
    logic [35:0] region;
    logic [47:0] pc;
    int          first;
    int          accepted;

    // random busy pattern on one staged set read
    region = scenario_region(13);
    for (int way = 0; way < 12; way++) begin
      pc = pc_at_way(region, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + way % 3), 2'(way % 4)));
    end
    send_writeback_list();
    wait_cycles(8);
    expected_beats.delete();
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    busy_pattern_percent = 50;
    busy_pattern_cycles = 41;
    send_request(region_address(region, 0));
    accepted = request_accepted_at;
    wait (busy_pattern_cycles == 0);
    wait_cycles(20);
    compare_pick_order("pick order under a random busy pattern", first, accepted, expected_beats.size(), 0);

    // every bank busy, then released at once
    region = scenario_region(17);
    for (int way = 0; way < 12; way++) begin
      pc = pc_at_way(region, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + way % 3), 2'(way % 4)));
    end
    send_writeback_list();
    wait_cycles(8);
    @(negedge clk);
    l1_busy = 8'hFF;
    expected_beats.delete();
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    send_request(region_address(region, 0));
    accepted = request_accepted_at;
    wait_cycles(40);
    if (beat_entry.size() != first) fail("an install while every bank is busy");
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(20);
    compare_pick_order("release of every bank", first, accepted, expected_beats.size(), 0);
  endtask

  task automatic busy_full_regions();
    logic [35:0] region;
    int          first;

    // one bank busy while a full region installs
    region = scenario_region(21);
    add_full_region(region);
    send_writeback_list();
    wait_cycles(8);
    @(negedge clk);
    l1_busy = 8'h20;
    expected_beats.delete();
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    send_request(region_address(region, 0));
    wait_cycles(80);
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(80);
    check_beats("one bank busy across a full region", first);

    // random busy pattern across a full region
    region = scenario_region(25);
    add_full_region(region);
    send_writeback_list();
    wait_cycles(8);
    expected_beats.delete();
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    busy_pattern_percent = 25;
    busy_pattern_cycles = 151;
    send_request(region_address(region, 0));
    wait (busy_pattern_cycles == 0);
    wait_cycles(60);
    check_beats("random busy pattern across a full region", first);
  endtask

  // a second region five cycles after a full one takes the target-read bank (R2)
  task automatic busy_back_to_back();
    logic [35:0] first_region;
    logic [35:0] second_region;
    logic [47:0] pc;
    int          first;
    int          accepted;
    first_region = scenario_region(29);
    second_region = scenario_region(33);
    add_full_region(first_region);
    for (int way = 0; way < 8; way++) begin
      pc = pc_at_way(second_region, 0, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way % 4)));
    end
    send_writeback_list();
    // the queue holds up to 16 write-backs; let it drain before the reads
    wait_cycles(40);
    expected_beats.delete();
    add_expected_quarter(first_region, 0);
    for (int way = 0; way < 8; way++) begin
      pc = pc_at_way(second_region, 0, way);
      expected_beats.push_back(installed(branch(pc, outside_target(pc), 2'd1, 2'(way % 4))));
    end
    first = beat_entry.size();
    send_request(region_address(first_region, 0));
    accepted = request_accepted_at;
    request_at_edge(region_address(second_region, 0), accepted + 5);
    wait_cycles(100);
    check_latency("R2: second region five cycles after the first", first, second_region, accepted + 5, 7);
    check_beats("R2: back-to-back regions", first);
    model_set_mask(first_region, 4'b0001);
    model_set_mask(second_region, 4'b0001);
    check_request("R2: abandoned quarters of the first region are read at its next request", region_address(first_region, 1), 60);
  endtask

  // both staging banks hold target-quarter reads behind a busy bank, and a demand read takes the
  // older one, discarding its entries and clearing its quarter's bit; DISCARDS counts from the
  // core reset before
  task automatic busy_older_target_bank();
    logic [35:0] held_region;
    logic [35:0] region;
    logic [35:0] next_region;
    logic [47:0] pc;
    logic [79:0] older_target [$];
    logic [79:0] newer_target [$];
    int          first;
    held_region = scenario_region(37);
    region = scenario_region(41);
    next_region = scenario_region(49);
    expected_beats.delete();

    // bank 5 holds the first demand read, bank 6 the second, bank 7 both target-quarter reads
    ways_taken = 12'h000;
    for (int count = 0; count < 2; count++) begin
      pc = pc_with_bank(held_region, 0, 5);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(count)));
      expected_beats.push_back(installed(writeback_list[writeback_list.size() - 1]));
    end
    ways_taken = 12'h000;
    for (int quarter = 1; quarter < 3; quarter++) begin
      pc = pc_with_bank(region, 0, 6);
      writeback_list.push_back(branch(pc, quarter_target(pc, quarter), 2'd2, 2'(quarter)));
      expected_beats.push_back(installed(writeback_list[writeback_list.size() - 1]));
    end
    for (int quarter = 1; quarter < 3; quarter++) begin
      ways_taken = 12'h000;
      for (int count = 0; count < 2; count++) begin
        pc = pc_with_bank(region, quarter, 7);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'd3, 2'(count)));
        if (quarter == 1) older_target.push_back(installed(writeback_list[writeback_list.size() - 1]));
        else newer_target.push_back(installed(writeback_list[writeback_list.size() - 1]));
      end
    end
    ways_taken = 12'h000;
    pc = pc_with_bank(next_region, 0, 0);
    writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'd2));
    expected_beats.push_back(installed(writeback_list[writeback_list.size() - 1]));
    foreach (newer_target[index]) expected_beats.push_back(newer_target[index]);
    send_writeback_list();
    wait_cycles(40);
    first = beat_entry.size();

    // the first demand read takes staging bank 0 and the second bank 1; quarter 1 is read into
    // bank 0 once it drains and quarter 2 into bank 1 once that drains
    @(negedge clk);
    l1_busy = 8'hE0;
    send_request(region_address(held_region, 0));
    wait_cycles(20);
    send_request(region_address(region, 0));
    wait_cycles(20);
    @(negedge clk);
    l1_busy = 8'hC0;
    wait_cycles(20);
    @(negedge clk);
    l1_busy = 8'h80;
    wait_cycles(20);
    send_request(region_address(next_region, 0));
    wait_cycles(20);
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(20);
    check_beats("two target-quarter reads staged, a demand read takes the older bank", first);
    apb_expect("two target-quarter reads staged, a demand read takes the older bank", ADDRESS_DISCARDS, 32'd2, '1);

    // the discarded quarter is read again and the other one is still marked read
    expected_beats = older_target;
    first = beat_entry.size();
    send_request(region_address(region, 1));
    wait_cycles(30);
    send_request(region_address(region, 2));
    wait_cycles(30);
    check_beats("the quarter of the discarded target read is read again", first);
  endtask

  // every way reaches the first level with every first-level bank through both staging banks,
  // ways w and w + 8 sharing one, in picker order under a random busy pattern; the quarter-0 read
  // is staged in bank 0, and the target read of quarter 1, granted in cycle 5 while bank 0 still
  // awaits its entries, is staged in bank 1 four cycles later
  task automatic busy_every_bank_and_slot();
    logic [35:0] region;
    logic [47:0] pc;
    int          index;
    int          first;
    int          accepted;
    bit          usable;
    index = 100;
    for (int shift = 0; shift < 8; shift++) begin
      usable = 1'b0;
      while (!usable && index < 400) begin
        region = scenario_region(index);
        index++;
        usable = 1'b1;
        for (int way = 0; way < 12; way++) begin
          if (pc_at_way_and_bank(region, 0, way, (way ^ shift) % 8) == 48'h0) usable = 1'b0;
        end
      end
      if (!usable) begin
        fail($sformatf("bench: no region gives way w the first-level bank w ^ %0d", shift));
        continue;
      end
      for (int quarter = 0; quarter < 2; quarter++) begin
        for (int way = 0; way < 12; way++) begin
          pc = pc_at_way_and_bank(region, quarter, way, (way ^ shift) % 8);
          writeback_list.push_back(branch(pc, quarter == 0 ? quarter_target(pc, 1) : outside_target(pc), 2'(1 + way % 3), 2'(shift % 4)));
        end
      end
      send_writeback_list();
      wait_cycles(20);
      expected_beats.delete();
      expect_request(region_address(region, 0));
      if (expected_beats.size() != 24) fail("bench: the region does not model as 24 installs from two set reads");
      first = beat_entry.size();
      busy_pattern_percent = 30;
      busy_pattern_cycles = 41;
      send_request(region_address(region, 0));
      accepted = request_accepted_at;
      wait (busy_pattern_cycles == 0);
      wait_cycles(30);
      compare_pick_order($sformatf("first-level bank of way w is w ^ %0d", shift), first, accepted, 12, accepted + 10);
    end
  endtask

  // the demand quarter keeps entries for busy bank 3 in staging bank 0 and its first target quarter
  // keeps two behind them in bank 1, so the second target quarter is read only when bank 0 has
  // installed its last entry, three cycles after the release
  task automatic busy_held_target_reads();
    logic [35:0] region;
    logic [47:0] pc;
    int          banks [3][6];
    int          sizes [3];
    int          first;
    int          release_edge;
    int          early;
    int          quarter_two_first;
    region = scenario_region(53);
    banks = '{'{3, 3, 3, 0, 1, 2}, '{3, 3, 4, 4, 0, 0}, '{3, 5, 3, 0, 0, 0}};
    sizes = '{6, 4, 3};
    for (int quarter = 0; quarter < 3; quarter++) begin
      ways_taken = 12'h000;
      for (int count = 0; count < sizes[quarter]; count++) begin
        pc = pc_with_bank(region, quarter, banks[quarter][count]);
        writeback_list.push_back(branch(pc, quarter == 0 ? quarter_target(pc, 1 + count % 2) : outside_target(pc), 2'd1, 2'(count % 4)));
      end
    end
    send_writeback_list();
    wait_cycles(20);
    expected_beats.delete();
    expect_request(region_address(region, 0));
    if (expected_beats.size() != 13) fail("bench: the held region does not model as 13 installs from three set reads");
    first = beat_entry.size();
    @(negedge clk);
    l1_busy = 8'h08;
    send_request(region_address(region, 0));
    wait_cycles(40);

    // only the entries of free banks in quarters 0 and 1 are installed while bank 3 is busy
    early = beat_entry.size() - first;
    for (int index = first; index < beat_entry.size(); index++) begin
      if (beat_entry[index][43:42] == 2'd2) fail("held target reads: quarter 2 installed while both staging banks held entries");
    end
    if (early != 5) fail($sformatf("held target reads: %0d installs while bank 3 was busy, 5 expected", early));

    @(negedge clk);
    l1_busy = 8'h00;
    release_edge = cycle + 1;
    wait_cycles(30);
    check_beats("held target reads: every entry installed once", first);
    quarter_two_first = -1;
    for (int index = beat_entry.size() - 1; index >= first; index--) begin
      if (beat_entry[index][43:42] == 2'd2) quarter_two_first = beat_cycle[index];
    end
    if (quarter_two_first != release_edge + 9) begin
      fail($sformatf("held target reads: quarter 2 first installed %0d cycles after the release, 9 expected", quarter_two_first - release_edge));
    end
    check_counters("held target reads");
  endtask

  // a demand read granted one to three cycles after another, which went to staging bank 1 because
  // bank 0 holds an entry for busy bank 6, finds no free bank and takes the older bank 0; the held
  // entry is discarded and its quarter read again later, and the read in flight into bank 1 stays
  task automatic busy_demand_behind_demand();
    logic [35:0] held_region;
    logic [35:0] first_region;
    logic [35:0] second_region;
    logic [47:0] pc;
    logic [79:0] held;
    int          first;
    for (int distance = 1; distance <= 3; distance++) begin
      held_region = scenario_region(90 + 3 * distance);
      first_region = scenario_region(91 + 3 * distance);
      second_region = scenario_region(92 + 3 * distance);
      ways_taken = 12'h000;
      pc = pc_with_bank(held_region, 0, 6);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'd1));
      held = installed(writeback_list[0]);
      for (int bank = 0; bank < 2; bank++) begin
        pc = pc_with_bank(first_region, 0, bank);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'd2, 2'(bank)));
        pc = pc_with_bank(second_region, 0, bank + 2);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'd3, 2'(bank)));
      end
      send_writeback_list();
      wait_cycles(20);

      expected_beats.delete();
      expect_request(region_address(held_region, 0));
      drop_expected(held);
      expected_discards++;
      first = beat_entry.size();
      @(negedge clk);
      l1_busy = 8'h40;
      send_request(region_address(held_region, 0));
      wait_cycles(12);

      expect_request(region_address(first_region, 0));
      expect_request(region_address(second_region, 0));
      region_mask[region_find(held_region)][0] = 1'b0;
      for (int step = 0; step <= distance; step++) begin
        req_valid = step == 0 || step == distance;
        req_addr = region_address(step == 0 ? first_region : second_region, 0);
        @(posedge clk);
        if (req_valid && req_ready !== 1'b1) fail("demand behind demand: request not taken on a quiet block");
        @(negedge clk);
      end
      req_valid = 1'b0;
      wait_cycles(30);
      @(negedge clk);
      l1_busy = 8'h00;
      wait_cycles(20);
      check_beats($sformatf("demand read %0d cycles behind another takes the older bank", distance), first);
      check_request($sformatf("demand read %0d cycles behind another, discarded quarter read again", distance), region_address(held_region, 0), 20);
    end
    check_counters("demand read behind a demand read");
  endtask

  // the two hits of the demand quarter drain in cycle 6 and point into quarters 1 and 2; quarter 1
  // is read in cycle 5, and quarter 2 only after that read's staging write in cycle 9, which ends
  // its flight, although staging bank 0 is free from cycle 7
  task automatic busy_one_target_read_at_a_time();
    logic [35:0] region;
    logic [47:0] pc;
    int          first;
    int          accepted;
    int          quarter_first [4];
    region = scenario_region(104);
    ways_taken = 12'h000;
    for (int quarter = 1; quarter < 3; quarter++) begin
      pc = pc_with_bank(region, 0, quarter);
      writeback_list.push_back(branch(pc, quarter_target(pc, quarter), 2'd2, 2'(quarter)));
      pc = pc_with_bank(region, quarter, quarter + 3);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(quarter)));
    end
    send_writeback_list();
    wait_cycles(20);
    expected_beats.delete();
    expect_request(region_address(region, 0));
    if (expected_beats.size() != 4) fail("bench: the region does not model as 4 installs from three set reads");
    first = beat_entry.size();
    send_request(region_address(region, 0));
    accepted = request_accepted_at;
    wait_cycles(40);
    check_beats("one target-quarter read at a time", first);
    quarter_first = '{-1, -1, -1, -1};
    for (int index = beat_entry.size() - 1; index >= first; index--) quarter_first[beat_entry[index][43:42]] = beat_cycle[index] - accepted;
    if (quarter_first[1] != 11) fail($sformatf("one target-quarter read at a time: quarter 1 first installed %0d cycles after the request, 11 expected", quarter_first[1]));
    if (quarter_first[2] < 16) fail($sformatf("one target-quarter read at a time: quarter 2 first installed %0d cycles after the request, granted while the quarter 1 read was in flight", quarter_first[2]));
    check_counters("one target-quarter read at a time");
  endtask

  task automatic run_busy();
    power_on_reset();
    busy_one_bank_held();
    core_reset(4);
    busy_pick_order();
    core_reset(4);
    busy_full_regions();
    core_reset(4);
    busy_back_to_back();
    core_reset(4);
    busy_older_target_bank();
    busy_every_bank_and_slot();
    core_reset(4);
    busy_held_target_reads();
    busy_demand_behind_demand();
    busy_one_target_read_at_a_time();
  endtask

  // parity
  task automatic run_parity();
    logic [35:0] region;
    logic [47:0] pc;
    logic [95:0] entry;
    logic [63:0] word;
    logic [63:0] bad;
    int          set;
    int          flips [5];
    power_on_reset();
    flips = '{0, 29, 30, 51, 63};

    // a bad way beside a good word written raw into another way and a written-back branch
    region = scenario_region(5);
    set = int'(region_address(region, 0) >> 10) & 255;
    pc = pc_at_way(region, 0, 2);
    entry = branch(pc, outside_target(pc), 2'd1, 2'd1);
    bad = table_word(entry) ^ 64'h4000_0000_0000_0000;
    array_write(set, 2, bad);
    pc = pc_at_way(region, 0, 8);
    array_write(set, 5, table_word(branch(pc, outside_target(pc), 2'd2, 2'd2)));
    pc = pc_at_way(region, 0, 9);
    send_writeback(branch(pc, outside_target(pc), 2'd3, 2'd3), 1'b0);
    wait_cycles(8);
    check_request("parity: a bad way is not installed", region_address(region, 0), 30);
    array_read(set, 2, word);
    if (word !== bad) fail($sformatf("parity: array read of a bad word gives %h, written %h", word, bad));

    // three bad ways in one read
    array_write(set, 7, 64'h8000_0000_0000_0000);
    array_write(set, 11, table_word(branch(pc_at_way(scenario_region(50), 0, 11), 48'h0, 2'd1, 2'd0)) ^ 64'h0000_0000_4000_0000);
    write_control(3'b101);
    check_request("parity: three bad ways", region_address(region, 0), 30);

    // a write-back repairs its way
    send_writeback(entry, 1'b1);
    wait_cycles(8);
    check_request("parity: way repaired by a write-back", region_address(region, 0), 30);

    // single-bit errors across the fields
    region = scenario_region(9);
    for (int index = 0; index < 5; index++) begin
      pc = pc_at_way(region, 1, index);
      array_write(int'(pc[17:10]), index, table_word(branch(pc, outside_target(pc), 2'd1, 2'd2)) ^ (64'h1 << flips[index]));
    end
    check_request("parity: single-bit errors", region_address(region, 1), 30);

    // a bad way in a target quarter
    region = scenario_region(13);
    pc = pc_at_way(region, 0, 0);
    send_writeback(branch(pc, quarter_target(pc, 1), 2'd1, 2'd0), 1'b0);
    pc = pc_at_way(region, 1, 4);
    send_writeback(branch(pc, outside_target(pc), 2'd2, 2'd1), 1'b0);
    pc = pc_at_way(region, 1, 6);
    array_write(int'(pc[17:10]), 6, table_word(branch(pc, outside_target(pc), 2'd2, 2'd1)) ^ 64'h0000_0800_0000_0000);
    wait_cycles(8);
    check_request("parity: a bad way in a target quarter", region_address(region, 0), 40);
    check_counters("parity");
  endtask

  // design review cases
  task automatic review_quarter_mask();
    logic [35:0] region;
    logic [47:0] pc;
    region = scenario_region(2);
    for (int way = 0; way < 3; way++) begin
      pc = pc_at_way(region, 0, way);
      writeback_list.push_back(branch(pc, quarter_target(pc, 1), 2'd1, 2'(way)));
    end
    for (int way = 3; way < 6; way++) begin
      pc = pc_at_way(region, 1, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd2, 2'(way % 4)));
    end
    for (int way = 6; way < 9; way++) begin
      pc = pc_at_way(region, 2, way);
      writeback_list.push_back(branch(pc, quarter_target(pc, 0), 2'd3, 2'(way % 4)));
    end
    for (int way = 9; way < 11; way++) begin
      pc = pc_at_way(region, 3, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way % 4)));
    end
    send_writeback_list();
    wait_cycles(8);

    // R1
    check_request("R1: quarter 0 steers into quarter 1", region_address(region, 0), 40);
    check_request("R1: unread quarter 2 of a recent region", region_address(region, 2), 30);
    check_request("R1: quarter 1, already read, is dropped", region_address(region, 1), 30);
    check_request("R1: unread quarter 3 of a recent region", region_address(region, 3), 30);
    check_request("R1: quarter 0, already read, is dropped", region_address(region, 0), 30);

    // C1: a branch written after its quarter was read
    pc = pc_at_way(region, 1, 9);
    send_writeback(branch(pc, outside_target(pc), 2'd2, 2'd1), 1'b0);
    wait_cycles(8);
    check_request("C1: a branch written after its quarter was read is installed", region_address(region, 1), 30);
    pc = pc_at_way(region, 2, 6);
    send_writeback(branch(pc, quarter_target(pc, 0), 2'd3, 2'd0), 1'b0);
    wait_cycles(8);
    check_request("C1: an update of an installed branch refreshes it at the next request", region_address(region, 2), 30);
  endtask

  task automatic review_staged_duplicate_victim();
    logic [35:0] region;
    logic [47:0] pc;
    region = scenario_region(6);
    pc = pc_at_way(region, 0, 1);
    writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'd1));
    pc = pc_at_way(region, 0, 0);
    writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'd0));
    send_writeback_list();
    wait_cycles(8);
    check_request("R15: first read", region_address(region, 0), 30);
    pc = pc_at_way(region, 0, 2);
    send_writeback(branch(pc, outside_target(pc), 2'd2, 2'd2), 1'b0);
    wait_cycles(8);
    check_request("R15: both earlier branches staged as duplicates", region_address(region, 0), 30);
    pc = pc_at_way(region, 0, 0);
    send_writeback(branch(pc, outside_target(pc), 2'd1, 2'd3), 1'b1);
    wait_cycles(8);
    check_request("R15: the victim of a staged duplicate is installed again", region_address(region, 0), 30);
  endtask

  // C2: a branch waiting for its busy bank is not staged again by a second read of its set
  task automatic review_waiting_branch();
    logic [35:0] region;
    logic [47:0] pc;
    logic [79:0] waiting;
    int          first;
    int          banks [4];
    region = scenario_region(10);
    banks = '{6, 1, 2, 3};
    ways_taken = 12'h000;
    for (int index = 0; index < 4; index++) begin
      pc = pc_with_bank(region, 0, banks[index]);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(index)));
      if (index == 0) waiting = installed(writeback_list[writeback_list.size() - 1]);
    end
    send_writeback_list();
    wait_cycles(8);
    @(negedge clk);
    l1_busy = 8'h40;
    expected_beats.delete();
    expect_request(region_address(region, 0));
    drop_expected(waiting);
    first = beat_entry.size();
    send_request(region_address(region, 0));
    wait_cycles(30);
    check_beats("C2: first read with bank 6 busy", first);

    // a victim clears the bit without touching staging; a resolved branch of the quarter would
    // discard the waiting branch, which the refresh run covers
    pc = pc_with_bank(region, 0, 4);
    send_writeback(branch(pc, outside_target(pc), 2'd2, 2'd1), 1'b1);
    wait_cycles(8);
    expected_beats.delete();
    expect_request(region_address(region, 0));
    drop_expected(waiting);
    expected_duplicates++;
    first = beat_entry.size();
    send_request(region_address(region, 0));
    wait_cycles(30);
    check_beats("C2: second read while the branch waits in staging", first);
    first = beat_entry.size();
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(20);
    expected_beats.delete();
    expected_beats.push_back(waiting);
    check_beats("C2: the waiting branch is installed once", first);
  endtask

  // C1: a victim taken near a request for its quarter, after which the branch must reach the
  // first level exactly once
  task automatic review_victim_race();
    logic [35:0] region;
    logic [47:0] pc;
    logic [95:0] older;
    logic [95:0] newer;
    int          first;
    int          count;
    for (int offset = -2; offset <= 3; offset++) begin
      region = scenario_region(52 + offset);
      pc = pc_at_way(region, 2, 4);
      older = branch(pc, outside_target(pc), 2'd1, 2'd0);
      newer = branch(pc, outside_target(pc), 2'd1, 2'd3);
      send_writeback(older, 1'b0);
      wait_cycles(8);
      check_request("C1 race: branch installed", region_address(region, 2), 30);
      first = beat_entry.size();
      req_addr = region_address(region, 2);
      vic_entry = newer;
      for (int step = 0; step < 8; step++) begin
        req_valid = step == 3;
        vic_valid = step == 3 + offset;
        @(posedge clk);
        if (req_valid && req_ready !== 1'b1) fail("C1 race: request not taken on a quiet block");
        if (vic_valid && vic_ready !== 1'b1) fail("C1 race: victim not taken on a quiet block");
        @(negedge clk);
      end
      req_valid = 1'b0;
      vic_valid = 1'b0;
      wait_cycles(40);
      send_request(region_address(region, 2));
      wait_cycles(40);
      count = count_beats_of(first, pc);
      if (count != 1) fail($sformatf("C1 race, victim %0d cycles after the request: the branch was installed %0d times by this and the next request, once expected", offset, count));
      for (int index = first; index < beat_entry.size(); index++) begin
        if (beat_entry[index][79:34] == pc[47:2] && beat_entry[index] != installed(older) && beat_entry[index] != installed(newer)) fail("C1 race: the branch was installed with content never written");
      end
    end
  endtask

  // a second request for one quarter, taken at the next edge, meets the bit set by the first
  // read's grant and is dropped
  task automatic review_repeated_request();
    logic [35:0] region;
    logic [47:0] pc;
    int          first;
    region = scenario_region(12);
    for (int way = 0; way < 3; way++) begin
      pc = pc_at_way(region, 2, way);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
    end
    send_writeback_list();
    wait_cycles(8);
    expected_beats.delete();
    expect_request(region_address(region, 2));
    expect_request(region_address(region, 2));
    first = beat_entry.size();
    drive_request(region_address(region, 2));
    drive_request(region_address(region, 2));
    @(negedge clk);
    req_valid = 1'b0;
    wait_cycles(30);
    check_beats("a request repeated at the next edge", first);
    check_counters("a request repeated at the next edge is dropped");
  endtask

  // a victim granted in the cycle after the pick of its branch finds the branch in the
  // installed-tag filter and removes it, on either lane; one granted in the pick cycle does not
  task automatic review_victim_after_pick();
    logic [35:0] region;
    logic [47:0] pc;
    logic [95:0] newer;
    int          first;
    int          index;
    int          accepted;
    int          count;
    bit          cleared;
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 3; offset <= 6; offset++) begin
        region = scenario_region(56 + 4 * lane + offset - 3);
        for (int way = 0; way < 2; way++) begin
          pc = pc_at_way(region, 3, way);
          writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(way)));
        end
        send_writeback_list();
        wait_cycles(8);

        // request at edge A and victim of the branch on this lane at edge A + offset
        pc = pc_at_way(region, 3, lane);
        newer = branch(pc, outside_target(pc), 2'd3, 2'd3);
        expected_beats.delete();
        expect_request(region_address(region, 3));
        first = beat_entry.size();
        @(negedge clk);
        req_addr = region_address(region, 3);
        vic_entry = newer;
        accepted = 0;
        for (int step = 0; step <= offset; step++) begin
          req_valid = step == 0;
          vic_valid = step == offset;
          @(posedge clk);
          if (req_valid && req_ready !== 1'b1) fail("victim after pick: request not taken on a quiet block");
          if (vic_valid && vic_ready !== 1'b1) fail("victim after pick: victim not taken on a quiet block");
          if (step == 0) accepted = cycle;
          @(negedge clk);
        end
        req_valid = 1'b0;
        vic_valid = 1'b0;
        wait_cycles(30);
        check_beats($sformatf("victim %0d edges after the request, first read", offset), first);
        index = -1;
        for (int beat = first; beat < beat_entry.size(); beat++) begin
          if (beat_entry[beat][79:34] == pc[47:2]) index = beat;
        end
        if (index < 0 || beat_lane[index] != 1'(lane)) begin
          fail($sformatf("bench: the branch of way %0d was meant to go out on lane %0d", lane, lane));
          continue;
        end

        // the pick was in the cycle two edges before the beat was taken
        cleared = accepted + offset + 1 > beat_cycle[index] - 2;
        first = beat_entry.size();
        check_request($sformatf("victim %0d edges after the request, next read", offset), region_address(region, 3), 30);
        count = count_beats_of(first, pc);
        if (count != (cleared ? 1 : 0)) begin
          fail($sformatf("victim granted %0d cycles after the pick of its branch on lane %0d: the stored victim was installed %0d times by the next request, %0d expected",
                         accepted + offset + 1 - (beat_cycle[index] - 2), lane, count, cleared ? 1 : 0));
        end
      end
    end
  endtask

  // the request filter holds 16 regions and replaces the oldest allocation, a hit not counting
  task automatic review_request_filter_depth();
    logic [47:0] pc;
    write_control(3'b011);
    for (int index = 0; index < 17; index++) begin
      pc = pc_at_way(scenario_region(20 + index), 0, index % 12);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(index)));
    end
    send_writeback_list();
    wait_cycles(8);
    for (int index = 0; index < 16; index++) check_request("16 regions held", region_address(scenario_region(20 + index), 0), 20);
    check_request("the oldest region is still held", region_address(scenario_region(20), 0), 20);
    check_request("a 17th region replaces the oldest", region_address(scenario_region(36), 0), 20);
    check_request("the replaced region is read again", region_address(scenario_region(20), 0), 20);
    check_request("the region replaced next is read again", region_address(scenario_region(21), 0), 20);
    check_request("a region still held is dropped", region_address(scenario_region(30), 0), 20);
    write_control(3'b111);
  endtask

  // every quarter bit of every request filter entry is set by the read of its quarter, so that a
  // second request for each quarter of 16 new regions is dropped
  task automatic review_request_filter_quarters();
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 16; index++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          check_request($sformatf("quarter bits, %s of region %0d quarter %0d", pass == 0 ? "read" : "repeat", index, quarter), region_address(scenario_region(70 + index), quarter), 8);
        end
      end
    end
    check_counters("every quarter bit of every request filter entry");
  endtask

  // three branches of quarter 2 wait in staging bank 0 behind busy bank 5, their region in filter
  // entry 0 after a core reset, while sixteen empty regions from scenario index others on are read
  // into bank 1, the last one taking entry 0
  task automatic stage_out_of_filter(input logic [35:0] region, input int others, output logic [79:0] waiting [$], output int first);
    logic [47:0] pc;
    ways_taken = 12'h000;
    for (int entry = 0; entry < 3; entry++) begin
      pc = pc_with_bank(region, 2, 5);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + entry), 2'(entry)));
      waiting.push_back(installed(writeback_list[entry]));
    end
    send_writeback_list();
    wait_cycles(8);

    @(negedge clk);
    l1_busy = 8'h20;
    expected_beats.delete();
    expect_request(region_address(region, 2));
    foreach (waiting[entry]) drop_expected(waiting[entry]);
    first = beat_entry.size();
    send_request(region_address(region, 2));
    wait_cycles(5);

    for (int step = 0; step < 16; step++) begin
      expect_request(region_address(scenario_region(others + step), 0));
      send_request(region_address(scenario_region(others + step), 0));
      wait_cycles(5);
    end
    if (region_find(region) >= 0) fail("bench: the region is still held after sixteen other regions");
  endtask

  // a quarter waits in staging bank 0 for a busy bank while its region leaves the request filter,
  // and the region comes back in another entry with a read whose hits are all duplicates of bank 0;
  // a demand read that takes bank 0 discards the waiting entries and must clear the quarter's bit
  // in the region's new entry, so that the next request reads the set again
  task automatic review_discard_after_entry_move();
    logic [35:0] region;
    logic [79:0] waiting [$];
    logic [31:0] dropped;
    string       label;
    int          first;
    int          index;
    int          count;
    label = "discard after the region moved to another filter entry";
    region = scenario_region(110);
    stage_out_of_filter(region, 111, waiting, first);

    // the region comes back in entry 1, and its hits are dropped as duplicates of bank 0
    expect_request(region_address(region, 2));
    foreach (waiting[entry]) begin
      drop_expected(waiting[entry]);
      untrack_staged(waiting[entry]);
    end
    expected_duplicates += 3;
    send_request(region_address(region, 2));
    wait_cycles(12);
    check_beats({label, ", entries waiting"}, first);
    apb_expect({label, ", duplicates of the waiting entries"}, ADDRESS_DUPLICATES, expected_duplicates, '1);

    // two empty regions at consecutive edges, the second read taking the older bank 0
    expect_request(region_address(scenario_region(127), 0));
    expect_request(region_address(scenario_region(128), 0));
    index = region_find(region);
    if (index < 0) fail("bench: the region is not held after its second request");
    else region_mask[index][2] = 1'b0;
    expected_discards += 3;
    drive_request(region_address(scenario_region(127), 0));
    drive_request(region_address(scenario_region(128), 0));
    @(negedge clk);
    req_valid = 1'b0;
    wait_cycles(12);
    check_beats({label, ", entries discarded"}, first);
    apb_expect({label, ", discards of the waiting entries"}, ADDRESS_DISCARDS, expected_discards, '1);

    // the next request for the quarter installs each branch once
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(10);
    expected_beats.delete();
    expect_request(region_address(region, 2));
    first = beat_entry.size();
    send_request(region_address(region, 2));
    wait_cycles(30);
    apb_read(ADDRESS_REQUESTS_DROPPED, dropped);
    if (dropped != expected_dropped) fail($sformatf("%s: the next request for the quarter was dropped, REQUESTS_DROPPED %0d, %0d expected", label, dropped, expected_dropped));
    foreach (waiting[entry]) begin
      count = count_entry_beats(first, waiting[entry]);
      if (count != 1) fail($sformatf("%s: %h installed %0d times by the next request, once expected", label, waiting[entry], count));
    end
    check_beats(label, first);
    check_counters(label);
  endtask

  // a quarter waits in staging bank 0 for a busy bank while its region leaves the request filter;
  // a demand read that takes bank 0 has its staging write in the cycle in which a new read of the
  // quarter allocates the region's entry, and the discard one cycle later must clear the bit that
  // the allocation set
  task automatic review_discard_at_allocation();
    logic [35:0] region;
    logic [79:0] waiting [$];
    logic [31:0] dropped;
    string       label;
    int          first;
    int          index;
    int          count;
    int          base;
    label = "discard in the cycle of the region's allocation";
    region = scenario_region(130);
    stage_out_of_filter(region, 131, waiting, first);

    // edge 1's read takes the older bank 0, and its staging write falls in the grant cycle of edge
    // 5's read, which allocates the region and takes the free bank 1
    plan_request_edge(region_address(scenario_region(147), 0), 0, 1'b1);
    plan_request_edge(region_address(scenario_region(148), 0), 1, 1'b1);
    plan_request_edge(region_address(region, 2), 5, 1'b1);
    run_plan(base);
    index = region_find(region);
    if (index < 0) fail("bench: the region is not held after its second request");
    else region_mask[index][2] = 1'b0;
    expected_discards += 3;
    wait_cycles(12);
    apb_expect({label, ", discards of the waiting entries"}, ADDRESS_DISCARDS, expected_discards, '1);
    apb_expect({label, ", the second read's hits staged"}, ADDRESS_DUPLICATES, expected_duplicates, '1);

    // the second read's entries install once, and the next request reads the set again
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(10);
    foreach (waiting[entry]) begin
      count = count_entry_beats(first, waiting[entry]);
      if (count != 1) fail($sformatf("%s: %h installed %0d times, once expected", label, waiting[entry], count));
    end
    check_beats({label, ", the second read's installs"}, first);
    expected_beats.delete();
    expect_request(region_address(region, 2));
    first = beat_entry.size();
    send_request(region_address(region, 2));
    wait_cycles(20);
    apb_read(ADDRESS_REQUESTS_DROPPED, dropped);
    if (dropped != expected_dropped) fail($sformatf("%s: the next request for the quarter was dropped, REQUESTS_DROPPED %0d, %0d expected", label, dropped, expected_dropped));
    check_beats(label, first);
    check_counters(label);
  endtask

  task automatic run_review();
    power_on_reset();
    review_quarter_mask();
    review_staged_duplicate_victim();
    review_waiting_branch();
    check_same_edge_order(scenario_region(45));
    review_request_filter_depth();
    review_repeated_request();
    review_request_filter_quarters();
    check_counters("review");
    core_reset(4);
    review_victim_race();
    review_victim_after_pick();
    core_reset(4);
    review_discard_after_entry_move();
    core_reset(4);
    review_discard_at_allocation();
  endtask

  // installed-tag filter
  // as many branches as the filter has entries, installed one per cycle, fill every entry through
  // lane 0; a second branch in each of their sets, installed one per cycle, then replaces them
  // oldest first, each still held up to its replacement; victims of the second branches then
  // clear every entry
  task automatic filter_fill_and_evict();
    logic [35:0] regions [16];
    logic [47:0] pc;
    logic [95:0] entry;
    for (int index = 0; index < 16; index++) regions[index] = scenario_region(16 + index);

    // fill
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      pc = pc_at_way(regions[index / 4], index % 4, index % 12);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + index % 3), 2'(index % 4)));
    end
    send_writeback_list();
    wait_cycles(8);
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      check_request($sformatf("filter fill, install %0d", index), region_address(regions[index / 4], index % 4), 12);
    end

    // eviction in fill order; each write-back also clears its quarter's bit in the request filter
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      pc = pc_at_way(regions[index / 4], index % 4, (index + 6) % 12);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + index % 3), 2'(index % 4)));
    end
    send_writeback_list();
    wait_cycles(8);
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      check_request($sformatf("filter eviction, install %0d held until replaced", index), region_address(regions[index / 4], index % 4), 12);
    end

    // victim clear of every entry
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      pc = pc_at_way(regions[index / 4], index % 4, (index + 6) % 12);
      drive_victim(branch(pc, outside_target(pc), 2'(1 + index % 3), 2'((index + 1) % 4)));
    end
    @(negedge clk);
    vic_valid = 1'b0;
    wait_cycles(8);
    for (int index = 0; index < FILTER_DEPTH; index++) begin
      check_request($sformatf("filter entry %0d cleared by a victim", index), region_address(regions[index / 4], index % 4), 14);
    end
    check_counters("installed-tag filter fill, eviction and victim clear");
  endtask

  // every slot of a set read meets every filter entry: a full quarter installs in slot order, two
  // per cycle, and is read again at once, so slot w meets the entry filled w installs after the
  // quarter's first; three single installs follow, so that entry moves by 15 in each step and,
  // 15 being prime to the depth, takes every position; seven quarters of each kind take turns
  // 105 installs apart, so each has left the filter when it is read again
  task automatic filter_offset_sweep();
    logic [35:0] regions [7];
    logic [47:0] pc;
    int          index;
    write_control(3'b100);
    for (int pool = 0; pool < 7; pool++) begin
      regions[pool] = scenario_region(40 + pool);
      for (int way = 0; way < 12; way++) begin
        pc = pc_at_way(regions[pool], 0, way);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'(1 + way % 3), 2'(pool % 4)));
      end
      for (int quarter = 1; quarter < 4; quarter++) begin
        pc = pc_at_way(regions[pool], quarter, pool);
        writeback_list.push_back(branch(pc, outside_target(pc), 2'd2, 2'd1));
      end
    end
    send_writeback_list();
    wait_cycles(8);
    for (int step = 0; step < FILTER_DEPTH; step++) begin
      index = step % 7;
      check_request($sformatf("filter sweep step %0d, full quarter installed", step), region_address(regions[index], 0), 16);
      check_request($sformatf("filter sweep step %0d, full quarter held", step), region_address(regions[index], 0), 16);
      for (int quarter = 1; quarter < 4; quarter++) begin
        check_request($sformatf("filter sweep step %0d, single install in quarter %0d", step, quarter), region_address(regions[index], quarter), 12);
      end
    end
    write_control(3'b111);
    check_counters("installed-tag filter sweep");
  endtask

  // a set read whose hits are all held by the installed-tag filter leaves its staging bank free, so
  // the target quarter found by it is read in the cycle its entries would have become pickable,
  // while the other staging bank holds entries for busy bank 6
  task automatic filter_duplicate_read();
    logic [35:0] region;
    logic [35:0] held_region;
    logic [47:0] pc;
    int          first;
    int          accepted;
    region = scenario_region(60);
    held_region = scenario_region(61);
    ways_taken = 12'h000;
    for (int count = 0; count < 4; count++) begin
      pc = pc_with_bank(region, 0, count);
      writeback_list.push_back(branch(pc, quarter_target(pc, 1), 2'd2, 2'(count)));
    end
    ways_taken = 12'h000;
    for (int count = 0; count < 3; count++) begin
      pc = pc_with_bank(region, 1, 2 * count);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd1, 2'(count)));
    end
    ways_taken = 12'h000;
    for (int count = 0; count < 2; count++) begin
      pc = pc_with_bank(held_region, 0, 6);
      writeback_list.push_back(branch(pc, outside_target(pc), 2'd3, 2'(count)));
    end
    send_writeback_list();
    wait_cycles(20);

    // quarter 0 installed with steering off, so quarter 1 stays unread
    write_control(3'b100);
    check_request("duplicate read: quarter 0 installed", region_address(region, 0), 16);
    write_control(3'b101);

    expected_beats.delete();
    expect_request(region_address(held_region, 0));
    first = beat_entry.size();
    @(negedge clk);
    l1_busy = 8'h40;
    send_request(region_address(held_region, 0));
    wait_cycles(12);

    expect_request(region_address(region, 0));
    send_request(region_address(region, 0));
    accepted = request_accepted_at;
    wait_cycles(30);
    check_latency("duplicate read: target quarter behind a read of duplicates", first, region, accepted, 12);
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(20);
    check_beats("duplicate read: target quarter and held entries", first);
    check_counters("duplicate read");
    write_control(3'b111);
  endtask

  // one branch whose pc[47:2] is all ones walks through every installed-tag filter entry: each victim
  // of it removes it from the entry that it went into, and the next request installs it again into
  // the following entry
  task automatic filter_victim_walk();
    logic [47:0] pc;
    pc = 48'hFFFF_FFFF_FFFC;
    send_writeback(branch(pc, outside_target(pc), 2'd1, 2'd0), 1'b0);
    wait_cycles(8);
    check_request("victim walk, first install", region_address(pc[47:12], 3), 14);
    for (int step = 0; step < FILTER_DEPTH; step++) begin
      send_writeback(branch(pc, outside_target(pc), 2'(1 + step % 3), 2'(step % 4)), 1'b1);
      wait_cycles(6);
      check_request($sformatf("victim walk, step %0d", step), region_address(pc[47:12], 3), 14);
    end
    check_counters("victim of every installed-tag filter entry");
  endtask

  task automatic run_filters();
    power_on_reset();
    filter_fill_and_evict();
    core_reset(4);
    filter_offset_sweep();
    core_reset(4);
    filter_duplicate_read();
    filter_victim_walk();
  endtask

  // refresh of installed branches by resolved branches

  function automatic logic [47:0] refreshed_target(input logic [47:0] pc);
    return {pc[47:22], ~pc[21], pc[20:2] ^ 19'h1_5A5A, 2'b00};
  endfunction

  function automatic logic [95:0] old_word(input logic [47:0] pc);
    return branch(pc, outside_target(pc), 2'd1, 2'd0);
  endfunction

  function automatic logic [95:0] new_word(input logic [47:0] pc);
    return branch(pc, refreshed_target(pc), 2'd2, 2'd3);
  endfunction

  function automatic int count_entry_beats(input int first, input logic [79:0] entry);
    int count;
    count = 0;
    for (int index = first; index < beat_entry.size(); index++) begin
      if (beat_entry[index] == entry) count++;
    end
    return count;
  endfunction

  function automatic bit was_discarded(input logic [79:0] entry);
    foreach (refresh_discarded[index]) begin
      if (refresh_discarded[index] == entry) return 1'b1;
    end
    return 1'b0;
  endfunction

  // one installed beat of the entry, taken at the given edge
  function automatic void expect_one_beat(input string label, input int first, input logic [79:0] entry, input int edge_index);
    int count;
    count = count_entry_beats(first, entry);
    if (count != 1) begin
      fail($sformatf("%s: %h installed %0d times, once expected", label, entry, count));
      return;
    end
    for (int index = first; index < beat_entry.size(); index++) begin
      if (beat_entry[index] == entry && beat_cycle[index] != edge_index) begin
        fail($sformatf("%s: %h taken at edge %0d, %0d expected", label, entry, beat_cycle[index], edge_index));
      end
    end
  endfunction

  // the bench's own refresh prediction is checked against the rule of each case before the
  // register is compared with it
  task automatic expect_refreshes(input string label, input int refreshes_before, input int added);
    if (expected_refreshes - refreshes_before != added) begin
      fail($sformatf("bench: %s: %0d refreshes predicted, %0d stated", label, expected_refreshes - refreshes_before, added));
    end
    apb_expect(label, ADDRESS_REFRESHES, expected_refreshes, '1);
  endtask

  // transfers at edges relative to a base edge; a request marked so is given to the model at the
  // falling edge before its own edge, after the write-backs taken before it
  logic [47:0] plan_request [$];
  int          plan_request_at [$];
  bit          plan_request_model [$];
  logic [95:0] plan_resolved [$];
  int          plan_resolved_at [$];
  logic [95:0] plan_victim [$];
  int          plan_victim_at [$];
  logic [7:0]  plan_busy [$];
  int          plan_busy_at [$];

  function automatic void plan_request_edge(input logic [47:0] address, input int at, input bit model);
    plan_request.push_back(address);
    plan_request_at.push_back(at);
    plan_request_model.push_back(model);
  endfunction

  function automatic void plan_resolved_edge(input logic [95:0] entry, input int at);
    plan_resolved.push_back(entry);
    plan_resolved_at.push_back(at);
  endfunction

  function automatic void plan_victim_edge(input logic [95:0] entry, input int at);
    plan_victim.push_back(entry);
    plan_victim_at.push_back(at);
  endfunction

  // l1_busy takes the value at the edge and keeps it after the plan
  function automatic void plan_busy_edge(input logic [7:0] busy, input int at);
    plan_busy.push_back(busy);
    plan_busy_at.push_back(at);
  endfunction

  task automatic run_plan(output int base);
    int low;
    int high;
    low = 0;
    high = 0;
    foreach (plan_request_at[index]) begin
      if (plan_request_at[index] < low) low = plan_request_at[index];
      if (plan_request_at[index] > high) high = plan_request_at[index];
    end
    foreach (plan_resolved_at[index]) begin
      if (plan_resolved_at[index] < low) low = plan_resolved_at[index];
      if (plan_resolved_at[index] > high) high = plan_resolved_at[index];
    end
    foreach (plan_victim_at[index]) begin
      if (plan_victim_at[index] < low) low = plan_victim_at[index];
      if (plan_victim_at[index] > high) high = plan_victim_at[index];
    end
    foreach (plan_busy_at[index]) begin
      if (plan_busy_at[index] < low) low = plan_busy_at[index];
      if (plan_busy_at[index] > high) high = plan_busy_at[index];
    end
    @(negedge clk);
    base = cycle + 1 - low;
    for (int at = low; at <= high; at++) begin
      req_valid = 1'b0;
      res_valid = 1'b0;
      vic_valid = 1'b0;
      foreach (plan_request_at[index]) begin
        if (plan_request_at[index] == at) begin
          req_valid = 1'b1;
          req_addr = plan_request[index];
          if (plan_request_model[index]) expect_request(plan_request[index]);
        end
      end
      foreach (plan_resolved_at[index]) begin
        if (plan_resolved_at[index] == at) begin
          res_valid = 1'b1;
          res_entry = plan_resolved[index];
        end
      end
      foreach (plan_victim_at[index]) begin
        if (plan_victim_at[index] == at) begin
          vic_valid = 1'b1;
          vic_entry = plan_victim[index];
        end
      end
      foreach (plan_busy_at[index]) begin
        if (plan_busy_at[index] == at) l1_busy = plan_busy[index];
      end
      @(posedge clk);
      if (req_valid && req_ready !== 1'b1) fail($sformatf("plan: request not taken at edge %0d", at));
      if (res_valid && res_ready !== 1'b1) fail($sformatf("plan: resolved branch not taken at edge %0d", at));
      if (vic_valid && vic_ready !== 1'b1) fail($sformatf("plan: victim not taken at edge %0d", at));
      @(negedge clk);
    end
    req_valid = 1'b0;
    res_valid = 1'b0;
    vic_valid = 1'b0;
    plan_request.delete();
    plan_request_at.delete();
    plan_request_model.delete();
    plan_resolved.delete();
    plan_resolved_at.delete();
    plan_victim.delete();
    plan_victim_at.delete();
    plan_busy.delete();
    plan_busy_at.delete();
  endtask

  // stale copy picked before the write: the old word read before the write reaches the first level
  // in the write's grant cycle, where the write removes it from the port register, and the next
  // request installs the written word; a write granted before the read is read by it. A write
  // granted in the cycle of the request's edge clears the bit before the read sets it, so the
  // model is given that request after its edge
  task automatic refresh_stale_copy_picked();
    int          offsets [10];
    logic [35:0] region;
    logic [47:0] pc;
    string       label;
    int          base;
    int          first;
    int          refreshes_before;
    bit          stale;
    offsets = '{-3, -2, -1, 0, 1, 2, 4, 5, 6, 9};
    foreach (offsets[step]) begin
      label = $sformatf("stale copy, resolved branch %0d edges after the request", offsets[step]);
      stale = offsets[step] >= -1;
      region = scenario_region(1 + step);
      pc = pc_at_way(region, 0, 4);
      send_writeback(old_word(pc), 1'b0);
      wait_cycles(8);
      expected_beats.delete();
      refreshes_before = expected_refreshes;
      first = beat_entry.size();
      if (stale) expect_request(region_address(region, 0));
      plan_request_edge(region_address(region, 0), 0, 1'b0);
      plan_resolved_edge(new_word(pc), offsets[step]);
      run_plan(base);
      if (!stale) begin
        model_tracking = 1'b0;
        expect_request(region_address(region, 0));
        model_tracking = 1'b1;
      end
      wait_cycles(30);
      check_beats(label, first);
      expect_one_beat(label, first, installed(stale ? old_word(pc) : new_word(pc)), base + 7);
      expect_refreshes(label, refreshes_before, stale ? 1 : 0);
      first = beat_entry.size();
      check_request({label, ", next request"}, region_address(region, 0), 30);
      if (count_entry_beats(first, installed(new_word(pc))) != (stale ? 1 : 0)) fail($sformatf("%s: the next request installs the written word %0d times", label, count_entry_beats(first, installed(new_word(pc)))));
    end
    check_counters("stale copy picked before the write");
  endtask

  // stale copy held by l1_busy: the resolved branch at the head discards its quarter's staged
  // entries, so the old word never reaches the first level and nothing is counted in DISCARDS
  task automatic refresh_stale_copy_held();
    int          offsets [2];
    logic [35:0] region;
    logic [47:0] held;
    logic [47:0] free;
    string       label;
    int          base;
    int          first;
    int          refreshes_before;
    offsets = '{2, 20};
    foreach (offsets[step]) begin
      label = $sformatf("stale copy held by a busy bank, resolved branch %0d edges after the request", offsets[step]);
      region = scenario_region(12 + step);
      ways_taken = 12'h000;
      held = pc_with_bank(region, 0, 3);
      free = pc_with_bank(region, 0, 5);
      send_writeback(old_word(held), 1'b0);
      send_writeback(old_word(free), 1'b1);
      wait_cycles(8);
      @(negedge clk);
      l1_busy = 8'h08;
      expected_beats.delete();
      refreshes_before = expected_refreshes;
      expect_request(region_address(region, 0));
      first = beat_entry.size();
      plan_request_edge(region_address(region, 0), 0, 1'b0);
      plan_resolved_edge(new_word(held), offsets[step]);
      run_plan(base);
      wait_cycles(30);
      if (!was_discarded(installed(old_word(held)))) fail($sformatf("bench: %s: the held entry is not predicted discarded", label));
      check_beats(label, first);
      expect_one_beat(label, first, installed(old_word(free)), base + 7);
      @(negedge clk);
      l1_busy = 8'h00;
      wait_cycles(20);
      if (count_entry_beats(first, installed(old_word(held))) != 0) fail($sformatf("%s: the old word was installed after the write", label));
      expect_refreshes(label, refreshes_before, 0);
      first = beat_entry.size();
      check_request({label, ", next request"}, region_address(region, 0), 30);
      if (count_entry_beats(first, installed(new_word(held))) != 1) fail($sformatf("%s: the next request does not install the written word once", label));
    end
    check_counters("stale copy held by a busy bank");
  endtask

  // stale copy held by a busy bank while the resolved branch is new at the head: the branch comes
  // alone, after the resolved port last carried a branch of the next quarter, or behind a victim
  // of that quarter taken at its edge or the edge before, and l1_busy falls two edges before to
  // two edges after its first cycle at the head. An old word picked up to that cycle is installed
  // before the write, and one picked in the next cycle, in which the discard takes effect, is on
  // the port in the write's grant cycle; both are counted as refreshes. The model drops discarded
  // entries at the edge after the compare, so the prediction for a pick in the discard cycle is
  // set here from the release edge. A later release never installs the old word
  task automatic refresh_stale_copy_new_head();
    string       arrivals [3];
    logic [35:0] region;
    logic [47:0] held;
    logic [47:0] free;
    logic [95:0] earlier;
    string       label;
    int          head;
    int          release_at;
    int          base;
    int          first;
    int          refreshes_before;
    int          step;
    bit          picked;
    arrivals = '{"alone", "behind a victim of its edge", "behind a victim of the edge before"};
    step = 0;
    for (int arrival = 0; arrival < 3; arrival++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        label = $sformatf("stale copy held, resolved branch %s, l1_busy released %0d edges from its first cycle at the head", arrivals[arrival], offset);
        region = scenario_region(120 + step);
        step++;
        ways_taken = 12'h000;
        held = pc_with_bank(region, 0, 3);
        free = pc_with_bank(region, 0, 5);
        earlier = old_word(pc_at_way(region, 1, 1));
        send_writeback(old_word(held), 1'b1);
        send_writeback(old_word(free), 1'b1);
        send_writeback(old_word(pc_at_way(region, 1, 0)), 1'b0);
        wait_cycles(8);
        @(negedge clk);
        l1_busy = 8'h08;
        expected_beats.delete();
        refreshes_before = expected_refreshes;
        expect_request(region_address(region, 0));
        first = beat_entry.size();
        plan_request_edge(region_address(region, 0), 0, 1'b0);
        plan_resolved_edge(new_word(held), 8);
        if (arrival == 1) plan_victim_edge(earlier, 8);
        if (arrival == 2) plan_victim_edge(earlier, 7);
        head = (arrival == 1) ? 11 : 10;
        release_at = head + offset;
        picked = release_at <= head + 1;
        plan_busy_edge(8'h00, release_at);
        run_plan(base);
        wait_cycles(30);

        // a pick in the discard cycle, and the write after it
        if (release_at == head + 1) begin
          if (!was_discarded(installed(old_word(held)))) fail($sformatf("bench: %s: the held entry is not predicted discarded", label));
          expected_beats.push_back(installed(old_word(held)));
          model_writeback_grant(new_word(held), 1'b0);
        end

        check_beats(label, first);
        expect_one_beat(label, first, installed(old_word(free)), base + 7);
        if (picked) begin
          expect_one_beat(label, first, installed(old_word(held)), base + release_at + 1);
        end else begin
          if (!was_discarded(installed(old_word(held)))) fail($sformatf("bench: %s: the held entry is not predicted discarded", label));
          if (count_entry_beats(first, installed(old_word(held))) != 0) fail($sformatf("%s: the old word was installed after the write", label));
        end
        expect_refreshes(label, refreshes_before, picked ? 1 : 0);
        first = beat_entry.size();
        check_request({label, ", next request"}, region_address(region, 0), 30);
        if (count_entry_beats(first, installed(new_word(held))) != 1) fail($sformatf("%s: the next request does not install the written word once", label));
        if (count_entry_beats(first, installed(old_word(held))) != 0) fail($sformatf("%s: the next request installs the old word", label));
      end
    end
    check_counters("stale copy held while the resolved branch is new at the head");
  endtask

  // the old word staged in the other bank: with request_filter_enable at 0 a second request at the
  // next edge reads the set again, and its copy is dropped because the first bank holds the
  // branch; with the branch's bank busy the first copy is discarded and never installed
  task automatic refresh_other_bank();
    logic [35:0] region;
    logic [47:0] pc;
    string       label;
    int          base;
    int          first;
    int          refreshes_before;
    write_control(3'b101);
    for (int busy = 0; busy < 2; busy++) begin
      label = busy ? "old word in the other bank, branch's bank busy" : "old word in the other bank";
      region = scenario_region(16 + busy);
      pc = pc_at_way(region, 0, 6);
      send_writeback(old_word(pc), 1'b0);
      wait_cycles(8);
      @(negedge clk);
      if (busy) l1_busy = 8'h01 << pc[4:2];
      expected_beats.delete();
      refreshes_before = expected_refreshes;
      expect_request(region_address(region, 0));
      expect_request(region_address(region, 0));
      drop_expected(installed(old_word(pc)));
      untrack_staged(installed(old_word(pc)));
      expected_duplicates++;
      first = beat_entry.size();
      plan_request_edge(region_address(region, 0), 0, 1'b0);
      plan_request_edge(region_address(region, 0), 1, 1'b0);
      plan_resolved_edge(new_word(pc), 0);
      run_plan(base);
      wait_cycles(30);
      check_beats(label, first);
      if (busy) begin
        if (!was_discarded(installed(old_word(pc)))) fail($sformatf("bench: %s: the held entry is not predicted discarded", label));
        @(negedge clk);
        l1_busy = 8'h00;
        wait_cycles(20);
        if (count_entry_beats(first, installed(old_word(pc))) != 0) fail($sformatf("%s: the old word was installed", label));
      end else begin
        expect_one_beat(label, first, installed(old_word(pc)), base + 7);
      end
      expect_refreshes(label, refreshes_before, busy ? 0 : 1);
    end
    write_control(3'b111);
    for (int busy = 0; busy < 2; busy++) begin
      region = scenario_region(16 + busy);
      pc = pc_at_way(region, 0, 6);
      first = beat_entry.size();
      check_request("old word in the other bank, next request", region_address(region, 0), 30);
      if (count_entry_beats(first, installed(new_word(pc))) != 1) fail("old word in the other bank: the next request does not install the written word once");
    end
    check_counters("old word in the other bank");
  endtask

  // victim and resolved branch of one branch at one edge: the victim removes the branch, the
  // resolved entry remains, and a refresh is counted only when a copy is picked between the grants
  task automatic refresh_pair();
    logic [35:0] region;
    logic [47:0] pc;
    logic [95:0] victim;
    logic [95:0] resolved;
    int          base;
    int          first;
    int          refreshes_before;

    // quiet block with the branch installed
    region = scenario_region(18);
    pc = pc_at_way(region, 0, 9);
    send_writeback(old_word(pc), 1'b0);
    wait_cycles(8);
    check_request("victim and resolved branch at one edge, branch installed", region_address(region, 0), 30);
    victim = branch(pc, outside_target(pc), 2'd3, 2'd1);
    resolved = new_word(pc);
    refreshes_before = expected_refreshes;
    send_pair(victim, resolved);
    wait_cycles(8);
    expect_refreshes("victim and resolved branch at one edge", refreshes_before, 0);
    first = beat_entry.size();
    check_request("victim and resolved branch at one edge, next request", region_address(region, 0), 30);
    if (count_entry_beats(first, installed(resolved)) != 1) fail("victim and resolved branch at one edge: the resolved word is not installed once");
    array_expect("victim and resolved branch at one edge", pc, table_word(resolved));

    // a copy read before both and picked in the victim's grant cycle
    region = scenario_region(19);
    pc = pc_at_way(region, 0, 9);
    send_writeback(old_word(pc), 1'b0);
    wait_cycles(8);
    victim = branch(pc, outside_target(pc), 2'd3, 2'd2);
    resolved = new_word(pc);
    expected_beats.delete();
    refreshes_before = expected_refreshes;
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    plan_request_edge(region_address(region, 0), 0, 1'b0);
    plan_victim_edge(victim, 4);
    plan_resolved_edge(resolved, 4);
    run_plan(base);
    wait_cycles(30);
    check_beats("copy picked in the victim's grant cycle", first);
    expect_one_beat("copy picked in the victim's grant cycle", first, installed(old_word(pc)), base + 7);
    expect_refreshes("copy picked in the victim's grant cycle", refreshes_before, 1);
    first = beat_entry.size();
    check_request("copy picked in the victim's grant cycle, next request", region_address(region, 0), 30);
    if (count_entry_beats(first, installed(resolved)) != 1) fail("copy picked in the victim's grant cycle: the resolved word is not installed once");
    array_expect("copy picked in the victim's grant cycle", pc, table_word(resolved));
    check_counters("victim and resolved branch of one branch at one edge");
  endtask

  // request overlapping the write of an installed branch, which is granted in the second cycle
  // after it is taken, both staging banks being empty: a request compared in or before that cycle
  // is dropped by the set bit, a later one reads the written word
  task automatic refresh_request_overlap();
    logic [35:0] region;
    logic [47:0] pc;
    string       label;
    int          base;
    int          first;
    int          refreshes_before;
    for (int at = 0; at <= 2; at++) begin
      label = $sformatf("request %0d edges after the resolved branch", at);
      region = scenario_region(20 + at);
      pc = pc_at_way(region, 1, 3);
      send_writeback(old_word(pc), 1'b0);
      wait_cycles(8);
      check_request({label, ", branch installed"}, region_address(region, 1), 30);
      expected_beats.delete();
      refreshes_before = expected_refreshes;
      if (at < 2) expect_request(region_address(region, 1));
      first = beat_entry.size();
      plan_resolved_edge(new_word(pc), 0);
      plan_request_edge(region_address(region, 1), at, 1'b0);
      run_plan(base);
      if (at == 2) begin
        model_tracking = 1'b0;
        expect_request(region_address(region, 1));
        model_tracking = 1'b1;
      end
      wait_cycles(30);
      check_beats(label, first);
      if (count_entry_beats(first, installed(new_word(pc))) != (at == 2 ? 1 : 0)) fail($sformatf("%s: the written word installed %0d times", label, count_entry_beats(first, installed(new_word(pc)))));
      expect_refreshes(label, refreshes_before, 1);
      first = beat_entry.size();
      check_request({label, ", next request"}, region_address(region, 1), 30);
      if (count_entry_beats(first, installed(new_word(pc))) != (at == 2 ? 0 : 1)) fail($sformatf("%s: the next request installs the written word %0d times", label, count_entry_beats(first, installed(new_word(pc)))));
    end
    check_counters("request overlapping the write");
  endtask

  // a resolved branch that is not storable empties its way, still removes the branch and counts
  // the refresh, so the next request installs nothing of it
  task automatic refresh_not_storable();
    logic [35:0] region;
    logic [47:0] far_pc;
    logic [47:0] empty_pc;
    int          first;
    int          refreshes_before;
    region = scenario_region(24);
    far_pc = pc_at_way(region, 2, 1);
    empty_pc = pc_at_way(region, 2, 7);
    send_writeback(old_word(far_pc), 1'b0);
    send_writeback(old_word(empty_pc), 1'b0);
    wait_cycles(8);
    check_request("not storable, branches installed", region_address(region, 2), 30);
    refreshes_before = expected_refreshes;
    send_writeback(branch(far_pc, far_target(far_pc), 2'd2, 2'd1), 1'b0);
    send_writeback(branch(empty_pc, outside_target(empty_pc), 2'd0, 2'd2), 1'b0);
    wait_cycles(8);
    expect_refreshes("not storable", refreshes_before, 2);
    first = beat_entry.size();
    check_request("not storable, next request", region_address(region, 2), 30);
    if (beat_entry.size() != first) fail("not storable: the next request installed an entry");
    array_expect("not storable, far target", far_pc, 64'h0);
    array_expect("not storable, type 0", empty_pc, 64'h0);
    refreshes_before = expected_refreshes;
    send_writeback(new_word(far_pc), 1'b0);
    wait_cycles(8);
    expect_refreshes("storable after not storable", refreshes_before, 0);
    first = beat_entry.size();
    check_request("storable after not storable, next request", region_address(region, 2), 30);
    if (count_entry_beats(first, installed(new_word(far_pc))) != 1) fail("storable after not storable: the written word is not installed once");
    check_counters("resolved branch not storable");
  endtask

  // neither filter enable changes the refresh: the installed-tag filter is filled and probed with
  // install_filter_enable at 0, and with request_filter_enable at 0 the cleared bit lets steering
  // read the quarter again
  task automatic refresh_filter_enables();
    logic [35:0] region;
    logic [47:0] pc;
    logic [47:0] other;
    logic [47:0] steering;
    int          first;
    int          refreshes_before;

    write_control(3'b011);
    region = scenario_region(26);
    pc = pc_at_way(region, 0, 2);
    other = pc_at_way(region, 0, 8);
    send_writeback(old_word(pc), 1'b0);
    send_writeback(old_word(other), 1'b0);
    wait_cycles(8);
    check_request("install_filter_enable 0, branches installed", region_address(region, 0), 30);
    refreshes_before = expected_refreshes;
    send_writeback(new_word(pc), 1'b0);
    wait_cycles(8);
    expect_refreshes("install_filter_enable 0", refreshes_before, 1);
    first = beat_entry.size();
    check_request("install_filter_enable 0, next request", region_address(region, 0), 30);
    if (count_entry_beats(first, installed(new_word(pc))) != 1) fail("install_filter_enable 0: the written word is not installed once");

    write_control(3'b101);
    region = scenario_region(27);
    pc = pc_at_way(region, 1, 5);
    other = pc_at_way(region, 1, 10);
    send_writeback(old_word(pc), 1'b0);
    send_writeback(old_word(other), 1'b0);
    wait_cycles(8);
    check_request("request_filter_enable 0, branches installed", region_address(region, 1), 30);
    refreshes_before = expected_refreshes;
    send_writeback(new_word(pc), 1'b0);
    wait_cycles(8);
    expect_refreshes("request_filter_enable 0", refreshes_before, 1);
    first = beat_entry.size();
    check_request("request_filter_enable 0, next request", region_address(region, 1), 30);
    if (count_entry_beats(first, installed(new_word(pc))) != 1) fail("request_filter_enable 0: the written word is not installed once");

    // a duplicate hit of quarter 0 points into quarter 1, which the refresh made unread
    region = scenario_region(28);
    steering = pc_at_way(region, 0, 3);
    pc = pc_at_way(region, 1, 6);
    send_writeback(branch(steering, quarter_target(steering, 1), 2'd1, 2'd1), 1'b0);
    send_writeback(old_word(pc), 1'b0);
    wait_cycles(8);
    check_request("request_filter_enable 0, target quarter installed", region_address(region, 0), 40);
    refreshes_before = expected_refreshes;
    send_writeback(new_word(pc), 1'b0);
    wait_cycles(8);
    expect_refreshes("request_filter_enable 0, target quarter", refreshes_before, 1);
    first = beat_entry.size();
    check_request("request_filter_enable 0, target quarter read again", region_address(region, 0), 40);
    if (count_entry_beats(first, installed(new_word(pc))) != 1) fail("request_filter_enable 0: the refreshed target quarter is not read again");
    write_control(3'b111);
    check_counters("filter enables and refresh");
  endtask

  // reads of other sets do not hold a resolved branch: with a demand read every five cycles, the
  // refresh is granted in time for a request seven cycles later to read the written word, and a
  // resolved branch every other cycle never backs up the queue
  task automatic refresh_other_set_reads();
    logic [35:0] region;
    logic [35:0] stream_region;
    logic [47:0] pc;
    logic [47:0] address;
    logic [95:0] entry;
    int          base;
    int          first;
    int          refreshes_before;
    int          sent;
    int          written;
    bit          reading;
    bit          counted;
    write_control(3'b100);
    region = scenario_region(44);
    stream_region = scenario_region(49);
    pc = pc_at_way(region, 2, 5);
    send_writeback(old_word(pc), 1'b0);
    wait_cycles(8);
    check_request("reads of other sets, branch installed", region_address(region, 2), 30);
    expected_beats.delete();
    refreshes_before = expected_refreshes;
    first = beat_entry.size();
    sent = 0;
    reading = 1'b0;
    counted = 1'b0;
    @(negedge clk);
    base = cycle + 1;
    for (int at = 0; at < 320; at++) begin
      req_valid = 1'b0;
      res_valid = 1'b0;
      if (at % 5 == 0 && at < 300) begin
        address = region_address(scenario_region(45 + (at / 5) % 4), (at / 20) % 4);
        expect_request(address);
        req_valid = 1'b1;
        req_addr = address;
      end
      if (at == 12) begin
        expect_request(region_address(region, 2));
        req_valid = 1'b1;
        req_addr = region_address(region, 2);
      end
      if (at == 3) begin
        res_valid = 1'b1;
        res_entry = new_word(pc);
      end
      if (at >= 20 && at < 80 && at % 2 == 0) begin
        entry = old_word(pc_at_way_after(stream_region, 1, sent % 12, sent / 12));
        res_valid = 1'b1;
        res_entry = entry;
      end
      if (at == 100) begin
        apb_start(1'b0, ADDRESS_RESOLVED, 32'h0);
        written = expected_resolved;
        reading = 1'b1;
      end
      @(posedge clk);
      if (req_valid && req_ready !== 1'b1) fail($sformatf("reads of other sets: request not taken at edge %0d", at));
      if (res_valid && res_ready !== 1'b1) fail($sformatf("reads of other sets: resolved branch not taken at edge %0d", at));
      if (res_valid && at >= 20) sent++;
      @(negedge clk);
      if (reading && !apb_go && !counted) begin
        counted = 1'b1;
        if (apb_error !== 1'b0 || (apb_data != 32'(written) && apb_data != 32'(written - unstorable_resolved))) begin
          fail($sformatf("reads of other sets: RESOLVED reads %0d while the reads go on, %0d written", apb_data, written));
        end
      end
    end
    req_valid = 1'b0;
    res_valid = 1'b0;
    if (!counted) fail("reads of other sets: the RESOLVED read did not complete while the reads went on");
    if (sent != 30) fail("bench: reads of other sets: 30 resolved branches meant to be sent");
    wait_cycles(20);
    check_beats("reads of other sets", first);
    expect_one_beat("reads of other sets", first, installed(new_word(pc)), base + 12 + 7);
    expect_refreshes("reads of other sets", refreshes_before, 1);
    write_control(3'b111);
    check_counters("reads of other sets do not hold a resolved branch");
  endtask

  // a staged entry held by a busy bank does not hold write-backs: the resolved branch of its
  // quarter discards it, the victims behind are taken at once, and after demand reads in every
  // cycle have filled the queue it drains one entry per cycle while the bank stays busy. Bank 3
  // is busy all through, which also covers a first level that keeps it busy while a victim waits
  task automatic refresh_busy_bank();
    logic [35:0] region;
    logic [35:0] victim_region;
    logic [35:0] flood_region;
    logic [47:0] held;
    logic [47:0] free;
    logic [47:0] pc;
    logic [47:0] address;
    int          base;
    int          first;
    int          refreshes_before;
    int          victim_index;
    int          resolved_index;
    int          low_seen;
    int          last_low;
    int          flood_end;
    int          left_at_end;
    int          step;
    write_control(3'b101);
    region = scenario_region(36);
    victim_region = scenario_region(37);
    flood_region = scenario_region(38);
    ways_taken = 12'h000;
    held = pc_with_bank(region, 0, 3);
    free = pc_with_bank(region, 0, 5);
    send_writeback(old_word(held), 1'b0);
    send_writeback(old_word(free), 1'b0);
    wait_cycles(8);
    @(negedge clk);
    l1_busy = 8'h08;
    expected_beats.delete();
    refreshes_before = expected_refreshes;
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    plan_request_edge(region_address(region, 0), 0, 1'b0);
    plan_resolved_edge(new_word(held), 8);
    run_plan(base);

    // victims back to back behind the resolved branch
    for (int index = 0; index < 24; index++) begin
      vic_valid = 1'b1;
      vic_entry = old_word(pc_at_way_after(victim_region, index / 12, index % 12, 0));
      @(posedge clk);
      if (vic_ready !== 1'b1) fail($sformatf("busy bank: victim %0d not taken at once behind the resolved branch", index));
      @(negedge clk);
    end
    vic_valid = 1'b0;
    wait_cycles(10);
    if (!was_discarded(installed(old_word(held)))) fail("bench: busy bank: the held entry is not predicted discarded");
    check_beats("busy bank, first read", first);

    // demand reads in every cycle fill the queue, then stop
    victim_index = 0;
    resolved_index = 0;
    low_seen = 0;
    last_low = -1;
    flood_end = -1;
    step = 0;
    while (victim_index < 20 || resolved_index < 20 || step < 40) begin
      req_valid = step < 40;
      if (req_valid) begin
        address = region_address(scenario_region(40 + step % 4), (step / 4) % 4);
        expect_request(address);
        req_addr = address;
      end
      vic_valid = victim_index < 20;
      if (vic_valid) vic_entry = old_word(pc_at_way_after(flood_region, 0, victim_index % 12, victim_index / 12));
      res_valid = resolved_index < 20;
      if (res_valid) res_entry = old_word(pc_at_way_after(flood_region, 1, resolved_index % 12, resolved_index / 12));
      @(posedge clk);
      if (req_valid && req_ready !== 1'b1) fail("busy bank: request not taken in the flood");
      if (req_valid) begin
        flood_end = cycle;
        left_at_end = 40 - victim_index - resolved_index;
      end
      if (vic_ready !== 1'b1 || res_ready !== 1'b1) begin
        low_seen++;
        last_low = cycle;
      end
      if (vic_valid && vic_ready === 1'b1) victim_index++;
      if (res_valid && res_ready === 1'b1) resolved_index++;
      @(negedge clk);
      step++;
      if (step > 2000) begin
        fail("busy bank: write-backs not taken within 2000 cycles while the bank stays busy");
        break;
      end
    end
    req_valid = 1'b0;
    vic_valid = 1'b0;
    res_valid = 1'b0;
    // the queue holds 16 entries and at most one is written per cycle, so the entries not yet
    // taken at the last demand read are all taken within that many cycles and a few more
    $display("busy bank: ready outputs low in %0d cycles, last %0d cycles after the last demand read, %0d write-backs then still offered",
             low_seen, last_low - flood_end, left_at_end);
    if (low_seen == 0) fail("bench: busy bank: the demand reads did not fill the write-back queue");
    if (last_low > flood_end + left_at_end + 4) fail($sformatf("busy bank: a ready output still low %0d cycles after the demand reads stopped, %0d write-backs offered then", last_low - flood_end, left_at_end));
    wait_cycles(20);
    if (vic_ready !== 1'b1 || res_ready !== 1'b1) fail("busy bank: a ready output low after the queue drained");
    check_writeback_counters("busy bank, every write-back written while the bank stays busy");

    // the written word waits for the bank and is installed at its release, the old one never
    expected_beats.delete();
    expect_request(region_address(region, 0));
    first = beat_entry.size();
    send_request(region_address(region, 0));
    wait_cycles(20);
    if (beat_entry.size() != first) fail("busy bank: an install into the busy bank");
    @(negedge clk);
    l1_busy = 8'h00;
    wait_cycles(20);
    check_beats("busy bank, released", first);
    if (count_entry_beats(first, installed(new_word(held))) != 1) fail("busy bank: the written word is not installed once at the release");
    if (count_entry_beats(0, installed(old_word(held))) != 0) fail("busy bank: the old word reached the first level");
    expect_refreshes("busy bank", refreshes_before, 0);
    write_control(3'b111);
    check_counters("staged entry held by a busy bank");
  endtask

  // the clock pattern of clk and pclk repeats every 670 ns (625 and 67 periods), so transfers
  // started at a multiple of it meet the same synchronizer timing
  task automatic wait_phase();
    real next;
    next = $ceil(($realtime + 2.0) / 670.0) * 670.0;
    #(next - $realtime - 0.3);
    @(negedge clk);
  endtask

  // REFRESHES at its write: the ports do not show the core cycle of the write, so a refresh in
  // every cycle across a write finds the first event that the counter keeps, and single refreshes
  // around it at the same clock phase must follow that boundary; a write never leaves an earlier
  // count behind. A wrap at 2^32 refreshes cannot be reached in a run of this length and is not
  // tested here
  task automatic refresh_counter_write();
    logic [35:0] region;
    logic [47:0] pc;
    logic [31:0] value;
    int          phase_cycle;
    int          start_cycle;
    int          done_cycle;
    int          after_start;
    int          after_done;
    int          boundary;
    int          events;
    int          event_at;
    int          kept;
    if (period_ns < 1.0715 || period_ns > 1.0725) begin
      fail("bench: the counter write test needs the 1.072 ns core clock for its phase pattern");
      return;
    end
    region = scenario_region(34);
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int way = 0; way < 12; way++) writeback_list.push_back(old_word(pc_at_way(region, quarter, way)));
    end
    send_writeback_list();
    wait_cycles(20);
    for (int quarter = 0; quarter < 4; quarter++) check_request("counter write, branches installed", region_address(region, quarter), 30);

    // a refresh in every cycle
    wait_phase();
    phase_cycle = cycle;
    refresh_events.delete();
    start_cycle = -1;
    done_cycle = -1;
    for (int index = 0; index < 48 || apb_go || start_cycle < 0; index++) begin
      res_valid = index < 48;
      if (res_valid) res_entry = new_word(pc_at_way(region, index / 12, index % 12));
      if (index == 16) begin
        apb_start(1'b1, ADDRESS_REFRESHES, 32'h5A5A_5A5A);
        start_cycle = cycle;
      end
      @(posedge clk);
      if (res_valid && res_ready !== 1'b1) fail("counter write: resolved branch not taken at once");
      if (apb_pready === 1'b1 && done_cycle < 0) done_cycle = cycle;
      @(negedge clk);
    end
    res_valid = 1'b0;
    wait_cycles(10);
    apb_read(ADDRESS_REFRESHES, value);
    events = refresh_events.size();
    after_start = 0;
    after_done = 0;
    foreach (refresh_events[index]) begin
      if (refresh_events[index] > start_cycle) after_start++;
      if (refresh_events[index] > done_cycle) after_done++;
      if (index > 0 && refresh_events[index] != refresh_events[index - 1] + 1) fail("bench: counter write: the refreshes are not predicted one per cycle");
    end
    $display("counter write: REFRESHES %0d of %0d refreshes, %0d after the transfer started and %0d after it completed", value, events, after_start, after_done);
    if (events != 48) fail($sformatf("bench: counter write: %0d refreshes predicted, 48 sent", events));
    if (int'(value) < after_done || int'(value) > after_start) fail($sformatf("counter write: REFRESHES reads %0d, between %0d and %0d expected", value, after_done, after_start));
    if (value == 0 || int'(value) >= events) begin
      fail("counter write: the write is not inside the refresh stream");
      return;
    end
    kept = int'(value);
    boundary = refresh_events[events - kept] - phase_cycle;
    $display("counter write: the first refresh kept is in cycle %0d after the phase point", boundary);
    expected_refreshes = int'(value);

    // single refreshes around the boundary, each against a counter that already holds a count
    for (int offset = boundary - 3; offset <= boundary + 2; offset++) begin
      check_request("counter write, branch installed again", region_address(region, 0), 30);
      check_request("counter write, branch installed again", region_address(region, 1), 30);
      pc = pc_at_way(region, 1, offset - boundary + 3);
      send_writeback(branch(pc, outside_target(pc) ^ 48'h40, 2'd1, 2'd1), 1'b0);
      wait_cycles(8);
      if (expected_refreshes == 0) fail("bench: counter write: no count ahead of the write");
      wait_phase();
      phase_cycle = cycle;
      event_at = -1;
      for (int index = 0; index <= offset - 3 || apb_go || index <= 16; index++) begin
        res_valid = index == offset - 3;
        res_entry = new_word(pc_at_way(region, 0, offset - boundary + 3));
        if (index == 16) apb_start(1'b1, ADDRESS_REFRESHES, 32'h0);
        @(posedge clk);
        if (res_valid && res_ready !== 1'b1) fail("counter write: resolved branch not taken at once");
        @(negedge clk);
      end
      res_valid = 1'b0;
      wait_cycles(10);
      if (refresh_events.size() > 0) event_at = refresh_events[refresh_events.size() - 1] - phase_cycle;
      if (event_at != offset) fail($sformatf("bench: counter write: refresh predicted in cycle %0d, meant for %0d", event_at, offset));
      expected_refreshes = offset >= boundary ? 1 : 0;
      apb_expect($sformatf("counter write, single refresh in cycle %0d after the phase point", offset), ADDRESS_REFRESHES, expected_refreshes, '1);
    end
    check_counters("counter write against a refresh");
  endtask

  // core reset in mid-traffic while a resolved branch is held: the branch, its refresh and its
  // counts are lost, REFRESHES returns to 0, and a resolved branch taken at the first edge after
  // the table clear is granted in the second cycle after it
  task automatic refresh_core_reset();
    logic [35:0] region;
    logic [35:0] other_region;
    logic [47:0] pc;
    logic [47:0] staged;
    logic [47:0] fresh;
    int          base;
    int          first;
    int          refreshes_before;
    int          taken;
    region = scenario_region(30);
    other_region = scenario_region(31);
    pc = pc_at_way(region, 0, 0);
    staged = pc_at_way(region, 0, 11);
    send_writeback(old_word(pc), 1'b0);
    wait_cycles(8);
    check_request("core reset, branch installed", region_address(region, 0), 30);
    refreshes_before = expected_refreshes;
    send_writeback(new_word(pc), 1'b0);
    wait_cycles(8);
    check_request("core reset, branch refreshed", region_address(region, 0), 30);
    send_writeback(old_word(staged), 1'b1);
    wait_cycles(8);
    expect_refreshes("core reset, refresh before the reset", refreshes_before, 1);

    // the resolved branch is held by the read in flight when rst_n falls
    write_control(3'b101);
    @(negedge clk);
    l1_busy = 8'hFF;
    expected_beats.delete();
    expect_request(region_address(region, 0));
    plan_request_edge(region_address(region, 0), 0, 1'b0);
    plan_request_edge(region_address(other_region, 2), 1, 1'b0);
    plan_resolved_edge(branch(pc, refreshed_target(pc) ^ 48'h80, 2'd3, 2'd0), 0);
    for (int at = 1; at <= 3; at++) plan_victim_edge(old_word(pc_at_way(other_region, 1, at)), at);
    run_plan(base);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    l1_busy = 8'h00;
    rst_n = 1'b1;
    wait_clear();
    first = beat_entry.size();
    apb_expect("core reset with a resolved branch held", ADDRESS_CONTROL, 32'h7, '1);
    check_counters("core reset with a resolved branch held");
    check_request("core reset with a resolved branch held, table cleared", region_address(region, 0), 30);
    array_expect("core reset with a resolved branch held, write lost", pc, 64'h0);
    if (beat_entry.size() != first) fail("core reset with a resolved branch held: an install after the reset");

    // a resolved branch offered through a core reset and the table clear
    fresh = pc_at_way(other_region, 3, 5);
    @(negedge clk);
    rst_n = 1'b0;
    res_valid = 1'b1;
    res_entry = new_word(fresh);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    taken = -1;
    for (int waited = 0; waited < 1000 && taken < 0; waited++) begin
      @(posedge clk);
      if (res_ready === 1'b1) taken = cycle;
      @(negedge clk);
    end
    res_valid = 1'b0;
    if (taken < 0) fail("core reset: a resolved branch offered through the table clear was not taken");
    expected_beats.delete();
    first = beat_entry.size();
    expect_request(region_address(other_region, 3));
    request_at_edge(region_address(other_region, 3), taken + 2);
    wait_cycles(30);
    check_beats("resolved branch taken at the first edge after the table clear", first);
    expect_one_beat("resolved branch taken at the first edge after the table clear", first, installed(new_word(fresh)), taken + 9);
    check_counters("after the table clear");
  endtask

  task automatic run_refresh();
    power_on_reset();
    refresh_stale_copy_picked();
    refresh_stale_copy_held();
    refresh_other_bank();
    refresh_pair();
    refresh_request_overlap();
    refresh_not_storable();
    refresh_filter_enables();
    refresh_other_set_reads();
    refresh_busy_bank();
    refresh_counter_write();
    refresh_core_reset();
    refresh_stale_copy_new_head();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0 && checker_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      if (fail_count == 0) first_failure = "see the port checker's errors";
      $display("BENCH FAIL: %0d failed checks and %0d port checker violations, first: %s", fail_count, checker_violations, first_failure);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // run selection
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    req_addr = 48'h0;
    l1_busy = 8'h00;
    vic_valid = 1'b0;
    vic_entry = 96'h0;
    res_valid = 1'b0;
    res_entry = 96'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    selected = 0;
    fail_count = 0;
    first_failure = "";
    reset_seen = 1'b1;
    apb_reset_armed = 1'b0;
    ready_rise_ns = 0.0;
    apb_done_ns = 0.0;
    check_sound = 1'b1;
    model_busy = 1'b0;
    model_tracking = 1'b1;
    model_serial = 0;
    workload_on = 1'b0;
    workload_finished = 0;
    model_address = 48'h0;
    compare_busy = 1'b0;
    compare_first = 0;
    compare_label = "";
    apb_go = 1'b0;
    apb_write_transfer = 1'b0;
    apb_address = 12'h0;
    apb_write_data = 32'h0;
    ways_taken = 12'h000;
    request_accepted_at = 0;
    victims_accepted = 0;
    resolved_accepted = 0;
    ready_low_count = 0;
    apb_data = 32'h0;
    apb_error = 1'b0;
    apb_cycles = 0;
    apb_aborted = 1'b0;
    beat_entry.delete();
    beat_cycle.delete();
    beat_lane.delete();
    expected_beats.delete();
    writeback_list.delete();
    foreach (busy_at[index]) busy_at[index] = 8'h00;
    model_reset();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.072;
    $display("run %s, core clock %0.3f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload": selected = RUN_WORKLOAD;
      "cases": selected = RUN_CASES;
      "resets": selected = RUN_RESETS;
      "apb": selected = RUN_APB;
      "writeback": selected = RUN_WRITEBACK;
      "busy": selected = RUN_BUSY;
      "parity": selected = RUN_PARITY;
      "review": selected = RUN_REVIEW;
      "filters": selected = RUN_FILTERS;
      "refresh": selected = RUN_REFRESH;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // each run is its own process, which keeps the generated code of each one apart
  // the processes look at the selection 1 ns in, after the block above has set it
  initial begin
    #1.0;
    if (selected == RUN_WORKLOAD) begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_CASES) begin
      run_cases();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_RESETS) begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_APB) begin
      run_apb();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_WRITEBACK) begin
      run_writeback();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_BUSY) begin
      run_busy();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_PARITY) begin
      run_parity();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_REVIEW) begin
      run_review();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_FILTERS) begin
      run_filters();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (selected == RUN_REFRESH) begin
      run_refresh();
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

endmodule
