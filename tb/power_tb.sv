// Activity window for power

`timescale 1ps/1ps

module power_tb;

  pde_tb bench ();

  string from = "";
  string activity = "";
  int handle;

  // Open the SAIF at the window's start and note that time beside it
  initial begin
    if (!$value$plusargs("from=%s", from) || !(from inside {"frame", "trailer"})) begin
      $display("BENCH FAIL power window needs +from=frame or +from=trailer");
      $finish;
    end
    if (!$value$plusargs("activity=%s", activity)) begin
      $display("BENCH FAIL power window needs +activity=FILE");
      $finish;
    end
    if (from == "frame")
      wait (bench.frames_started >= 1);
    else
      wait (bench.trailers_received >= 1);
    handle = $fopen({activity, ".start"}, "w");
    $fdisplay(handle, "%0d", $time);
    $fclose(handle);
    $display("%10.1f us  activity window opens at the first %s", $realtime / 1.0e6, from);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

  final
    $display("%10.1f us  activity window closes", $realtime / 1.0e6);

endmodule
