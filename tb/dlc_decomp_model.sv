`timescale 1ns/1ps
// decompression engine model
module dlc_decomp_model
  import dlc_tb_pkg::*;
(
  input clk,
  input rst_n,

  input miss_valid,
  output miss_ready,
  input [31:0] miss_addr,
  input [4:0] miss_id,

  output fill_valid,
  input fill_ready,
  output reg [4:0] fill_id,
  output reg [255:0] fill_data,
  output reg fill_last
);

  // settings
  int ready_percent = 100;
  int latency_min = 10;
  int latency_max = 40;
  bit in_order = 0;
  bit hold = 0;
  int gap_percent = 0;
  int beat_gap_percent = 0;
  int beat_limit = 8;

  typedef struct {
    bit [31:0] group;
    logic [4:0] id;
    logic [255:0] data[8];
    longint ready_cycle;
    bit counted;
  } decompression_t;

  decompression_t waiting[$];
  decompression_t injected[$];

  // observations for the tests
  int requests_seen;
  int requests_of[bit [31:0]];
  longint request_cycle[bit [31:0]];
  longint fill_done_cycle[bit [31:0]];
  logic [4:0] last_id;

  // group on the channel
  bit sending;
  int sent_beats;
  int pause_cycles;
  decompression_t current;

  // reset epoch
  bit epoch_known = 0;
  bit epoch_flips = 0;
  logic epoch;

  // A beat raised by hold_beat() stays on the wires until it is taken, across a core reset too.
  bit held_request = 0;
  bit held_taken = 0;
  bit held_taken_in_reset = 0;
  logic [4:0] held_id;
  logic [255:0] held_data;
  bit held_last;

  reg valid_q;
  reg ready_q;
  reg held_q;

  assign fill_valid = (valid_q & rst_n) | held_q;
  assign miss_ready = ready_q & rst_n;

  initial begin
    valid_q = 0;
    ready_q = 1;
    held_q = 0;
    fill_id = 0;
    fill_data = 0;
    fill_last = 0;
    sending = 0;
    sent_beats = 0;
    pause_cycles = 0;
    requests_seen = 0;
    last_id = 0;
  end

  function automatic int outstanding();
    int count = 0;
    foreach (waiting[i])
      if (waiting[i].counted)
        count++;
    if (sending && current.counted)
      count++;
    return count;
  endfunction

  function automatic void inject(logic [4:0] id);
    decompression_t fill;
    fill.group = 32'hFFFF_FFFF;
    fill.id = id;
    for (int b = 0; b < 8; b++)
      fill.data[b] = random_beat();
    fill.ready_cycle = 0;
    fill.counted = 0;
    injected.push_back(fill);
  endfunction

  function automatic void hold_beat(logic [4:0] id, logic [255:0] data, bit last);
    held_id = id;
    held_data = data;
    held_last = last;
    held_taken = 0;
    held_taken_in_reset = 0;
    held_request = 1;
  endfunction

  function automatic void accept_request(bit [31:0] group, logic [4:0] id);
    decompression_t request;
    if (id[3:0] >= MERGE_DEPTH)
      fail($sformatf("decompression request names entry %0d", id[3:0]));
    foreach (waiting[i])
      if (waiting[i].counted && waiting[i].id[3:0] == id[3:0])
        fail($sformatf("entry %0d requested again before its fill", id[3:0]));
    if (sending && current.counted && current.id[3:0] == id[3:0])
      fail($sformatf("entry %0d requested again during its fill", id[3:0]));
    foreach (waiting[i])
      if (waiting[i].counted && waiting[i].group == group)
        fail($sformatf("group %h requested twice at once", group));
    if (epoch_known && id[4] !== (epoch ^ epoch_flips))
      fail($sformatf("decompression request with epoch %b, expected %b", id[4], epoch ^ epoch_flips));
    epoch = id[4];
    epoch_known = 1;
    epoch_flips = 0;
    if (wb_pending.exists(group) && wb_pending[group] > 0)
      fail($sformatf("decompression request for group %h before wb_done of its write-back", group));
    request.group = group;
    request.id = id;
    for (int b = 0; b < 8; b++)
      request.data[b] = backing_read(group, b[2:0]);
    request.ready_cycle = cycle + $urandom_range(latency_max, latency_min);
    request.counted = 1;
    waiting.push_back(request);
    requests_seen++;
    if (requests_of.exists(group))
      requests_of[group]++;
    else
      requests_of[group] = 1;
    request_cycle[group] = cycle;
    last_id = id;
    if (outstanding() > MERGE_DEPTH)
      fail($sformatf("%0d decompressions outstanding", outstanding()));
  endfunction

  function automatic bit choose();
    int candidates[$];
    if (injected.size() > 0) begin
      current = injected.pop_front();
      return 1;
    end
    if (hold)
      return 0;
    foreach (waiting[i])
      if (waiting[i].ready_cycle <= cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return 0;
    if (in_order) begin
      if (candidates[0] != 0)
        return 0;
      current = waiting[0];
      waiting.delete(0);
    end
    else begin
      int pick = candidates[$urandom_range(candidates.size() - 1)];
      current = waiting[pick];
      waiting.delete(pick);
    end
    return 1;
  endfunction

  function automatic void present();
    fill_id <= current.id;
    fill_data <= current.data[sent_beats];
    fill_last <= sent_beats == 7;
  endfunction

  bit in_reset = 0;

  always @(posedge clk) begin
    bit raised;
    raised = 0;

    // held beat, raised only between fills
    if (held_q && fill_ready) begin
      held_q <= 0;
      held_taken = 1;
      held_taken_in_reset = !rst_n;
    end
    else if (held_request && !held_q && !valid_q) begin
      held_request = 0;
      raised = 1;
      held_q <= 1;
      fill_id <= held_id;
      fill_data <= held_data;
      fill_last <= held_last;
    end

    if (!rst_n) begin
      if (!in_reset) begin
        waiting.delete();
        injected.delete();
        sending = 0;
        pause_cycles = 0;
        epoch_flips = !epoch_flips;
      end
      in_reset = 1;
      valid_q <= 0;
    end
    else begin
      in_reset = 0;

      if (miss_valid && miss_ready)
        accept_request(miss_addr, miss_id);

      if (fill_valid && fill_ready && !held_q) begin
        sent_beats++;
        if (sent_beats == 8) begin
          sending = 0;
          if (current.counted)
            fill_done_cycle[current.group] = cycle;
        end
        else begin
          present();
          if ($urandom_range(99) < beat_gap_percent)
            pause_cycles = $urandom_range(2, 1);
        end
      end

      if (!sending && !held_q && !raised && !held_request && ($urandom_range(99) >= gap_percent) && choose()) begin
        sending = 1;
        sent_beats = 0;
        present();
      end
      // idle cycles between fill beats, and a stall after beat_limit beats
      valid_q <= sending && pause_cycles == 0 && sent_beats < beat_limit;
      if (pause_cycles > 0)
        pause_cycles--;

      ready_q <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
