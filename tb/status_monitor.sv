`timescale 1ns/1ps
// Status pin monitor

module status_monitor #(
  parameter int MAX_RISES = 256
) (
  input logic core_clk,
  input logic rst_n,
  input logic check_enable,
  input logic stat_alarm,
  input logic stat_error,
  input logic stat_busy
);

  localparam int RESET_HOLD = 1000000;

  int min_hold = 2;
  logic [2:0] level = '0;
  int hold [3];

  int alarm_rises = 0;
  realtime alarm_rise_time [MAX_RISES];
  int error_rises = 0;

  string inject;

  initial begin
    for (int i = 0; i < 3; i++) hold[i] = RESET_HOLD;
    for (int i = 0; i < MAX_RISES; i++) alarm_rise_time[i] = 0.0;
    inject = "";
    if ($value$plusargs("inject=%s", inject)) begin
      if (inject == "hold") min_hold = 1000;
    end
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: status: %s (at %t)", reason, $realtime);
    $finish;
  endtask

  function automatic string pin_name(input int pin);
    case (pin)
      0: return "stat_alarm";
      1: return "stat_error";
      default: return "stat_busy";
    endcase
  endfunction

  // Sample on the core clock; a level cut by reset is not judged
  always @(posedge core_clk) begin
    logic [2:0] now;
    now = {stat_busy, stat_error, stat_alarm};
    if (check_enable) begin
      if ($isunknown(now)) fail($sformatf("status pins unknown: %b", now));
      if (!rst_n) begin
        if (now != 3'b000) fail($sformatf("status pins %b in reset", now));
        for (int pin = 0; pin < 3; pin++) hold[pin] = RESET_HOLD;
        level = now;
      end else begin
        for (int pin = 0; pin < 3; pin++) begin
          if (now[pin] != level[pin]) begin
            if (hold[pin] < min_hold) begin
              fail($sformatf("%s held %0d core cycles", pin_name(pin), hold[pin]));
            end
            hold[pin] = 1;
          end else if (hold[pin] < RESET_HOLD) begin
            hold[pin]++;
          end
        end
        if (now[0] && !level[0]) begin
          if (alarm_rises < MAX_RISES) alarm_rise_time[alarm_rises] = $realtime;
          alarm_rises++;
        end
        if (now[1] && !level[1]) error_rises++;
        level = now;
      end
    end
  end

endmodule
