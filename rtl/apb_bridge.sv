module apb_bridge (
  input  logic        clock,
  input  logic        reset_in_n,
  input  logic        core_reset_in_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // paddr[1:0] is ignored, every register is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        core_idle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    SETTLE,
    RESPOND
  } state_type;

  logic reset_n;
  logic core_out_of_reset;
  logic acknowledge_sync;
  logic core_idle_sync;
  logic core_in_reset;
  logic core_ready;
  logic start;
  state_type state;

  // resets of the apb clock domain
  reset_sync apb_reset_sync (
    .clock(clock),
    .reset_in_n(reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  // rst_n clears these flip-flops at once and they release two pclk edges after it,
  // so even a core reset shorter than a pclk period is seen by the next pclk edge
  reset_sync core_reset_flag_sync (
    .clock(clock),
    .reset_in_n(core_reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(core_out_of_reset)
  );

  // core side status
  sync_bit acknowledge_synchronizer (
    .clock(clock),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  sync_bit core_idle_synchronizer (
    .clock(clock),
    .data_in(core_idle),
    .data_out(core_idle_sync)
  );

  assign core_in_reset = !core_out_of_reset;
  assign core_ready = core_out_of_reset && core_idle_sync && !acknowledge_sync;
  assign start = state == IDLE && apb_psel && core_ready;

  // request words, without reset so that an apb reset cannot change them under a capture in core_clk
  always_ff @(posedge clock) begin
    if (start) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_write_data <= apb_pwdata;
    end
  end

  // transfer sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && core_in_reset) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (core_in_reset) begin
            request <= 1'b0;
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_prdata <= response_data;
            apb_pslverr <= response_error;
            state <= SETTLE;
          end
        end

        // the response words may have been caught while a core reset cleared them,
        // so the flag is sampled once more before the transfer completes
        SETTLE: begin
          if (core_in_reset) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
          end
          apb_pready <= 1'b1;
          state <= RESPOND;
        end

        RESPOND: begin
          if (apb_psel && apb_penable) begin
            apb_pready <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
