// Single-port 512x64 SRAM with the kit's test and delay pins tied off.
module ram_1p_512x64 (
  input  logic             clk,
  input  logic             enable,     // access in this cycle
  input  logic             write,      // write when high, else read
  input  logic [8:0]       addr,
  input  logic [63:0]      write_data,
  input  logic [63:0]      write_mask, // bit mask, 1 writes the bit
  output logic [63:0]      read_data
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
