// Clock gate model for the four-state check

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // Pass no edge while the latched enable is unknown. A clock of 0 -> x
  // counts as a rising edge in simulation, so a register that is reset only
  // through this gate would take its reset value, which silicon need not do.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
