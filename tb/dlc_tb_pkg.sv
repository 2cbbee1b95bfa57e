`timescale 1ns/1ps
// testbench memories and counters
package dlc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MERGE_DEPTH = 8;

  // request kinds seen at the arbiter
  typedef struct {
    bit write;
    logic [39:0] addr;
    logic [255:0] data[2];
    logic [31:0] mask[2];
  } request_t;

  longint cycle = 0;
  int errors = 0;
  int error_limit = 20;

  // backing memory by group and beat
  logic [255:0] backing[bit [34:0]];

  // memory as the arbiter sees it
  logic [255:0] expected[bit [34:0]];

  // write-backs awaiting wb_done
  int wb_pending[bit [31:0]];

  // Reporting lives in a class so that the compiled bench keeps one copy of it rather than
  // one at every call.
  class bench_log;
    static function void fail(string message);
      errors++;
      $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= error_limit) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic void note(string message);
    bench_log::note(message);
  endfunction

  // deterministic start contents
  function automatic logic [255:0] initial_beat(bit [31:0] group, bit [2:0] beat);
    logic [255:0] value;
    bit [31:0] state;
    state = group * 32'h9E3779B1 ^ {29'd0, beat} * 32'h85EBCA77 ^ 32'h27D4EB2F;
    for (int word = 0; word < 8; word++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      value[32*word +: 32] = state;
    end
    return value;
  endfunction

  function automatic bit [34:0] beat_key(bit [31:0] group, bit [2:0] beat);
    return {group, beat};
  endfunction

  function automatic logic [255:0] backing_read(bit [31:0] group, bit [2:0] beat);
    bit [34:0] key = beat_key(group, beat);
    if (backing.exists(key))
      return backing[key];
    return initial_beat(group, beat);
  endfunction

  function automatic void backing_write(bit [31:0] group, bit [2:0] beat, logic [255:0] value);
    backing[beat_key(group, beat)] = value;
  endfunction

  function automatic logic [255:0] expected_read(bit [31:0] group, bit [2:0] beat);
    bit [34:0] key = beat_key(group, beat);
    if (expected.exists(key))
      return expected[key];
    return initial_beat(group, beat);
  endfunction

  function automatic void expected_write(bit [31:0] group, bit [2:0] beat, logic [255:0] value, logic [31:0] mask);
    logic [255:0] old = expected_read(group, beat);
    for (int b = 0; b < 32; b++)
      if (mask[b])
        old[8*b +: 8] = value[8*b +: 8];
    expected[beat_key(group, beat)] = old;
  endfunction

  // a core reset loses every line held in the cache, so memory is what the backing store holds
  function automatic void expected_from_backing();
    expected = backing;
  endfunction

  function automatic logic [39:0] line_address(int slice, int set, int tag, int line);
    logic [39:0] address;
    address = {tag[24:0], set[4:0], slice[1:0], line[1:0], 6'd0};
    return address;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

endpackage
