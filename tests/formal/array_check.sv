module array_check #(
  parameter bit NEGATIVE = 1'b0
) (
  input  logic        reset_request_n,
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
  input  logic        lookup_free,
  input  logic        array_read_free
);

  logic clock;

  clock_toggle clock_source (
    .clock(clock)
  );

  // reset from a rising-edge register, as reset_sync gives it, so that the falling-edge channel
  // registers never see it change in the middle of a cycle
  logic reset_n = 1'b0;

  always_ff @(posedge clock) begin
    reset_n <= reset_request_n;
  end

  // scheduler
  logic [11:0] chip_enable;
  logic write_enable;
  logic [7:0] set;
  logic [63:0] write_data;
  logic scheduled_lookup;
  logic [20:0] lookup_tag;
  logic [19:0] lookup_page;
  logic scheduled_array_read;
  logic [11:0] compare_array_way;
  logic staging_valid;

  array_scheduler scheduler (
    .clock(clock),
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
    .array_grant_done(),
    .demand_grant(),
    .target_grant(),
    .writeback_grant(),
    .read_grant(),
    .read_bank(),
    .cancel_clear(),
    .cancel_entry(),
    .cancel_quarter(),
    .request_block(),
    .writeback_block(),
    .table_clear_busy(),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .set(set),
    .write_data(write_data),
    .compare_lookup(scheduled_lookup),
    .compare_tag(lookup_tag),
    .compare_page(lookup_page),
    .compare_array_read(scheduled_array_read),
    .compare_array_way(compare_array_way),
    .staging_valid(staging_valid),
    .staging_bank(),
    .staging_region_quarter(),
    .staging_entry(),
    .steering_result(),
    .read_inflight(),
    .target_inflight(),
    .count_set_read()
  );

  // the negative variant compares at times that no read of the scheduler stands behind, and must
  // fail
  logic lookup;
  logic array_read;

  assign lookup = NEGATIVE ? lookup_free : scheduled_lookup;
  assign array_read = NEGATIVE ? array_read_free : scheduled_array_read;

  // the mutant differs from the original only in way 4 (channel 1, position 0), so it is built as
  // the original array with that way's register taken from the mutated way on the same channel
  // registers; the SRAMs are cut out and give free values, the same for both, since the mutated
  // way's SRAM sees the same operations on the same contents as the original's
  localparam int MUTATED_WAY = 4;

  logic [11:0][63:0] read_data;
  logic [63:0] mutated_read_data;
  logic [1:0][11:0][63:0] compared_data;

  way_array original (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .set(set),
    .write_data(write_data),
    .read_data(read_data)
  );

  sram_way_mutant_102 mutated_way (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .chip_enable(original.channel_chip_enable[1][0]),
    .write_enable(original.channel_write_enable[1]),
    .address(original.channel_set[1]),
    .write_data(original.channel_write_data[1]),
    .read_data(mutated_read_data)
  );

  always_comb begin
    assume (mutated_way.macro_data == original.channels[1].ways[0].way.macro_data);
  end

  always_comb begin
    compared_data[0] = read_data;
    compared_data[1] = read_data;
    compared_data[1][MUTATED_WAY] = mutated_read_data;
  end

  // a tag compare on each
  logic [1:0][11:0] hit;
  logic [1:0][11:0][41:0] hit_fields;
  logic [1:0][3:0] target_quarters;
  logic [1:0][63:0] array_read_data;
  logic [1:0][3:0] count_parity_error;

  for (genvar copy = 0; copy < 2; copy++) begin : compares
    tag_compare compare (
      .clock(clock),
      .reset_n(reset_n),
      .scan_en(1'b0),
      .read_data(compared_data[copy]),
      .lookup(lookup),
      .lookup_tag(lookup_tag),
      .lookup_page(lookup_page),
      .array_read(array_read),
      .array_way(compare_array_way),
      .hit(hit[copy]),
      .hit_fields(hit_fields[copy]),
      .target_quarters(target_quarters[copy]),
      .array_read_data(array_read_data[copy]),
      .count_parity_error(count_parity_error[copy])
    );
  end

  // one start for both
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (mutated_read_data == read_data[MUTATED_WAY]);
      assume (hit_fields[1] == hit_fields[0]);
      assume (array_read_data[1] == array_read_data[0]);
      assume (compares[1].compare.hit == compares[0].compare.hit);
      assume (compares[1].compare.target_quarters == compares[0].compare.target_quarters);
      assume (compares[1].compare.parity_error == compares[0].compare.parity_error);
    end
  end

  // loads at the last rising edge: the way's register by a read, and the compare's registers by a
  // lookup or an array read
  logic read_loaded;
  logic lookup_loaded;
  logic array_loaded;

  always_ff @(posedge clock) begin
    read_loaded <= reset_n && original.channels[1].ways[0].way.read_done;
    lookup_loaded <= reset_n && lookup;
    array_loaded <= reset_n && array_read;
  end

  // every read that the original loads, the mutant loads too, and the compare reads way 4 only
  // after such a load
  always_comb begin
    if (started && !NEGATIVE) begin
      assert (!read_loaded || mutated_read_data == read_data[MUTATED_WAY]);
      assert (!lookup || read_loaded);
      assert (!array_read || !compare_array_way[MUTATED_WAY] || read_loaded);
      assert (!staging_valid || lookup_loaded);
    end
  end

  // the staging buffer reads the entries only with staging_valid, one cycle after the lookup (a
  // discard also loads them, but clears their valid bits at that edge), and the control registers
  // take the array word only at the end of an array read, one cycle after it; the compare also
  // loads both in reset, from whatever the way registers hold, so they are compared only after a
  // load by a lookup or an array read
  always_comb begin
    if (started) begin
      same_hit: assert (hit[1] == hit[0]);
      same_quarters: assert (target_quarters[1] == target_quarters[0]);
      same_parity_count: assert (count_parity_error[1] == count_parity_error[0]);
      same_fields: assert (!lookup_loaded || hit_fields[1] == hit_fields[0]);
      same_array_data: assert (!array_loaded || array_read_data[1] == array_read_data[0]);
    end
  end

endmodule
