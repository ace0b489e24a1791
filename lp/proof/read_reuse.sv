// Every port-A request of a texel bank gets the word that its read edge would return.
module read_reuse
  import tupelo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       rd_read,
  input  logic [1:0][ADDR_BITS-1:0]        rd_addr,
  input  logic [1:0]                       b_write,
  input  logic [1:0]                       b_read,
  input  logic [1:0][ADDR_BITS-1:0]        b_addr,
  input  logic [1:0][TEXEL_BITS-1:0]       b_wdata
);

  logic [1:0][WORD_BITS-1:0]  rd_data;
  logic [1:0][TEXEL_BITS-1:0] b_rdata;

  texel_bank u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .rd_read (rd_read),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .b_write (b_write),
    .b_read  (b_read),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_rdata (b_rdata)
  );

  // WATCHED WORD OF EACH MACRO
  logic [1:0][ADDR_BITS-1:0] watched_addr;
  logic [1:0][WORD_BITS-1:0] word;
  logic [1:0][WORD_BITS-1:0] macro_data;
  logic [1:0]                watched_write;

  assign watched_addr[0]  = u_bank.u_sram0.u_macro.watched_addr;
  assign watched_addr[1]  = u_bank.u_sram1.u_macro.watched_addr;
  assign word[0]          = u_bank.u_sram0.u_macro.word;
  assign word[1]          = u_bank.u_sram1.u_macro.word;
  assign macro_data[0]    = u_bank.u_sram0.u_macro.a_data;
  assign macro_data[1]    = u_bank.u_sram1.u_macro.a_data;
  assign watched_write[0] = u_bank.u_sram0.u_macro.watched_write;
  assign watched_write[1] = u_bank.u_sram1.u_macro.watched_write;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                 requested;       // edge 5
    logic                 read_checked;    // edge 6
    logic                 used_checked;    // edge 7
    logic [WORD_BITS-1:0] expected_read;
    logic [WORD_BITS-1:0] expected_used;

    // REFERENCE
    // The word is taken as the macro holds it before the read edge. A request
    // whose read edge meets a port-B write of the word has no defined data
    // in either release, so it is not checked.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        requested     <= 1'b0;
        read_checked  <= 1'b0;
        used_checked  <= 1'b0;
        expected_read <= '0;
        expected_used <= '0;
      end else begin
        requested     <= rd_read[m] && rd_addr[m] == watched_addr[m];
        read_checked  <= requested && !watched_write[m];
        used_checked  <= read_checked;
        expected_read <= word[m];
        expected_used <= expected_read;
      end

    // RESULT
    // The gather takes the capture register in the cycle after the capture edge.
    always_comb
      if (used_checked)
        assert (rd_data[m] == expected_used);

    // INDUCTION INVARIANTS
    // Outside a read the address register equals the held address. A held
    // word of the watched address is the macro's word, in the capture
    // register or, while a capture is pending, at the macro output.
    logic                 read_valid;
    logic                 capture_valid;
    logic [ADDR_BITS-1:0] read_addr;
    logic [ADDR_BITS-1:0] held_addr;
    logic                 held_valid;
    logic [WORD_BITS-1:0] held_word;

    assign read_valid    = u_bank.read_valid[m];
    assign capture_valid = u_bank.capture_valid[m];
    assign read_addr     = u_bank.read_addr[m];
    assign held_addr     = u_bank.g_port_a[m].held_addr;
    assign held_valid    = u_bank.g_port_a[m].held_valid;
    assign held_word     = capture_valid ? macro_data[m] : rd_data[m];

    always_comb begin
      if (!read_valid)
        assert (read_addr == held_addr);
      assert (requested == (read_valid && read_addr == watched_addr[m]));
      if (held_valid && held_addr == watched_addr[m])
        assert (held_word == word[m]);
      if (read_checked) begin
        assert (held_addr == watched_addr[m]);
        assert (held_word == expected_read);
      end
    end
  end

endmodule
