// Link training
module rtr_link_train
  import rtr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Phit leaving the alignment buffer
  input  logic       a_valid,
  input  logic [7:0] a_control,
  input  logic       a_peer_ready,

  // Retrain causes
  input  logic       sp_retrain,
  input  logic       protocol_error,
  input  logic       idle_mismatch,
  input  logic       overflow,
  input  logic       misaligned,
  input  logic       measured,

  // State
  output logic       link_up,
  output logic       ready,
  output logic       training,
  output logic       train_restart,
  output logic       a_live,
  output logic       retrain_event
);

  localparam int FLUSH_CYCLES = 16;
  localparam int TIMER_W = $clog2(FLUSH_CYCLES) + 1;

  logic               retrain_request;
  logic               training_idle;
  logic               normal_phit;
  logic               fault;
  logic               peer_seen;
  logic [TIMER_W-1:0] timer;
  logic               flushed;

  // Register the spine request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_request <= 1'b0;
    end else begin
      retrain_request <= sp_retrain;
    end
  end

  // Classify the phit leaving the buffer
  assign training_idle = a_valid && a_control[7:6] == KIND_IDLE && a_control[5:3] == SELECT_TRAIN;
  assign normal_phit = a_valid && !training_idle;
  assign a_live = normal_phit && (link_up || ready);

  // Training idles without the ready flag mean the peer has restarted
  assign fault = retrain_request || protocol_error || idle_mismatch || overflow || misaligned
               || (link_up && training_idle && !a_peer_ready);

  assign training = !link_up && !ready;
  assign flushed = timer[TIMER_W-1];
  assign train_restart = !rst_n || fault;
  assign retrain_event = fault && (link_up || ready);

  // Train, wait for the peer, then run. The flush time restarts once the delay is known,
  // because a new delay replays part of the stream at A.
  always_ff @(posedge clk) begin
    if (!rst_n || fault) begin
      link_up <= 1'b0;
      ready <= 1'b0;
      peer_seen <= 1'b0;
      timer <= '0;
    end else if (training) begin
      if (!measured) begin
        timer <= '0;
      end else if (!flushed) begin
        timer <= timer + 1'b1;
      end
      if (training_idle) begin
        peer_seen <= 1'b1;
      end
      if (flushed && peer_seen && measured) begin
        ready <= 1'b1;
      end
    end else if (ready) begin
      if ((training_idle && a_peer_ready) || normal_phit) begin
        ready <= 1'b0;
        link_up <= 1'b1;
      end
    end
  end

endmodule
