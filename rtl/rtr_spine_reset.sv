// Reset and PLL sequencer
module rtr_spine_reset
  import rtr_pkg::*;
(
  input  logic ref_clk,
  input  logic test_clk,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // PLL controls
  input  logic pll_lock,
  output logic pll_bypclk,
  output logic pll_bypass,
  output logic [5:0] pll_div,

  // Divider request
  input  logic pll_request,
  input  logic [5:0] pll_request_div,
  output logic pll_done,

  // Reset pipelines
  output logic spine_rst_n,
  output logic spine_cfg_rst_n,
  output logic [NUM_LINKS-1:0] link_rst_n,
  output logic [NUM_LINKS-1:0] link_cfg_rst_n
);

  localparam logic [5:0] DIV_DEFAULT = 6'd10;
  localparam logic [3:0] LOCK_SETTLE = 4'd15;
  localparam logic [3:0] STEP_WAIT = 4'd7;

  typedef enum logic [2:0] {
    STATE_LOCK,
    STATE_RELEASE,
    STATE_RUN,
    STATE_HOLD,
    STATE_BYPASS,
    STATE_DIVIDE
  } state_t;

  logic reference_clk;
  logic ref_reset_sync_n;
  logic ref_rst_n;
  logic lock_sync;
  logic lock;
  logic request_sync;
  state_t state;
  logic [3:0] count;
  logic bypass;
  logic core_run_ref;
  logic cfg_run_ref;
  logic done_ref;
  logic core_run_sync;
  logic cfg_run_sync;
  logic core_run;
  logic cfg_run;
  logic core_stage;
  logic cfg_stage;
  logic spine_core_stage;
  logic spine_cfg_stage;

  // Select the reference-domain clock
  rtr_clk_mux u_ref_clk_mux (
    .clk0   (ref_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(reference_clk)
  );

  assign pll_bypclk = reference_clk;

  // Synchronize the pin reset and lock
  rtr_sync u_ref_reset_sync (
    .clk     (reference_clk),
    .rst_n   (rst_n),
    .data_in (1'b1),
    .data_out(ref_reset_sync_n)
  );

  rtr_sync u_lock_sync (
    .clk     (reference_clk),
    .rst_n   (rst_n),
    .data_in (pll_lock),
    .data_out(lock_sync)
  );

  rtr_sync u_request_sync (
    .clk     (reference_clk),
    .rst_n   (rst_n),
    .data_in (pll_request),
    .data_out(request_sync)
  );

  assign ref_rst_n = test_mode ? rst_n : ref_reset_sync_n;
  assign lock = test_mode | lock_sync;

  // Sequence lock, divider changes and core release
  always_ff @(posedge reference_clk) begin
    if (!ref_rst_n) begin
      state <= STATE_LOCK;
      count <= '0;
      bypass <= 1'b1;
      core_run_ref <= 1'b0;
      cfg_run_ref <= 1'b0;
      done_ref <= 1'b0;
    end else begin
      case (state)
        STATE_LOCK: begin
          if (!lock) begin
            count <= '0;
          end else if (count == LOCK_SETTLE) begin
            state <= STATE_RELEASE;
            count <= '0;
            bypass <= 1'b0;
          end else begin
            count <= count + 4'd1;
          end
        end
        STATE_RELEASE: begin
          if (count == STEP_WAIT) begin
            state <= STATE_RUN;
            count <= '0;
            core_run_ref <= 1'b1;
            cfg_run_ref <= 1'b1;
          end else begin
            count <= count + 4'd1;
          end
        end
        STATE_RUN: begin
          if (!lock) begin
            state <= STATE_LOCK;
            core_run_ref <= 1'b0;
          end else if (request_sync != done_ref) begin
            state <= STATE_HOLD;
            core_run_ref <= 1'b0;
          end
        end
        STATE_HOLD: begin
          if (count == STEP_WAIT) begin
            state <= STATE_BYPASS;
            count <= '0;
            bypass <= 1'b1;
          end else begin
            count <= count + 4'd1;
          end
        end
        STATE_BYPASS: begin
          if (count == STEP_WAIT) begin
            state <= STATE_DIVIDE;
            count <= '0;
            done_ref <= request_sync;
          end else begin
            count <= count + 4'd1;
          end
        end
        STATE_DIVIDE: begin
          if (count == STEP_WAIT) begin
            state <= STATE_LOCK;
            count <= '0;
          end else begin
            count <= count + 4'd1;
          end
        end
        default: begin
          state <= STATE_LOCK;
          count <= '0;
        end
      endcase
    end
  end

  // Load the divider only while in bypass
  // The pin reset sets bypass first and the default divider one cycle later, so the divider never moves
  // outside bypass.
  always_ff @(posedge reference_clk) begin
    if (!ref_rst_n) begin
      if (bypass) begin
        pll_div <= DIV_DEFAULT;
      end
    end else if (state == STATE_BYPASS && count == STEP_WAIT) begin
      pll_div <= pll_request_div;
    end
  end

  // Force bypass in test mode
  assign pll_bypass = bypass | test_mode;

  // Return the divider acknowledge
  rtr_sync u_done_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (done_ref),
    .data_out(pll_done)
  );

  // Synchronize the core releases
  rtr_sync u_core_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (core_run_ref),
    .data_out(core_run_sync)
  );

  rtr_sync u_cfg_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (cfg_run_ref),
    .data_out(cfg_run_sync)
  );

  assign core_run = test_mode ? rst_n : core_run_sync;
  assign cfg_run = test_mode ? rst_n : cfg_run_sync;

  // Distribute both resets
  // The partitions register their resets once more at their inner edge, so the spine's own pipeline is
  // one stage longer and every block leaves reset in the same cycle. The pin clears the pipeline at
  // once: from a power-up state of ones it otherwise released the core for the first clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage <= 1'b0;
      cfg_stage <= 1'b0;
      spine_core_stage <= 1'b0;
      spine_cfg_stage <= 1'b0;
      spine_rst_n <= 1'b0;
      spine_cfg_rst_n <= 1'b0;
      link_rst_n <= '0;
      link_cfg_rst_n <= '0;
    end else begin
      core_stage <= core_run;
      cfg_stage <= cfg_run;
      spine_core_stage <= core_stage;
      spine_cfg_stage <= cfg_stage;
      spine_rst_n <= spine_core_stage;
      spine_cfg_rst_n <= spine_cfg_stage;
      link_rst_n <= {NUM_LINKS{core_stage}};
      link_cfg_rst_n <= {NUM_LINKS{cfg_stage}};
    end
  end

endmodule
