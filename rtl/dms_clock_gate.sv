// Integrated clock gate, mapped to ICGx1_ASAP7_75t_R in synthesis

module dms_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // transparent while clk is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
