// Reference line store of eight 256x128 banks.
module mme_ref_store (
  input  logic          clk,
  input  logic [7:0]    bank_ce,
  input  logic [7:0]    bank_we,
  input  logic [63:0]   bank_addr,   // bank b at [8b+7:8b]
  input  logic [127:0]  write_data,
  output logic [1023:0] bank_data    // bank b at [128b+127:128b]
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mme_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[8*b +: 8]),
      .wdata (write_data),
      .rdata (bank_data[128*b +: 128])
    );
  end

endmodule
