int    cases_passed = 0;
int    cases_failed = 0;
int    case_checks = 0;
int    case_misses = 0;
int    misses_shown = 0;
string case_name = "";

task automatic begin_case(input string name);
  case_name = name;
  case_checks = 0;
  case_misses = 0;
  misses_shown = 0;
endtask

task automatic check(input bit condition, input string message);
  case_checks++;
  if (!condition) begin
    case_misses++;
    if (misses_shown < 12) $display("MISS %s: %s", case_name, message);
    misses_shown++;
  end
endtask

task automatic end_case();
  if (case_checks == 0) begin
    $display("MISS %s: nothing was checked", case_name);
    cases_failed++;
  end else if (case_misses != 0) begin
    $display("FAIL %s (%0d of %0d checks missed)", case_name, case_misses, case_checks);
    cases_failed++;
  end else begin
    $display("pass %s (%0d checks)", case_name, case_checks);
    cases_passed++;
  end
endtask

task automatic finish_report();
  $display("%0d passed, %0d failed", cases_passed, cases_failed);
  if (cases_failed != 0 || cases_passed == 0) $fatal(1, "unit testbench failed");
  $finish;
endtask
