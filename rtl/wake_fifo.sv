// Wake FIFO control

module wake_fifo
  import ramie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  consume,

  output logic                  out_valid,
  output logic                  pending,
  output logic                  wake,
  output logic                  push,
  output logic [WAKE_PTR_W-1:0] write_index,
  output logic [WAKE_PTR_W-1:0] read_index
);

  localparam logic [WAKE_PTR_W-1:0] LAST_INDEX = WAKE_PTR_W'(WAKE_FIFO_DEPTH - 1);

  logic [WAKE_PTR_W:0] count;
  logic                pop;

  // Pass a message straight through while the section runs and nothing waits
  assign pending = count != '0;
  assign out_valid = pending || in_valid;
  assign wake = pending || in_valid;
  assign push = in_valid && (pending || !consume);
  assign pop = consume && pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + (WAKE_PTR_W + 1)'(push) - (WAKE_PTR_W + 1)'(pop);
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + WAKE_PTR_W'(1);
      end
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + WAKE_PTR_W'(1);
      end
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

  wake_fifo_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    !(push && !pop && count == (WAKE_PTR_W + 1)'(WAKE_FIFO_DEPTH)));
`endif

endmodule
