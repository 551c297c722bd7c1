module writeback_queue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ready_reset_n,
  input  logic        scan_en,

  input  logic        vic_valid,
  output logic        vic_ready,
  input  logic [95:0] vic_entry,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [95:0] res_entry,
  input  logic        ready_block,

  output logic        writeback_valid,
  output logic        writeback_urgent,
  output logic [7:0]  writeback_set,
  output logic [11:0] writeback_way,
  output logic [63:0] writeback_data,
  output logic [45:0] writeback_address,
  output logic        writeback_victim,
  output logic        head_loaded,
  input  logic        writeback_grant,

  output logic        count_victim,
  output logic        count_resolved,
  output logic        count_not_stored
);

  logic ready;
  logic victim_valid;
  logic [95:0] victim_entry;
  logic resolved_valid;
  logic [95:0] resolved_entry;
  logic [81:0] victim_queued;
  logic [81:0] resolved_queued;
  logic [81:0] first_queued;
  logic [81:0] even_queued;
  logic [81:0] odd_queued;
  logic push_first;
  logic push_second;
  logic [15:0][81:0] queue;
  logic [15:0] queue_clock;
  logic [15:0] write_select;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_pushed;
  logic [4:0] count_popped;
  logic room_after_pop;
  logic room_no_pop;
  logic [1:0] accepted;
  logic [81:0] head;
  logic [81:0] head_next;
  logic head_load;
  logic head_clock;
  logic head_storable;
  logic [7:0] fold;
  logic [3:0] digit_sum;
  logic [2:0] residue_sum;
  logic [1:0] residue;
  logic [3:0] way;
  logic [62:0] stored_word;

  // port registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      victim_valid <= 1'b0;
      resolved_valid <= 1'b0;
    end else begin
      victim_valid <= vic_valid && vic_ready;
      resolved_valid <= res_valid && res_ready;
    end
  end

  always_ff @(posedge clock) begin
    victim_entry <= vic_entry;
    resolved_entry <= res_entry;
  end

  // queued form: victim, storable, pc[47:2], tgt[31:2], type, counter
  assign victim_queued = {1'b1, victim_entry[3:2] != 2'b00 && victim_entry[49:34] == victim_entry[95:80], victim_entry[95:50], victim_entry[33:0]};
  assign resolved_queued = {1'b0, resolved_entry[3:2] != 2'b00 && resolved_entry[49:34] == resolved_entry[95:80], resolved_entry[95:50], resolved_entry[33:0]};

  // a victim and a resolved branch of one edge are queued victim first
  assign push_first = victim_valid || resolved_valid;
  assign push_second = victim_valid && resolved_valid;
  assign first_queued = victim_valid ? victim_queued : resolved_queued;
  assign even_queued = write_pointer[0] ? resolved_queued : first_queued;
  assign odd_queued = write_pointer[0] ? first_queued : resolved_queued;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      write_select[entry] = (push_first && write_pointer == 4'(entry)) || (push_second && write_pointer + 4'd1 == 4'(entry));
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : entries
    clock_gate entry_gate (
      .clock(clock),
      .enable(write_select[entry] || !reset_n),
      .test_enable(scan_en),
      .gated_clock(queue_clock[entry])
    );

    logic [81:0] stored;

    always_ff @(posedge queue_clock[entry]) begin
      stored <= (entry % 2 == 0) ? even_queued : odd_queued;
    end

    assign queue[entry] = stored;
  end

  // pointers and occupancy
  // the late grant and port valids only select among precomputed results
  assign write_pointer_next = write_pointer + {3'b000, push_first} + {3'b000, push_second};
  assign count_pushed = count + {4'b0000, push_first} + {4'b0000, push_second};
  assign count_popped = count_pushed - 5'd1;
  assign accepted = {1'b0, vic_valid && vic_ready} + {1'b0, res_valid && res_ready};

  always_comb begin
    room_after_pop = 1'b0;
    room_no_pop = 1'b0;
    case (accepted)
      2'd0: begin
        room_after_pop = count_pushed <= 5'd15;
        room_no_pop = count_pushed <= 5'd14;
      end
      2'd1: begin
        room_after_pop = count_pushed <= 5'd14;
        room_no_pop = count_pushed <= 5'd13;
      end
      default: begin
        room_after_pop = count_pushed <= 5'd13;
        room_no_pop = count_pushed <= 5'd12;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + {3'b000, writeback_grant};
      count <= writeback_grant ? count_popped : count_pushed;
      ready <= !ready_block && (writeback_grant ? room_after_pop : room_no_pop);
    end
  end

  // ready falls with the asynchronously asserted reset
  assign vic_ready = ready && ready_reset_n;
  assign res_ready = ready && ready_reset_n;

  // head of the queue, registered so that the grant, the probes and the hash start from a flip-flop
  assign head_load = writeback_grant || count == 5'd0;
  assign head_next = (count >= 5'd2) ? queue[read_pointer + 4'd1] : first_queued;

  clock_gate head_gate (
    .clock(clock),
    .enable(head_load || !reset_n),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_next;
  end

  // the head was loaded at the last edge, or the block was in reset: a compare registered against
  // the head before it does not hold for this one
  always_ff @(posedge clock) begin
    head_loaded <= head_load || !reset_n;
  end

  assign writeback_valid = count != 5'd0;
  assign writeback_urgent = count >= 5'd12;
  assign writeback_victim = head[81];
  assign head_storable = head[80];
  assign writeback_address = head[79:34];
  assign writeback_set = head[49:42];

  // way hash: fold of pc[9:2], pc[25:18], pc[33:26] and pc[38:34], taken modulo 12
  assign fold = head[41:34] ^ head[57:50] ^ head[65:58] ^ {3'b000, head[70:66]};
  assign digit_sum = {2'b00, fold[3:2]} + {2'b00, fold[5:4]} + {2'b00, fold[7:6]};
  assign residue_sum = {1'b0, digit_sum[3:2]} + {1'b0, digit_sum[1:0]};
  assign residue = (residue_sum >= 3'd3) ? 2'(residue_sum - 3'd3) : residue_sum[1:0];
  assign way = {residue, fold[1:0]};
  assign writeback_way = 12'd1 << way;

  // table entry, all zero when not storable
  assign stored_word = {head[1:0], head[3:2], head[41:34], head[70:50], head[33:4]};
  assign writeback_data = head_storable ? {^stored_word, stored_word} : 64'd0;

  // event counts
  assign count_victim = writeback_grant && writeback_victim;
  assign count_resolved = writeback_grant && !writeback_victim;
  assign count_not_stored = writeback_grant && !head_storable;

endmodule
