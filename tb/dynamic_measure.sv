// Weighted register toggles and macro accesses of the timed netlist, cycle by cycle
`timescale 1ns / 1ps

module dynamic_measure;
  string measure_file;
  longint start_ps;
  longint period_ps;
  longint cycles;
  real measure;
  int handle;

  // One statement for each register, clock gate and macro net, and one for each macro clock pin
  `include "measure.svh"

  initial begin
    if (!$value$plusargs("measure_file=%s", measure_file))
      $fatal(1, "dynamic_measure: no +measure_file");
    if (!$value$plusargs("measure_start_ps=%d", start_ps))
      $fatal(1, "dynamic_measure: no +measure_start_ps");
    if (!$value$plusargs("measure_period_ps=%d", period_ps))
      $fatal(1, "dynamic_measure: no +measure_period_ps");
    if (!$value$plusargs("measure_cycles=%d", cycles))
      $fatal(1, "dynamic_measure: no +measure_cycles");
    handle = $fopen(measure_file, "w");
    if (handle == 0)
      $fatal(1, "dynamic_measure: cannot write %s", measure_file);
    measure = 0.0;
    #(start_ps * 1ps - $realtime * 1ns);
    measure = 0.0;
    for (longint cycle = 0; cycle < cycles; cycle++) begin
      #(period_ps * 1ps);
      $fwrite(handle, "%0d %.6e\n", cycle, measure);
      measure = 0.0;
    end
    $fclose(handle);
    $display("MEASURE DONE %0d cycles", cycles);
  end
endmodule
