// Reset synchronizers and distribution

module reset_sync (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  output logic [3:0] pair_rst_n,
  output logic [3:0] pair_ring_rst_n,
  output logic [3:0] stripe_rst_n,
  output logic       center_rst_n,
  output logic       node_rst_n,
  output logic       node_ring_rst_n
);

  logic core_synced_n;
  logic ring_synced_n;
  logic core_top_n;
  logic ring_top_n;

  // Synchronize each reset once
  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_synced_n)
  );

  sync_cell u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_synced_n)
  );

  // Stage once, a copy per partition and one for the top
  for (genvar k = 0; k < 4; k++) begin : g_pair
    reset_pipe u_core_pipe (
      .clk         (clk),
      .reset_in_n  (core_synced_n),
      .reset_out_n (pair_rst_n[k])
    );

    reset_pipe u_ring_pipe (
      .clk         (ring_clk),
      .reset_in_n  (ring_synced_n),
      .reset_out_n (pair_ring_rst_n[k])
    );
  end

  reset_pipe u_core_top (
    .clk         (clk),
    .reset_in_n  (core_synced_n),
    .reset_out_n (core_top_n)
  );

  reset_pipe u_ring_top (
    .clk         (ring_clk),
    .reset_in_n  (ring_synced_n),
    .reset_out_n (ring_top_n)
  );

  // Stage again to match the partition's own reset register
  for (genvar k = 0; k < 4; k++) begin : g_stripe
    reset_pipe u_stripe_pipe (
      .clk         (clk),
      .reset_in_n  (core_top_n),
      .reset_out_n (stripe_rst_n[k])
    );
  end

  reset_pipe u_center_pipe (
    .clk         (clk),
    .reset_in_n  (core_top_n),
    .reset_out_n (center_rst_n)
  );

  reset_pipe u_node_pipe (
    .clk         (clk),
    .reset_in_n  (core_top_n),
    .reset_out_n (node_rst_n)
  );

  reset_pipe u_node_ring_pipe (
    .clk         (ring_clk),
    .reset_in_n  (ring_top_n),
    .reset_out_n (node_ring_rst_n)
  );

endmodule
