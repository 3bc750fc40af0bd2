// Always-on ports of a partition side

module side_ports
  import ramie_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               consume,

  input  logic               rx_valid,
  output logic               rx_wake,
  input  logic               egr_wake_in,
  output logic               egr_wake,

  input  logic               tx_crd_valid_in,
  input  logic [HOPID_W-1:0] tx_crd_hopid_in,
  output logic               tx_crd_valid,
  output logic [HOPID_W-1:0] tx_crd_hopid,

  input  logic               grant_valid_in,
  input  logic [SLOT_W-1:0]  grant_slot_in,
  output logic               grant_valid,
  output logic [SLOT_W-1:0]  grant_slot,

  output logic               fifo_wake
);

  // Register the wake lines at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_wake <= 1'b0;
      egr_wake <= 1'b0;
    end else begin
      rx_wake <= rx_valid;
      egr_wake <= egr_wake_in;
    end
  end

  // Hold credit returns while the side wakes
  logic                  credit_pending;
  logic                  credit_wake;
  logic                  credit_push;
  logic [WAKE_PTR_W-1:0] credit_write;
  logic [WAKE_PTR_W-1:0] credit_read;
  logic [HOPID_W-1:0]    credit_entry [WAKE_FIFO_DEPTH];

  wake_fifo u_credit_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (tx_crd_valid_in),
    .consume     (consume),
    .out_valid   (tx_crd_valid),
    .pending     (credit_pending),
    .wake        (credit_wake),
    .push        (credit_push),
    .write_index (credit_write),
    .read_index  (credit_read)
  );

  always_ff @(posedge clk) begin
    if (credit_push) begin
      credit_entry[credit_write] <= tx_crd_hopid_in;
    end
  end

  assign tx_crd_hopid = credit_pending ? credit_entry[credit_read] : tx_crd_hopid_in;

  // Hold grants while the side wakes
  logic                  grant_pending;
  logic                  grant_wake;
  logic                  grant_push;
  logic [WAKE_PTR_W-1:0] grant_write;
  logic [WAKE_PTR_W-1:0] grant_read;
  logic [SLOT_W-1:0]     grant_entry [WAKE_FIFO_DEPTH];

  wake_fifo u_grant_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (grant_valid_in),
    .consume     (consume),
    .out_valid   (grant_valid),
    .pending     (grant_pending),
    .wake        (grant_wake),
    .push        (grant_push),
    .write_index (grant_write),
    .read_index  (grant_read)
  );

  always_ff @(posedge clk) begin
    if (grant_push) begin
      grant_entry[grant_write] <= grant_slot_in;
    end
  end

  assign grant_slot = grant_pending ? grant_entry[grant_read] : grant_slot_in;

  assign fifo_wake = credit_wake || grant_wake;

endmodule
