`timescale 1ns/1ps
package bench_pkg;

  typedef enum int {HALTED, RATE, PEAK, BURST} pace_t;
  typedef enum int {READY, GAPS, HOLD, STALL} ready_t;

  int failures = 0;
  bit keep_going = 0;

  // The first failure ends the run unless +keep_going is given, so that mutant runs stay short.
  function automatic void fail(input string message);
    failures++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (!keep_going || failures >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

endpackage
