module registers_check #(
  parameter bit NEGATIVE = 1'b0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  input  logic        array_grant_done,
  input  logic [63:0] array_read_data,
  input  logic        table_clear_busy,
  input  logic        count_request,
  input  logic        count_request_dropped,
  input  logic        count_set_read,
  input  logic        count_victim,
  input  logic        count_resolved,
  input  logic        count_not_stored,
  input  logic [1:0]  count_install,
  input  logic [3:0]  count_duplicate,
  input  logic [3:0]  count_discard,
  input  logic [3:0]  count_parity_error,
  input  logic        count_refresh
);

  // encodings of the state type, in the order of its declaration
  localparam logic [1:0] WAIT_REQUEST_LOW = 2'd0;
  localparam logic [1:0] WAIT_ARRAY = 2'd3;

  control_registers original (
    .clock(clock),
    .reset_n(reset_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(),
    .core_idle(),
    .response_data(),
    .response_error(),
    .steer_enable(),
    .request_filter_enable(),
    .install_filter_enable(),
    .array_request(),
    .array_write(),
    .array_set(),
    .array_way(),
    .array_write_data(),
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

  control_registers_mutant_97 mutant (
    .clock(clock),
    .reset_n(reset_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(),
    .core_idle(),
    .response_data(),
    .response_error(),
    .steer_enable(),
    .request_filter_enable(),
    .install_filter_enable(),
    .array_request(),
    .array_write(),
    .array_set(),
    .array_way(),
    .array_write_data(),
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

  // reset in the first cycle, with the synchronizer, which has none, in one state in both
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (mutant.request_synchronizer.first_stage == original.request_synchronizer.first_stage);
      assume (mutant.request_synchronizer.second_stage == original.request_synchronizer.second_stage);
    end
  end

  // array_way differs only while waiting for the request to fall, and the scheduler reads it only
  // while an array access waits; the negative variant drops the state and must fail
  always_comb begin
    if (started) begin
      way_differs_only_waiting: assert ((original.state == WAIT_REQUEST_LOW && !NEGATIVE) || mutant.array_way == original.array_way);
      array_request_only_waiting: assert (original.array_request == (original.state == WAIT_ARRAY));
    end
  end

  // the mutant takes a write of the array index one cycle after the original
  always_comb begin
    if (started && mutant.array_way != original.array_way) begin
      assert (original.write && original.byte_address == original.ARRAY_INDEX && original.array_way == original.write_data[11:8]);
    end
  end

  // every other register is equal
  always_comb begin
    if (started) begin
      assert (mutant.request_synchronizer.first_stage == original.request_synchronizer.first_stage);
      assert (mutant.request_synchronizer.second_stage == original.request_synchronizer.second_stage);
      assert (mutant.state == original.state);
      assert (mutant.acknowledge == original.acknowledge);
      assert (mutant.core_idle == original.core_idle);
      assert (mutant.address == original.address);
      assert (mutant.write == original.write);
      assert (mutant.write_data == original.write_data);
      assert (mutant.response_data == original.response_data);
      assert (mutant.response_error == original.response_error);
      assert (mutant.steer_enable == original.steer_enable);
      assert (mutant.request_filter_enable == original.request_filter_enable);
      assert (mutant.install_filter_enable == original.install_filter_enable);
      assert (mutant.array_request == original.array_request);
      assert (mutant.array_write == original.array_write);
      assert (mutant.array_set == original.array_set);
      assert (mutant.array_write_data == original.array_write_data);
      for (int i = 0; i < original.COUNTERS; i++) begin
        assert (mutant.increment[i] == original.increment[i]);
        assert (mutant.counter[i] == original.counter[i]);
      end
    end
  end

endmodule
