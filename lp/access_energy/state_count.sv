// Enable states of one texel macro's ports, counted at every clock edge.
package state_files;

  int count_file = 0;

endpackage

module state_count
  import state_files::*;
(
  input logic clk,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic b_men,
  input logic b_wen,
  input logic b_ren
);

  longint a_states [8];
  longint b_states [8];
  longint edge_count = 0;
  string  name;

  initial begin
    foreach (a_states[state]) begin
      a_states[state] = 0;
      b_states[state] = 0;
    end
    if (count_file == 0) begin
      if (!$value$plusargs("state_count=%s", name))
        $fatal(1, "state_count: +state_count=<file> is missing");
      count_file = $fopen(name, "w");
      if (count_file == 0)
        $fatal(1, "state_count: cannot open %s", name);
    end
  end

  // A state is the three enables as MEN WEN REN, so 5 is MEN and REN
  always @(posedge clk) begin
    edge_count++;
    a_states[{a_men, a_wen, a_ren}]++;
    b_states[{b_men, b_wen, b_ren}]++;
  end

  // Columns: path, edges, then port A's and port B's counts of states 0 to 7
  final begin
    $fwrite(count_file, "%m %0d A", edge_count);
    foreach (a_states[state])
      $fwrite(count_file, " %0d", a_states[state]);
    $fwrite(count_file, " B");
    foreach (b_states[state])
      $fwrite(count_file, " %0d", b_states[state]);
    $fwrite(count_file, "\n");
    $fflush(count_file);
  end

endmodule

bind texel_sram state_count u_state_count (
  .clk   (u_macro.A_CLK),
  .a_men (u_macro.A_MEN),
  .a_wen (u_macro.A_WEN),
  .a_ren (u_macro.A_REN),
  .b_men (u_macro.B_MEN),
  .b_wen (u_macro.B_WEN),
  .b_ren (u_macro.B_REN)
);
