`timescale 1ns/1ps

module phase_watch #(
  parameter string NAME = "clock",
  parameter realtime LIMIT = 4.3
) (
  input logic clock,
  input logic enable
);

  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int edges = 0;
  int short_phases = 0;

  // a phase counts only when it starts and ends while the watch is on
  always @(enable) last_edge = -1.0;

  always @(clock) begin
    if (!enable) begin
      last_edge = -1.0;
    end else if (clock === 1'b1 || clock === 1'b0) begin
      if (last_edge >= 0.0) begin
        if (clock && $realtime - last_edge < shortest_low) shortest_low = $realtime - last_edge;
        if (!clock && $realtime - last_edge < shortest_high) shortest_high = $realtime - last_edge;
        if ($realtime - last_edge < LIMIT) begin
          short_phases++;
          if (short_phases <= 3)
            $display("FAIL rateswitch: %s %s phase of %0.3f ns ending at %0.3f ns", NAME,
                     clock ? "low" : "high", $realtime - last_edge, $realtime);
        end
      end
      last_edge = $realtime;
      edges++;
    end else begin
      short_phases++;
      if (short_phases <= 3) $display("FAIL rateswitch: %s is %b at %0.3f ns", NAME, clock, $realtime);
    end
  end

endmodule
