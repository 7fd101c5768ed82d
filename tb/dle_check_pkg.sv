// ============================================================================
// dle_check_pkg.sv  Failure count and messages of the testbench
// ============================================================================

package dle_check_pkg;

  int failures = 0;
  int checks = 0;

  localparam int PRINT_LIMIT = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("[%0t] BENCH FAIL %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

endpackage
