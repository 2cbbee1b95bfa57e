`timescale 1ns/1ps
// TAP master
module dlc_tap_driver
  import dlc_tb_pkg::*;
(
  input tck,
  output reg tap_tms,
  output reg tap_tdi,
  input tap_tdo
);

  // queued TAP operations
  typedef struct {
    int length;
    logic [511:0] tms;
    logic [511:0] tdi;
    logic [511:0] shifting;
    int shift_from;
  } operation_t;

  operation_t queue[$];
  int issued = 0;
  int completed = 0;
  logic [511:0] result;
  realtime first_edge_time;
  realtime capture_time;
  realtime last_bit_time;

  initial begin
    tap_tms = 1;
    tap_tdi = 0;
  end

  // operation player
  initial forever begin
    operation_t next;
    int kept;
    @(negedge tck);
    if (queue.size() == 0)
      continue;
    next = queue.pop_front();
    result = 0;
    kept = 0;
    for (int i = 0; i < next.length; i++) begin
      if (i > 0)
        @(negedge tck);
      tap_tms <= next.tms[i];
      tap_tdi <= next.tdi[i];
      @(posedge tck);
      if (i == 0)
        first_edge_time = $realtime;
      if (i == next.shift_from - 1)
        capture_time = $realtime;
      if (next.shifting[i]) begin
        result[kept] = tap_tdo;
        kept++;
        last_bit_time = $realtime;
      end
      else if (tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is %b outside Shift-IR and Shift-DR", tap_tdo));
    end
    completed++;
  end

  task automatic run(operation_t operation, output logic [511:0] captured);
    int ticket = issued;
    issued++;
    queue.push_back(operation);
    wait (completed > ticket);
    captured = result;
  endtask

  // reset to Run-Test/Idle
  task automatic reset_to_idle();
    operation_t operation;
    logic [511:0] unused;
    operation.length = 6;
    operation.tms = 6'b011111;
    operation.tdi = 0;
    operation.shifting = 0;
    operation.shift_from = 0;
    run(operation, unused);
  endtask

  task automatic clock(input bit tms);
    operation_t operation;
    logic [511:0] unused;
    operation.length = 1;
    operation.tms = tms;
    operation.tdi = 0;
    operation.shifting = 0;
    operation.shift_from = 0;
    run(operation, unused);
  endtask

  // shift, bit 0 first
  task automatic shift(input bit instruction, input int length, input logic [511:0] value,
                       output logic [511:0] captured);
    operation_t operation;
    int head = instruction ? 4 : 3;
    operation.length = head + length + 2;
    operation.tms = 0;
    operation.tdi = 0;
    operation.shifting = 0;
    operation.tms[0] = 1;
    operation.tms[1] = instruction;
    for (int i = 0; i < length; i++) begin
      operation.tdi[head + i] = value[i];
      operation.shifting[head + i] = 1;
    end
    operation.tms[head + length - 1] = 1;
    operation.tms[head + length] = 1;
    operation.shift_from = head;
    run(operation, captured);
  endtask

  // As shift, but the shift leaves for Pause after bit pause_at - 1, waits there three TCKs and
  // resumes through Exit2. After the last bit it passes Pause and Exit2 again on its way to Update.
  task automatic shift_paused(input bit instruction, input int length, input int pause_at,
                              input logic [511:0] value, output logic [511:0] captured);
    operation_t operation;
    int i;
    operation.tms = 0;
    operation.tdi = 0;
    operation.shifting = 0;
    operation.tms[0] = 1;
    operation.tms[1] = instruction;
    i = instruction ? 4 : 3;
    operation.shift_from = i;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      operation.tdi[i] = value[bit_index];
      operation.shifting[i] = 1;
      i++;
      if (bit_index == pause_at - 1) begin
        operation.tms[i - 1] = 1;
        i += 3;
        operation.tms[i] = 1;
        i += 2;
      end
    end

    // Exit1, Pause, Exit2, Update, then Run-Test/Idle
    operation.tms[i - 1] = 1;
    operation.tms[i + 1] = 1;
    operation.tms[i + 2] = 1;
    operation.length = i + 4;
    run(operation, captured);
  endtask

  // capture and update, no shift
  task automatic capture_update(input bit instruction);
    operation_t operation;
    logic [511:0] unused;
    operation.length = instruction ? 6 : 5;
    operation.tms = instruction ? 6'b011011 : 5'b01101;
    operation.tdi = 0;
    operation.shifting = 0;
    operation.shift_from = 0;
    run(operation, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [511:0] out;
    shift(1, 4, value, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [511:0] value, output logic [511:0] captured);
    shift(0, length, value, captured);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    if (captured !== 4'b0101)
      fail($sformatf("IR capture value %b, expected 0101", captured));
  endtask

endmodule
