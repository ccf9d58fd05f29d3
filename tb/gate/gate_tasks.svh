// SCAN SHIFT
// Each chain gets its own pseudo-random stream. Inputs change 1 ns after
// the falling edge and outputs are sampled 1 ns before the rising edge, so a
// lockup latch at the end of a chain shows its bit in the same cycle. The
// first bit goes in before the first rising edge at 5 ns, so that no flop
// takes an unplanned value that could pass for the pattern.
task automatic shift(input int cycles);
  logic [31:0] lfsr [CHAINS];
  byte         bits_in [CHAINS][];
  byte         bits_out [CHAINS][];

  for (int chain = 0; chain < CHAINS; chain++) begin
    lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    bits_in[chain] = new[cycles];
    bits_out[chain] = new[cycles];
  end
  test_mode = 1'b1;
  scan_en = 1'b1;

  for (int cycle = 0; cycle < cycles; cycle++) begin
    if (cycle > 0)
      @(negedge clk_core);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      bits_in[chain][cycle] = lfsr[chain][0] ? "1" : "0";
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
    end
    #3;
    for (int chain = 0; chain < CHAINS; chain++)
      bits_out[chain][cycle] = bit_char(scan_out[chain]);
  end

  for (int chain = 0; chain < CHAINS; chain++) begin
    $write("SCAN_IN %0d ", chain);
    for (int cycle = 0; cycle < cycles; cycle++) $write("%c", bits_in[chain][cycle]);
    $write("\nSCAN_OUT %0d ", chain);
    for (int cycle = 0; cycle < cycles; cycle++) $write("%c", bits_out[chain][cycle]);
    $write("\n");
  end
endtask

function automatic byte bit_char(input logic value);
  case (value)
    1'b0: return "0";
    1'b1: return "1";
    1'bz: return "z";
    default: return "x";
  endcase
endfunction

// RESET
// The outputs are sampled in the low phase of every cycle of the window.
// One sample before the first clock edge shows that the run starts from X.
typedef enum int {QUIET, UNKNOWN_ONLY, ALL} verbosity_e;

task automatic reset_and_check(input int hold_cycles, input int settle_cycles, input int window_cycles);
  int unknown;

  test_mode = 1'b0;
  scan_en = 1'b0;
  hold_reset();
  #1 $display("RESET before the first edge: %0d outputs unknown", check_outputs(QUIET));
  repeat (hold_cycles) @(posedge clk_core);
  #1 release_reset();
  $display("RESET held for %0d clk_core cycles, released at %0.0f ns", hold_cycles, $realtime);

  repeat (settle_cycles) @(posedge clk_core);
  unknown = 0;
  for (int cycle = 0; cycle < window_cycles; cycle++) begin
    @(negedge clk_core);
    unknown += check_outputs(cycle == window_cycles - 1 ? ALL : UNKNOWN_ONLY);
  end
  $display("RESET CHECK %s: %0d unknown output samples in %0d cycles from cycle %0d after release",
           unknown ? "FAIL" : "PASS", unknown, window_cycles, settle_cycles);
endtask

function automatic int report(input string name, input logic [511:0] value, input int width,
                              input verbosity_e verbosity);
  bit bad;

  bad = $isunknown(value);
  if (verbosity == ALL || (bad && verbosity == UNKNOWN_ONLY))
    $display("%7s %s %0d'h%0h", bad ? "UNKNOWN" : "ok", name, width, value);
  return bad;
endfunction
