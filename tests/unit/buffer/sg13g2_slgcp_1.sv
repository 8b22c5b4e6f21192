// Clock gate cell for the unit testbench

// The enable is latched while the clock is low, so a change after the rising edge only
// reaches the next pulse, and the scan enable forces the clock through.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
