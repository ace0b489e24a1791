// One-word model of the 512x32 two-port SRAM for the read reuse proof.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The watched address takes any value at the start and keeps it. Every
  // other word, and port B's read data, is free at each edge.
  logic [8:0]  watched_addr;
  logic [31:0] word;
  logic [31:0] other_word;      // undriven, free
  logic [31:0] b_word;          // undriven, free
  logic [31:0] a_data;
  logic        a_read;
  logic        b_write;
  logic        watched_write;   // port B writes the watched word at the next edge

  always_ff @(posedge A_CLK)
    watched_addr <= watched_addr;

  assign a_read        = A_MEN && A_REN;
  assign b_write       = B_MEN && B_WEN;
  assign watched_write = b_write && B_ADDR == watched_addr;

  // WRITE
  // The wrapper ties port A's write enable low, so only port B writes.
  always_ff @(posedge B_CLK)
    if (watched_write)
      word <= (word & ~B_BM) | (B_DIN & B_BM);

  // READ
  // A read returns the word as it was before the edge. A read that meets a
  // write of its word returns free data, as the macro's output is then undefined.
  always_ff @(posedge A_CLK)
    if (a_read)
      a_data <= (A_ADDR == watched_addr && !(b_write && B_ADDR == A_ADDR)) ? word : other_word;

  assign A_DOUT = a_data;
  assign B_DOUT = b_word;

  // TIED INPUTS
  always_comb begin
    assert (!(A_MEN && A_WEN));
    assert (!A_BIST_EN && !B_BIST_EN);
    assert (A_BM == '1 && B_BM == '1);
  end

endmodule
