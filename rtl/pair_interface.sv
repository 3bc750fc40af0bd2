// Partition boundary registers

module pair_interface
  import ramie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [1:0]                pair_enq_valid,
  input  logic [2*SLOT_W-1:0]       pair_enq_slot,
  input  logic [2*ADAPTER_W-1:0]    pair_enq_egress,
  input  logic [2*PRIORITY_W-1:0]   pair_enq_priority,
  input  logic [2*WEIGHT_W-1:0]     pair_enq_weight,
  input  logic [2*BEATS_W-1:0]      pair_enq_beats,
  input  logic [1:0]                pair_head_valid,
  input  logic [2*SLOT_W-1:0]       pair_head_slot,
  input  logic [2*BEATS_W-1:0]      pair_head_beats,
  input  logic [1:0]                pair_xbi_valid,
  input  logic [2*BEAT_W-1:0]       pair_xbi_data,
  input  logic [1:0]                pair_xbi_last,
  input  logic [1:0]                pair_xbi_end,
  input  logic [2*BEATS_W-1:0]      pair_xbi_remain,
  input  logic [1:0]                pair_egr_ready,
  input  logic [1:0]                pair_ecrd_valid,
  input  logic [2*PATH_W-1:0]       pair_ecrd_path,
  output logic [1:0]                pair_grant_valid,
  output logic [2*SLOT_W-1:0]       pair_grant_slot,
  output logic [1:0]                pair_egr_valid,
  output logic [2*BEAT_W-1:0]       pair_egr_data,
  output logic [1:0]                pair_egr_last,

  output logic [1:0]                spine_enq_valid,
  output logic [2*SLOT_W-1:0]       spine_enq_slot,
  output logic [2*ADAPTER_W-1:0]    spine_enq_egress,
  output logic [2*PRIORITY_W-1:0]   spine_enq_priority,
  output logic [2*WEIGHT_W-1:0]     spine_enq_weight,
  output logic [2*BEATS_W-1:0]      spine_enq_beats,
  output logic [1:0]                spine_head_valid,
  output logic [2*SLOT_W-1:0]       spine_head_slot,
  output logic [2*BEATS_W-1:0]      spine_head_beats,
  output logic [1:0]                spine_xbi_valid,
  output logic [2*BEAT_W-1:0]       spine_xbi_data,
  output logic [1:0]                spine_xbi_last,
  output logic [1:0]                spine_xbi_end,
  output logic [2*BEATS_W-1:0]      spine_xbi_remain,
  output logic [1:0]                spine_egr_ready,
  output logic [1:0]                spine_ecrd_valid,
  output logic [2*PATH_W-1:0]       spine_ecrd_path,
  input  logic [1:0]                spine_grant_valid,
  input  logic [2*SLOT_W-1:0]       spine_grant_slot,
  input  logic [1:0]                spine_egr_valid,
  input  logic [2*BEAT_W-1:0]       spine_egr_data,
  input  logic [1:0]                spine_egr_last
);

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_enq_valid <= '0;
      spine_head_valid <= '0;
      spine_xbi_valid <= '0;
      spine_egr_ready <= '0;
      spine_ecrd_valid <= '0;
      pair_grant_valid <= '0;
      pair_egr_valid <= '0;
    end else begin
      spine_enq_valid <= pair_enq_valid;
      spine_head_valid <= pair_head_valid;
      spine_xbi_valid <= pair_xbi_valid;
      spine_egr_ready <= pair_egr_ready;
      spine_ecrd_valid <= pair_ecrd_valid;
      pair_grant_valid <= spine_grant_valid;
      pair_egr_valid <= spine_egr_valid;
    end
  end

  // Load message fields with their valid
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pair_enq_valid[s]) begin
        spine_enq_slot[s*SLOT_W +: SLOT_W] <= pair_enq_slot[s*SLOT_W +: SLOT_W];
        spine_enq_egress[s*ADAPTER_W +: ADAPTER_W] <= pair_enq_egress[s*ADAPTER_W +: ADAPTER_W];
        spine_enq_priority[s*PRIORITY_W +: PRIORITY_W] <= pair_enq_priority[s*PRIORITY_W +: PRIORITY_W];
        spine_enq_weight[s*WEIGHT_W +: WEIGHT_W] <= pair_enq_weight[s*WEIGHT_W +: WEIGHT_W];
        spine_enq_beats[s*BEATS_W +: BEATS_W] <= pair_enq_beats[s*BEATS_W +: BEATS_W];
      end
      if (pair_head_valid[s]) begin
        spine_head_slot[s*SLOT_W +: SLOT_W] <= pair_head_slot[s*SLOT_W +: SLOT_W];
        spine_head_beats[s*BEATS_W +: BEATS_W] <= pair_head_beats[s*BEATS_W +: BEATS_W];
      end
      if (pair_xbi_valid[s]) begin
        spine_xbi_data[s*BEAT_W +: BEAT_W] <= pair_xbi_data[s*BEAT_W +: BEAT_W];
        spine_xbi_last[s] <= pair_xbi_last[s];
        spine_xbi_end[s] <= pair_xbi_end[s];
        spine_xbi_remain[s*BEATS_W +: BEATS_W] <= pair_xbi_remain[s*BEATS_W +: BEATS_W];
      end
      if (pair_ecrd_valid[s]) begin
        spine_ecrd_path[s*PATH_W +: PATH_W] <= pair_ecrd_path[s*PATH_W +: PATH_W];
      end
      if (spine_grant_valid[s]) begin
        pair_grant_slot[s*SLOT_W +: SLOT_W] <= spine_grant_slot[s*SLOT_W +: SLOT_W];
      end
      if (spine_egr_valid[s]) begin
        pair_egr_data[s*BEAT_W +: BEAT_W] <= spine_egr_data[s*BEAT_W +: BEAT_W];
        pair_egr_last[s] <= spine_egr_last[s];
      end
    end
  end

endmodule
