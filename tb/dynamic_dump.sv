// Value changes of the timed netlist in chosen stretches of a run, for its supply current
`timescale 1ns / 1ps

module dynamic_dump;
  string dump_file;
  string starts_text;
  longint length_ps;
  longint starts_ps[$];

  initial begin
    int position;
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "dynamic_dump: no +dump_file");
    if (!$value$plusargs("dump_starts_ps=%s", starts_text))
      $fatal(1, "dynamic_dump: no +dump_starts_ps");
    if (!$value$plusargs("dump_length_ps=%d", length_ps))
      $fatal(1, "dynamic_dump: no +dump_length_ps");

    // Stretch starts, in ps and rising, separated by commas
    position = 0;
    while (position < starts_text.len()) begin
      int comma;
      longint start;
      comma = position;
      while (comma < starts_text.len() && starts_text[comma] != ",")
        comma++;
      if ($sscanf(starts_text.substr(position, comma - 1), "%d", start) != 1)
        $fatal(1, "dynamic_dump: cannot read the start '%s'", starts_text.substr(position, comma - 1));
      if (starts_ps.size() > 0 && start < starts_ps[$] + length_ps)
        $fatal(1, "dynamic_dump: the stretch at %0d ps overlaps the one before", start);
      starts_ps.push_back(start);
      position = comma + 1;
    end

    // Every net of the netlist's top, which is flat, and no cell's internal signal
    $dumpfile(dump_file);
    foreach (starts_ps[index]) begin
      #(starts_ps[index] * 1ps - $realtime * 1ns);
      if (index == 0)
        $dumpvars(1, xcorr_tb.dut.core);
      else
        $dumpon;
      #(length_ps * 1ps);
      $dumpoff;
    end
    $dumpflush;
    $display("DUMP DONE %0d stretches", starts_ps.size());
  end
endmodule
