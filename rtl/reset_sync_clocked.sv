// Reset synchronizer whose assertion, like its release, waits for two clock edges.
module reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,      // asserted asynchronously, released on clk
  input  logic scan_mode,     // tester drives reset directly
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // No reset on these flops, so the output changes only at a clock edge
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
