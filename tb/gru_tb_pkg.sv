// Testbench shared state

`timescale 1ns / 1ps

package gru_tb_pkg;

  longint cycle;
  bit failed;

  // Report the first failure only, so that the fail line stays the last bench line
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (!failed)
      $display("[%0d] %s", cycle, text);
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

endpackage
