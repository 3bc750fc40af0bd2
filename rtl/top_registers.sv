// Top register block

module top_registers
  import ramie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  output logic                    cfg_done,
  output logic                    cfg_error,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,

  output logic                    credit_load,
  output logic [PATH_W-1:0]       credit_load_path,
  output logic [CREDIT_W-1:0]     credit_load_value,
  output logic [PATH_W-1:0]       read_path,
  input  logic [CREDIT_W-1:0]     read_credit,
  input  logic [BEATS_W-1:0]      read_count,
  input  logic [BEATS_W-1:0]      read_head_beats,
  input  logic                    read_head_known,
  input  logic [ADAPTER_W-1:0]    read_egress,
  output logic                    discard_clear,
  input  logic [15:0]             discard_count,

  input  logic [ADAPTERS*10-1:0]  stored_beats,
  input  logic [ADAPTERS*10-1:0]  reserved_beats,
  output logic                    drain_load,
  output logic [ADAPTER_W-1:0]    drain_egress,
  input  logic [ADAPTERS*10-1:0]  drain_count,

  input  logic                    center_on,
  input  logic [4:0]              sections_asleep,
  output logic                    center_wake
);

  localparam logic [CFG_DATA_W-1:0] IDENTITY = 32'h5258_0000;

  logic                  answered;
  logic                  start;
  logic                  is_credit;
  logic                  is_status;
  logic                  is_egress;
  logic                  is_discard;
  logic                  is_drain;
  logic                  is_identity;
  logic                  is_sections;
  logic                  needs_center;
  logic                  refused;
  logic [4:0]            slot_field;
  logic [ADAPTER_W-1:0]  egress_field;
  logic [CFG_DATA_W-1:0] read_value;

  // Execute each access once, in the first cycle it is seen
  // A write into the allocator section is a single-cycle pulse, so it waits for that section's clock.
  assign needs_center = cfg_write && (is_credit || is_discard || is_drain);
  assign start = cfg_valid && !answered && !cfg_done && (!needs_center || center_on);
  assign center_wake = cfg_valid && !answered && needs_center;

  // Decode the address
  always_comb begin
    slot_field = cfg_addr[4:0];
    egress_field = cfg_addr[ADAPTER_W-1:0];
    is_credit = cfg_addr[15:8] == 8'h00 && int'(slot_field) < PATH_SLOTS;
    is_status = cfg_addr[15:8] == 8'h01 && int'(slot_field) < PATH_SLOTS;
    is_egress = cfg_addr[15:ADAPTER_W] == 13'(16'h0200 >> ADAPTER_W);
    is_discard = cfg_addr == 16'h0300;
    is_drain = cfg_addr[15:ADAPTER_W] == 13'(16'h0500 >> ADAPTER_W);
    is_identity = cfg_addr == 16'hF000;
    is_sections = cfg_addr == 16'hF100;
    read_path = {cfg_addr[7:5], slot_field[SLOT_W-1:0]};
  end

  // Form the read value and the refusal
  always_comb begin
    read_value = '0;
    refused = 1'b0;
    if (is_credit) begin
      read_value[CREDIT_W-1:0] = read_credit;
    end else if (is_status) begin
      read_value[4:0] = read_count;
      read_value[9:5] = read_head_beats;
      read_value[10] = read_head_known;
      read_value[13:11] = read_egress;
      refused = cfg_write;
    end else if (is_egress) begin
      read_value[9:0] = stored_beats[egress_field*10 +: 10];
      read_value[25:16] = reserved_beats[egress_field*10 +: 10];
      refused = cfg_write;
    end else if (is_drain) begin
      read_value[9:0] = drain_count[egress_field*10 +: 10];
    end else if (is_discard) begin
      read_value[15:0] = discard_count;
      refused = cfg_write && cfg_wdata != '0;
    end else if (is_identity) begin
      read_value = IDENTITY;
      refused = cfg_write;
    end else if (is_sections) begin
      read_value[4:0] = sections_asleep;
      refused = cfg_write;
    end else begin
      refused = 1'b1;
    end
  end

  // Apply the side effects of a write
  always_comb begin
    credit_load = start && cfg_write && is_credit;
    credit_load_path = read_path;
    credit_load_value = cfg_wdata[CREDIT_W-1:0];
    discard_clear = start && cfg_write && is_discard && cfg_wdata == '0;
    drain_load = start && cfg_write && is_drain;
    drain_egress = egress_field;
  end

  // Answer in the next cycle and wait for the request to drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      answered <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= start;
      if (start) begin
        answered <= 1'b1;
        cfg_error <= refused;
        cfg_rdata <= (cfg_write || refused) ? '0 : read_value;
      end else if (!cfg_valid) begin
        answered <= 1'b0;
      end
    end
  end

endmodule
