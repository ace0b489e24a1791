// Wrapping event counters of the core, read through the register bank.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EVENTS
  input  logic        req_fire,
  input  logic        commit,
  input  logic        req_stall,
  input  logic        load_stall,
  input  logic        res_stall,

  // COUNTS
  output logic [31:0] sample_count,
  output logic [31:0] tile_count,
  output logic [31:0] req_stall_count,
  output logic [31:0] load_stall_count,
  output logic [31:0] result_stall_count
);

  localparam int EVENTS = 5;

  logic [EVENTS-1:0]       event_pulse;
  logic [EVENTS-1:0][31:0] counts;

  assign event_pulse = {res_stall, load_stall, req_stall, commit, req_fire};

  for (genvar e = 0; e < EVENTS; e++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_pulse[e]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n)
      if (!rst_n)
        count <= '0;
      else
        count <= count + 32'd1;

    assign counts[e] = count;
  end

  assign sample_count       = counts[0];
  assign tile_count         = counts[1];
  assign req_stall_count    = counts[2];
  assign load_stall_count   = counts[3];
  assign result_stall_count = counts[4];

endmodule
