module control_registers (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic        core_idle,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        steer_enable,
  output logic        request_filter_enable,
  output logic        install_filter_enable,

  output logic        array_request,
  output logic        array_write,
  output logic [7:0]  array_set,
  output logic [3:0]  array_way,
  output logic [63:0] array_write_data,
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

  typedef enum logic [1:0] {
    WAIT_REQUEST_LOW,
    WAIT_REQUEST,
    ACCESS,
    WAIT_ARRAY
  } state_type;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] REQUESTS = 12'h010;
  localparam logic [11:0] REQUESTS_DROPPED = 12'h014;
  localparam logic [11:0] SET_READS = 12'h018;
  localparam logic [11:0] INSTALLS = 12'h01C;
  localparam logic [11:0] DUPLICATES = 12'h020;
  localparam logic [11:0] DISCARDS = 12'h024;
  localparam logic [11:0] VICTIMS = 12'h028;
  localparam logic [11:0] RESOLVED = 12'h02C;
  localparam logic [11:0] NOT_STORED = 12'h030;
  localparam logic [11:0] PARITY_ERRORS = 12'h034;
  localparam logic [11:0] REFRESHES = 12'h038;
  localparam logic [11:0] ARRAY_INDEX = 12'h040;
  localparam logic [11:0] ARRAY_DATA_LOW = 12'h044;
  localparam logic [11:0] ARRAY_DATA_HIGH = 12'h048;
  localparam logic [11:0] ARRAY_COMMAND = 12'h04C;

  localparam int COUNTERS = 11;

  logic request_sync;
  state_type state;
  logic [11:2] address;
  logic [11:0] byte_address;
  logic write;
  logic [31:0] write_data;
  logic [31:0] read_value;
  logic mapped;
  logic array_start;
  logic command_error;
  logic [3:0] increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;

  sync_bit request_synchronizer (
    .clock(clock),
    .data_in(request),
    .data_out(request_sync)
  );

  assign byte_address = {address, 2'b00};

  // register decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (byte_address)
      CONTROL: read_value = {29'b0, install_filter_enable, request_filter_enable, steer_enable};
      STATUS: read_value = {31'b0, table_clear_busy};
      REQUESTS: read_value = counter[0];
      REQUESTS_DROPPED: read_value = counter[1];
      SET_READS: read_value = counter[2];
      INSTALLS: read_value = counter[3];
      DUPLICATES: read_value = counter[4];
      DISCARDS: read_value = counter[5];
      VICTIMS: read_value = counter[6];
      RESOLVED: read_value = counter[7];
      NOT_STORED: read_value = counter[8];
      PARITY_ERRORS: read_value = counter[9];
      REFRESHES: read_value = counter[10];
      ARRAY_INDEX: read_value = {20'b0, array_way, array_set};
      ARRAY_DATA_LOW: read_value = array_write_data[31:0];
      ARRAY_DATA_HIGH: read_value = array_write_data[63:32];
      ARRAY_COMMAND: read_value = '0;
      default: mapped = 1'b0;
    endcase
  end

  assign array_start = (write_data == 32'd1 || write_data == 32'd2) && array_way <= 4'd11;
  assign command_error = write && byte_address == ARRAY_COMMAND && !array_start;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = state == ACCESS && write && byte_address == REQUESTS + 12'(4 * i);
    end
  end

  // handshake and register access
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= WAIT_REQUEST_LOW;
      acknowledge <= 1'b0;
      core_idle <= 1'b0;
      address <= '0;
      write <= 1'b0;
      write_data <= '0;
      response_data <= '0;
      response_error <= 1'b0;
      steer_enable <= 1'b1;
      request_filter_enable <= 1'b1;
      install_filter_enable <= 1'b1;
      array_request <= 1'b0;
      array_write <= 1'b0;
      array_set <= '0;
      array_way <= '0;
      array_write_data <= '0;
    end else begin
      case (state)
        WAIT_REQUEST_LOW: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_idle <= 1'b1;
            state <= WAIT_REQUEST;
          end
        end

        WAIT_REQUEST: begin
          if (request_sync) begin
            core_idle <= 1'b0;
            address <= request_address;
            write <= request_write;
            write_data <= request_write_data;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          response_data <= '0;
          response_error <= !mapped || command_error;
          if (!write) begin
            response_data <= mapped ? read_value : '0;
          end
          if (write && byte_address == CONTROL) begin
            steer_enable <= write_data[0];
            request_filter_enable <= write_data[1];
            install_filter_enable <= write_data[2];
          end
          if (write && byte_address == ARRAY_INDEX) begin
            array_set <= write_data[7:0];
            array_way <= write_data[11:8];
          end
          if (write && byte_address == ARRAY_DATA_LOW) begin
            array_write_data[31:0] <= write_data;
          end
          if (write && byte_address == ARRAY_DATA_HIGH) begin
            array_write_data[63:32] <= write_data;
          end
          if (write && byte_address == ARRAY_COMMAND && array_start) begin
            array_request <= 1'b1;
            array_write <= write_data[1];
            state <= WAIT_ARRAY;
          end else begin
            acknowledge <= 1'b1;
            state <= WAIT_REQUEST_LOW;
          end
        end

        WAIT_ARRAY: begin
          if (array_grant_done) begin
            array_request <= 1'b0;
            if (!array_write) begin
              array_write_data <= array_read_data;
            end
            acknowledge <= 1'b1;
            state <= WAIT_REQUEST_LOW;
          end
        end
      endcase
    end
  end

  // event counts, registered on entry
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= {3'b0, count_request};
      increment[1] <= {3'b0, count_request_dropped};
      increment[2] <= {3'b0, count_set_read};
      increment[3] <= {2'b0, count_install};
      increment[4] <= count_duplicate;
      increment[5] <= count_discard;
      increment[6] <= {3'b0, count_victim};
      increment[7] <= {3'b0, count_resolved};
      increment[8] <= {3'b0, count_not_stored};
      increment[9] <= count_parity_error;
      increment[10] <= {3'b0, count_refresh};
    end
  end

  // counters, a write clears and wins over the increment
  always_ff @(posedge clock) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n || counter_clear[i]) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
