// Tile sequence: quad count, build, commit, drain and the stream readies.
module tile_loader
  import tupelo_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // LOAD STREAM
  input  logic       load_valid,
  input  logic       load_ready,
  output logic       load_ready_next,
  output logic [7:0] quad_index,        // quad in the load port register
  output logic       last_quad,         // the last quad of the tile is in the port register

  // REQUEST STREAM
  input  logic       req_valid,
  input  logic       req_ready,
  input  logic       req_last,
  input  logic       credit_ok,
  output logic       req_ready_next,
  output logic       request_role,      // role for the request in the port register

  // TILE STATE
  output logic       load_role,         // role of the loading tile
  output logic       build_due,
  output logic       commit,
  output logic [4:0] status,
  output logic       req_stall,
  output logic       load_stall
);

  logic       load_fire;
  logic       req_fire;
  logic       last_fire;
  logic       final_quad;

  logic [7:0] quad_next;
  logic       loading;
  logic       building;
  logic [4:0] build_count;
  logic       built;
  logic       resident;
  logic       resident_role;
  logic       last_seen;
  logic       draining;
  logic [1:0] drain_count;

  assign load_fire  = load_valid & load_ready;
  assign req_fire   = req_valid & req_ready;
  assign last_fire  = req_fire & req_last;
  assign final_quad = load_fire & (quad_next == 8'(QUADS_PER_TILE - 1));

  // QUAD COUNT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      quad_next  <= '0;
      quad_index <= '0;
      last_quad  <= 1'b0;
      loading    <= 1'b0;
    end else begin
      if (load_fire) begin
        quad_next  <= quad_next + 8'd1;
        quad_index <= quad_next;
      end
      last_quad <= final_quad;
      loading   <= (loading | load_fire) & ~build_due;
    end

  // BUILD COUNT
  assign build_due = building & (build_count == 5'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      building    <= 1'b0;
      build_count <= '0;
    end else if (final_quad) begin
      building    <= 1'b1;
      build_count <= 5'(BUILD_CYCLES - 1);
    end else if (build_due) begin
      building    <= 1'b0;
    end else if (building) begin
      build_count <= build_count - 5'd1;
    end

  // COMMIT
  // A last request that transfers at the commit edge still reads the old tile,
  // because its role is taken before the edge.
  assign commit = (built | build_due) & (~resident | last_seen | last_fire);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      built         <= 1'b0;
      resident      <= 1'b0;
      resident_role <= 1'b0;
      load_role     <= 1'b0;
      last_seen     <= 1'b0;
      request_role  <= 1'b0;
    end else begin
      built     <= (built | build_due) & ~commit;
      resident  <= resident | commit;
      last_seen <= (last_seen | last_fire) & ~commit;
      if (commit) begin
        resident_role <= load_role;
        load_role     <= ~load_role;
      end
      if (req_fire)
        request_role <= resident_role;
    end

  // DRAIN
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= '0;
    end else if (commit) begin
      draining    <= 1'b1;
      drain_count <= 2'(DRAIN_CYCLES - 1);
    end else if (draining) begin
      draining    <= (drain_count != 2'd0);
      drain_count <= drain_count - 2'd1;
    end

  // READIES FOR THE NEXT CYCLE
  assign load_ready_next = ~(final_quad | building | built | (draining & (drain_count != 2'd0)));

  assign req_ready_next = (resident | commit) & ~((last_seen | last_fire) & ~commit) & credit_ok;

  // STATUS AND EVENTS
  assign status     = {resident_role, last_seen, built, loading, resident};
  assign req_stall  = req_valid & ~req_ready & resident;
  assign load_stall = load_valid & ~load_ready;

endmodule
