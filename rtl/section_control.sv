// Clock section sleep control

module section_control
  import ramie_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wake,
  input  logic quiet,
  input  logic ready_request,
  input  logic unguarded_valid,

  output logic clock_on,
  output logic ready
);

  localparam int COUNT_W = $clog2(IDLE_CYCLES);

  logic [COUNT_W-1:0] idle_count;
  logic               idle;
  logic               last_idle;
  logic               clock_on_next;

  assign idle = quiet && !wake;
  assign last_idle = idle && idle_count == COUNT_W'(IDLE_CYCLES - 1);
  assign clock_on_next = wake || (clock_on && !last_idle);

  // Count idle cycles and stop the clock after the last one
  // The edge that ends the last idle cycle still reaches the section, which keeps its values through it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_on <= 1'b1;
      idle_count <= '0;
    end else begin
      clock_on <= clock_on_next;
      if (!idle || !clock_on) begin
        idle_count <= '0;
      end else if (!last_idle) begin
        idle_count <= idle_count + COUNT_W'(1);
      end
    end
  end

  // Offer ready only in cycles that end with a section edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= clock_on_next && ready_request;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been applied
  int reset_low_edges = 0;
  bit reset_applied = 1'b0;
  bit checks_on;

  always @(posedge clk) begin
    reset_low_edges <= rst_n === 1'b0 ? reset_low_edges + 1 : 0;
    if (reset_low_edges >= 8) begin
      reset_applied <= 1'b1;
    end
  end

  assign checks_on = reset_applied && rst_n === 1'b1;

  // Check that no beat meets a stopped section
  beat_into_sleeping_section: assert property (@(posedge clk) disable iff (!checks_on)
    !(unguarded_valid && !clock_on));
`endif

endmodule
