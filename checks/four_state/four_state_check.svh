// ===========================================================================
// four_state_check.svh  Unknown-value record of each output in a window
// ===========================================================================

// Each bench sets OUTPUTS and the names, and calls sample() on the clock of
// each output with the XOR of its bits, which is unknown when any bit is.
string output_name    [OUTPUTS];
int    unknown_cycles [OUTPUTS];
real   first_unknown  [OUTPUTS];
bit    checking;
string case_name;
int    failures;
int    case_count;

initial begin
  checking   = 1'b0;
  failures   = 0;
  case_count = 0;
end

function automatic void sample(input int index, input logic reduced);
  if (checking && reduced !== 1'b0 && reduced !== 1'b1) begin
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = $realtime;
    end
    unknown_cycles[index]++;
  end
endfunction

function automatic void begin_case(input string name);
  case_name = name;
  for (int index = 0; index < OUTPUTS; index++) begin
    unknown_cycles[index] = 0;
    first_unknown[index]  = 0.0;
  end
  checking = 1'b1;
endfunction

function automatic void end_case();
  checking = 1'b0;
  case_count++;
  for (int index = 0; index < OUTPUTS; index++) begin
    if (unknown_cycles[index] == 0) begin
      $display("known    %-32s %s", case_name, output_name[index]);
    end else begin
      failures++;
      $display("UNKNOWN  %-32s %s in %0d cycles from %0.1f ns", case_name, output_name[index],
               unknown_cycles[index], first_unknown[index]);
    end
  end
  $fflush();
endfunction

function automatic void finish_cases();
  if (failures == 0) begin
    $display("FOUR STATE PASS %0d cases, %0d outputs", case_count, OUTPUTS);
  end else begin
    $display("FOUR STATE FAIL %0d unknown outputs over %0d cases", failures, case_count);
  end
  $finish;
endfunction
