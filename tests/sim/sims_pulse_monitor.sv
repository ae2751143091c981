`timescale 1ns/1ps
// High and low phases of one clock net, from the time it is armed
module sims_pulse_monitor #(
  parameter string NAME = "clk"
) (
  input logic clk,
  input logic armed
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
    if (faults == 0 && unknowns == 0) begin
      $display("PASS %s: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns", NAME, edges,
               shortest_high, shortest_low);
    end
    else begin
      $display("FAIL %s: %0d phases under %0.3f ns, %0d unknown levels, in %0d edges", NAME, faults, LIMIT_NS,
               unknowns, edges);
    end
    return faults + unknowns;
  endfunction

endmodule
