`timescale 1ns/1ps
// request and response reference model
module dlc_ref_model
  import dlc_tb_pkg::*;
(
  input clk,
  input rst_n,
  input armed,

  input req_valid,
  input req_ready,
  input req_write,
  input [39:0] req_addr,
  input [7:0] req_id,
  input [255:0] req_data,
  input [31:0] req_mask,

  input rsp_valid,
  input rsp_ready,
  input [7:0] rsp_id,
  input rsp_write,
  input rsp_last,
  input [255:0] rsp_data
);

  typedef struct {
    bit write;
    logic [7:0] id;
    logic [33:0] line;
    logic [255:0] data[2];
    longint accepted;
  } open_t;

  // open requests, by id and line
  open_t open[longint];
  longint by_id[256][$];
  longint by_line[bit [33:0]][$];
  longint accepted_count = 0;
  longint answered_count = 0;

  // write beat 0 awaiting beat 1
  bit beat0_seen;
  logic [39:0] beat0_addr;
  logic [7:0] beat0_id;
  logic [255:0] beat0_data;
  logic [31:0] beat0_mask;

  // read response between its two beats
  bit rsp_open;
  longint rsp_order;

  function automatic int outstanding();
    return open.num();
  endfunction

  function automatic void clear();
    open.delete();
    by_line.delete();
    for (int i = 0; i < 256; i++)
      by_id[i].delete();
    beat0_seen = 0;
    rsp_open = 0;
  endfunction

  initial clear();

  function automatic void accept(bit write, logic [39:0] addr, logic [7:0] id,
                                 logic [255:0] data0, logic [31:0] mask0,
                                 logic [255:0] data1, logic [31:0] mask1);
    open_t request;
    bit [31:0] group = addr[39:8];
    bit [2:0] beat = {addr[7:6], 1'b0};
    request.write = write;
    request.id = id;
    request.line = addr[39:6];
    request.accepted = cycle;
    if (write) begin
      expected_write(group, beat, data0, mask0);
      expected_write(group, beat + 3'd1, data1, mask1);
    end
    else begin
      request.data[0] = expected_read(group, beat);
      request.data[1] = expected_read(group, beat + 3'd1);
    end
    open[accepted_count] = request;
    by_id[id].push_back(accepted_count);
    by_line[addr[39:6]].push_back(accepted_count);
    accepted_count++;
  endfunction

  function automatic void close(longint order);
    logic [33:0] line = open[order].line;
    logic [7:0] id = open[order].id;
    for (int i = 0; i < by_id[id].size(); i++)
      if (by_id[id][i] == order) begin
        by_id[id].delete(i);
        break;
      end
    for (int i = 0; i < by_line[line].size(); i++)
      if (by_line[line][i] == order) begin
        by_line[line].delete(i);
        break;
      end
    if (by_line[line].size() == 0)
      by_line.delete(line);
    open.delete(order);
    answered_count++;
  endfunction

  function automatic string describe(longint order);
    return $sformatf("%s id %0d line %h (request %0d, accepted in cycle %0d)", open[order].write ? "write" : "read",
                     open[order].id, {open[order].line, 6'd0}, order, open[order].accepted);
  endfunction

  // The first beat of a response belongs to the oldest request of its line among those of its id. Ids may
  // repeat, so a read response is matched on its data among such requests.
  function automatic void first_beat();
    longint candidates[$];
    longint chosen = -1;
    for (int i = 0; i < by_id[rsp_id].size(); i++) begin
      longint order = by_id[rsp_id][i];
      if (by_line[open[order].line][0] == order)
        candidates.push_back(order);
    end
    if (by_id[rsp_id].size() == 0) begin
      fail($sformatf("response for id %0d, which has no open request", rsp_id));
      return;
    end
    // out of order: reported, then matched anyway so that one fault is reported once
    if (candidates.size() == 0) begin
      longint order = by_id[rsp_id][0];
      fail($sformatf("%s answered ahead of the older %s", describe(order), describe(by_line[open[order].line][0])));
      for (int i = 0; i < by_id[rsp_id].size(); i++)
        candidates.push_back(by_id[rsp_id][i]);
    end
    foreach (candidates[i])
      if (chosen < 0 && open[candidates[i]].write == rsp_write &&
          (rsp_write || rsp_data === open[candidates[i]].data[0]))
        chosen = candidates[i];
    if (chosen < 0) begin
      longint order = candidates[0];
      if (open[order].write != rsp_write)
        fail($sformatf("%s answered as a %s", describe(order), rsp_write ? "write" : "read"));
      else
        fail($sformatf("%s beat 0: expected %h, seen %h", describe(order), open[order].data[0], rsp_data));
      chosen = order;
    end
    if (open[chosen].write) begin
      if (!rsp_last)
        fail($sformatf("%s answered without rsp_last", describe(chosen)));
      if (rsp_data !== 256'd0)
        fail($sformatf("%s answered with data", describe(chosen)));
      close(chosen);
    end
    else begin
      if (rsp_last)
        fail($sformatf("%s answered with rsp_last on its first beat", describe(chosen)));
      rsp_open = 1;
      rsp_order = chosen;
    end
  endfunction

  function automatic void second_beat();
    if (rsp_id != open[rsp_order].id || rsp_write || !rsp_last)
      fail($sformatf("%s: second beat has id %0d write %b last %b", describe(rsp_order), rsp_id, rsp_write, rsp_last));
    else if (rsp_data !== open[rsp_order].data[1])
      fail($sformatf("%s beat 1: expected %h, seen %h", describe(rsp_order), open[rsp_order].data[1], rsp_data));
    close(rsp_order);
    rsp_open = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
    end
    else if (armed) begin

      // requests
      if (req_valid && req_ready) begin
        if (req_write && !beat0_seen) begin
          beat0_seen = 1;
          beat0_addr = req_addr;
          beat0_id = req_id;
          beat0_data = req_data;
          beat0_mask = req_mask;
        end
        else if (req_write) begin
          beat0_seen = 0;
          if (req_addr[39:6] != beat0_addr[39:6] || req_id != beat0_id)
            fail("write beat 1 does not repeat the address and id of beat 0");
          accept(1, beat0_addr, beat0_id, beat0_data, beat0_mask, req_data, req_mask);
        end
        else begin
          if (beat0_seen)
            fail("read accepted between the two beats of a write");
          accept(0, req_addr, req_id, 0, 0, 0, 0);
        end
      end

      // responses
      if (rsp_valid && rsp_ready) begin
        if (rsp_open)
          second_beat();
        else
          first_beat();
      end

    end
  end

endmodule
