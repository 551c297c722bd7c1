// a clock that changes at every solver step, since a free clock could stall an induction trace
module clock_toggle (
  output reg clock
);

  always @($global_clock) begin
    clock <= !clock;
  end

endmodule
