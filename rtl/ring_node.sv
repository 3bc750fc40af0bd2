// Configuration ring node

module ring_node
  import ramie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic                  cfg_done,
  input  logic                  cfg_error,
  input  logic [CFG_DATA_W-1:0] cfg_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_OPEN = 2'd3;

  // Ring side registers
  logic [1:0]            word_position;
  logic                  frame_start;
  logic                  frame_collect;
  logic                  access_pending;
  logic                  refused;
  logic                  access_launch;
  logic                  access_write;
  logic [CFG_ADDR_W-1:0] access_addr;
  logic [CFG_DATA_W-1:0] access_wdata;
  logic                  request;
  logic [CFG_DATA_W-1:0] result_rdata;
  logic                  acknowledge_sync;
  logic                  core_up_sync;

  // Core side registers
  logic                  acknowledge;
  logic                  core_error;
  logic [CFG_DATA_W-1:0] core_rdata;
  logic                  core_up;
  logic                  abandoned;
  logic                  request_sync;

  // Synchronize the handshake in both directions
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_cell u_core_up_sync (
    .clk (ring_clk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // Decode the frame header
  logic [3:0]  in_hop;
  logic        in_retry;
  logic [1:0]  in_status;
  logic        header_word;
  logic        take;
  logic        finished;
  logic        start_access;
  logic        collect;
  logic [1:0]  reply_status;

  assign header_word = ring_in_valid && word_position == 2'd0;
  assign in_hop = ring_in_data[15:12];
  assign in_retry = ring_in_data[10];
  assign in_status = ring_in_data[9:8];
  assign take = header_word && in_hop == 4'd0 && in_status == STATUS_OPEN;
  // Read the core's result registers directly, because they settle before the acknowledge passes its synchronizer
  assign finished = access_pending && request && acknowledge_sync;

  always_comb begin
    start_access = 1'b0;
    collect = 1'b0;
    reply_status = STATUS_BUSY;
    if (!core_up_sync) begin
      reply_status = STATUS_BUSY;
    end else if (!access_pending) begin
      start_access = take && (!refused || in_retry);
    end else if (in_retry && finished) begin
      collect = take;
      reply_status = core_error ? STATUS_ERROR : STATUS_OK;
    end
  end

  // Rewrite each word on its way through the node
  logic [RING_W-1:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (take) begin
      out_word[9:8] = reply_status;
    end else if (header_word) begin
      out_word[15:12] = in_hop - 4'd1;
    end
    if (frame_collect && word_position == 2'd2) begin
      out_word = result_rdata[31:16];
    end
    if (frame_collect && word_position == 2'd3) begin
      out_word = result_rdata[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_word;
      end
    end
  end

  // Track the frame and the access it carries
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_position <= '0;
      frame_start <= 1'b0;
      frame_collect <= 1'b0;
      access_pending <= 1'b0;
      refused <= 1'b0;
      access_launch <= 1'b0;
      access_write <= 1'b0;
      request <= 1'b0;
      result_rdata <= '0;
    end else begin
      if (ring_in_valid) begin
        word_position <= word_position + 2'd1;
      end

      if (header_word) begin
        frame_start <= start_access;
        frame_collect <= collect && !access_write;
      end

      if (start_access) begin
        access_pending <= 1'b1;
        access_write <= ring_in_data[11];
      end else if (collect) begin
        access_pending <= 1'b0;
      end

      // Keep refusing after a refusal for core reset until the resent first frame starts its access
      // Without this, a later frame would run ahead of the refused one once the core is up.
      if (take && !core_up_sync && !access_pending) begin
        refused <= 1'b1;
      end else if (start_access) begin
        refused <= 1'b0;
      end

      if (frame_start && ring_in_valid && word_position == 2'd3) begin
        access_launch <= 1'b1;
      end else if (request) begin
        access_launch <= 1'b0;
      end

      // Raise the request only after the previous acknowledge has fallen
      if (access_launch && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (collect) begin
        request <= 1'b0;
      end

      if (collect) begin
        result_rdata <= core_rdata;
      end
    end
  end

  // Hold the access fields without reset so that the core side always copies settled values
  always_ff @(posedge ring_clk) begin
    if (frame_start && ring_in_valid) begin
      case (word_position)
        2'd1: access_addr <= ring_in_data;
        2'd2: access_wdata[31:16] <= ring_in_data;
        2'd3: access_wdata[15:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Core side handshake
  typedef enum logic [1:0] {
    CORE_FRESH,
    CORE_IDLE,
    CORE_ACTIVE,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Answer a request that was already raised when the core reset ended with an error
  // The result registers have no reset: the ring side may still take them in the first ring_clk edges of a core
  // reset, before its synchronized acknowledge falls, and must then read the finished access's own answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_FRESH;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      case (core_state)
        CORE_FRESH: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            core_error <= 1'b1;
            core_rdata <= '0;
            core_state <= CORE_ACKED;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            cfg_valid <= 1'b1;
            cfg_write <= access_write;
            cfg_addr <= access_addr;
            cfg_wdata <= access_wdata;
            core_state <= CORE_ACTIVE;
          end
        end
        // Drop the answer of an access whose request fell before it finished
        // Only a ring reset lowers the request of a running access, and it holds it low for many clk cycles.
        CORE_ACTIVE: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (cfg_done) begin
            cfg_valid <= 1'b0;
            if (abandoned || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_error <= cfg_error;
              core_rdata <= cfg_rdata;
              core_state <= CORE_ACKED;
            end
          end
        end
        CORE_ACKED: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_FRESH;
        end
      endcase
    end
  end

endmodule
