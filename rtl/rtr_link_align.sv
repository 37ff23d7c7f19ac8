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
  input  logic              slot_zero_leave,

  // Link state
  input  logic              training,
  input  logic              train_restart,
  input  logic              link_up,

  // Phit leaving the buffer (A)
  output logic              a_valid,
  output logic [PHIT_W-1:0] a_phit,

  // Status
  output logic              measured,
  output logic              aligned,
  output logic [3:0]        delay,
  output logic              misaligned,
  output logic              sp_marker
);

  localparam int PTR_W = $clog2(ALIGN_DEPTH);
  localparam int PRIME_W = PTR_W + 1;
  localparam int TIMEOUT_W = 10;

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
  logic               have_last;
  logic               last_ok;
  logic [PTR_W-1:0]   last_delay;
  logic               done;
  logic [TIMEOUT_W-1:0] timeout;

  // Register the pin
  always_ff @(posedge clk) begin
    rx_phit <= link_rx_phit;
  end

  assign marker_at_pin = rx_phit[2:0] == CREDIT_MARKER;

  // Report markers as they enter the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_marker <= 1'b0;
    end else begin
      sp_marker <= marker_at_pin;
    end
  end

  // Write one entry a cycle, read DELAY + 1 entries behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      prime_count <= '0;
      a_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
      read_ptr <= write_ptr - delay;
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

  always_ff @(posedge clk) begin
    a_phit <= entries[read_ptr];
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

  // Time each marker to the next local slot 0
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

  // Accept two equal results in a row, or give up after the time-out
  always_ff @(posedge clk) begin
    if (!rst_n || train_restart) begin
      pending <= 1'b0;
      age <= '0;
      have_last <= 1'b0;
      last_ok <= 1'b0;
      last_delay <= '0;
      done <= 1'b0;
      timeout <= '0;
    end else if (training && !done) begin
      timeout <= timeout + 1'b1;
      if (timeout == '1) begin
        done <= 1'b1;
        last_ok <= 1'b0;
        last_delay <= '0;
      end
      if (pending && !result_found) begin
        age <= age + 1'b1;
      end
      if (!pending && marker_at_pin && !result_found) begin
        pending <= 1'b1;
        age <= PTR_W'(1);
      end
      if (result_found) begin
        pending <= 1'b0;
        have_last <= 1'b1;
        last_ok <= result_ok;
        last_delay <= result_delay;
        if (have_last && last_ok == result_ok && last_delay == result_delay) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign measured = phase_named || done;

  // Fix the delay while training; a link out of range runs at delay 0 without reserved traffic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      delay <= '0;
    end else if (training) begin
      if (phase_named) begin
        aligned <= 1'b1;
        delay <= phase_delay;
      end else if (done) begin
        aligned <= last_ok;
        delay <= last_delay;
      end
    end
  end

  // Check markers against slot 0 while the link is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misaligned <= 1'b0;
    end else begin
      misaligned <= a_valid && link_up && aligned && !phase_named && a_phit[2:0] == CREDIT_MARKER && !slot_zero_leave;
    end
  end

endmodule
