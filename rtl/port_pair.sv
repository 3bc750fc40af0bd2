// Port pair partition

module port_pair
  import ramie_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,

  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  lane_rx_valid,
  output logic                  lane_rx_ready,
  input  logic                  lane_rx_last,
  input  logic [BEAT_W-1:0]     lane_rx_data,
  output logic                  lane_rx_crd_valid,
  output logic [HOPID_W-1:0]    lane_rx_crd_hopid,
  output logic                  lane_tx_valid,
  input  logic                  lane_tx_ready,
  output logic                  lane_tx_last,
  output logic [BEAT_W-1:0]     lane_tx_data,
  input  logic                  lane_tx_crd_valid,
  input  logic [HOPID_W-1:0]    lane_tx_crd_hopid,

  output logic                  lane_enq_valid,
  output logic [SLOT_W-1:0]     lane_enq_slot,
  output logic [2:0]            lane_enq_egress,
  output logic [PRIORITY_W-1:0] lane_enq_priority,
  output logic [WEIGHT_W-1:0]   lane_enq_weight,
  output logic [BEATS_W-1:0]    lane_enq_beats,
  output logic                  lane_enq_known,
  output logic                  lane_enq_end,
  output logic [SLOT_W-1:0]     lane_enq_end_slot,
  output logic                  lane_head_valid,
  output logic [SLOT_W-1:0]     lane_head_slot,
  output logic [BEATS_W-1:0]    lane_head_beats,
  input  logic                  lane_grant_valid,
  input  logic [SLOT_W-1:0]     lane_grant_slot,
  output logic                  lane_xbi_valid,
  output logic [BEAT_W-1:0]     lane_xbi_data,
  output logic                  lane_xbi_last,
  output logic                  lane_xbi_end,
  output logic [BEATS_W-1:0]    lane_xbi_remain,
  input  logic                  lane_egr_valid,
  input  logic [BEAT_W-1:0]     lane_egr_data,
  input  logic                  lane_egr_last,
  output logic                  lane_egr_ready,
  output logic                  lane_ecrd_valid,
  output logic [PATH_W-1:0]     lane_ecrd_path,
  output logic                  lane_ecrd_sent,
  output logic                  lane_rx_wake,
  input  logic                  lane_egr_wake,
  input  logic                  proto_rx_valid,
  output logic                  proto_rx_ready,
  input  logic                  proto_rx_last,
  input  logic [BEAT_W-1:0]     proto_rx_data,
  output logic                  proto_rx_crd_valid,
  output logic [HOPID_W-1:0]    proto_rx_crd_hopid,
  output logic                  proto_tx_valid,
  input  logic                  proto_tx_ready,
  output logic                  proto_tx_last,
  output logic [BEAT_W-1:0]     proto_tx_data,
  input  logic                  proto_tx_crd_valid,
  input  logic [HOPID_W-1:0]    proto_tx_crd_hopid,

  output logic                  proto_enq_valid,
  output logic [SLOT_W-1:0]     proto_enq_slot,
  output logic [2:0]            proto_enq_egress,
  output logic [PRIORITY_W-1:0] proto_enq_priority,
  output logic [WEIGHT_W-1:0]   proto_enq_weight,
  output logic [BEATS_W-1:0]    proto_enq_beats,
  output logic                  proto_enq_known,
  output logic                  proto_enq_end,
  output logic [SLOT_W-1:0]     proto_enq_end_slot,
  output logic                  proto_head_valid,
  output logic [SLOT_W-1:0]     proto_head_slot,
  output logic [BEATS_W-1:0]    proto_head_beats,
  input  logic                  proto_grant_valid,
  input  logic [SLOT_W-1:0]     proto_grant_slot,
  output logic                  proto_xbi_valid,
  output logic [BEAT_W-1:0]     proto_xbi_data,
  output logic                  proto_xbi_last,
  output logic                  proto_xbi_end,
  output logic [BEATS_W-1:0]    proto_xbi_remain,
  input  logic                  proto_egr_valid,
  input  logic [BEAT_W-1:0]     proto_egr_data,
  input  logic                  proto_egr_last,
  output logic                  proto_egr_ready,
  output logic                  proto_ecrd_valid,
  output logic [PATH_W-1:0]     proto_ecrd_path,
  output logic                  proto_ecrd_sent,
  output logic                  proto_rx_wake,
  input  logic                  proto_egr_wake
);

  assign scan_out = '0;

  // Register both resets once more inside the partition
  logic core_rst_n;
  logic ring_side_rst_n;

  reset_pipe u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  reset_pipe u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_side_rst_n)
  );

  // Ring node and register block
  logic                  cfg_valid;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic                  cfg_done;
  logic                  cfg_error;
  logic [CFG_DATA_W-1:0] cfg_rdata;

  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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

  logic [1:0]                        tbl_req;
  logic                              tbl_write;
  logic [HOPID_W-1:0]                tbl_addr;
  logic [TABLE_W-1:0]                tbl_wdata;
  logic                              tbl_wvalid;
  logic [1:0]                        tbl_done;
  logic [2*TABLE_W-1:0]              tbl_rdata;
  logic [1:0]                        tbl_rvalid;
  logic [1:0]                        tbl_in_flight;
  logic [1:0]                        rmap_write;
  logic [HOPID_W-1:0]                rmap_addr;
  logic                              rmap_wvalid;
  logic [2:0]                        rmap_wadapter;
  logic [4:0]                        rmap_wslot;
  logic [1:0]                        rmap_rvalid;
  logic [5:0]                        rmap_radapter;
  logic [9:0]                        rmap_rslot;
  logic [1:0]                        owner_set_valid;
  logic [SLOT_W-1:0]                 owner_set_slot;
  logic [HOPID_W-1:0]                owner_set_hopid;
  logic [1:0]                        owner_clear_valid;
  logic [SLOT_W-1:0]                 owner_clear_slot;
  logic [2*PATH_SLOTS-1:0]           slot_owner_valid;
  logic [2*PATH_SLOTS*HOPID_W-1:0]   slot_owner_hopid;
  logic [2*PATH_SLOTS*BEATS_W-1:0]   slot_count;
  logic [2*PATH_SLOTS-1:0]           slot_busy;
  logic [11:0]                       count_events;
  logic [1:0]                        unmapped_events;
  logic [15:0]                       blocks_available;
  logic [1:0]                        side_on;
  logic [1:0]                        side_wake;

  pair_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_wvalid        (tbl_wvalid),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata),
    .tbl_rvalid        (tbl_rvalid),
    .tbl_in_flight     (tbl_in_flight),
    .rmap_write        (rmap_write),
    .rmap_addr         (rmap_addr),
    .rmap_wvalid       (rmap_wvalid),
    .rmap_wadapter     (rmap_wadapter),
    .rmap_wslot        (rmap_wslot),
    .rmap_rvalid       (rmap_rvalid),
    .rmap_radapter     (rmap_radapter),
    .rmap_rslot        (rmap_rslot),
    .owner_set_valid   (owner_set_valid),
    .owner_set_slot    (owner_set_slot),
    .owner_set_hopid   (owner_set_hopid),
    .owner_clear_valid (owner_clear_valid),
    .owner_clear_slot  (owner_clear_slot),
    .slot_owner_valid  (slot_owner_valid),
    .slot_owner_hopid  (slot_owner_hopid),
    .slot_count        (slot_count),
    .slot_busy         (slot_busy),
    .count_events      (count_events),
    .unmapped_events   (unmapped_events),
    .blocks_available  (blocks_available),
    .side_on           (side_on),
    .side_wake         (side_wake)
  );

  // Lane adapter clock section
  logic                  lane_clk;
  logic                  lane_on;
  logic                  lane_wake;
  logic                  lane_rx_idle;
  logic                  lane_queue_idle;
  logic                  lane_egress_idle;
  logic                  lane_ready_request;
  logic                  lane_egr_wake_held;
  logic                  lane_fifo_wake;
  logic                  lane_section_crd_valid;
  logic [HOPID_W-1:0]    lane_section_crd_hopid;
  logic                  lane_section_grant_valid;
  logic [SLOT_W-1:0]     lane_section_grant_slot;

  side_ports u_lane_ports (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .consume         (lane_on),
    .rx_valid        (lane_rx_valid),
    .rx_wake         (lane_rx_wake),
    .egr_wake_in     (lane_egr_wake),
    .egr_wake        (lane_egr_wake_held),
    .tx_crd_valid_in (lane_tx_crd_valid),
    .tx_crd_hopid_in (lane_tx_crd_hopid),
    .tx_crd_valid    (lane_section_crd_valid),
    .tx_crd_hopid    (lane_section_crd_hopid),
    .grant_valid_in  (lane_grant_valid),
    .grant_slot_in   (lane_grant_slot),
    .grant_valid     (lane_section_grant_valid),
    .grant_slot      (lane_section_grant_slot),
    .fifo_wake       (lane_fifo_wake)
  );

  assign lane_wake = lane_rx_valid || lane_egr_wake_held || lane_fifo_wake || side_wake[0];

  section_control u_lane_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wake            (lane_wake),
    .quiet           (lane_rx_idle && lane_queue_idle && lane_egress_idle),
    .ready_request   (lane_ready_request),
    .unguarded_valid (lane_egr_valid),
    .clock_on        (lane_on),
    .ready           (lane_rx_ready)
  );

  assign side_on[0] = lane_on;

  clock_gate u_lane_root (
    .clk_in      (clk),
    .enable      (lane_on),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // Lane adapter
  logic                  lane_reserve_valid;
  logic [2:0]            lane_reserve_blocks;
  logic [7:0]            lane_blocks_available;
  logic [1:0]            lane_write_pop_count;
  logic                  lane_commit_valid;
  logic                  lane_commit_first;
  logic                  lane_commit_last;
  logic [BEAT_W-1:0]     lane_commit_data;
  logic [SLOT_W-1:0]     lane_commit_slot;
  logic [BEATS_W-1:0]    lane_commit_beats;
  logic                  lane_drop_credit_valid;
  logic [HOPID_W-1:0]    lane_drop_credit_hopid;

  rx_front u_lane_rx (
    .clk               (lane_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (lane_rx_valid),
    .rx_ready          (lane_rx_ready),
    .ready_request     (lane_ready_request),
    .rx_last           (lane_rx_last),
    .rx_data           (lane_rx_data),
    .tbl_req           (tbl_req[0]),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_wvalid        (tbl_wvalid),
    .tbl_done          (tbl_done[0]),
    .tbl_rdata         (tbl_rdata[0*TABLE_W +: TABLE_W]),
    .tbl_rvalid        (tbl_rvalid[0]),
    .tbl_in_flight     (tbl_in_flight[0]),
    .write_pop_count   (lane_write_pop_count),
    .blocks_available  (lane_blocks_available),
    .reserve_valid     (lane_reserve_valid),
    .reserve_blocks    (lane_reserve_blocks),
    .commit_valid      (lane_commit_valid),
    .commit_first      (lane_commit_first),
    .commit_last       (lane_commit_last),
    .commit_data       (lane_commit_data),
    .commit_slot       (lane_commit_slot),
    .commit_beats      (lane_commit_beats),
    .drop_credit_valid (lane_drop_credit_valid),
    .drop_credit_hopid (lane_drop_credit_hopid),
    .enq_valid         (lane_enq_valid),
    .enq_slot          (lane_enq_slot),
    .enq_egress        (lane_enq_egress),
    .enq_priority      (lane_enq_priority),
    .enq_weight        (lane_enq_weight),
    .enq_beats         (lane_enq_beats),
    .count_events      (count_events[0*6 +: 6]),
    .idle              (lane_rx_idle)
  );

  queue_manager u_lane_queue (
    .clk               (lane_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .commit_valid      (lane_commit_valid),
    .commit_first      (lane_commit_first),
    .commit_last       (lane_commit_last),
    .commit_data       (lane_commit_data),
    .commit_slot       (lane_commit_slot),
    .commit_beats      (lane_commit_beats),
    .reserve_valid     (lane_reserve_valid),
    .reserve_blocks    (lane_reserve_blocks),
    .blocks_available  (lane_blocks_available),
    .write_pop_count   (lane_write_pop_count),
    .drop_credit_valid (lane_drop_credit_valid),
    .drop_credit_hopid (lane_drop_credit_hopid),
    .grant_valid       (lane_section_grant_valid),
    .grant_slot        (lane_section_grant_slot),
    .enq_known         (lane_enq_known),
    .enq_end           (lane_enq_end),
    .enq_end_slot      (lane_enq_end_slot),
    .head_valid        (lane_head_valid),
    .head_slot         (lane_head_slot),
    .head_beats        (lane_head_beats),
    .xbi_valid         (lane_xbi_valid),
    .xbi_data          (lane_xbi_data),
    .xbi_last          (lane_xbi_last),
    .xbi_end           (lane_xbi_end),
    .xbi_remain        (lane_xbi_remain),
    .rx_crd_valid      (lane_rx_crd_valid),
    .rx_crd_hopid      (lane_rx_crd_hopid),
    .owner_set_valid   (owner_set_valid[0]),
    .owner_set_slot    (owner_set_slot),
    .owner_set_hopid   (owner_set_hopid),
    .owner_clear_valid (owner_clear_valid[0]),
    .owner_clear_slot  (owner_clear_slot),
    .slot_owner_valid  (slot_owner_valid[0*PATH_SLOTS +: PATH_SLOTS]),
    .slot_owner_hopid  (slot_owner_hopid[0*PATH_SLOTS*HOPID_W +: PATH_SLOTS*HOPID_W]),
    .slot_count        (slot_count[0*PATH_SLOTS*BEATS_W +: PATH_SLOTS*BEATS_W]),
    .slot_busy         (slot_busy[0*PATH_SLOTS +: PATH_SLOTS]),
    .idle              (lane_queue_idle)
  );

  assign blocks_available[0*8 +: 8] = lane_blocks_available;

  egress_stage u_lane_egress (
    .clk            (lane_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .egr_valid      (lane_egr_valid),
    .egr_data       (lane_egr_data),
    .egr_last       (lane_egr_last),
    .egr_ready      (lane_egr_ready),
    .tx_valid       (lane_tx_valid),
    .tx_ready       (lane_tx_ready),
    .tx_last        (lane_tx_last),
    .tx_data        (lane_tx_data),
    .tx_crd_valid   (lane_section_crd_valid),
    .tx_crd_hopid   (lane_section_crd_hopid),
    .ecrd_valid     (lane_ecrd_valid),
    .ecrd_path      (lane_ecrd_path),
    .ecrd_sent      (lane_ecrd_sent),
    .rmap_write     (rmap_write[0]),
    .rmap_addr      (rmap_addr),
    .rmap_wvalid    (rmap_wvalid),
    .rmap_wadapter  (rmap_wadapter),
    .rmap_wslot     (rmap_wslot),
    .rmap_rvalid    (rmap_rvalid[0]),
    .rmap_radapter  (rmap_radapter[0*3 +: 3]),
    .rmap_rslot     (rmap_rslot[0*5 +: 5]),
    .unmapped_event (unmapped_events[0]),
    .idle           (lane_egress_idle)
  );

  // Proto adapter clock section
  logic                  proto_clk;
  logic                  proto_on;
  logic                  proto_wake;
  logic                  proto_rx_idle;
  logic                  proto_queue_idle;
  logic                  proto_egress_idle;
  logic                  proto_ready_request;
  logic                  proto_egr_wake_held;
  logic                  proto_fifo_wake;
  logic                  proto_section_crd_valid;
  logic [HOPID_W-1:0]    proto_section_crd_hopid;
  logic                  proto_section_grant_valid;
  logic [SLOT_W-1:0]     proto_section_grant_slot;

  side_ports u_proto_ports (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .consume         (proto_on),
    .rx_valid        (proto_rx_valid),
    .rx_wake         (proto_rx_wake),
    .egr_wake_in     (proto_egr_wake),
    .egr_wake        (proto_egr_wake_held),
    .tx_crd_valid_in (proto_tx_crd_valid),
    .tx_crd_hopid_in (proto_tx_crd_hopid),
    .tx_crd_valid    (proto_section_crd_valid),
    .tx_crd_hopid    (proto_section_crd_hopid),
    .grant_valid_in  (proto_grant_valid),
    .grant_slot_in   (proto_grant_slot),
    .grant_valid     (proto_section_grant_valid),
    .grant_slot      (proto_section_grant_slot),
    .fifo_wake       (proto_fifo_wake)
  );

  assign proto_wake = proto_rx_valid || proto_egr_wake_held || proto_fifo_wake || side_wake[1];

  section_control u_proto_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wake            (proto_wake),
    .quiet           (proto_rx_idle && proto_queue_idle && proto_egress_idle),
    .ready_request   (proto_ready_request),
    .unguarded_valid (proto_egr_valid),
    .clock_on        (proto_on),
    .ready           (proto_rx_ready)
  );

  assign side_on[1] = proto_on;

  clock_gate u_proto_root (
    .clk_in      (clk),
    .enable      (proto_on),
    .test_enable (scan_en),
    .clk_out     (proto_clk)
  );

  // Proto adapter
  logic                  proto_reserve_valid;
  logic [2:0]            proto_reserve_blocks;
  logic [7:0]            proto_blocks_available;
  logic [1:0]            proto_write_pop_count;
  logic                  proto_commit_valid;
  logic                  proto_commit_first;
  logic                  proto_commit_last;
  logic [BEAT_W-1:0]     proto_commit_data;
  logic [SLOT_W-1:0]     proto_commit_slot;
  logic [BEATS_W-1:0]    proto_commit_beats;
  logic                  proto_drop_credit_valid;
  logic [HOPID_W-1:0]    proto_drop_credit_hopid;

  rx_front u_proto_rx (
    .clk               (proto_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (proto_rx_valid),
    .rx_ready          (proto_rx_ready),
    .ready_request     (proto_ready_request),
    .rx_last           (proto_rx_last),
    .rx_data           (proto_rx_data),
    .tbl_req           (tbl_req[1]),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_wvalid        (tbl_wvalid),
    .tbl_done          (tbl_done[1]),
    .tbl_rdata         (tbl_rdata[1*TABLE_W +: TABLE_W]),
    .tbl_rvalid        (tbl_rvalid[1]),
    .tbl_in_flight     (tbl_in_flight[1]),
    .write_pop_count   (proto_write_pop_count),
    .blocks_available  (proto_blocks_available),
    .reserve_valid     (proto_reserve_valid),
    .reserve_blocks    (proto_reserve_blocks),
    .commit_valid      (proto_commit_valid),
    .commit_first      (proto_commit_first),
    .commit_last       (proto_commit_last),
    .commit_data       (proto_commit_data),
    .commit_slot       (proto_commit_slot),
    .commit_beats      (proto_commit_beats),
    .drop_credit_valid (proto_drop_credit_valid),
    .drop_credit_hopid (proto_drop_credit_hopid),
    .enq_valid         (proto_enq_valid),
    .enq_slot          (proto_enq_slot),
    .enq_egress        (proto_enq_egress),
    .enq_priority      (proto_enq_priority),
    .enq_weight        (proto_enq_weight),
    .enq_beats         (proto_enq_beats),
    .count_events      (count_events[1*6 +: 6]),
    .idle              (proto_rx_idle)
  );

  queue_manager u_proto_queue (
    .clk               (proto_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .commit_valid      (proto_commit_valid),
    .commit_first      (proto_commit_first),
    .commit_last       (proto_commit_last),
    .commit_data       (proto_commit_data),
    .commit_slot       (proto_commit_slot),
    .commit_beats      (proto_commit_beats),
    .reserve_valid     (proto_reserve_valid),
    .reserve_blocks    (proto_reserve_blocks),
    .blocks_available  (proto_blocks_available),
    .write_pop_count   (proto_write_pop_count),
    .drop_credit_valid (proto_drop_credit_valid),
    .drop_credit_hopid (proto_drop_credit_hopid),
    .grant_valid       (proto_section_grant_valid),
    .grant_slot        (proto_section_grant_slot),
    .enq_known         (proto_enq_known),
    .enq_end           (proto_enq_end),
    .enq_end_slot      (proto_enq_end_slot),
    .head_valid        (proto_head_valid),
    .head_slot         (proto_head_slot),
    .head_beats        (proto_head_beats),
    .xbi_valid         (proto_xbi_valid),
    .xbi_data          (proto_xbi_data),
    .xbi_last          (proto_xbi_last),
    .xbi_end           (proto_xbi_end),
    .xbi_remain        (proto_xbi_remain),
    .rx_crd_valid      (proto_rx_crd_valid),
    .rx_crd_hopid      (proto_rx_crd_hopid),
    .owner_set_valid   (owner_set_valid[1]),
    .owner_set_slot    (owner_set_slot),
    .owner_set_hopid   (owner_set_hopid),
    .owner_clear_valid (owner_clear_valid[1]),
    .owner_clear_slot  (owner_clear_slot),
    .slot_owner_valid  (slot_owner_valid[1*PATH_SLOTS +: PATH_SLOTS]),
    .slot_owner_hopid  (slot_owner_hopid[1*PATH_SLOTS*HOPID_W +: PATH_SLOTS*HOPID_W]),
    .slot_count        (slot_count[1*PATH_SLOTS*BEATS_W +: PATH_SLOTS*BEATS_W]),
    .slot_busy         (slot_busy[1*PATH_SLOTS +: PATH_SLOTS]),
    .idle              (proto_queue_idle)
  );

  assign blocks_available[1*8 +: 8] = proto_blocks_available;

  egress_stage u_proto_egress (
    .clk            (proto_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .egr_valid      (proto_egr_valid),
    .egr_data       (proto_egr_data),
    .egr_last       (proto_egr_last),
    .egr_ready      (proto_egr_ready),
    .tx_valid       (proto_tx_valid),
    .tx_ready       (proto_tx_ready),
    .tx_last        (proto_tx_last),
    .tx_data        (proto_tx_data),
    .tx_crd_valid   (proto_section_crd_valid),
    .tx_crd_hopid   (proto_section_crd_hopid),
    .ecrd_valid     (proto_ecrd_valid),
    .ecrd_path      (proto_ecrd_path),
    .ecrd_sent      (proto_ecrd_sent),
    .rmap_write     (rmap_write[1]),
    .rmap_addr      (rmap_addr),
    .rmap_wvalid    (rmap_wvalid),
    .rmap_wadapter  (rmap_wadapter),
    .rmap_wslot     (rmap_wslot),
    .rmap_rvalid    (rmap_rvalid[1]),
    .rmap_radapter  (rmap_radapter[1*3 +: 3]),
    .rmap_rslot     (rmap_rslot[1*5 +: 5]),
    .unmapped_event (unmapped_events[1]),
    .idle           (proto_egress_idle)
  );

endmodule
