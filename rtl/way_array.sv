module way_array (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [11:0]      chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       set,
  input  logic [63:0]      write_data,
  output logic [11:0][63:0] read_data
);

  logic [2:0][7:0] channel_set;
  logic [2:0][63:0] channel_write_data;
  logic [2:0][3:0] channel_chip_enable;
  logic [2:0] channel_write_enable;

  for (genvar channel = 0; channel < 3; channel++) begin : channels

    // launched on the falling edge, so the macro hold check gets half a period
    // Kept apart, since synthesis would otherwise merge the three channels' equal registers into
    // one set that drives all twelve SRAMs.
    (* keep *) always_ff @(negedge clock) begin
      if (!reset_n) begin
        channel_chip_enable[channel] <= '0;
        channel_write_enable[channel] <= 1'b0;
      end else begin
        channel_chip_enable[channel] <= chip_enable[channel*4 +: 4];
        channel_write_enable[channel] <= write_enable;
      end
    end

    (* keep *) always_ff @(negedge clock) begin
      channel_set[channel] <= set;
      channel_write_data[channel] <= write_data;
    end

    for (genvar position = 0; position < 4; position++) begin : ways
      sram_way way (
        .clock(clock),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .chip_enable(channel_chip_enable[channel][position]),
        .write_enable(channel_write_enable[channel]),
        .address(channel_set[channel]),
        .write_data(channel_write_data[channel]),
        .read_data(read_data[channel*4 + position])
      );
    end

  end

endmodule
