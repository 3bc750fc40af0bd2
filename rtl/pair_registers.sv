// Partition register block

module pair_registers
  import ramie_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [CFG_ADDR_W-1:0]          cfg_addr,
  input  logic [CFG_DATA_W-1:0]          cfg_wdata,
  output logic                           cfg_done,
  output logic                           cfg_error,
  output logic [CFG_DATA_W-1:0]          cfg_rdata,

  output logic [1:0]                     tbl_req,
  output logic                           tbl_write,
  output logic [HOPID_W-1:0]             tbl_addr,
  output logic [TABLE_W-1:0]             tbl_wdata,
  output logic                           tbl_wvalid,
  input  logic [1:0]                     tbl_done,
  input  logic [2*TABLE_W-1:0]           tbl_rdata,
  input  logic [1:0]                     tbl_rvalid,
  input  logic [1:0]                     tbl_in_flight,

  output logic [1:0]                     rmap_write,
  output logic [HOPID_W-1:0]             rmap_addr,
  output logic                           rmap_wvalid,
  output logic [2:0]                     rmap_wadapter,
  output logic [4:0]                     rmap_wslot,
  input  logic [1:0]                     rmap_rvalid,
  input  logic [5:0]                     rmap_radapter,
  input  logic [9:0]                     rmap_rslot,

  output logic [1:0]                     owner_set_valid,
  output logic [SLOT_W-1:0]              owner_set_slot,
  output logic [HOPID_W-1:0]             owner_set_hopid,
  output logic [1:0]                     owner_clear_valid,
  output logic [SLOT_W-1:0]              owner_clear_slot,
  input  logic [2*PATH_SLOTS-1:0]        slot_owner_valid,
  input  logic [2*PATH_SLOTS*HOPID_W-1:0] slot_owner_hopid,
  input  logic [2*PATH_SLOTS*BEATS_W-1:0] slot_count,
  input  logic [2*PATH_SLOTS-1:0]        slot_busy,

  input  logic [11:0]                    count_events,
  input  logic [1:0]                     unmapped_events,
  input  logic [15:0]                    blocks_available,

  input  logic [1:0]                     side_on,
  output logic [1:0]                     side_wake
);

  localparam logic [CFG_DATA_W-1:0] IDENTITY = 32'h5258_0001;
  localparam int COUNTERS = 7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CHECK,
    TABLE,
    RESPOND,
    RELEASE
  } state_t;

  state_t state;

  // Decode the address
  logic [3:0]         region;
  logic               side;
  logic [HOPID_W-1:0] index;
  logic               table_access;
  logic               map_access;
  logic               counter_access;
  logic               status_access;
  logic               identity_access;
  logic               sections_access;
  logic [2:0]         counter_index;
  logic [SLOT_W-1:0]  status_slot;

  assign region = cfg_addr[15:12];
  assign side = cfg_addr[12];
  assign index = cfg_addr[5:0];
  assign table_access = (region == 4'h0 || region == 4'h1) && cfg_addr[11:6] == '0;
  assign map_access = (region == 4'h2 || region == 4'h3) && cfg_addr[11:6] == '0;
  assign counter_access = (region == 4'h4 || region == 4'h5) && cfg_addr[11:3] == '0;
  assign status_access = (region == 4'h4 || region == 4'h5) && cfg_addr[11:8] == 4'h1
    && cfg_addr[7:0] < 8'(PATH_SLOTS);
  assign identity_access = cfg_addr == 16'hF000;
  assign sections_access = cfg_addr == 16'hF100;
  assign counter_index = cfg_addr[2:0];
  assign status_slot = cfg_addr[SLOT_W-1:0];

  // Select this side's slot records
  logic [PATH_SLOTS-1:0]         side_owner_valid;
  logic [PATH_SLOTS*HOPID_W-1:0] side_owner_hopid;
  logic [PATH_SLOTS*BEATS_W-1:0] side_count;
  logic [PATH_SLOTS-1:0]         side_busy;

  assign side_owner_valid = slot_owner_valid[side*PATH_SLOTS +: PATH_SLOTS];
  assign side_owner_hopid = slot_owner_hopid[side*PATH_SLOTS*HOPID_W +: PATH_SLOTS*HOPID_W];
  assign side_count = slot_count[side*PATH_SLOTS*BEATS_W +: PATH_SLOTS*BEATS_W];
  assign side_busy = slot_busy[side*PATH_SLOTS +: PATH_SLOTS];

  // Apply the slot reuse rule to a table write
  // Only table writes change the slot owners, so the range and owner cases are settled in DECODE. The slot counts
  // and the headers in flight change while the write waits for the table port, so they are checked in TABLE,
  // against masks of both sides that keep the side select out of the table port's path.
  logic [4:0]              new_slot;
  logic                    guarded_write;
  logic [PATH_SLOTS-1:0]   owned_here;
  logic [PATH_SLOTS-1:0]   watched_here;
  logic                    other_owner;
  logic                    refuse_next;
  logic [SLOT_W-1:0]       old_slot_next;
  logic                    refuse;
  logic [2*PATH_SLOTS-1:0] watched_slots;
  logic [1:0]              watched_sides;
  logic                    old_valid;
  logic [SLOT_W-1:0]       old_slot;
  logic [2*PATH_SLOTS-1:0] slot_holds;
  logic                    write_refused;

  assign new_slot = cfg_wdata[15:11];
  assign guarded_write = cfg_write && cfg_wdata[31];

  always_comb begin
    other_owner = 1'b0;
    old_slot_next = '0;
    for (int s = 0; s < PATH_SLOTS; s++) begin
      owned_here[s] = side_owner_valid[s] && side_owner_hopid[s*HOPID_W +: HOPID_W] == index;
      watched_here[s] = guarded_write && (new_slot == 5'(s) || owned_here[s]);
      if (new_slot == 5'(s)) begin
        other_owner = side_owner_valid[s] && !owned_here[s];
      end
      if (owned_here[s]) begin
        old_slot_next = SLOT_W'(s);
      end
    end
    refuse_next = cfg_wdata[31] && (new_slot >= 5'(PATH_SLOTS) || other_owner);
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      refuse <= refuse_next;
      watched_slots <= side ? {watched_here, PATH_SLOTS'(0)} : {PATH_SLOTS'(0), watched_here};
      watched_sides <= {side, !side} & {2{guarded_write}};
      old_valid <= |owned_here;
      old_slot <= old_slot_next;
    end
  end

  // Refuse in the cycle that the table port would take the write
  always_comb begin
    for (int i = 0; i < 2*PATH_SLOTS; i++) begin
      slot_holds[i] = slot_count[i*BEATS_W +: BEATS_W] != '0 || slot_busy[i];
    end
  end

  assign write_refused = |(watched_slots & slot_holds) || |(watched_sides & tbl_in_flight);

  // Drop cause counters
  logic [15:0] counters [2][COUNTERS];
  logic        counter_clear;

  assign counter_clear = state == DECODE && counter_access && cfg_write && counter_index != 3'd7
    && cfg_wdata == '0;

  for (genvar d = 0; d < 2; d++) begin : g_side
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic event_pulse;

      if (k < 6) begin : g_rx
        assign event_pulse = count_events[d*6 + k];
      end else begin : g_tx
        assign event_pulse = unmapped_events[d];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counters[d][k] <= '0;
        end else if (counter_clear && side == 1'(d) && counter_index == 3'(k)) begin
          counters[d][k] <= '0;
        end else if (event_pulse && counters[d][k] != '1) begin
          counters[d][k] <= counters[d][k] + 16'd1;
        end
      end
    end
  end

  // Read the registers that answer at once
  logic [CFG_DATA_W-1:0] direct_rdata;
  logic                  direct_error;
  logic [15:0]           counter_value;

  always_comb begin
    counter_value = 16'(blocks_available[side*8 +: 8]);
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_index == 3'(k)) begin
        counter_value = counters[side][k];
      end
    end
  end

  // Refuse a reverse-map entry for a slot that does not exist
  logic map_refused;

  assign map_refused = cfg_wdata[31] && cfg_wdata[4:0] >= 5'(PATH_SLOTS);

  always_comb begin
    direct_rdata = '0;
    direct_error = 1'b0;
    if (map_access) begin
      direct_rdata[31] = rmap_rvalid[side];
      direct_rdata[10:8] = rmap_radapter[side*3 +: 3];
      direct_rdata[4:0] = rmap_rslot[side*5 +: 5];
      direct_error = cfg_write && map_refused;
    end else if (counter_access) begin
      direct_rdata[15:0] = counter_value;
      direct_error = cfg_write && !counter_clear;
    end else if (status_access) begin
      direct_rdata[16] = side_owner_valid[status_slot];
      direct_rdata[15:8] = 8'(side_owner_hopid[status_slot*HOPID_W +: HOPID_W]);
      direct_rdata[5] = side_busy[status_slot];
      direct_rdata[4:0] = side_count[status_slot*BEATS_W +: BEATS_W];
      direct_error = cfg_write;
    end else if (identity_access) begin
      direct_rdata = IDENTITY;
      direct_error = cfg_write;
    end else if (sections_access) begin
      direct_rdata[1:0] = ~side_on;
      direct_error = cfg_write;
    end else begin
      direct_error = 1'b1;
    end
  end

  // Wake the side whose table or reverse map the access changes
  // Reads of held registers wake nothing. A reverse map write waits in DECODE for the side's clock, because
  // it is a single-cycle pulse into that side.
  logic map_write_waits;

  assign map_write_waits = map_access && cfg_write && !side_on[side];
  assign side_wake[0] = cfg_valid && !side && (table_access || (map_access && cfg_write));
  assign side_wake[1] = cfg_valid && side && (table_access || (map_access && cfg_write));

  // Sequence one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_access) begin
            state <= cfg_write ? CHECK : TABLE;
          end else if (map_write_waits) begin
            state <= DECODE;
          end else begin
            cfg_rdata <= cfg_write ? '0 : direct_rdata;
            cfg_error <= direct_error;
            state <= RESPOND;
          end
        end
        CHECK: begin
          if (refuse) begin
            cfg_rdata <= '0;
            cfg_error <= 1'b1;
            state <= RESPOND;
          end else begin
            state <= TABLE;
          end
        end
        TABLE: begin
          if (tbl_done[side]) begin
            cfg_rdata <= '0;
            cfg_error <= 1'b0;
            if (!cfg_write) begin
              cfg_rdata[31] <= tbl_rvalid[side];
              cfg_rdata[24:0] <= tbl_rdata[side*TABLE_W +: 25];
            end
            state <= RESPOND;
          end else if (write_refused) begin
            cfg_rdata <= '0;
            cfg_error <= 1'b1;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (!cfg_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_done = state == RESPOND;

  // Drive the table port of the addressed side
  assign tbl_req[0] = state == TABLE && !write_refused && !side;
  assign tbl_req[1] = state == TABLE && !write_refused && side;
  assign tbl_write = cfg_write;
  assign tbl_addr = index;
  assign tbl_wdata = {3'b0, cfg_wdata[24:0]};
  assign tbl_wvalid = cfg_wdata[31];

  // Update slot owners when a table write completes
  logic table_written;

  assign table_written = state == TABLE && cfg_write && tbl_done[side];

  assign owner_set_valid[0] = table_written && cfg_wdata[31] && !side;
  assign owner_set_valid[1] = table_written && cfg_wdata[31] && side;
  assign owner_set_slot = new_slot[SLOT_W-1:0];
  assign owner_set_hopid = index;
  assign owner_clear_valid[0] = table_written && old_valid && !side;
  assign owner_clear_valid[1] = table_written && old_valid && side;
  assign owner_clear_slot = old_slot;

  // Write the reverse map in one cycle
  assign rmap_write[0] = state == DECODE && map_access && cfg_write && !map_refused && !map_write_waits && !side;
  assign rmap_write[1] = state == DECODE && map_access && cfg_write && !map_refused && !map_write_waits && side;
  assign rmap_addr = index;
  assign rmap_wvalid = cfg_wdata[31];
  assign rmap_wadapter = cfg_wdata[10:8];
  assign rmap_wslot = cfg_wdata[4:0];

endmodule
