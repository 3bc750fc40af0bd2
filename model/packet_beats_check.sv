// Packet beat count checker

// The rx front reads packet_beats only through current_beats, and only inside a packet. A register that
// loads current_beats in every cycle, as the drawn change makes it, must give the same current_beats in every
// cycle, so the change cannot reach an output. The broken variant loads the header's count in every cycle,
// which differs inside a packet, and the proof must fail on it.
module packet_beats_check
  import ramie_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               port_header,
  input logic [BEATS_W-1:0] header_beats,
  input logic [BEATS_W-1:0] current_beats
);

  logic [BEATS_W-1:0] changed_beats;
  logic [BEATS_W-1:0] changed_current;

`ifdef BROKEN
  assign changed_current = header_beats;
`else
  assign changed_current = port_header ? header_beats : changed_beats;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_beats <= '0;
    end else begin
      changed_beats <= changed_current;
    end
  end

  // Start from a reset, as every run does
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (changed_current == current_beats);
    end
  end

endmodule

bind rx_front packet_beats_check u_packet_beats_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .port_header   (port_header),
  .header_beats  (header_beats),
  .current_beats (current_beats)
);
