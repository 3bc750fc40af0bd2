// Head path per egress for one ingress

module head_select
  import ramie_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PATH_SLOTS-1:0]             slot_ready,
  input  logic [PATH_SLOTS*ADAPTER_W-1:0]   slot_egress,
  input  logic [PATH_SLOTS*PRIORITY_W-1:0]  slot_priority,

  input  logic                              accept_valid,
  input  logic [ADAPTER_W-1:0]              accept_egress,
  input  logic [SLOT_W-1:0]                 accept_slot,

  output logic [ADAPTERS-1:0]               head_valid,
  output logic [ADAPTERS*SLOT_W-1:0]        head_slot,
  output logic [ADAPTERS*PRIORITY_W-1:0]    head_priority
);

  localparam int LEVELS = 1 << PRIORITY_W;

  logic [SLOT_W-1:0]     pointer [ADAPTERS];
  logic [ADAPTERS-1:0]   pick_valid;
  logic [SLOT_W-1:0]     pick_slot     [ADAPTERS];
  logic [PRIORITY_W-1:0] pick_priority [ADAPTERS];

  // Pick per egress, priority first then round robin over slots
  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      logic [PATH_SLOTS-1:0] candidate;
      logic [LEVELS-1:0]     level_present;
      logic [PRIORITY_W-1:0] top_level;
      logic [PATH_SLOTS-1:0] finalist;
      logic                  found;

      for (int s = 0; s < PATH_SLOTS; s++) begin
        candidate[s] = slot_ready[s] && slot_egress[s*ADAPTER_W +: ADAPTER_W] == ADAPTER_W'(e);
      end

      level_present = '0;
      for (int s = 0; s < PATH_SLOTS; s++) begin
        if (candidate[s]) begin
          level_present[slot_priority[s*PRIORITY_W +: PRIORITY_W]] = 1'b1;
        end
      end
      top_level = '0;
      for (int l = 0; l < LEVELS; l++) begin
        if (level_present[l]) begin
          top_level = PRIORITY_W'(l);
        end
      end

      for (int s = 0; s < PATH_SLOTS; s++) begin
        finalist[s] = candidate[s] && slot_priority[s*PRIORITY_W +: PRIORITY_W] == top_level;
      end

      // Search from the pointer first, then wrap
      found = 1'b0;
      pick_slot[e] = '0;
      for (int s = 0; s < PATH_SLOTS; s++) begin
        if (!found && finalist[s] && SLOT_W'(s) >= pointer[e]) begin
          found = 1'b1;
          pick_slot[e] = SLOT_W'(s);
        end
      end
      for (int s = 0; s < PATH_SLOTS; s++) begin
        if (!found && finalist[s]) begin
          found = 1'b1;
          pick_slot[e] = SLOT_W'(s);
        end
      end
      pick_valid[e] = found;
      pick_priority[e] = top_level;
    end
  end

  // Register the picks a cycle ahead of the grant
  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        head_valid[e] <= 1'b0;
      end else begin
        head_valid[e] <= pick_valid[e];
      end
      head_slot[e*SLOT_W +: SLOT_W] <= pick_slot[e];
      head_priority[e*PRIORITY_W +: PRIORITY_W] <= pick_priority[e];
    end
  end

  // Move the slot pointer past an accepted slot
  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        pointer[e] <= '0;
      end else if (accept_valid && accept_egress == ADAPTER_W'(e)) begin
        if (accept_slot == SLOT_W'(PATH_SLOTS - 1)) begin
          pointer[e] <= '0;
        end else begin
          pointer[e] <= accept_slot + 1'b1;
        end
      end
    end
  end

endmodule
