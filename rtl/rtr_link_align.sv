// Receive alignment buffer
module rtr_link_align
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [PHIT_W-1:0] link_rx_phit,

  // Phase link
  input  logic              sp_phase_named,
  input  logic [3:0]        sp_phase_delay,
  input  logic              slot_zero_measure,

  // Link state
  input  logic              training,
  input  logic              train_restart,

  // Phit leaving the buffer (A)
  output logic              a_valid,
  output logic [PHIT_W-1:0] a_phit,

  // Status
  output logic              named,
  output logic              measured,
  output logic              aligned,
  output logic [3:0]        delay,
  output logic              sp_marker
);

  localparam int PTR_W = $clog2(ALIGN_DEPTH);
  localparam int PRIME_W = PTR_W + 1;

  // Pin register and buffer
  logic [PHIT_W-1:0]  rx_phit;
  logic [PHIT_W-1:0]  entries [ALIGN_DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PRIME_W-1:0] prime_count;
  logic               marker_at_pin;

  // Delay measurement
  logic               phase_named;
  logic [3:0]         phase_delay;
  logic               pending;
  logic [PTR_W-1:0]   age;
  logic               result_found;
  logic               result_ok;
  logic [PTR_W-1:0]   result_delay;
  logic [3:0]         settle;
  logic               done;
  logic               found_ok;
  logic [PTR_W-1:0]   found_delay;

  // Register the pin
  always_ff @(posedge clk) begin
    rx_phit <= link_rx_phit;
  end

  assign marker_at_pin = rx_phit[2:0] == CREDIT_MARKER;

  // Report a marker in the cycle it sits in the pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_marker <= 1'b0;
    end else begin
      sp_marker <= link_rx_phit[2:0] == CREDIT_MARKER;
    end
  end

  // Write one entry a cycle, read DELAY entries behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      prime_count <= '0;
      a_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
      read_ptr <= write_ptr + 1'b1 - delay;
      if (!prime_count[PTR_W]) begin
        prime_count <= prime_count + 1'b1;
      end
      a_valid <= prime_count[PTR_W];
    end
  end

  for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [PHIT_W-1:0] entry_value;

    rtr_clk_gate u_gate (
      .clk         (clk),
      .enable      (write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= rx_phit;
    end

    assign entries[i] = entry_value;
  end

  // Take the pin register itself at delay 0, so a phit leaves 1 + DELAY cycles after the pin register
  always_ff @(posedge clk) begin
    if (delay == '0) begin
      a_phit <= rx_phit;
    end else begin
      a_phit <= entries[read_ptr];
    end
  end

  // Register the phase link setting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_named <= 1'b0;
      phase_delay <= '0;
    end else begin
      phase_named <= sp_phase_named;
      phase_delay <= sp_phase_delay;
    end
  end

  // Time a marker to the next local slot 0
  always_comb begin
    result_found = 1'b0;
    result_ok = 1'b0;
    result_delay = '0;
    if (pending) begin
      if (slot_zero_measure) begin
        result_found = 1'b1;
        result_ok = 1'b1;
        result_delay = age;
      end else if (age == '1) begin
        result_found = 1'b1;
      end
    end else if (marker_at_pin && slot_zero_measure) begin
      result_found = 1'b1;
      result_ok = 1'b1;
    end
  end

  // Measure once in each training, from the first marker
  // A retrain at a phase adoption comes with the new slot numbers, which take 7 cycles to reach the slot-0
  // flag used here. Markers are therefore ignored for 8 cycles after a restart.
  always_ff @(posedge clk) begin
    if (!rst_n || train_restart) begin
      settle <= '0;
      pending <= 1'b0;
      age <= '0;
      done <= 1'b0;
      found_ok <= 1'b0;
      found_delay <= '0;
    end else if (!settle[3]) begin
      settle <= settle + 1'b1;
    end else if (training && !done) begin
      if (pending && !result_found) begin
        age <= age + 1'b1;
      end
      if (!pending && marker_at_pin && !result_found) begin
        pending <= 1'b1;
        age <= PTR_W'(1);
      end
      if (result_found) begin
        pending <= 1'b0;
        done <= 1'b1;
        found_ok <= result_ok;
        found_delay <= result_delay;
      end
    end
  end

  assign measured = done;
  assign named = phase_named;

  // Fix the delay while training
  // A link out of range runs at delay 0 without reserved traffic. The named link runs at D throughout and
  // is aligned only when its markers come back at D.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      delay <= '0;
    end else if (training) begin
      if (phase_named) begin
        aligned <= done && found_ok && found_delay == phase_delay;
        delay <= phase_delay;
      end else if (done) begin
        aligned <= found_ok;
        delay <= found_ok ? found_delay : '0;
      end
    end
  end

endmodule
