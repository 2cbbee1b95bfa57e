`timescale 1ns/1ps
// compression engine model
module dlc_comp_model
  import dlc_tb_pkg::*;
(
  input clk,
  input rst_n,

  input wb_valid,
  output wb_ready,
  input [31:0] wb_addr,
  input [255:0] wb_data,
  input wb_last,
  output reg wb_done
);

  // settings
  int ready_percent = 100;
  int delay_min = 2;
  int delay_max = 20;

  typedef struct {
    bit [31:0] group;
    logic [255:0] data[8];
    longint store_cycle;
  } written_t;

  written_t stored[$];

  // group arriving on the channel
  int beats;
  written_t arriving;

  // observations for the tests
  int groups_received;
  int groups_done;
  int received_of[bit [31:0]];
  logic [255:0] last_data[bit [34:0]];
  longint done_cycle[bit [31:0]];

  reg ready_q;
  bit pulse_last_cycle;
  bit pulse_counts;
  bit [31:0] pulse_group;
  bit stray_pulse = 0;

  assign wb_ready = ready_q & rst_n;

  initial begin
    ready_q = 1;
    wb_done = 0;
    beats = 0;
    groups_received = 0;
    groups_done = 0;
    pulse_last_cycle = 0;
  end

  function automatic logic [255:0] written_beat(bit [31:0] group, bit [2:0] beat);
    return last_data[beat_key(group, beat)];
  endfunction

  function automatic void pending_add(bit [31:0] group, int count);
    if (wb_pending.exists(group))
      wb_pending[group] += count;
    else
      wb_pending[group] = count;
  endfunction

  function automatic void store(written_t group);
    for (int b = 0; b < 8; b++)
      backing_write(group.group, b[2:0], group.data[b]);
    groups_done++;
    done_cycle[group.group] = cycle;
  endfunction

  function automatic void take_beat();
    if (beats == 0) begin
      arriving.group = wb_addr;
      pending_add(wb_addr, 1);
    end
    else if (wb_addr != arriving.group)
      fail($sformatf("write-back address changed from %h to %h inside a group", arriving.group, wb_addr));
    arriving.data[beats] = wb_data;
    if (wb_last != (beats == 7))
      fail($sformatf("write-back beat %0d of group %h has wb_last %b", beats, arriving.group, wb_last));
    beats++;
    if (wb_last || beats == 8) begin
      if (stored.size() >= 8)
        fail($sformatf("a ninth write-back group arrived before the wb_done of the first"));
      arriving.store_cycle = cycle + $urandom_range(delay_max, delay_min);
      stored.push_back(arriving);
      groups_received++;
      if (received_of.exists(arriving.group))
        received_of[arriving.group]++;
      else
        received_of[arriving.group] = 1;
      for (int b = 0; b < 8; b++)
        last_data[beat_key(arriving.group, b[2:0])] = arriving.data[b];
      beats = 0;
    end
  endfunction

  bit in_reset = 0;

  always @(posedge clk) begin
    wb_done <= 0;
    if (!rst_n) begin
      // partial group dropped on reset
      if (!in_reset) begin
        if (wb_done && pulse_counts)
          pending_add(pulse_group, -1);
        stray_pulse = 0;
        while (stored.size() > 0) begin
          pending_add(stored[0].group, -1);
          store(stored.pop_front());
        end
        if (beats > 0)
          pending_add(arriving.group, -1);
        beats = 0;
      end
      in_reset = 1;
      pulse_last_cycle = 0;
    end
    else begin
      in_reset = 0;

      // written back at wb_done
      if (wb_done && pulse_counts)
        pending_add(pulse_group, -1);

      if (wb_valid && wb_ready)
        take_beat();

      // one idle cycle between pulses
      if (!pulse_last_cycle && stored.size() > 0 && stored[0].store_cycle <= cycle) begin
        pulse_group = stored[0].group;
        pulse_counts = 1;
        store(stored.pop_front());
        wb_done <= 1;
        pulse_last_cycle = 1;
      end
      else if (!pulse_last_cycle && stray_pulse && stored.size() == 0 && beats == 0) begin
        // stray pulse, which the cache ignores
        pulse_counts = 0;
        stray_pulse = 0;
        wb_done <= 1;
        pulse_last_cycle = 1;
      end
      else
        pulse_last_cycle = 0;

      ready_q <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
