// Simulation model of the kit's 512x32 two-port SRAM that flags port collisions.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Flops hold arbitrary values until the block's reset has acted, so the
  // first edges of each port are neither checked nor flagged.
  localparam int UNCHECKED_EDGES = 4;

  reg [31:0] memory [0:511];

  // BIST MULTIPLEXERS
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // LAST ACCESS OF EACH PORT
  reg [31:0] a_read_data = '0;
  reg [31:0] b_read_data = '0;
  int        a_edges = 0;
  int        b_edges = 0;
  realtime   a_time = -1.0;
  realtime   b_time = -2.0;
  reg        a_read = 1'b0;
  reg        a_write = 1'b0;
  reg        b_read = 1'b0;
  reg        b_write = 1'b0;
  reg [8:0]  a_address = '0;
  reg [8:0]  b_address = '0;
  reg [31:0] a_write_word = '0;
  reg        a_poison = 1'b0;
  reg        b_poison = 1'b0;
  realtime   checked_time = -3.0;

  assign A_DOUT = a_read_data ^ {32{a_poison}};
  assign B_DOUT = b_read_data ^ {32{b_poison}};

  // PORT A
  always @(posedge a_clk) begin
    a_edges = a_edges + 1;
    if (a_edges > UNCHECKED_EDGES) begin
      if (A_DLY !== 1'b1 || $isunknown(A_BIST_EN))
        $error("%m: A_DLY must be tied high and A_BIST_EN known");
      if ($isunknown(a_men) || (a_men && $isunknown({a_wen, a_ren})))
        $error("%m: port A control unknown at %0t", $time);
      else if (a_men && (a_wen || a_ren) && $isunknown(a_addr))
        $error("%m: port A address unknown at %0t", $time);
    end

    a_time = $realtime;
    a_read = a_men && a_ren;
    a_write = a_men && a_wen;
    a_address = a_addr;
    if (a_write) begin
      a_write_word = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      memory[a_addr] <= a_write_word;
      if (a_ren)
        a_read_data <= a_write_word;
    end else if (a_read) begin
      a_read_data <= memory[a_addr];
    end
  end

  // PORT B
  always @(posedge b_clk) begin
    b_edges = b_edges + 1;
    if (b_edges > UNCHECKED_EDGES) begin
      if (B_DLY !== 1'b1 || $isunknown(B_BIST_EN))
        $error("%m: B_DLY must be tied high and B_BIST_EN known");
      if ($isunknown(b_men) || (b_men && $isunknown({b_wen, b_ren})))
        $error("%m: port B control unknown at %0t", $time);
      else if (b_men && (b_wen || b_ren) && $isunknown(b_addr))
        $error("%m: port B address unknown at %0t", $time);
    end

    b_time = $realtime;
    b_read = b_men && b_ren;
    b_write = b_men && b_wen;
    b_address = b_addr;
    if (b_write) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren)
        b_read_data <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end else if (b_read) begin
      b_read_data <= memory[b_addr];
    end
  end

  // COLLISIONS
  // The macro has no collision handling. A read that meets a write of its
  // word on the other port returns the inverted word, and two writes leave the
  // inverse of port A's data, so the bench's result comparison fails as well.
  always @(negedge a_clk or negedge b_clk) begin
    if (a_time == b_time && checked_time != a_time) begin
      checked_time = a_time;
      if (a_edges > UNCHECKED_EDGES && b_edges > UNCHECKED_EDGES && a_address == b_address) begin
        if (a_write && b_write) begin
          $error("%m: both ports write word %0d at %0t", a_address, a_time);
          memory[a_address] = ~a_write_word;
        end
        if (a_read && b_write)
          $error("%m: port A reads and port B writes word %0d at %0t", a_address, a_time);
        if (b_read && a_write)
          $error("%m: port B reads and port A writes word %0d at %0t", b_address, b_time);
        if (a_read)
          a_poison = b_write;
        if (b_read)
          b_poison = a_write;
      end else begin
        if (a_read)
          a_poison = 1'b0;
        if (b_read)
          b_poison = 1'b0;
      end
    end else begin
      if (a_time != b_time && a_read && a_time > b_time)
        a_poison = 1'b0;
      if (a_time != b_time && b_read && b_time > a_time)
        b_poison = 1'b0;
    end
  end

endmodule
