`timescale 1ns/1ps
// Group queue probe

module queue_probe #(
  parameter int DEPTH = 1,
  parameter int RING = 8
) (
  input logic clk,
  input logic enable,
  input logic group_push,
  input logic push,
  input logic pop,
  input logic overrun,
  input logic close_taken,
  input logic head_valid,
  input logic head_close
);

  longint  cycle = 0;
  int      groups = 0;
  int      overruns = 0;
  int      closes = 0;
  int      head_wait = 0;
  int      worst_wait = 0;
  realtime worst_wait_time = 0.0;
  int      worst_group_wait = 0;
  int      least_interval = 1 << 30;
  int      least_margin = 1 << 30;
  realtime least_margin_time = 0.0;
  longint  last_group = -1;
  longint  pushes = 0;
  longint  pops = 0;
  longint  pop_cycle [RING];

  // Time every group and close through the queue
  // A group's margin is the number of cycles between the pop of the entry
  // DEPTH places ahead of it and its own arrival: below zero it is lost.
  always @(posedge clk) begin
    int margin;
    if (enable) begin
      if (group_push) begin
        groups++;
        if (last_group >= 0 && int'(cycle - last_group) < least_interval) least_interval = int'(cycle - last_group);
        last_group = cycle;
        if (pushes >= DEPTH) begin
          if (pops > pushes - DEPTH) margin = int'(cycle - pop_cycle[(pushes - DEPTH) % RING]);
          else if (pop && pops == pushes - DEPTH) margin = 0;
          else margin = -1;
          if (margin < least_margin) begin
            least_margin = margin;
            least_margin_time = $realtime;
          end
        end
      end
      if (overrun) overruns++;
      if (close_taken) closes++;

      // Measure how long the head waits
      if (head_valid && !pop) head_wait++;
      else head_wait = 0;
      if (head_wait > worst_wait) begin
        worst_wait = head_wait;
        worst_wait_time = $realtime;
      end
      if (!head_close && head_wait > worst_group_wait) worst_group_wait = head_wait;

      if (pop) begin
        pop_cycle[pops % RING] = cycle;
        pops++;
      end
      if (push) pushes++;
      cycle++;
    end
  end

endmodule
