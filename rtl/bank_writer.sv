// Port-B schedule of one texel bank for the loading tile.
//
// BANK 3 TAIL, BACK-TO-BACK QUADS
// Edges count from Q, the transfer of the last quad, and are the edges at
// which the macro samples. A blank entry is an idle edge.
//
//   edge   odd-role macro              even-role macro
//   Q+1    write L2 (5,7), scratch 14  write L0, quad 253
//   Q+2    write L1 (13,15)            write L0, quad 254
//   Q+3    read scratch 0              write L0, quad 255
//   Q+4    write L1 (15,15)
//   Q+5    read scratch 1              write L2 (7,7)
//   Q+6    write L3 (3,3)              copy scratch 0 to L2
//   Q+7    read scratch 2              write L4 (1,1)
//   Q+8    read scratch 3              copy scratch 1
//   Q+9    read scratch 4
//   Q+10   read scratch 5              copy scratch 2
//   ...    one read per edge           copy three edges after its read
//   Q+19   read scratch 14             copy scratch 11
//   Q+22                               copy scratch 14, the last write
module bank_writer
  import tupelo_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // TILE SEQUENCE
  input  logic                                   load_role,    // macro of the even levels
  input  logic                                   last_quad,
  input  logic                                   build_due,

  // LEVEL 0
  input  logic                                   quad_valid,
  input  logic [7:0]                             quad_index,
  input  logic [TEXEL_BITS-1:0]                  quad_texel,

  // LEVELS 1 TO 5
  input  logic [NUM_LEVELS-1:1]                  level_valid,
  input  logic [NUM_LEVELS-1:1][TEXEL_BITS-1:0]  level_texel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_LEVELS-1:1][3:0]             level_x,      // upper bits unused on small levels
  input  logic [NUM_LEVELS-1:1][3:0]             level_y,
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT B OF THE BANK
  output logic [1:0]                             b_write,
  output logic [1:0]                             b_read,
  output logic [1:0][ADDR_BITS-1:0]              b_addr,
  output logic [1:0][TEXEL_BITS-1:0]             b_wdata,
  input  logic [1:0][TEXEL_BITS-1:0]             b_rdata
);

  localparam logic BANK_X = 1'(BANK % 2);
  localparam logic BANK_Y = 1'(BANK / 2);
  // Two entries are enough for any spacing of the quads. The overflow check at
  // the end guards this.
  localparam int   QUEUE_DEPTH = 2;
  // The last quad completes L2 (7,7) in bank 3, which is written directly.
  localparam logic [4:0] COPY_WORDS = (BANK == 3) ? 5'd15 : 5'd16;
  localparam logic [ADDR_BITS-1:0] L2_FINAL_ADDR = BASE_L2 | 9'd15;

  // LEVEL 0, FIRST REGISTER ON THE WAY TO THE BANK
  // The quad is registered once more than the other levels, because its data
  // crosses up to 1.7 mm from the load pins to the far banks.
  logic                  l0_valid;
  logic [7:0]            l0_offset;
  logic [TEXEL_BITS-1:0] l0_texel;
  logic                  l0_clk;

  clock_gate u_l0_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      l0_valid <= 1'b0;
    else
      l0_valid <= quad_valid;

  always_ff @(posedge l0_clk or negedge rst_n)
    if (!rst_n) begin
      l0_offset <= '0;
      l0_texel  <= '0;
    end else begin
      l0_offset <= quad_index;
      l0_texel  <= quad_texel;
    end

  // TEXELS OF THIS BANK
  logic [NUM_LEVELS-1:1] mine;
  logic                  l2_final;
  logic                  l2_park;

  for (genvar n = 1; n < NUM_LEVELS; n++) begin : g_mine
    assign mine[n] = level_valid[n] & (level_x[n][0] == BANK_X) & (level_y[n][0] == BANK_Y);
  end

  assign l2_final = mine[2] & (level_x[2][2:0] == 3'd7) & (level_y[2][2:0] == 3'd7);
  assign l2_park  = mine[2] & ~l2_final;

  // QUEUE INPUTS
  // L1 is one input. L2 parks, L3 and L5 never complete in one cycle, so they
  // share the other.
  logic                  push_low;
  logic [ADDR_BITS-1:0]  low_addr;
  logic [TEXEL_BITS-1:0] low_texel;
  logic                  push_high;
  logic [ADDR_BITS-1:0]  high_addr;
  logic [TEXEL_BITS-1:0] high_texel;

  assign push_low  = mine[1];
  assign low_addr  = BASE_L1 | {3'b000, level_y[1][3:1], level_x[1][3:1]};
  assign low_texel = level_texel[1];

  assign push_high = l2_park | mine[3] | mine[5];

  always_comb
    if (l2_park) begin
      high_addr  = BASE_SCRATCH | {5'b00000, level_y[2][2:1], level_x[2][2:1]};
      high_texel = level_texel[2];
    end else if (mine[3]) begin
      high_addr  = BASE_L3 | {7'b0000000, level_y[3][1], level_x[3][1]};
      high_texel = level_texel[3];
    end else begin
      high_addr  = BASE_L5;
      high_texel = level_texel[5];
    end

  // ODD-LEVEL QUEUE
  logic [1:0]                             queue_count;
  logic [QUEUE_DEPTH-1:0][ADDR_BITS-1:0]  queue_addr;
  logic [QUEUE_DEPTH-1:0][TEXEL_BITS-1:0] queue_texel;
  logic                                   pop;
  logic [1:0]                             kept;
  logic [1:0]                             high_slot;

  assign pop       = (queue_count != 2'd0);
  assign kept      = queue_count - 2'(pop);
  assign high_slot = kept + 2'(push_low);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= high_slot + 2'(push_high);

  logic [QUEUE_DEPTH-1:0][ADDR_BITS-1:0]  shifted_addr;
  logic [QUEUE_DEPTH-1:0][TEXEL_BITS-1:0] shifted_texel;

  assign shifted_addr  = {queue_addr[QUEUE_DEPTH-1], queue_addr[QUEUE_DEPTH-1:1]};
  assign shifted_texel = {queue_texel[QUEUE_DEPTH-1], queue_texel[QUEUE_DEPTH-1:1]};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ADDR_BITS-1:0]  addr_next;
    logic [TEXEL_BITS-1:0] texel_next;

    always_comb begin
      addr_next  = pop ? shifted_addr[i] : queue_addr[i];
      texel_next = pop ? shifted_texel[i] : queue_texel[i];
      if (push_low && kept == 2'(i)) begin
        addr_next  = low_addr;
        texel_next = low_texel;
      end
      if (push_high && high_slot == 2'(i)) begin
        addr_next  = high_addr;
        texel_next = high_texel;
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pop | push_low | push_high),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n) begin
        queue_addr[i]  <= '0;
        queue_texel[i] <= '0;
      end else begin
        queue_addr[i]  <= addr_next;
        queue_texel[i] <= texel_next;
      end
  end

  // HELD EVEN-LEVEL WORDS
  logic                  held_l2_valid;
  logic [TEXEL_BITS-1:0] held_l2;
  logic                  held_l4_valid;
  logic [TEXEL_BITS-1:0] held_l4;
  logic                  held_l2_write;
  logic                  held_l4_write;
  logic                  held_l4_clk;

  clock_gate u_held_l4_gate (
    .clk         (clk),
    .enable      (mine[4]),
    .test_enable (scan_en),
    .gated_clk   (held_l4_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_l4_valid <= 1'b0;
    end else begin
      held_l4_valid <= mine[4] | (held_l4_valid & ~held_l4_write);
    end

  // Only bank 3 holds the texel (7, 7) that completes level 2 with the last quad.
  if (BANK == 3) begin : g_held_l2
    logic held_l2_clk;

    clock_gate u_held_l2_gate (
      .clk         (clk),
      .enable      (l2_final),
      .test_enable (scan_en),
      .gated_clk   (held_l2_clk)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        held_l2_valid <= 1'b0;
      else
        held_l2_valid <= l2_final | (held_l2_valid & ~held_l2_write);

    always_ff @(posedge held_l2_clk or negedge rst_n)
      if (!rst_n)
        held_l2 <= '0;
      else
        held_l2 <= level_texel[2];
  end else begin : g_no_held_l2
    assign held_l2_valid = 1'b0;
    assign held_l2       = '0;
  end

  always_ff @(posedge held_l4_clk or negedge rst_n)
    if (!rst_n)
      held_l4 <= '0;
    else
      held_l4 <= level_texel[4];

  // TAIL AND L2 COPY
  logic       tail;
  logic [4:0] copy_slot;          // next scratch word to read
  logic [3:0] copy_write_slot;
  logic [2:0] copy_stage;         // read at the bank register, at the macro, captured
  logic       copies_left;
  logic       copy_read;
  logic       copy_write;
  logic       idle;

  assign copies_left = tail & (copy_slot != COPY_WORDS);
  assign copy_read   = copies_left & ~pop;
  assign copy_write  = copy_stage[2];
  assign idle        = (queue_count == 2'd0) & ~copies_left & (copy_stage == 3'd0)
                     & ~held_l2_valid & ~held_l4_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tail            <= 1'b0;
      copy_slot       <= '0;
      copy_write_slot <= '0;
      copy_stage      <= '0;
    end else begin
      if (last_quad)
        tail <= 1'b1;
      else if (idle)
        tail <= 1'b0;

      if (last_quad)
        copy_slot <= '0;
      else if (copy_read)
        copy_slot <= copy_slot + 5'd1;

      if (last_quad)
        copy_write_slot <= '0;
      else if (copy_write)
        copy_write_slot <= copy_write_slot + 4'd1;

      copy_stage <= {copy_stage[1:0], copy_read};
    end

  // ODD-ROLE PORT
  logic                  odd_write;
  logic [ADDR_BITS-1:0]  odd_addr;

  assign odd_write = pop;
  assign odd_addr  = pop ? queue_addr[0] : (BASE_SCRATCH | {5'b00000, copy_slot[3:0]});

  // EVEN-ROLE PORT
  logic                  even_write;
  logic [ADDR_BITS-1:0]  even_addr;
  logic [TEXEL_BITS-1:0] even_texel;
  logic [TEXEL_BITS-1:0] copy_texel;

  assign copy_texel = load_role ? b_rdata[0] : b_rdata[1];

  always_comb begin
    held_l2_write = 1'b0;
    held_l4_write = 1'b0;
    if (l0_valid) begin
      even_addr  = BASE_L0 | {1'b0, l0_offset};
      even_texel = l0_texel;
    end else if (copy_write) begin
      even_addr  = BASE_L2 | {5'b00000, copy_write_slot};
      even_texel = copy_texel;
    end else if (tail & held_l2_valid) begin
      even_addr     = L2_FINAL_ADDR;
      even_texel    = held_l2;
      held_l2_write = 1'b1;
    end else begin
      even_addr     = BASE_L4;
      even_texel    = held_l4;
      held_l4_write = tail & held_l4_valid;
    end
    even_write = l0_valid | copy_write | held_l2_write | held_l4_write;
  end

  // MACRO SELECT BY ROLE
  always_comb
    for (int m = 0; m < 2; m++)
      if (load_role == 1'(m)) begin
        b_write[m] = even_write;
        b_read[m]  = 1'b0;
        b_addr[m]  = even_addr;
        b_wdata[m] = even_texel;
      end else begin
        b_write[m] = odd_write;
        b_read[m]  = copy_read;
        b_addr[m]  = odd_addr;
        b_wdata[m] = queue_texel[0];
      end

  // CHECKS
  always @(posedge clk)
    if (build_due)
      assert (idle);

  always @(posedge clk)
    if (push_low & push_high)
      assert (kept == 2'd0);

  always @(posedge clk)
    if (push_high)
      assert (2'(l2_park) + 2'(mine[3]) + 2'(mine[5]) == 2'd1);

  always @(posedge clk)
    if (copy_write)
      assert (!l0_valid);

endmodule
