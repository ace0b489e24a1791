// Trace files shared by every bound monitor of one simulation.
package trace_files;

  int port_file = 0;
  int sram_file = 0;

  function automatic int open_trace(string plusarg);
    string name;
    int    file;

    if (!$value$plusargs({plusarg, "=%s"}, name))
      $fatal(1, "trace: +%s=<file> is missing", plusarg);
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "trace: cannot open %s", name);
    return file;
  endfunction

endpackage
