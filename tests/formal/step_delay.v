// one solver step of delay, at the global clock that clock_toggle also uses
module step_delay (
  input      d,
  output reg q
);

  initial q = 1'b1;

  always @($global_clock) begin
    q <= d;
  end

endmodule
