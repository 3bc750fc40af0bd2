// Ramie-XSW top-level testbench

`timescale 1ns/1ps

module ramie_tb;

  import ramie_pkg::*;
  import ramie_tb_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;

  switch_bench bench = new();

  // Generate the clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bench.period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic rx_valid [ADAPTERS] = '{default: 1'b0};
  logic rx_ready [ADAPTERS];
  logic rx_last [ADAPTERS] = '{default: 1'b0};
  logic [BEAT_W-1:0] rx_data [ADAPTERS] = '{default: '0};
  logic rx_crd_valid [ADAPTERS];
  logic [HOPID_W-1:0] rx_crd_hopid [ADAPTERS];
  logic tx_valid [ADAPTERS];
  logic tx_ready [ADAPTERS] = '{default: 1'b0};
  logic tx_last [ADAPTERS];
  logic [BEAT_W-1:0] tx_data [ADAPTERS];
  logic tx_crd_valid [ADAPTERS] = '{default: 1'b0};
  logic [HOPID_W-1:0] tx_crd_hopid [ADAPTERS] = '{default: '0};

  ramie_xsw dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .up_rx_valid(rx_valid[0]),
    .up_rx_ready(rx_ready[0]),
    .up_rx_last(rx_last[0]),
    .up_rx_data(rx_data[0]),
    .up_rx_crd_valid(rx_crd_valid[0]),
    .up_rx_crd_hopid(rx_crd_hopid[0]),
    .up_tx_valid(tx_valid[0]),
    .up_tx_ready(tx_ready[0]),
    .up_tx_last(tx_last[0]),
    .up_tx_data(tx_data[0]),
    .up_tx_crd_valid(tx_crd_valid[0]),
    .up_tx_crd_hopid(tx_crd_hopid[0]),
    .pcie_rx_valid(rx_valid[1]),
    .pcie_rx_ready(rx_ready[1]),
    .pcie_rx_last(rx_last[1]),
    .pcie_rx_data(rx_data[1]),
    .pcie_rx_crd_valid(rx_crd_valid[1]),
    .pcie_rx_crd_hopid(rx_crd_hopid[1]),
    .pcie_tx_valid(tx_valid[1]),
    .pcie_tx_ready(tx_ready[1]),
    .pcie_tx_last(tx_last[1]),
    .pcie_tx_data(tx_data[1]),
    .pcie_tx_crd_valid(tx_crd_valid[1]),
    .pcie_tx_crd_hopid(tx_crd_hopid[1]),
    .dn1_rx_valid(rx_valid[2]),
    .dn1_rx_ready(rx_ready[2]),
    .dn1_rx_last(rx_last[2]),
    .dn1_rx_data(rx_data[2]),
    .dn1_rx_crd_valid(rx_crd_valid[2]),
    .dn1_rx_crd_hopid(rx_crd_hopid[2]),
    .dn1_tx_valid(tx_valid[2]),
    .dn1_tx_ready(tx_ready[2]),
    .dn1_tx_last(tx_last[2]),
    .dn1_tx_data(tx_data[2]),
    .dn1_tx_crd_valid(tx_crd_valid[2]),
    .dn1_tx_crd_hopid(tx_crd_hopid[2]),
    .usb3_rx_valid(rx_valid[3]),
    .usb3_rx_ready(rx_ready[3]),
    .usb3_rx_last(rx_last[3]),
    .usb3_rx_data(rx_data[3]),
    .usb3_rx_crd_valid(rx_crd_valid[3]),
    .usb3_rx_crd_hopid(rx_crd_hopid[3]),
    .usb3_tx_valid(tx_valid[3]),
    .usb3_tx_ready(tx_ready[3]),
    .usb3_tx_last(tx_last[3]),
    .usb3_tx_data(tx_data[3]),
    .usb3_tx_crd_valid(tx_crd_valid[3]),
    .usb3_tx_crd_hopid(tx_crd_hopid[3]),
    .dn2_rx_valid(rx_valid[4]),
    .dn2_rx_ready(rx_ready[4]),
    .dn2_rx_last(rx_last[4]),
    .dn2_rx_data(rx_data[4]),
    .dn2_rx_crd_valid(rx_crd_valid[4]),
    .dn2_rx_crd_hopid(rx_crd_hopid[4]),
    .dn2_tx_valid(tx_valid[4]),
    .dn2_tx_ready(tx_ready[4]),
    .dn2_tx_last(tx_last[4]),
    .dn2_tx_data(tx_data[4]),
    .dn2_tx_crd_valid(tx_crd_valid[4]),
    .dn2_tx_crd_hopid(tx_crd_hopid[4]),
    .dp1_rx_valid(rx_valid[5]),
    .dp1_rx_ready(rx_ready[5]),
    .dp1_rx_last(rx_last[5]),
    .dp1_rx_data(rx_data[5]),
    .dp1_rx_crd_valid(rx_crd_valid[5]),
    .dp1_rx_crd_hopid(rx_crd_hopid[5]),
    .dp1_tx_valid(tx_valid[5]),
    .dp1_tx_ready(tx_ready[5]),
    .dp1_tx_last(tx_last[5]),
    .dp1_tx_data(tx_data[5]),
    .dp1_tx_crd_valid(tx_crd_valid[5]),
    .dp1_tx_crd_hopid(tx_crd_hopid[5]),
    .dn3_rx_valid(rx_valid[6]),
    .dn3_rx_ready(rx_ready[6]),
    .dn3_rx_last(rx_last[6]),
    .dn3_rx_data(rx_data[6]),
    .dn3_rx_crd_valid(rx_crd_valid[6]),
    .dn3_rx_crd_hopid(rx_crd_hopid[6]),
    .dn3_tx_valid(tx_valid[6]),
    .dn3_tx_ready(tx_ready[6]),
    .dn3_tx_last(tx_last[6]),
    .dn3_tx_data(tx_data[6]),
    .dn3_tx_crd_valid(tx_crd_valid[6]),
    .dn3_tx_crd_hopid(tx_crd_hopid[6]),
    .dp2_rx_valid(rx_valid[7]),
    .dp2_rx_ready(rx_ready[7]),
    .dp2_rx_last(rx_last[7]),
    .dp2_rx_data(rx_data[7]),
    .dp2_rx_crd_valid(rx_crd_valid[7]),
    .dp2_rx_crd_hopid(rx_crd_hopid[7]),
    .dp2_tx_valid(tx_valid[7]),
    .dp2_tx_ready(tx_ready[7]),
    .dp2_tx_last(tx_last[7]),
    .dp2_tx_data(tx_data[7]),
    .dp2_tx_crd_valid(tx_crd_valid[7]),
    .dp2_tx_crd_hopid(tx_crd_hopid[7])
  );

  // Hand the design's outputs to the bench and drive its inputs
  always @(negedge clk) begin
    for (int a = 0; a < ADAPTERS; a++) begin
      bench.rx_ready[a] = rx_ready[a];
      bench.rx_crd_valid[a] = rx_crd_valid[a];
      bench.rx_crd_hopid[a] = rx_crd_hopid[a];
      bench.tx_valid[a] = tx_valid[a];
      bench.tx_last[a] = tx_last[a];
      bench.tx_data[a] = tx_data[a];
    end
    bench.clock_step();
    rst_n = bench.rst_n;
    for (int a = 0; a < ADAPTERS; a++) begin
      rx_valid[a] = bench.rx_valid[a];
      rx_last[a] = bench.rx_last[a];
      rx_data[a] = bench.rx_data[a];
      tx_ready[a] = bench.tx_ready[a];
      tx_crd_valid[a] = bench.tx_crd_valid[a];
      tx_crd_hopid[a] = bench.tx_crd_hopid[a];
    end
  end

  // Wake the test at each rising edge
  always @(posedge clk) ->bench.tick;

  // Serve the ring master on its own clock
  always @(negedge ring_clk) begin
    bench.ring_out_valid = ring_out_valid;
    bench.ring_out_data = ring_out_data;
    bench.ring_step();
    ring_rst_n = bench.ring_rst_n;
    ring_in_valid = bench.ring_in_valid;
    ring_in_data = bench.ring_in_data;
  end

  // Run the test under a watchdog
  initial bench.watchdog();

  initial bench.run();

endmodule
