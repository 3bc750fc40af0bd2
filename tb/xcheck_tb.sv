// Ramie-XSW four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  import ramie_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int GRACE_CYCLES = 8;
  localparam int RING_GRACE_CYCLES = 6;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Inputs idle and known, outputs left to the design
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

  int errors = 0;
  int checked = 0;
  bit judging = 1'b0;
  bit ring_judging = 1'b0;

  // Check every control output at each falling edge once reset has acted
  always @(negedge clk) begin
    if (judging) begin
      checked++;
      for (int a = 0; a < ADAPTERS; a++)
        if ($isunknown({rx_ready[a], rx_crd_valid[a], tx_valid[a]})) begin
          errors++;
          if (errors <= 10)
            $display("FAIL at %0.1f ns: adapter %0d rx_ready %b rx_crd_valid %b tx_valid %b", $realtime, a,
                     rx_ready[a], rx_crd_valid[a], tx_valid[a]);
        end
    end
  end

  initial begin
    repeat (RING_GRACE_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_judging = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_judging && $isunknown(ring_out_valid)) begin
      errors++;
      if (errors <= 10) $display("FAIL at %0.1f ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
  end

  initial begin
    // Hold both resets for their minimum lengths
    $display("xcheck: both resets low from an unknown start");
    repeat (GRACE_CYCLES) @(negedge clk);
    judging = 1'b1;
    repeat (RESET_CYCLES - GRACE_CYCLES) @(negedge clk);
    wait (ring_clk === 1'b0);
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    // Keep checking while the design idles after reset
    repeat (CHECK_CYCLES) @(negedge clk);
    $display("xcheck: %0d cycles checked, %0d unknown control outputs", checked, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
