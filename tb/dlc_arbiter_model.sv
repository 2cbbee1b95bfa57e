`timescale 1ns/1ps
// arbiter side of the cache
module dlc_arbiter_model
  import dlc_tb_pkg::*;
(
  input clk,
  input rst_n,

  output req_valid,
  input req_ready,
  output reg req_write,
  output reg [39:0] req_addr,
  output reg [7:0] req_id,
  output reg [255:0] req_data,
  output reg [31:0] req_mask,

  input rsp_valid,
  output rsp_ready,
  input [7:0] rsp_id,
  input rsp_last
);

  // settings
  int gap_percent = 0;
  int beat_gap_percent = 0;
  int reuse_percent = 0;
  int ready_percent = 100;
  bit hold_response = 0;

  // queue and timing records
  request_t queue[$];
  int queue_ticket[$];
  int next_ticket;
  longint accept_cycle[int];
  longint first_cycle[int];
  longint last_cycle[int];
  int id_tickets[256][$];
  int busy_count;
  logic [7:0] next_id;

  // request in flight on the channel
  bit active;
  bit beat;
  int pause_cycles = 0;
  int active_ticket;
  request_t current;

  reg valid_q;
  reg ready_q;
  bit rsp_first_seen;

  assign req_valid = valid_q & rst_n;
  assign rsp_ready = ready_q & rst_n;

  initial begin
    valid_q = 0;
    ready_q = 1;
    req_write = 0;
    req_addr = 0;
    req_id = 0;
    req_data = 0;
    req_mask = 0;
    next_ticket = 0;
    next_id = 0;
    busy_count = 0;
    active = 0;
    beat = 0;
    rsp_first_seen = 0;
  end

  function automatic int push(request_t request);
    int ticket = next_ticket;
    next_ticket++;
    queue.push_back(request);
    queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  function automatic bit done(int ticket);
    return last_cycle.exists(ticket);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !active && busy_count == 0;
  endfunction

  function automatic void drive(request_t request, bit which, logic [7:0] id);
    req_write <= request.write;
    req_addr <= request.addr;
    req_id <= id;
    req_data <= request.write ? request.data[which] : 256'd0;
    req_mask <= request.write ? request.mask[which] : 32'd0;
  endfunction

  function automatic logic [7:0] choose_id();
    if ($urandom_range(99) < reuse_percent)
      return 8'($urandom_range(7));
    while (id_tickets[next_id].size() > 0)
      next_id = next_id + 8'd1;
    choose_id = next_id;
    next_id = next_id + 8'd1;
  endfunction

  // reset drops the held request
  bit in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        queue.delete();
        queue_ticket.delete();
        active = 0;
        pause_cycles = 0;
        for (int i = 0; i < 256; i++)
          id_tickets[i].delete();
        busy_count = 0;
        rsp_first_seen = 0;
      end
      in_reset = 1;
      valid_q <= 0;
    end
    else begin
      in_reset = 0;

      // responses
      if (rsp_valid && rsp_ready && id_tickets[rsp_id].size() > 0) begin
        int ticket;
        ticket = id_tickets[rsp_id][0];
        if (!rsp_first_seen)
          first_cycle[ticket] = cycle;
        rsp_first_seen = !rsp_last;
        if (rsp_last) begin
          last_cycle[ticket] = cycle;
          void'(id_tickets[rsp_id].pop_front());
          busy_count--;
        end
      end

      // request beat accepted
      if (req_valid && req_ready && active) begin
        if (current.write && !beat) begin
          beat = 1;
          drive(current, 1, req_id);
          if ($urandom_range(99) < beat_gap_percent)
            pause_cycles = $urandom_range(3, 1);
        end
        else begin
          accept_cycle[active_ticket] = cycle;
          active = 0;
        end
      end

      // next request
      if (!active && queue.size() > 0 && busy_count < 200 && ($urandom_range(99) >= gap_percent)) begin
        logic [7:0] id;
        id = choose_id();
        current = queue.pop_front();
        active_ticket = queue_ticket.pop_front();
        active = 1;
        beat = 0;
        id_tickets[id].push_back(active_ticket);
        busy_count++;
        drive(current, 0, id);
      end

      // idle cycles between write beats
      valid_q <= active && pause_cycles == 0;
      if (pause_cycles > 0)
        pause_cycles--;

      ready_q <= !hold_response && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
