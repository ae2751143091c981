`timescale 1ns/1ps
// High and low phases of one clock net, from the time it is armed
module sims_pulse_monitor #(
  parameter string NAME = "clk"
) (
  input logic clk,
  input logic armed,
  input logic rate_sel
);

  localparam real LIMIT_NS = 0.5;
  // zero-delay edges land on whole picoseconds, so a phase of exactly 500 ps is legal
  localparam real SLACK_NS = 0.0005;

  real last_edge = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  int  edges = 0;
  int  faults = 0;
  int  unknowns = 0;

  // Old-clock rising edges from a rate_sel change at the pin to the stop: two or three reach the
  // synchroniser's output and four more are held, so 6 or 7. A pause over 2.5 ns is the stop.
  localparam int HELD_LEAST = 6;
  localparam int HELD_MOST = 7;
  localparam real STOP_NS = 2.5;
  real last_rise = -1.0;
  bit  counting = 0;
  int  held = 0;
  int  switches = 0;
  int  held_faults = 0;

  always @(rate_sel) begin
    if (armed && !$isunknown(rate_sel)) begin
      counting = 1;
      held = 0;
    end
  end

  always @(posedge clk) begin
    if (armed && !$isunknown(clk)) begin
      if (counting && last_rise >= 0.0 && $realtime - last_rise > STOP_NS) begin
        switches++;
        if (held < HELD_LEAST || held > HELD_MOST) begin
          if (held_faults < 5)
            $display("FAIL %s: %0d old-clock edges after rate_sel moved, expected %0d to %0d, stop at %0.3f ns",
                     NAME, held, HELD_LEAST, HELD_MOST, last_rise);
          held_faults++;
        end
        counting = 0;
      end
      if (counting)
        held++;
      last_rise = $realtime;
    end
  end

  always @(clk) begin
    if (armed) begin
      if ($isunknown(clk)) begin
        if (unknowns < 3) $display("FAIL %s is %b at %0.3f ns", NAME, clk, $realtime);
        unknowns++;
      end
      else if (last_edge >= 0.0) begin
        // clk has just left the phase named here
        if (clk == 1'b1) begin
          if ($realtime - last_edge < shortest_low) shortest_low = $realtime - last_edge;
        end
        else begin
          if ($realtime - last_edge < shortest_high) shortest_high = $realtime - last_edge;
        end
        if ($realtime - last_edge < LIMIT_NS - SLACK_NS) begin
          if (faults < 5) begin
            $display("FAIL %s: %s phase of %0.3f ns ending at %0.3f ns", NAME, clk ? "low" : "high",
                     $realtime - last_edge, $realtime);
          end
          faults++;
        end
      end
      last_edge = $realtime;
      edges++;
    end
  end

  function automatic int summary();
    if (switches == 0 || held_faults != 0) begin
      $display("FAIL %s: %0d of %0d switches held the old clock for other than %0d to %0d edges", NAME,
               held_faults, switches, HELD_LEAST, HELD_MOST);
    end
    else begin
      $display("PASS %s: %0d switches, each with %0d to %0d old-clock edges after rate_sel moved", NAME, switches,
               HELD_LEAST, HELD_MOST);
    end
    if (faults == 0 && unknowns == 0) begin
      $display("PASS %s: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns", NAME, edges,
               shortest_high, shortest_low);
    end
    else begin
      $display("FAIL %s: %0d phases under %0.3f ns, %0d unknown levels, in %0d edges", NAME, faults, LIMIT_NS,
               unknowns, edges);
    end
    return faults + unknowns + held_faults + (switches == 0);
  endfunction

endmodule
