// Latch-based clock gate, the kit's sg13g2_slgcp_1 with a test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, opens the gate during shift
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
