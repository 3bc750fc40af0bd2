// Ramie-XSW switch top

module ramie_xsw
  import ramie_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 up_rx_valid,
  output logic                 up_rx_ready,
  input  logic                 up_rx_last,
  input  logic [BEAT_W-1:0]    up_rx_data,
  output logic                 up_rx_crd_valid,
  output logic [HOPID_W-1:0]   up_rx_crd_hopid,
  output logic                 up_tx_valid,
  input  logic                 up_tx_ready,
  output logic                 up_tx_last,
  output logic [BEAT_W-1:0]    up_tx_data,
  input  logic                 up_tx_crd_valid,
  input  logic [HOPID_W-1:0]   up_tx_crd_hopid,

  input  logic                 pcie_rx_valid,
  output logic                 pcie_rx_ready,
  input  logic                 pcie_rx_last,
  input  logic [BEAT_W-1:0]    pcie_rx_data,
  output logic                 pcie_rx_crd_valid,
  output logic [HOPID_W-1:0]   pcie_rx_crd_hopid,
  output logic                 pcie_tx_valid,
  input  logic                 pcie_tx_ready,
  output logic                 pcie_tx_last,
  output logic [BEAT_W-1:0]    pcie_tx_data,
  input  logic                 pcie_tx_crd_valid,
  input  logic [HOPID_W-1:0]   pcie_tx_crd_hopid,

  input  logic                 dn1_rx_valid,
  output logic                 dn1_rx_ready,
  input  logic                 dn1_rx_last,
  input  logic [BEAT_W-1:0]    dn1_rx_data,
  output logic                 dn1_rx_crd_valid,
  output logic [HOPID_W-1:0]   dn1_rx_crd_hopid,
  output logic                 dn1_tx_valid,
  input  logic                 dn1_tx_ready,
  output logic                 dn1_tx_last,
  output logic [BEAT_W-1:0]    dn1_tx_data,
  input  logic                 dn1_tx_crd_valid,
  input  logic [HOPID_W-1:0]   dn1_tx_crd_hopid,

  input  logic                 usb3_rx_valid,
  output logic                 usb3_rx_ready,
  input  logic                 usb3_rx_last,
  input  logic [BEAT_W-1:0]    usb3_rx_data,
  output logic                 usb3_rx_crd_valid,
  output logic [HOPID_W-1:0]   usb3_rx_crd_hopid,
  output logic                 usb3_tx_valid,
  input  logic                 usb3_tx_ready,
  output logic                 usb3_tx_last,
  output logic [BEAT_W-1:0]    usb3_tx_data,
  input  logic                 usb3_tx_crd_valid,
  input  logic [HOPID_W-1:0]   usb3_tx_crd_hopid,

  input  logic                 dn2_rx_valid,
  output logic                 dn2_rx_ready,
  input  logic                 dn2_rx_last,
  input  logic [BEAT_W-1:0]    dn2_rx_data,
  output logic                 dn2_rx_crd_valid,
  output logic [HOPID_W-1:0]   dn2_rx_crd_hopid,
  output logic                 dn2_tx_valid,
  input  logic                 dn2_tx_ready,
  output logic                 dn2_tx_last,
  output logic [BEAT_W-1:0]    dn2_tx_data,
  input  logic                 dn2_tx_crd_valid,
  input  logic [HOPID_W-1:0]   dn2_tx_crd_hopid,

  input  logic                 dp1_rx_valid,
  output logic                 dp1_rx_ready,
  input  logic                 dp1_rx_last,
  input  logic [BEAT_W-1:0]    dp1_rx_data,
  output logic                 dp1_rx_crd_valid,
  output logic [HOPID_W-1:0]   dp1_rx_crd_hopid,
  output logic                 dp1_tx_valid,
  input  logic                 dp1_tx_ready,
  output logic                 dp1_tx_last,
  output logic [BEAT_W-1:0]    dp1_tx_data,
  input  logic                 dp1_tx_crd_valid,
  input  logic [HOPID_W-1:0]   dp1_tx_crd_hopid,

  input  logic                 dn3_rx_valid,
  output logic                 dn3_rx_ready,
  input  logic                 dn3_rx_last,
  input  logic [BEAT_W-1:0]    dn3_rx_data,
  output logic                 dn3_rx_crd_valid,
  output logic [HOPID_W-1:0]   dn3_rx_crd_hopid,
  output logic                 dn3_tx_valid,
  input  logic                 dn3_tx_ready,
  output logic                 dn3_tx_last,
  output logic [BEAT_W-1:0]    dn3_tx_data,
  input  logic                 dn3_tx_crd_valid,
  input  logic [HOPID_W-1:0]   dn3_tx_crd_hopid,

  input  logic                 dp2_rx_valid,
  output logic                 dp2_rx_ready,
  input  logic                 dp2_rx_last,
  input  logic [BEAT_W-1:0]    dp2_rx_data,
  output logic                 dp2_rx_crd_valid,
  output logic [HOPID_W-1:0]   dp2_rx_crd_hopid,
  output logic                 dp2_tx_valid,
  input  logic                 dp2_tx_ready,
  output logic                 dp2_tx_last,
  output logic [BEAT_W-1:0]    dp2_tx_data,
  input  logic                 dp2_tx_crd_valid,
  input  logic [HOPID_W-1:0]   dp2_tx_crd_hopid,

  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,

  input  logic                 scan_en,
  input  logic [39:0]          scan_in,
  output logic [39:0]          scan_out
);

  // East ports at the partitions
  logic [ADAPTERS-1:0]            pair_enq_valid;
  logic [ADAPTERS*SLOT_W-1:0] pair_enq_slot;
  logic [ADAPTERS*ADAPTER_W-1:0] pair_enq_egress;
  logic [ADAPTERS*PRIORITY_W-1:0] pair_enq_priority;
  logic [ADAPTERS*WEIGHT_W-1:0] pair_enq_weight;
  logic [ADAPTERS*BEATS_W-1:0] pair_enq_beats;
  logic [ADAPTERS-1:0]            pair_enq_known;
  logic [ADAPTERS-1:0]            pair_enq_end;
  logic [ADAPTERS*SLOT_W-1:0]     pair_enq_end_slot;
  logic [ADAPTERS-1:0]            pair_head_valid;
  logic [ADAPTERS*SLOT_W-1:0] pair_head_slot;
  logic [ADAPTERS*BEATS_W-1:0] pair_head_beats;
  logic [ADAPTERS-1:0]            pair_xbi_valid;
  logic [ADAPTERS*BEAT_W-1:0] pair_xbi_data;
  logic [ADAPTERS-1:0]            pair_xbi_last;
  logic [ADAPTERS-1:0]            pair_xbi_end;
  logic [ADAPTERS*BEATS_W-1:0] pair_xbi_remain;
  logic [ADAPTERS-1:0]            pair_egr_ready;
  logic [ADAPTERS-1:0]            pair_ecrd_valid;
  logic [ADAPTERS*PATH_W-1:0] pair_ecrd_path;
  logic [ADAPTERS-1:0]            pair_ecrd_sent;
  logic [ADAPTERS-1:0]            pair_grant_valid;
  logic [ADAPTERS*SLOT_W-1:0] pair_grant_slot;
  logic [ADAPTERS-1:0]            pair_egr_valid;
  logic [ADAPTERS*BEAT_W-1:0] pair_egr_data;
  logic [ADAPTERS-1:0]            pair_egr_last;

  // East ports after the boundary registers
  logic [ADAPTERS-1:0]            spine_enq_valid;
  logic [ADAPTERS*SLOT_W-1:0] spine_enq_slot;
  logic [ADAPTERS*ADAPTER_W-1:0] spine_enq_egress;
  logic [ADAPTERS*PRIORITY_W-1:0] spine_enq_priority;
  logic [ADAPTERS*WEIGHT_W-1:0] spine_enq_weight;
  logic [ADAPTERS*BEATS_W-1:0] spine_enq_beats;
  logic [ADAPTERS-1:0]            spine_enq_known;
  logic [ADAPTERS-1:0]            spine_enq_end;
  logic [ADAPTERS*SLOT_W-1:0]     spine_enq_end_slot;
  logic [ADAPTERS-1:0]            spine_head_valid;
  logic [ADAPTERS*SLOT_W-1:0] spine_head_slot;
  logic [ADAPTERS*BEATS_W-1:0] spine_head_beats;
  logic [ADAPTERS-1:0]            spine_xbi_valid;
  logic [ADAPTERS*BEAT_W-1:0] spine_xbi_data;
  logic [ADAPTERS-1:0]            spine_xbi_last;
  logic [ADAPTERS-1:0]            spine_xbi_end;
  logic [ADAPTERS*BEATS_W-1:0] spine_xbi_remain;
  logic [ADAPTERS-1:0]            spine_egr_ready;
  logic [ADAPTERS-1:0]            spine_ecrd_valid;
  logic [ADAPTERS*PATH_W-1:0] spine_ecrd_path;
  logic [ADAPTERS-1:0]            spine_ecrd_sent;
  logic [ADAPTERS-1:0]            spine_grant_valid;
  logic [ADAPTERS*SLOT_W-1:0] spine_grant_slot;
  logic [ADAPTERS-1:0]            spine_egr_valid;
  logic [ADAPTERS*BEAT_W-1:0] spine_egr_data;
  logic [ADAPTERS-1:0]            spine_egr_last;

  logic [3:0]                     pair_rst_n;
  logic [3:0]                     pair_ring_rst_n;
  logic [3:0]                     stripe_rst_n;
  logic                           center_rst_n;
  logic                           node_rst_n;
  logic                           node_ring_rst_n;

  logic [RING_W-1:0]              ring_data  [5];
  logic [4:0]                     ring_valid;

  logic                           center_clk;
  logic                           center_root_clk;
  logic                           center_on;
  logic                           center_wake;
  logic                           register_wake;
  logic [3:0]                     stripe_clk;
  logic [3:0]                     stripe_on;
  logic [3:0]                     stripe_beat;
  logic [3:0]                     interface_center_wake;
  logic [3:0]                     interface_stripe_wake;
  logic [ADAPTERS-1:0]            pair_rx_wake;
  logic [ADAPTERS-1:0]            pair_egr_wake;
  logic [ADAPTERS*BEATS_W-1:0]    end_remain;
  logic [ADAPTERS*ADAPTER_W-1:0]  end_egress;
  logic [ADAPTERS-1:0]            egress_connect;
  logic [ADAPTERS-1:0]            buffer_sent;
  logic [ADAPTERS-1:0]            buffer_release_valid;
  logic [ADAPTERS*BEATS_W-1:0]    buffer_release_beats;
  logic [ADAPTERS-1:0]            buffer_idle;
  logic                           center_enable;
  logic [PATHS-1:0]               path_ready;
  logic [PATHS*ADAPTER_W-1:0]     path_egress;
  logic [PATHS*PRIORITY_W-1:0]    path_priority;
  logic [PATHS*WEIGHT_W-1:0]      path_weight;
  logic [PATHS-1:0]               path_whole;
  logic [PATHS*BEATS_W-1:0]       path_beats;
  logic [PATHS-1:0]               grant_path;
  logic [PATHS-1:0]               refund_path;
  logic [PATHS-1:0]               accept_path;
  logic [ADAPTERS-1:0]            end_valid;
  logic [ADAPTERS-1:0]            accept_valid;
  logic [ADAPTERS*ADAPTER_W-1:0]  accept_egress;
  logic [ADAPTERS*ADAPTER_W-1:0]  destination;
  logic [ADAPTERS-1:0]            destination_empty;
  logic [ADAPTERS*10-1:0]         reserved_beats;
  logic [ADAPTERS*10-1:0]         drain_count;
  logic                           drain_load;
  logic [ADAPTER_W-1:0]           drain_egress;
  logic                           allocator_busy;

  logic [ADAPTERS-1:0]            slice_valid;
  logic [ADAPTERS*BEAT_W-1:0]     slice_data;
  logic [ADAPTERS-1:0]            slice_last;
  logic [ADAPTERS-1:0]            sent_valid;
  logic [ADAPTERS-1:0]            release_valid;
  logic [ADAPTERS*BEATS_W-1:0]    release_beats;
  logic [ADAPTERS*10-1:0]         stored_beats;

  logic                           cfg_valid;
  logic                           cfg_write;
  logic [CFG_ADDR_W-1:0]          cfg_addr;
  logic [CFG_DATA_W-1:0]          cfg_wdata;
  logic                           cfg_done;
  logic                           cfg_error;
  logic [CFG_DATA_W-1:0]          cfg_rdata;
  logic                           credit_load;
  logic [PATH_W-1:0]              credit_load_path;
  logic [CREDIT_W-1:0]            credit_load_value;
  logic [PATH_W-1:0]              read_path;
  logic [CREDIT_W-1:0]            read_credit;
  logic [BEATS_W-1:0]             read_count;
  logic [BEATS_W-1:0]             read_head_beats;
  logic                           read_head_known;
  logic [ADAPTER_W-1:0]           read_egress;
  logic                           discard_clear;
  logic [15:0]                    discard_count;

  assign scan_out[39:32] = '0;

  // Synchronize and stage the resets
  reset_sync u_reset_sync (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .pair_rst_n      (pair_rst_n),
    .pair_ring_rst_n (pair_ring_rst_n),
    .stripe_rst_n    (stripe_rst_n),
    .center_rst_n    (center_rst_n),
    .node_rst_n      (node_rst_n),
    .node_ring_rst_n (node_ring_rst_n)
  );

  // Enter the ring at u_pair3, leave through the top node
  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  // Connect partition 0
  port_pair u_pair0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_rst_n[0]),
    .ring_rst_n         (pair_ring_rst_n[0]),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_data       (ring_data[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_data      (ring_data[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .lane_rx_valid      (up_rx_valid),
    .lane_rx_ready      (up_rx_ready),
    .lane_rx_last       (up_rx_last),
    .lane_rx_data       (up_rx_data),
    .lane_rx_crd_valid  (up_rx_crd_valid),
    .lane_rx_crd_hopid  (up_rx_crd_hopid),
    .lane_tx_valid      (up_tx_valid),
    .lane_tx_ready      (up_tx_ready),
    .lane_tx_last       (up_tx_last),
    .lane_tx_data       (up_tx_data),
    .lane_tx_crd_valid  (up_tx_crd_valid),
    .lane_tx_crd_hopid  (up_tx_crd_hopid),
    .lane_enq_valid     (pair_enq_valid[0]),
    .lane_enq_slot      (pair_enq_slot[0*SLOT_W +: SLOT_W]),
    .lane_enq_egress    (pair_enq_egress[0*ADAPTER_W +: ADAPTER_W]),
    .lane_enq_priority  (pair_enq_priority[0*PRIORITY_W +: PRIORITY_W]),
    .lane_enq_weight    (pair_enq_weight[0*WEIGHT_W +: WEIGHT_W]),
    .lane_enq_beats     (pair_enq_beats[0*BEATS_W +: BEATS_W]),
    .lane_enq_known     (pair_enq_known[0]),
    .lane_enq_end       (pair_enq_end[0]),
    .lane_enq_end_slot  (pair_enq_end_slot[0*SLOT_W +: SLOT_W]),
    .lane_head_valid    (pair_head_valid[0]),
    .lane_head_slot     (pair_head_slot[0*SLOT_W +: SLOT_W]),
    .lane_head_beats    (pair_head_beats[0*BEATS_W +: BEATS_W]),
    .lane_xbi_valid     (pair_xbi_valid[0]),
    .lane_xbi_data      (pair_xbi_data[0*BEAT_W +: BEAT_W]),
    .lane_xbi_last      (pair_xbi_last[0]),
    .lane_xbi_end       (pair_xbi_end[0]),
    .lane_xbi_remain    (pair_xbi_remain[0*BEATS_W +: BEATS_W]),
    .lane_egr_ready     (pair_egr_ready[0]),
    .lane_ecrd_valid    (pair_ecrd_valid[0]),
    .lane_ecrd_path     (pair_ecrd_path[0*PATH_W +: PATH_W]),
    .lane_ecrd_sent     (pair_ecrd_sent[0]),
    .lane_grant_valid   (pair_grant_valid[0]),
    .lane_grant_slot    (pair_grant_slot[0*SLOT_W +: SLOT_W]),
    .lane_egr_valid     (pair_egr_valid[0]),
    .lane_egr_data      (pair_egr_data[0*BEAT_W +: BEAT_W]),
    .lane_egr_last      (pair_egr_last[0]),
    .lane_rx_wake       (pair_rx_wake[0]),
    .lane_egr_wake      (pair_egr_wake[0]),
    .proto_rx_valid     (pcie_rx_valid),
    .proto_rx_ready     (pcie_rx_ready),
    .proto_rx_last      (pcie_rx_last),
    .proto_rx_data      (pcie_rx_data),
    .proto_rx_crd_valid (pcie_rx_crd_valid),
    .proto_rx_crd_hopid (pcie_rx_crd_hopid),
    .proto_tx_valid     (pcie_tx_valid),
    .proto_tx_ready     (pcie_tx_ready),
    .proto_tx_last      (pcie_tx_last),
    .proto_tx_data      (pcie_tx_data),
    .proto_tx_crd_valid (pcie_tx_crd_valid),
    .proto_tx_crd_hopid (pcie_tx_crd_hopid),
    .proto_enq_valid    (pair_enq_valid[1]),
    .proto_enq_slot     (pair_enq_slot[1*SLOT_W +: SLOT_W]),
    .proto_enq_egress   (pair_enq_egress[1*ADAPTER_W +: ADAPTER_W]),
    .proto_enq_priority (pair_enq_priority[1*PRIORITY_W +: PRIORITY_W]),
    .proto_enq_weight   (pair_enq_weight[1*WEIGHT_W +: WEIGHT_W]),
    .proto_enq_beats    (pair_enq_beats[1*BEATS_W +: BEATS_W]),
    .proto_enq_known    (pair_enq_known[1]),
    .proto_enq_end      (pair_enq_end[1]),
    .proto_enq_end_slot (pair_enq_end_slot[1*SLOT_W +: SLOT_W]),
    .proto_head_valid   (pair_head_valid[1]),
    .proto_head_slot    (pair_head_slot[1*SLOT_W +: SLOT_W]),
    .proto_head_beats   (pair_head_beats[1*BEATS_W +: BEATS_W]),
    .proto_xbi_valid    (pair_xbi_valid[1]),
    .proto_xbi_data     (pair_xbi_data[1*BEAT_W +: BEAT_W]),
    .proto_xbi_last     (pair_xbi_last[1]),
    .proto_xbi_end      (pair_xbi_end[1]),
    .proto_xbi_remain   (pair_xbi_remain[1*BEATS_W +: BEATS_W]),
    .proto_egr_ready    (pair_egr_ready[1]),
    .proto_ecrd_valid   (pair_ecrd_valid[1]),
    .proto_ecrd_path    (pair_ecrd_path[1*PATH_W +: PATH_W]),
    .proto_ecrd_sent    (pair_ecrd_sent[1]),
    .proto_grant_valid  (pair_grant_valid[1]),
    .proto_grant_slot   (pair_grant_slot[1*SLOT_W +: SLOT_W]),
    .proto_egr_valid    (pair_egr_valid[1]),
    .proto_egr_data     (pair_egr_data[1*BEAT_W +: BEAT_W]),
    .proto_egr_last     (pair_egr_last[1]),
    .proto_rx_wake      (pair_rx_wake[1]),
    .proto_egr_wake     (pair_egr_wake[1])
  );

  // Connect partition 1
  port_pair u_pair1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_rst_n[1]),
    .ring_rst_n         (pair_ring_rst_n[1]),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_data      (ring_data[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .lane_rx_valid      (dn1_rx_valid),
    .lane_rx_ready      (dn1_rx_ready),
    .lane_rx_last       (dn1_rx_last),
    .lane_rx_data       (dn1_rx_data),
    .lane_rx_crd_valid  (dn1_rx_crd_valid),
    .lane_rx_crd_hopid  (dn1_rx_crd_hopid),
    .lane_tx_valid      (dn1_tx_valid),
    .lane_tx_ready      (dn1_tx_ready),
    .lane_tx_last       (dn1_tx_last),
    .lane_tx_data       (dn1_tx_data),
    .lane_tx_crd_valid  (dn1_tx_crd_valid),
    .lane_tx_crd_hopid  (dn1_tx_crd_hopid),
    .lane_enq_valid     (pair_enq_valid[2]),
    .lane_enq_slot      (pair_enq_slot[2*SLOT_W +: SLOT_W]),
    .lane_enq_egress    (pair_enq_egress[2*ADAPTER_W +: ADAPTER_W]),
    .lane_enq_priority  (pair_enq_priority[2*PRIORITY_W +: PRIORITY_W]),
    .lane_enq_weight    (pair_enq_weight[2*WEIGHT_W +: WEIGHT_W]),
    .lane_enq_beats     (pair_enq_beats[2*BEATS_W +: BEATS_W]),
    .lane_enq_known     (pair_enq_known[2]),
    .lane_enq_end       (pair_enq_end[2]),
    .lane_enq_end_slot  (pair_enq_end_slot[2*SLOT_W +: SLOT_W]),
    .lane_head_valid    (pair_head_valid[2]),
    .lane_head_slot     (pair_head_slot[2*SLOT_W +: SLOT_W]),
    .lane_head_beats    (pair_head_beats[2*BEATS_W +: BEATS_W]),
    .lane_xbi_valid     (pair_xbi_valid[2]),
    .lane_xbi_data      (pair_xbi_data[2*BEAT_W +: BEAT_W]),
    .lane_xbi_last      (pair_xbi_last[2]),
    .lane_xbi_end       (pair_xbi_end[2]),
    .lane_xbi_remain    (pair_xbi_remain[2*BEATS_W +: BEATS_W]),
    .lane_egr_ready     (pair_egr_ready[2]),
    .lane_ecrd_valid    (pair_ecrd_valid[2]),
    .lane_ecrd_path     (pair_ecrd_path[2*PATH_W +: PATH_W]),
    .lane_ecrd_sent     (pair_ecrd_sent[2]),
    .lane_grant_valid   (pair_grant_valid[2]),
    .lane_grant_slot    (pair_grant_slot[2*SLOT_W +: SLOT_W]),
    .lane_egr_valid     (pair_egr_valid[2]),
    .lane_egr_data      (pair_egr_data[2*BEAT_W +: BEAT_W]),
    .lane_egr_last      (pair_egr_last[2]),
    .lane_rx_wake       (pair_rx_wake[2]),
    .lane_egr_wake      (pair_egr_wake[2]),
    .proto_rx_valid     (usb3_rx_valid),
    .proto_rx_ready     (usb3_rx_ready),
    .proto_rx_last      (usb3_rx_last),
    .proto_rx_data      (usb3_rx_data),
    .proto_rx_crd_valid (usb3_rx_crd_valid),
    .proto_rx_crd_hopid (usb3_rx_crd_hopid),
    .proto_tx_valid     (usb3_tx_valid),
    .proto_tx_ready     (usb3_tx_ready),
    .proto_tx_last      (usb3_tx_last),
    .proto_tx_data      (usb3_tx_data),
    .proto_tx_crd_valid (usb3_tx_crd_valid),
    .proto_tx_crd_hopid (usb3_tx_crd_hopid),
    .proto_enq_valid    (pair_enq_valid[3]),
    .proto_enq_slot     (pair_enq_slot[3*SLOT_W +: SLOT_W]),
    .proto_enq_egress   (pair_enq_egress[3*ADAPTER_W +: ADAPTER_W]),
    .proto_enq_priority (pair_enq_priority[3*PRIORITY_W +: PRIORITY_W]),
    .proto_enq_weight   (pair_enq_weight[3*WEIGHT_W +: WEIGHT_W]),
    .proto_enq_beats    (pair_enq_beats[3*BEATS_W +: BEATS_W]),
    .proto_enq_known    (pair_enq_known[3]),
    .proto_enq_end      (pair_enq_end[3]),
    .proto_enq_end_slot (pair_enq_end_slot[3*SLOT_W +: SLOT_W]),
    .proto_head_valid   (pair_head_valid[3]),
    .proto_head_slot    (pair_head_slot[3*SLOT_W +: SLOT_W]),
    .proto_head_beats   (pair_head_beats[3*BEATS_W +: BEATS_W]),
    .proto_xbi_valid    (pair_xbi_valid[3]),
    .proto_xbi_data     (pair_xbi_data[3*BEAT_W +: BEAT_W]),
    .proto_xbi_last     (pair_xbi_last[3]),
    .proto_xbi_end      (pair_xbi_end[3]),
    .proto_xbi_remain   (pair_xbi_remain[3*BEATS_W +: BEATS_W]),
    .proto_egr_ready    (pair_egr_ready[3]),
    .proto_ecrd_valid   (pair_ecrd_valid[3]),
    .proto_ecrd_path    (pair_ecrd_path[3*PATH_W +: PATH_W]),
    .proto_ecrd_sent    (pair_ecrd_sent[3]),
    .proto_grant_valid  (pair_grant_valid[3]),
    .proto_grant_slot   (pair_grant_slot[3*SLOT_W +: SLOT_W]),
    .proto_egr_valid    (pair_egr_valid[3]),
    .proto_egr_data     (pair_egr_data[3*BEAT_W +: BEAT_W]),
    .proto_egr_last     (pair_egr_last[3]),
    .proto_rx_wake      (pair_rx_wake[3]),
    .proto_egr_wake     (pair_egr_wake[3])
  );

  // Connect partition 2
  port_pair u_pair2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_rst_n[2]),
    .ring_rst_n         (pair_ring_rst_n[2]),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_data      (ring_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .lane_rx_valid      (dn2_rx_valid),
    .lane_rx_ready      (dn2_rx_ready),
    .lane_rx_last       (dn2_rx_last),
    .lane_rx_data       (dn2_rx_data),
    .lane_rx_crd_valid  (dn2_rx_crd_valid),
    .lane_rx_crd_hopid  (dn2_rx_crd_hopid),
    .lane_tx_valid      (dn2_tx_valid),
    .lane_tx_ready      (dn2_tx_ready),
    .lane_tx_last       (dn2_tx_last),
    .lane_tx_data       (dn2_tx_data),
    .lane_tx_crd_valid  (dn2_tx_crd_valid),
    .lane_tx_crd_hopid  (dn2_tx_crd_hopid),
    .lane_enq_valid     (pair_enq_valid[4]),
    .lane_enq_slot      (pair_enq_slot[4*SLOT_W +: SLOT_W]),
    .lane_enq_egress    (pair_enq_egress[4*ADAPTER_W +: ADAPTER_W]),
    .lane_enq_priority  (pair_enq_priority[4*PRIORITY_W +: PRIORITY_W]),
    .lane_enq_weight    (pair_enq_weight[4*WEIGHT_W +: WEIGHT_W]),
    .lane_enq_beats     (pair_enq_beats[4*BEATS_W +: BEATS_W]),
    .lane_enq_known     (pair_enq_known[4]),
    .lane_enq_end       (pair_enq_end[4]),
    .lane_enq_end_slot  (pair_enq_end_slot[4*SLOT_W +: SLOT_W]),
    .lane_head_valid    (pair_head_valid[4]),
    .lane_head_slot     (pair_head_slot[4*SLOT_W +: SLOT_W]),
    .lane_head_beats    (pair_head_beats[4*BEATS_W +: BEATS_W]),
    .lane_xbi_valid     (pair_xbi_valid[4]),
    .lane_xbi_data      (pair_xbi_data[4*BEAT_W +: BEAT_W]),
    .lane_xbi_last      (pair_xbi_last[4]),
    .lane_xbi_end       (pair_xbi_end[4]),
    .lane_xbi_remain    (pair_xbi_remain[4*BEATS_W +: BEATS_W]),
    .lane_egr_ready     (pair_egr_ready[4]),
    .lane_ecrd_valid    (pair_ecrd_valid[4]),
    .lane_ecrd_path     (pair_ecrd_path[4*PATH_W +: PATH_W]),
    .lane_ecrd_sent     (pair_ecrd_sent[4]),
    .lane_grant_valid   (pair_grant_valid[4]),
    .lane_grant_slot    (pair_grant_slot[4*SLOT_W +: SLOT_W]),
    .lane_egr_valid     (pair_egr_valid[4]),
    .lane_egr_data      (pair_egr_data[4*BEAT_W +: BEAT_W]),
    .lane_egr_last      (pair_egr_last[4]),
    .lane_rx_wake       (pair_rx_wake[4]),
    .lane_egr_wake      (pair_egr_wake[4]),
    .proto_rx_valid     (dp1_rx_valid),
    .proto_rx_ready     (dp1_rx_ready),
    .proto_rx_last      (dp1_rx_last),
    .proto_rx_data      (dp1_rx_data),
    .proto_rx_crd_valid (dp1_rx_crd_valid),
    .proto_rx_crd_hopid (dp1_rx_crd_hopid),
    .proto_tx_valid     (dp1_tx_valid),
    .proto_tx_ready     (dp1_tx_ready),
    .proto_tx_last      (dp1_tx_last),
    .proto_tx_data      (dp1_tx_data),
    .proto_tx_crd_valid (dp1_tx_crd_valid),
    .proto_tx_crd_hopid (dp1_tx_crd_hopid),
    .proto_enq_valid    (pair_enq_valid[5]),
    .proto_enq_slot     (pair_enq_slot[5*SLOT_W +: SLOT_W]),
    .proto_enq_egress   (pair_enq_egress[5*ADAPTER_W +: ADAPTER_W]),
    .proto_enq_priority (pair_enq_priority[5*PRIORITY_W +: PRIORITY_W]),
    .proto_enq_weight   (pair_enq_weight[5*WEIGHT_W +: WEIGHT_W]),
    .proto_enq_beats    (pair_enq_beats[5*BEATS_W +: BEATS_W]),
    .proto_enq_known    (pair_enq_known[5]),
    .proto_enq_end      (pair_enq_end[5]),
    .proto_enq_end_slot (pair_enq_end_slot[5*SLOT_W +: SLOT_W]),
    .proto_head_valid   (pair_head_valid[5]),
    .proto_head_slot    (pair_head_slot[5*SLOT_W +: SLOT_W]),
    .proto_head_beats   (pair_head_beats[5*BEATS_W +: BEATS_W]),
    .proto_xbi_valid    (pair_xbi_valid[5]),
    .proto_xbi_data     (pair_xbi_data[5*BEAT_W +: BEAT_W]),
    .proto_xbi_last     (pair_xbi_last[5]),
    .proto_xbi_end      (pair_xbi_end[5]),
    .proto_xbi_remain   (pair_xbi_remain[5*BEATS_W +: BEATS_W]),
    .proto_egr_ready    (pair_egr_ready[5]),
    .proto_ecrd_valid   (pair_ecrd_valid[5]),
    .proto_ecrd_path    (pair_ecrd_path[5*PATH_W +: PATH_W]),
    .proto_ecrd_sent    (pair_ecrd_sent[5]),
    .proto_grant_valid  (pair_grant_valid[5]),
    .proto_grant_slot   (pair_grant_slot[5*SLOT_W +: SLOT_W]),
    .proto_egr_valid    (pair_egr_valid[5]),
    .proto_egr_data     (pair_egr_data[5*BEAT_W +: BEAT_W]),
    .proto_egr_last     (pair_egr_last[5]),
    .proto_rx_wake      (pair_rx_wake[5]),
    .proto_egr_wake     (pair_egr_wake[5])
  );

  // Connect partition 3
  port_pair u_pair3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (pair_rst_n[3]),
    .ring_rst_n         (pair_ring_rst_n[3]),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_data      (ring_data[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .lane_rx_valid      (dn3_rx_valid),
    .lane_rx_ready      (dn3_rx_ready),
    .lane_rx_last       (dn3_rx_last),
    .lane_rx_data       (dn3_rx_data),
    .lane_rx_crd_valid  (dn3_rx_crd_valid),
    .lane_rx_crd_hopid  (dn3_rx_crd_hopid),
    .lane_tx_valid      (dn3_tx_valid),
    .lane_tx_ready      (dn3_tx_ready),
    .lane_tx_last       (dn3_tx_last),
    .lane_tx_data       (dn3_tx_data),
    .lane_tx_crd_valid  (dn3_tx_crd_valid),
    .lane_tx_crd_hopid  (dn3_tx_crd_hopid),
    .lane_enq_valid     (pair_enq_valid[6]),
    .lane_enq_slot      (pair_enq_slot[6*SLOT_W +: SLOT_W]),
    .lane_enq_egress    (pair_enq_egress[6*ADAPTER_W +: ADAPTER_W]),
    .lane_enq_priority  (pair_enq_priority[6*PRIORITY_W +: PRIORITY_W]),
    .lane_enq_weight    (pair_enq_weight[6*WEIGHT_W +: WEIGHT_W]),
    .lane_enq_beats     (pair_enq_beats[6*BEATS_W +: BEATS_W]),
    .lane_enq_known     (pair_enq_known[6]),
    .lane_enq_end       (pair_enq_end[6]),
    .lane_enq_end_slot  (pair_enq_end_slot[6*SLOT_W +: SLOT_W]),
    .lane_head_valid    (pair_head_valid[6]),
    .lane_head_slot     (pair_head_slot[6*SLOT_W +: SLOT_W]),
    .lane_head_beats    (pair_head_beats[6*BEATS_W +: BEATS_W]),
    .lane_xbi_valid     (pair_xbi_valid[6]),
    .lane_xbi_data      (pair_xbi_data[6*BEAT_W +: BEAT_W]),
    .lane_xbi_last      (pair_xbi_last[6]),
    .lane_xbi_end       (pair_xbi_end[6]),
    .lane_xbi_remain    (pair_xbi_remain[6*BEATS_W +: BEATS_W]),
    .lane_egr_ready     (pair_egr_ready[6]),
    .lane_ecrd_valid    (pair_ecrd_valid[6]),
    .lane_ecrd_path     (pair_ecrd_path[6*PATH_W +: PATH_W]),
    .lane_ecrd_sent     (pair_ecrd_sent[6]),
    .lane_grant_valid   (pair_grant_valid[6]),
    .lane_grant_slot    (pair_grant_slot[6*SLOT_W +: SLOT_W]),
    .lane_egr_valid     (pair_egr_valid[6]),
    .lane_egr_data      (pair_egr_data[6*BEAT_W +: BEAT_W]),
    .lane_egr_last      (pair_egr_last[6]),
    .lane_rx_wake       (pair_rx_wake[6]),
    .lane_egr_wake      (pair_egr_wake[6]),
    .proto_rx_valid     (dp2_rx_valid),
    .proto_rx_ready     (dp2_rx_ready),
    .proto_rx_last      (dp2_rx_last),
    .proto_rx_data      (dp2_rx_data),
    .proto_rx_crd_valid (dp2_rx_crd_valid),
    .proto_rx_crd_hopid (dp2_rx_crd_hopid),
    .proto_tx_valid     (dp2_tx_valid),
    .proto_tx_ready     (dp2_tx_ready),
    .proto_tx_last      (dp2_tx_last),
    .proto_tx_data      (dp2_tx_data),
    .proto_tx_crd_valid (dp2_tx_crd_valid),
    .proto_tx_crd_hopid (dp2_tx_crd_hopid),
    .proto_enq_valid    (pair_enq_valid[7]),
    .proto_enq_slot     (pair_enq_slot[7*SLOT_W +: SLOT_W]),
    .proto_enq_egress   (pair_enq_egress[7*ADAPTER_W +: ADAPTER_W]),
    .proto_enq_priority (pair_enq_priority[7*PRIORITY_W +: PRIORITY_W]),
    .proto_enq_weight   (pair_enq_weight[7*WEIGHT_W +: WEIGHT_W]),
    .proto_enq_beats    (pair_enq_beats[7*BEATS_W +: BEATS_W]),
    .proto_enq_known    (pair_enq_known[7]),
    .proto_enq_end      (pair_enq_end[7]),
    .proto_enq_end_slot (pair_enq_end_slot[7*SLOT_W +: SLOT_W]),
    .proto_head_valid   (pair_head_valid[7]),
    .proto_head_slot    (pair_head_slot[7*SLOT_W +: SLOT_W]),
    .proto_head_beats   (pair_head_beats[7*BEATS_W +: BEATS_W]),
    .proto_xbi_valid    (pair_xbi_valid[7]),
    .proto_xbi_data     (pair_xbi_data[7*BEAT_W +: BEAT_W]),
    .proto_xbi_last     (pair_xbi_last[7]),
    .proto_xbi_end      (pair_xbi_end[7]),
    .proto_xbi_remain   (pair_xbi_remain[7*BEATS_W +: BEATS_W]),
    .proto_egr_ready    (pair_egr_ready[7]),
    .proto_ecrd_valid   (pair_ecrd_valid[7]),
    .proto_ecrd_path    (pair_ecrd_path[7*PATH_W +: PATH_W]),
    .proto_ecrd_sent    (pair_ecrd_sent[7]),
    .proto_grant_valid  (pair_grant_valid[7]),
    .proto_grant_slot   (pair_grant_slot[7*SLOT_W +: SLOT_W]),
    .proto_egr_valid    (pair_egr_valid[7]),
    .proto_egr_data     (pair_egr_data[7*BEAT_W +: BEAT_W]),
    .proto_egr_last     (pair_egr_last[7]),
    .proto_rx_wake      (pair_rx_wake[7]),
    .proto_egr_wake     (pair_egr_wake[7])
  );

  // Register the east ports beside each partition
  pair_interface u_pif0 (
    .clk                (clk),
    .rst_n              (stripe_rst_n[0]),
    .center_on          (center_on),
    .stripe_on          (stripe_on[0]),
    .pair_rx_wake       (pair_rx_wake[1:0]),
    .pair_egr_wake      (pair_egr_wake[1:0]),
    .spine_destination  (destination[0*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_end_valid    (end_valid[1:0]),
    .spine_end_remain   (end_remain[0*BEATS_W +: 2*BEATS_W]),
    .spine_end_egress   (end_egress[0*ADAPTER_W +: 2*ADAPTER_W]),
    .egress_connect     (egress_connect[1:0]),
    .egress_sent        (buffer_sent[1:0]),
    .egress_release_valid (buffer_release_valid[1:0]),
    .egress_release_beats (buffer_release_beats[0*BEATS_W +: 2*BEATS_W]),
    .spine_sent_valid   (sent_valid[1:0]),
    .spine_release_valid (release_valid[1:0]),
    .spine_release_beats (release_beats[0*BEATS_W +: 2*BEATS_W]),
    .center_wake        (interface_center_wake[0]),
    .stripe_wake        (interface_stripe_wake[0]),
    .pair_enq_valid     (pair_enq_valid[1:0]),
    .pair_enq_slot      (pair_enq_slot[0*SLOT_W +: 2*SLOT_W]),
    .pair_enq_egress    (pair_enq_egress[0*ADAPTER_W +: 2*ADAPTER_W]),
    .pair_enq_priority  (pair_enq_priority[0*PRIORITY_W +: 2*PRIORITY_W]),
    .pair_enq_weight    (pair_enq_weight[0*WEIGHT_W +: 2*WEIGHT_W]),
    .pair_enq_beats     (pair_enq_beats[0*BEATS_W +: 2*BEATS_W]),
    .pair_enq_known     (pair_enq_known[1:0]),
    .pair_enq_end       (pair_enq_end[1:0]),
    .pair_enq_end_slot  (pair_enq_end_slot[0*SLOT_W +: 2*SLOT_W]),
    .pair_head_valid    (pair_head_valid[1:0]),
    .pair_head_slot     (pair_head_slot[0*SLOT_W +: 2*SLOT_W]),
    .pair_head_beats    (pair_head_beats[0*BEATS_W +: 2*BEATS_W]),
    .pair_xbi_valid     (pair_xbi_valid[1:0]),
    .pair_xbi_data      (pair_xbi_data[0*BEAT_W +: 2*BEAT_W]),
    .pair_xbi_last      (pair_xbi_last[1:0]),
    .pair_xbi_end       (pair_xbi_end[1:0]),
    .pair_xbi_remain    (pair_xbi_remain[0*BEATS_W +: 2*BEATS_W]),
    .pair_egr_ready     (pair_egr_ready[1:0]),
    .pair_ecrd_valid    (pair_ecrd_valid[1:0]),
    .pair_ecrd_path     (pair_ecrd_path[0*PATH_W +: 2*PATH_W]),
    .pair_ecrd_sent     (pair_ecrd_sent[1:0]),
    .pair_grant_valid   (pair_grant_valid[1:0]),
    .pair_grant_slot    (pair_grant_slot[0*SLOT_W +: 2*SLOT_W]),
    .pair_egr_valid     (pair_egr_valid[1:0]),
    .pair_egr_data      (pair_egr_data[0*BEAT_W +: 2*BEAT_W]),
    .pair_egr_last      (pair_egr_last[1:0]),
    .spine_enq_valid    (spine_enq_valid[1:0]),
    .spine_enq_slot     (spine_enq_slot[0*SLOT_W +: 2*SLOT_W]),
    .spine_enq_egress   (spine_enq_egress[0*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_enq_priority (spine_enq_priority[0*PRIORITY_W +: 2*PRIORITY_W]),
    .spine_enq_weight   (spine_enq_weight[0*WEIGHT_W +: 2*WEIGHT_W]),
    .spine_enq_beats    (spine_enq_beats[0*BEATS_W +: 2*BEATS_W]),
    .spine_enq_known    (spine_enq_known[1:0]),
    .spine_enq_end      (spine_enq_end[1:0]),
    .spine_enq_end_slot (spine_enq_end_slot[0*SLOT_W +: 2*SLOT_W]),
    .spine_head_valid   (spine_head_valid[1:0]),
    .spine_head_slot    (spine_head_slot[0*SLOT_W +: 2*SLOT_W]),
    .spine_head_beats   (spine_head_beats[0*BEATS_W +: 2*BEATS_W]),
    .spine_xbi_valid    (spine_xbi_valid[1:0]),
    .spine_xbi_data     (spine_xbi_data[0*BEAT_W +: 2*BEAT_W]),
    .spine_xbi_last     (spine_xbi_last[1:0]),
    .spine_xbi_end      (spine_xbi_end[1:0]),
    .spine_xbi_remain   (spine_xbi_remain[0*BEATS_W +: 2*BEATS_W]),
    .spine_egr_ready    (spine_egr_ready[1:0]),
    .spine_ecrd_valid   (spine_ecrd_valid[1:0]),
    .spine_ecrd_path    (spine_ecrd_path[0*PATH_W +: 2*PATH_W]),
    .spine_ecrd_sent    (spine_ecrd_sent[1:0]),
    .spine_grant_valid  (spine_grant_valid[1:0]),
    .spine_grant_slot   (spine_grant_slot[0*SLOT_W +: 2*SLOT_W]),
    .spine_egr_valid    (spine_egr_valid[1:0]),
    .spine_egr_data     (spine_egr_data[0*BEAT_W +: 2*BEAT_W]),
    .spine_egr_last     (spine_egr_last[1:0])
  );

  pair_interface u_pif1 (
    .clk                (clk),
    .rst_n              (stripe_rst_n[1]),
    .center_on          (center_on),
    .stripe_on          (stripe_on[1]),
    .pair_rx_wake       (pair_rx_wake[3:2]),
    .pair_egr_wake      (pair_egr_wake[3:2]),
    .spine_destination  (destination[2*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_end_valid    (end_valid[3:2]),
    .spine_end_remain   (end_remain[2*BEATS_W +: 2*BEATS_W]),
    .spine_end_egress   (end_egress[2*ADAPTER_W +: 2*ADAPTER_W]),
    .egress_connect     (egress_connect[3:2]),
    .egress_sent        (buffer_sent[3:2]),
    .egress_release_valid (buffer_release_valid[3:2]),
    .egress_release_beats (buffer_release_beats[2*BEATS_W +: 2*BEATS_W]),
    .spine_sent_valid   (sent_valid[3:2]),
    .spine_release_valid (release_valid[3:2]),
    .spine_release_beats (release_beats[2*BEATS_W +: 2*BEATS_W]),
    .center_wake        (interface_center_wake[1]),
    .stripe_wake        (interface_stripe_wake[1]),
    .pair_enq_valid     (pair_enq_valid[3:2]),
    .pair_enq_slot      (pair_enq_slot[2*SLOT_W +: 2*SLOT_W]),
    .pair_enq_egress    (pair_enq_egress[2*ADAPTER_W +: 2*ADAPTER_W]),
    .pair_enq_priority  (pair_enq_priority[2*PRIORITY_W +: 2*PRIORITY_W]),
    .pair_enq_weight    (pair_enq_weight[2*WEIGHT_W +: 2*WEIGHT_W]),
    .pair_enq_beats     (pair_enq_beats[2*BEATS_W +: 2*BEATS_W]),
    .pair_enq_known     (pair_enq_known[3:2]),
    .pair_enq_end       (pair_enq_end[3:2]),
    .pair_enq_end_slot  (pair_enq_end_slot[2*SLOT_W +: 2*SLOT_W]),
    .pair_head_valid    (pair_head_valid[3:2]),
    .pair_head_slot     (pair_head_slot[2*SLOT_W +: 2*SLOT_W]),
    .pair_head_beats    (pair_head_beats[2*BEATS_W +: 2*BEATS_W]),
    .pair_xbi_valid     (pair_xbi_valid[3:2]),
    .pair_xbi_data      (pair_xbi_data[2*BEAT_W +: 2*BEAT_W]),
    .pair_xbi_last      (pair_xbi_last[3:2]),
    .pair_xbi_end       (pair_xbi_end[3:2]),
    .pair_xbi_remain    (pair_xbi_remain[2*BEATS_W +: 2*BEATS_W]),
    .pair_egr_ready     (pair_egr_ready[3:2]),
    .pair_ecrd_valid    (pair_ecrd_valid[3:2]),
    .pair_ecrd_path     (pair_ecrd_path[2*PATH_W +: 2*PATH_W]),
    .pair_ecrd_sent     (pair_ecrd_sent[3:2]),
    .pair_grant_valid   (pair_grant_valid[3:2]),
    .pair_grant_slot    (pair_grant_slot[2*SLOT_W +: 2*SLOT_W]),
    .pair_egr_valid     (pair_egr_valid[3:2]),
    .pair_egr_data      (pair_egr_data[2*BEAT_W +: 2*BEAT_W]),
    .pair_egr_last      (pair_egr_last[3:2]),
    .spine_enq_valid    (spine_enq_valid[3:2]),
    .spine_enq_slot     (spine_enq_slot[2*SLOT_W +: 2*SLOT_W]),
    .spine_enq_egress   (spine_enq_egress[2*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_enq_priority (spine_enq_priority[2*PRIORITY_W +: 2*PRIORITY_W]),
    .spine_enq_weight   (spine_enq_weight[2*WEIGHT_W +: 2*WEIGHT_W]),
    .spine_enq_beats    (spine_enq_beats[2*BEATS_W +: 2*BEATS_W]),
    .spine_enq_known    (spine_enq_known[3:2]),
    .spine_enq_end      (spine_enq_end[3:2]),
    .spine_enq_end_slot (spine_enq_end_slot[2*SLOT_W +: 2*SLOT_W]),
    .spine_head_valid   (spine_head_valid[3:2]),
    .spine_head_slot    (spine_head_slot[2*SLOT_W +: 2*SLOT_W]),
    .spine_head_beats   (spine_head_beats[2*BEATS_W +: 2*BEATS_W]),
    .spine_xbi_valid    (spine_xbi_valid[3:2]),
    .spine_xbi_data     (spine_xbi_data[2*BEAT_W +: 2*BEAT_W]),
    .spine_xbi_last     (spine_xbi_last[3:2]),
    .spine_xbi_end      (spine_xbi_end[3:2]),
    .spine_xbi_remain   (spine_xbi_remain[2*BEATS_W +: 2*BEATS_W]),
    .spine_egr_ready    (spine_egr_ready[3:2]),
    .spine_ecrd_valid   (spine_ecrd_valid[3:2]),
    .spine_ecrd_path    (spine_ecrd_path[2*PATH_W +: 2*PATH_W]),
    .spine_ecrd_sent    (spine_ecrd_sent[3:2]),
    .spine_grant_valid  (spine_grant_valid[3:2]),
    .spine_grant_slot   (spine_grant_slot[2*SLOT_W +: 2*SLOT_W]),
    .spine_egr_valid    (spine_egr_valid[3:2]),
    .spine_egr_data     (spine_egr_data[2*BEAT_W +: 2*BEAT_W]),
    .spine_egr_last     (spine_egr_last[3:2])
  );

  pair_interface u_pif2 (
    .clk                (clk),
    .rst_n              (stripe_rst_n[2]),
    .center_on          (center_on),
    .stripe_on          (stripe_on[2]),
    .pair_rx_wake       (pair_rx_wake[5:4]),
    .pair_egr_wake      (pair_egr_wake[5:4]),
    .spine_destination  (destination[4*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_end_valid    (end_valid[5:4]),
    .spine_end_remain   (end_remain[4*BEATS_W +: 2*BEATS_W]),
    .spine_end_egress   (end_egress[4*ADAPTER_W +: 2*ADAPTER_W]),
    .egress_connect     (egress_connect[5:4]),
    .egress_sent        (buffer_sent[5:4]),
    .egress_release_valid (buffer_release_valid[5:4]),
    .egress_release_beats (buffer_release_beats[4*BEATS_W +: 2*BEATS_W]),
    .spine_sent_valid   (sent_valid[5:4]),
    .spine_release_valid (release_valid[5:4]),
    .spine_release_beats (release_beats[4*BEATS_W +: 2*BEATS_W]),
    .center_wake        (interface_center_wake[2]),
    .stripe_wake        (interface_stripe_wake[2]),
    .pair_enq_valid     (pair_enq_valid[5:4]),
    .pair_enq_slot      (pair_enq_slot[4*SLOT_W +: 2*SLOT_W]),
    .pair_enq_egress    (pair_enq_egress[4*ADAPTER_W +: 2*ADAPTER_W]),
    .pair_enq_priority  (pair_enq_priority[4*PRIORITY_W +: 2*PRIORITY_W]),
    .pair_enq_weight    (pair_enq_weight[4*WEIGHT_W +: 2*WEIGHT_W]),
    .pair_enq_beats     (pair_enq_beats[4*BEATS_W +: 2*BEATS_W]),
    .pair_enq_known     (pair_enq_known[5:4]),
    .pair_enq_end       (pair_enq_end[5:4]),
    .pair_enq_end_slot  (pair_enq_end_slot[4*SLOT_W +: 2*SLOT_W]),
    .pair_head_valid    (pair_head_valid[5:4]),
    .pair_head_slot     (pair_head_slot[4*SLOT_W +: 2*SLOT_W]),
    .pair_head_beats    (pair_head_beats[4*BEATS_W +: 2*BEATS_W]),
    .pair_xbi_valid     (pair_xbi_valid[5:4]),
    .pair_xbi_data      (pair_xbi_data[4*BEAT_W +: 2*BEAT_W]),
    .pair_xbi_last      (pair_xbi_last[5:4]),
    .pair_xbi_end       (pair_xbi_end[5:4]),
    .pair_xbi_remain    (pair_xbi_remain[4*BEATS_W +: 2*BEATS_W]),
    .pair_egr_ready     (pair_egr_ready[5:4]),
    .pair_ecrd_valid    (pair_ecrd_valid[5:4]),
    .pair_ecrd_path     (pair_ecrd_path[4*PATH_W +: 2*PATH_W]),
    .pair_ecrd_sent     (pair_ecrd_sent[5:4]),
    .pair_grant_valid   (pair_grant_valid[5:4]),
    .pair_grant_slot    (pair_grant_slot[4*SLOT_W +: 2*SLOT_W]),
    .pair_egr_valid     (pair_egr_valid[5:4]),
    .pair_egr_data      (pair_egr_data[4*BEAT_W +: 2*BEAT_W]),
    .pair_egr_last      (pair_egr_last[5:4]),
    .spine_enq_valid    (spine_enq_valid[5:4]),
    .spine_enq_slot     (spine_enq_slot[4*SLOT_W +: 2*SLOT_W]),
    .spine_enq_egress   (spine_enq_egress[4*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_enq_priority (spine_enq_priority[4*PRIORITY_W +: 2*PRIORITY_W]),
    .spine_enq_weight   (spine_enq_weight[4*WEIGHT_W +: 2*WEIGHT_W]),
    .spine_enq_beats    (spine_enq_beats[4*BEATS_W +: 2*BEATS_W]),
    .spine_enq_known    (spine_enq_known[5:4]),
    .spine_enq_end      (spine_enq_end[5:4]),
    .spine_enq_end_slot (spine_enq_end_slot[4*SLOT_W +: 2*SLOT_W]),
    .spine_head_valid   (spine_head_valid[5:4]),
    .spine_head_slot    (spine_head_slot[4*SLOT_W +: 2*SLOT_W]),
    .spine_head_beats   (spine_head_beats[4*BEATS_W +: 2*BEATS_W]),
    .spine_xbi_valid    (spine_xbi_valid[5:4]),
    .spine_xbi_data     (spine_xbi_data[4*BEAT_W +: 2*BEAT_W]),
    .spine_xbi_last     (spine_xbi_last[5:4]),
    .spine_xbi_end      (spine_xbi_end[5:4]),
    .spine_xbi_remain   (spine_xbi_remain[4*BEATS_W +: 2*BEATS_W]),
    .spine_egr_ready    (spine_egr_ready[5:4]),
    .spine_ecrd_valid   (spine_ecrd_valid[5:4]),
    .spine_ecrd_path    (spine_ecrd_path[4*PATH_W +: 2*PATH_W]),
    .spine_ecrd_sent    (spine_ecrd_sent[5:4]),
    .spine_grant_valid  (spine_grant_valid[5:4]),
    .spine_grant_slot   (spine_grant_slot[4*SLOT_W +: 2*SLOT_W]),
    .spine_egr_valid    (spine_egr_valid[5:4]),
    .spine_egr_data     (spine_egr_data[4*BEAT_W +: 2*BEAT_W]),
    .spine_egr_last     (spine_egr_last[5:4])
  );

  pair_interface u_pif3 (
    .clk                (clk),
    .rst_n              (stripe_rst_n[3]),
    .center_on          (center_on),
    .stripe_on          (stripe_on[3]),
    .pair_rx_wake       (pair_rx_wake[7:6]),
    .pair_egr_wake      (pair_egr_wake[7:6]),
    .spine_destination  (destination[6*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_end_valid    (end_valid[7:6]),
    .spine_end_remain   (end_remain[6*BEATS_W +: 2*BEATS_W]),
    .spine_end_egress   (end_egress[6*ADAPTER_W +: 2*ADAPTER_W]),
    .egress_connect     (egress_connect[7:6]),
    .egress_sent        (buffer_sent[7:6]),
    .egress_release_valid (buffer_release_valid[7:6]),
    .egress_release_beats (buffer_release_beats[6*BEATS_W +: 2*BEATS_W]),
    .spine_sent_valid   (sent_valid[7:6]),
    .spine_release_valid (release_valid[7:6]),
    .spine_release_beats (release_beats[6*BEATS_W +: 2*BEATS_W]),
    .center_wake        (interface_center_wake[3]),
    .stripe_wake        (interface_stripe_wake[3]),
    .pair_enq_valid     (pair_enq_valid[7:6]),
    .pair_enq_slot      (pair_enq_slot[6*SLOT_W +: 2*SLOT_W]),
    .pair_enq_egress    (pair_enq_egress[6*ADAPTER_W +: 2*ADAPTER_W]),
    .pair_enq_priority  (pair_enq_priority[6*PRIORITY_W +: 2*PRIORITY_W]),
    .pair_enq_weight    (pair_enq_weight[6*WEIGHT_W +: 2*WEIGHT_W]),
    .pair_enq_beats     (pair_enq_beats[6*BEATS_W +: 2*BEATS_W]),
    .pair_enq_known     (pair_enq_known[7:6]),
    .pair_enq_end       (pair_enq_end[7:6]),
    .pair_enq_end_slot  (pair_enq_end_slot[6*SLOT_W +: 2*SLOT_W]),
    .pair_head_valid    (pair_head_valid[7:6]),
    .pair_head_slot     (pair_head_slot[6*SLOT_W +: 2*SLOT_W]),
    .pair_head_beats    (pair_head_beats[6*BEATS_W +: 2*BEATS_W]),
    .pair_xbi_valid     (pair_xbi_valid[7:6]),
    .pair_xbi_data      (pair_xbi_data[6*BEAT_W +: 2*BEAT_W]),
    .pair_xbi_last      (pair_xbi_last[7:6]),
    .pair_xbi_end       (pair_xbi_end[7:6]),
    .pair_xbi_remain    (pair_xbi_remain[6*BEATS_W +: 2*BEATS_W]),
    .pair_egr_ready     (pair_egr_ready[7:6]),
    .pair_ecrd_valid    (pair_ecrd_valid[7:6]),
    .pair_ecrd_path     (pair_ecrd_path[6*PATH_W +: 2*PATH_W]),
    .pair_ecrd_sent     (pair_ecrd_sent[7:6]),
    .pair_grant_valid   (pair_grant_valid[7:6]),
    .pair_grant_slot    (pair_grant_slot[6*SLOT_W +: 2*SLOT_W]),
    .pair_egr_valid     (pair_egr_valid[7:6]),
    .pair_egr_data      (pair_egr_data[6*BEAT_W +: 2*BEAT_W]),
    .pair_egr_last      (pair_egr_last[7:6]),
    .spine_enq_valid    (spine_enq_valid[7:6]),
    .spine_enq_slot     (spine_enq_slot[6*SLOT_W +: 2*SLOT_W]),
    .spine_enq_egress   (spine_enq_egress[6*ADAPTER_W +: 2*ADAPTER_W]),
    .spine_enq_priority (spine_enq_priority[6*PRIORITY_W +: 2*PRIORITY_W]),
    .spine_enq_weight   (spine_enq_weight[6*WEIGHT_W +: 2*WEIGHT_W]),
    .spine_enq_beats    (spine_enq_beats[6*BEATS_W +: 2*BEATS_W]),
    .spine_enq_known    (spine_enq_known[7:6]),
    .spine_enq_end      (spine_enq_end[7:6]),
    .spine_enq_end_slot (spine_enq_end_slot[6*SLOT_W +: 2*SLOT_W]),
    .spine_head_valid   (spine_head_valid[7:6]),
    .spine_head_slot    (spine_head_slot[6*SLOT_W +: 2*SLOT_W]),
    .spine_head_beats   (spine_head_beats[6*BEATS_W +: 2*BEATS_W]),
    .spine_xbi_valid    (spine_xbi_valid[7:6]),
    .spine_xbi_data     (spine_xbi_data[6*BEAT_W +: 2*BEAT_W]),
    .spine_xbi_last     (spine_xbi_last[7:6]),
    .spine_xbi_end      (spine_xbi_end[7:6]),
    .spine_xbi_remain   (spine_xbi_remain[6*BEATS_W +: 2*BEATS_W]),
    .spine_egr_ready    (spine_egr_ready[7:6]),
    .spine_ecrd_valid   (spine_ecrd_valid[7:6]),
    .spine_ecrd_path    (spine_ecrd_path[6*PATH_W +: 2*PATH_W]),
    .spine_ecrd_sent    (spine_ecrd_sent[7:6]),
    .spine_grant_valid  (spine_grant_valid[7:6]),
    .spine_grant_slot   (spine_grant_slot[6*SLOT_W +: 2*SLOT_W]),
    .spine_egr_valid    (spine_egr_valid[7:6]),
    .spine_egr_data     (spine_egr_data[6*BEAT_W +: 2*BEAT_W]),
    .spine_egr_last     (spine_egr_last[7:6])
  );

  // Allocator clock section
  assign center_wake = |interface_center_wake || register_wake;

  section_control u_center_control (
    .clk             (clk),
    .rst_n           (center_rst_n),
    .wake            (center_wake),
    .quiet           (!allocator_busy),
    .ready_request   (1'b0),
    .unguarded_valid (1'b0),
    .clock_on        (center_on),
    .ready           ()
  );

  clock_gate u_center_root (
    .clk_in      (clk),
    .enable      (center_on),
    .test_enable (scan_en),
    .clk_out     (center_root_clk)
  );

  // Gate the path state and allocator together
  assign center_enable = !center_rst_n || allocator_busy || credit_load || discard_clear
                         || drain_load || |spine_enq_valid || |spine_enq_end || |spine_head_valid
                         || |spine_ecrd_valid || |spine_ecrd_sent || |sent_valid || |release_valid || |end_valid;

  clock_gate u_center_gate (
    .clk_in      (center_root_clk),
    .enable      (center_enable),
    .test_enable (scan_en),
    .clk_out     (center_clk)
  );

  path_state u_path_state (
    .clk               (center_clk),
    .rst_n             (center_rst_n),
    .enq_valid         (spine_enq_valid),
    .enq_slot          (spine_enq_slot),
    .enq_egress        (spine_enq_egress),
    .enq_priority      (spine_enq_priority),
    .enq_weight        (spine_enq_weight),
    .enq_beats         (spine_enq_beats),
    .enq_known         (spine_enq_known),
    .enq_end           (spine_enq_end),
    .enq_end_slot      (spine_enq_end_slot),
    .head_valid        (spine_head_valid),
    .head_slot         (spine_head_slot),
    .head_beats        (spine_head_beats),
    .ecrd_valid        (spine_ecrd_valid),
    .ecrd_path         (spine_ecrd_path),
    .grant_path        (grant_path),
    .refund_path       (refund_path),
    .accept_path       (accept_path),
    .credit_load       (credit_load),
    .credit_load_path  (credit_load_path),
    .credit_load_value (credit_load_value),
    .path_ready        (path_ready),
    .path_egress       (path_egress),
    .path_priority     (path_priority),
    .path_weight       (path_weight),
    .path_whole        (path_whole),
    .path_beats        (path_beats),
    .read_path         (read_path),
    .read_credit       (read_credit),
    .read_count        (read_count),
    .read_head_beats   (read_head_beats),
    .read_head_known   (read_head_known),
    .read_egress       (read_egress),
    .discard_clear     (discard_clear),
    .discard_count     (discard_count)
  );

  allocator u_allocator (
    .clk            (center_clk),
    .rst_n          (center_rst_n),
    .path_ready     (path_ready),
    .path_egress    (path_egress),
    .path_priority  (path_priority),
    .path_weight    (path_weight),
    .path_whole     (path_whole),
    .path_beats     (path_beats),
    .grant_path     (grant_path),
    .refund_path    (refund_path),
    .accept_path    (accept_path),
    .end_valid      (end_valid),
    .end_remain     (end_remain),
    .end_egress     (end_egress),
    .sent_valid     (sent_valid),
    .release_valid  (release_valid),
    .release_beats  (release_beats),
    .departed_valid (spine_ecrd_sent),
    .drain_load     (drain_load),
    .drain_egress   (drain_egress),
    .accept_valid   (accept_valid),
    .accept_slot    (spine_grant_slot),
    .accept_egress  (accept_egress),
    .reserved_beats (reserved_beats),
    .drain_count    (drain_count),
    .egress_connect (egress_connect),
    .busy           (allocator_busy)
  );

  assign spine_grant_valid = accept_valid;

  // Queue destinations per ingress
  destination_queue u_destination_queue0 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[0]),
    .push_egress (accept_egress[0*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[0] && spine_xbi_last[0]),
    .head_egress (destination[0*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[0])
  );

  destination_queue u_destination_queue1 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[1]),
    .push_egress (accept_egress[1*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[1] && spine_xbi_last[1]),
    .head_egress (destination[1*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[1])
  );

  destination_queue u_destination_queue2 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[2]),
    .push_egress (accept_egress[2*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[2] && spine_xbi_last[2]),
    .head_egress (destination[2*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[2])
  );

  destination_queue u_destination_queue3 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[3]),
    .push_egress (accept_egress[3*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[3] && spine_xbi_last[3]),
    .head_egress (destination[3*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[3])
  );

  destination_queue u_destination_queue4 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[4]),
    .push_egress (accept_egress[4*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[4] && spine_xbi_last[4]),
    .head_egress (destination[4*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[4])
  );

  destination_queue u_destination_queue5 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[5]),
    .push_egress (accept_egress[5*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[5] && spine_xbi_last[5]),
    .head_egress (destination[5*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[5])
  );

  destination_queue u_destination_queue6 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[6]),
    .push_egress (accept_egress[6*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[6] && spine_xbi_last[6]),
    .head_egress (destination[6*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[6])
  );

  destination_queue u_destination_queue7 (
    .clk         (clk),
    .rst_n       (center_rst_n),
    .push_valid  (accept_valid[7]),
    .push_egress (accept_egress[7*ADAPTER_W +: ADAPTER_W]),
    .pop         (spine_xbi_valid[7] && spine_xbi_last[7]),
    .head_egress (destination[7*ADAPTER_W +: ADAPTER_W]),
    .empty       (destination_empty[7])
  );

  // Egress stripe clock sections, each with the two egresses of one partition
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stripe_beat[k] = 1'b0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (spine_xbi_valid[i] && destination[i*ADAPTER_W + 1 +: 2] == 2'(k)) begin
          stripe_beat[k] = 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stripe
    logic stripe_quiet;

    assign stripe_quiet = !slice_valid[2*k] && !slice_valid[2*k+1] && buffer_idle[2*k] && buffer_idle[2*k+1];

    section_control u_control (
      .clk             (clk),
      .rst_n           (stripe_rst_n[k]),
      .wake            (interface_stripe_wake[k]),
      .quiet           (stripe_quiet),
      .ready_request   (1'b0),
      .unguarded_valid (stripe_beat[k]),
      .clock_on        (stripe_on[k]),
      .ready           ()
    );

    clock_gate u_root (
      .clk_in      (clk),
      .enable      (stripe_on[k]),
      .test_enable (scan_en),
      .clk_out     (stripe_clk[k])
    );
  end

  // Select beats per egress
  crossbar_slice u_xbar0 (
    .clk            (stripe_clk[0]),
    .rst_n          (stripe_rst_n[0]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(0)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[0]),
    .out_data       (slice_data[0*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[0])
  );

  crossbar_slice u_xbar1 (
    .clk            (stripe_clk[0]),
    .rst_n          (stripe_rst_n[0]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(1)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[1]),
    .out_data       (slice_data[1*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[1])
  );

  crossbar_slice u_xbar2 (
    .clk            (stripe_clk[1]),
    .rst_n          (stripe_rst_n[1]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(2)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[2]),
    .out_data       (slice_data[2*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[2])
  );

  crossbar_slice u_xbar3 (
    .clk            (stripe_clk[1]),
    .rst_n          (stripe_rst_n[1]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(3)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[3]),
    .out_data       (slice_data[3*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[3])
  );

  crossbar_slice u_xbar4 (
    .clk            (stripe_clk[2]),
    .rst_n          (stripe_rst_n[2]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(4)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[4]),
    .out_data       (slice_data[4*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[4])
  );

  crossbar_slice u_xbar5 (
    .clk            (stripe_clk[2]),
    .rst_n          (stripe_rst_n[2]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(5)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[5]),
    .out_data       (slice_data[5*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[5])
  );

  crossbar_slice u_xbar6 (
    .clk            (stripe_clk[3]),
    .rst_n          (stripe_rst_n[3]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(6)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[6]),
    .out_data       (slice_data[6*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[6])
  );

  crossbar_slice u_xbar7 (
    .clk            (stripe_clk[3]),
    .rst_n          (stripe_rst_n[3]),
    .scan_en        (scan_en),
    .egress_index   (ADAPTER_W'(7)),
    .in_valid       (spine_xbi_valid),
    .in_data        (spine_xbi_data),
    .in_last        (spine_xbi_last),
    .in_destination (destination),
    .out_valid      (slice_valid[7]),
    .out_data       (slice_data[7*BEAT_W +: BEAT_W]),
    .out_last       (slice_last[7])
  );

  // Buffer beats per egress
  egress_buffer u_egress_buffer0 (
    .clk           (stripe_clk[0]),
    .rst_n         (stripe_rst_n[0]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[0]),
    .in_data       (slice_data[0*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[0]),
    .space_return  (spine_egr_ready[0]),
    .out_valid     (spine_egr_valid[0]),
    .out_data      (spine_egr_data[0*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[0]),
    .sent_valid    (buffer_sent[0]),
    .release_valid (buffer_release_valid[0]),
    .release_beats (buffer_release_beats[0*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[0*10 +: 10]),
    .idle          (buffer_idle[0])
  );

  egress_buffer u_egress_buffer1 (
    .clk           (stripe_clk[0]),
    .rst_n         (stripe_rst_n[0]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[1]),
    .in_data       (slice_data[1*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[1]),
    .space_return  (spine_egr_ready[1]),
    .out_valid     (spine_egr_valid[1]),
    .out_data      (spine_egr_data[1*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[1]),
    .sent_valid    (buffer_sent[1]),
    .release_valid (buffer_release_valid[1]),
    .release_beats (buffer_release_beats[1*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[1*10 +: 10]),
    .idle          (buffer_idle[1])
  );

  egress_buffer u_egress_buffer2 (
    .clk           (stripe_clk[1]),
    .rst_n         (stripe_rst_n[1]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[2]),
    .in_data       (slice_data[2*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[2]),
    .space_return  (spine_egr_ready[2]),
    .out_valid     (spine_egr_valid[2]),
    .out_data      (spine_egr_data[2*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[2]),
    .sent_valid    (buffer_sent[2]),
    .release_valid (buffer_release_valid[2]),
    .release_beats (buffer_release_beats[2*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[2*10 +: 10]),
    .idle          (buffer_idle[2])
  );

  egress_buffer u_egress_buffer3 (
    .clk           (stripe_clk[1]),
    .rst_n         (stripe_rst_n[1]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[3]),
    .in_data       (slice_data[3*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[3]),
    .space_return  (spine_egr_ready[3]),
    .out_valid     (spine_egr_valid[3]),
    .out_data      (spine_egr_data[3*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[3]),
    .sent_valid    (buffer_sent[3]),
    .release_valid (buffer_release_valid[3]),
    .release_beats (buffer_release_beats[3*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[3*10 +: 10]),
    .idle          (buffer_idle[3])
  );

  egress_buffer u_egress_buffer4 (
    .clk           (stripe_clk[2]),
    .rst_n         (stripe_rst_n[2]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[4]),
    .in_data       (slice_data[4*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[4]),
    .space_return  (spine_egr_ready[4]),
    .out_valid     (spine_egr_valid[4]),
    .out_data      (spine_egr_data[4*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[4]),
    .sent_valid    (buffer_sent[4]),
    .release_valid (buffer_release_valid[4]),
    .release_beats (buffer_release_beats[4*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[4*10 +: 10]),
    .idle          (buffer_idle[4])
  );

  egress_buffer u_egress_buffer5 (
    .clk           (stripe_clk[2]),
    .rst_n         (stripe_rst_n[2]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[5]),
    .in_data       (slice_data[5*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[5]),
    .space_return  (spine_egr_ready[5]),
    .out_valid     (spine_egr_valid[5]),
    .out_data      (spine_egr_data[5*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[5]),
    .sent_valid    (buffer_sent[5]),
    .release_valid (buffer_release_valid[5]),
    .release_beats (buffer_release_beats[5*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[5*10 +: 10]),
    .idle          (buffer_idle[5])
  );

  egress_buffer u_egress_buffer6 (
    .clk           (stripe_clk[3]),
    .rst_n         (stripe_rst_n[3]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[6]),
    .in_data       (slice_data[6*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[6]),
    .space_return  (spine_egr_ready[6]),
    .out_valid     (spine_egr_valid[6]),
    .out_data      (spine_egr_data[6*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[6]),
    .sent_valid    (buffer_sent[6]),
    .release_valid (buffer_release_valid[6]),
    .release_beats (buffer_release_beats[6*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[6*10 +: 10]),
    .idle          (buffer_idle[6])
  );

  egress_buffer u_egress_buffer7 (
    .clk           (stripe_clk[3]),
    .rst_n         (stripe_rst_n[3]),
    .scan_en       (scan_en),
    .in_valid      (slice_valid[7]),
    .in_data       (slice_data[7*BEAT_W +: BEAT_W]),
    .in_last       (slice_last[7]),
    .space_return  (spine_egr_ready[7]),
    .out_valid     (spine_egr_valid[7]),
    .out_data      (spine_egr_data[7*BEAT_W +: BEAT_W]),
    .out_last      (spine_egr_last[7]),
    .sent_valid    (buffer_sent[7]),
    .release_valid (buffer_release_valid[7]),
    .release_beats (buffer_release_beats[7*BEATS_W +: BEATS_W]),
    .stored_beats  (stored_beats[7*10 +: 10]),
    .idle          (buffer_idle[7])
  );

  // Attach the top register block at ring hop 4
  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (node_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_ring_rst_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata)
  );

  top_registers u_top_registers (
    .clk               (clk),
    .rst_n             (node_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .credit_load       (credit_load),
    .credit_load_path  (credit_load_path),
    .credit_load_value (credit_load_value),
    .read_path         (read_path),
    .read_credit       (read_credit),
    .read_count        (read_count),
    .read_head_beats   (read_head_beats),
    .read_head_known   (read_head_known),
    .read_egress       (read_egress),
    .discard_clear     (discard_clear),
    .discard_count     (discard_count),
    .stored_beats      (stored_beats),
    .reserved_beats    (reserved_beats),
    .drain_load        (drain_load),
    .drain_egress      (drain_egress),
    .drain_count       (drain_count),
    .center_on         (center_on),
    .sections_asleep   ({~stripe_on, !center_on}),
    .center_wake       (register_wake)
  );

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been applied
  // In a four-state or random start the staged reset is unknown or toggles before the pin reset
  // reaches it, so only a reset seen low for 8 edges counts.
  int reset_low_edges = 0;
  bit reset_applied = 1'b0;
  bit checks_on;

  always @(posedge clk) begin
    reset_low_edges <= center_rst_n === 1'b0 ? reset_low_edges + 1 : 0;
    if (reset_low_edges >= 8) begin
      reset_applied <= 1'b1;
    end
  end

  assign checks_on = reset_applied && center_rst_n === 1'b1;

  // Check every crossbar beat has a destination
  for (genvar i = 0; i < ADAPTERS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on) !(spine_xbi_valid[i] && destination_empty[i]));
  end
`endif

endmodule
