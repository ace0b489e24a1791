// Result queue in front of the result port, and the request credit count.
module result_queue
  import tupelo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push_valid,
  input  logic [RES_BITS-1:0] push_data,
  input  logic                req_fire,      // a request transfers at this edge

  // RESULT PORT
  output logic                res_valid,
  output logic [RES_BITS-1:0] res_data,
  input  logic                res_ready,

  output logic                credit_ok,
  output logic                res_stall
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // OCCUPANCY
  // The occupied flags are a thermometer code, entry 0 being the head, so
  // res_valid comes straight from a flip-flop.
  logic [CREDITS-1:0] occupied;
  logic [CREDITS+1:0] padded;        // occupied with a full entry -1 and an empty entry CREDITS
  logic               pop;

  assign padded    = {1'b0, occupied, 1'b1};
  assign pop       = occupied[0] & res_ready;
  assign res_valid = occupied[0];
  assign res_stall = occupied[0] & ~res_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      occupied <= '0;
    else if (push_valid && !pop)
      occupied <= {occupied[CREDITS-2:0], 1'b1};
    else if (pop && !push_valid)
      occupied <= occupied >> 1;

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(push_valid && occupied[CREDITS-1]));

  // ENTRIES
  // On a pop every entry moves one place towards the head, and a push
  // lands behind the last entry that stays.
  logic [CREDITS-1:0][RES_BITS-1:0] entries;

  assign res_data = entries[0];

  for (genvar i = 0; i < CREDITS; i++) begin : g_entry
    logic                shift_in;
    logic                write_here;
    logic [RES_BITS-1:0] behind;
    logic                entry_clk;
    logic [RES_BITS-1:0] entry;

    if (i == CREDITS - 1) begin : g_tail
      assign behind = push_data;
    end else begin : g_body
      assign behind = entries[i + 1];
    end

    assign shift_in   = pop & padded[i + 2];
    assign write_here = push_valid & (pop ? padded[i + 1] & ~padded[i + 2]
                                          : padded[i] & ~padded[i + 1]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift_in | write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        entry <= '0;
      else
        entry <= shift_in ? behind : push_data;

    assign entries[i] = entry;
  end

  // CREDITS
  logic [COUNT_BITS-1:0] credits_used;
  logic [COUNT_BITS-1:0] credits_next;

  assign credits_next = credits_used + COUNT_BITS'(req_fire) - COUNT_BITS'(pop);
  assign credit_ok    = credits_next < COUNT_BITS'(CREDITS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      credits_used <= '0;
    else
      credits_used <= credits_next;

endmodule
