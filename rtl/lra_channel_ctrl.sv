// Transmit control and status of one channel. In training we send a training
// marker every TRAIN_INTERVAL cycles until TRAIN_CONFIRM markers in a row went
// out with both receivers aligned; from the slot of the next marker on we
// stripe data and send a change marker whenever the transmit mask differs from
// the target or our lane request differs from the one we last announced. The
// target is our lane request ANDed with the far end's last announced request,
// except that a lane we newly request joins at once, so a stale answer never
// starts another change and a readmit needs no answer first.
module lra_channel_ctrl
  import lra_pkg::*;
#(
  parameter int DROPPED_WIDTH = $clog2(WORDS_PER_FLIT + LAMBDAS)
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [LAMBDAS-1:0] lane_request,
  input  logic retrain,
  input  logic rx_aligned,
  input  logic [LAMBDAS-1:0] rx_mask,
  input  logic change_taken,
  input  logic training_taken,
  input  logic training_far_aligned,
  input  logic [LAMBDAS-1:0] far_request,
  input  logic rx_error,
  input  logic [DROPPED_WIDTH-1:0] rx_dropped,
  output logic [LAMBDAS-1:0] mask,
  output logic [LAMBDAS-1:0] mask_next,
  output logic send_data,
  output logic send_marker,
  output logic restart,
  output logic [WORD_WIDTH-1:0] marker_word,
  output logic [LAMBDAS-1:0] marker_lanes,
  output logic [LAMBDAS-1:0] tx_mask_out,
  output logic [LAMBDAS-1:0] rx_mask_out,
  output logic tx_run_out,
  output logic rx_aligned_out,
  output logic far_aligned_out,
  output logic rx_error_out,
  output logic [DROPPED_WIDTH-1:0] dropped_words_out
);

  localparam int TIMER_WIDTH = $clog2(TRAIN_INTERVAL);
  localparam int CONFIRM_WIDTH = $clog2(TRAIN_CONFIRM + 1);
  localparam int TAIL_WIDTH = $clog2(DRAIN_IDLE_CYCLES + 1);
  localparam int FAR_TRAINING_WIDTH = $clog2(TRAIN_INTERVAL + 1);
  localparam logic [7:0] FIRST_SEQUENCE = 8'd1;

  logic tx_run;
  logic far_aligned;
  logic [TIMER_WIDTH-1:0] timer;
  logic [CONFIRM_WIDTH-1:0] confirmed;
  logic [LAMBDAS-1:0] target;
  logic [LAMBDAS-1:0] marker_mask;
  logic [LAMBDAS-1:0] far_request_q;
  logic [LAMBDAS-1:0] announced;
  logic [7:0] sequence_number;
  logic [TAIL_WIDTH-1:0] tail;
  logic [FAR_TRAINING_WIDTH-1:0] far_training_count;
  logic far_training;

  logic training_marker;
  logic change;
  logic drain_only;
  logic to_training;
  logic confirm;
  logic leave_training;
  logic [7:0] marker_flags;
  logic [7:0] marker_sequence;

  // what this cycle sends
  always_comb begin
    target = lane_request & (far_request_q | ~announced);
    training_marker = !tx_run && timer == '0;
    change = tx_run && !far_training && (mask != target || lane_request != announced) && tail == '0
             && target != '0;
    drain_only = (mask & ~target) != '0 && (target & ~mask) == '0;
    send_marker = training_marker || change;
    send_data = tx_run && !change && tail == '0;
    restart = !tx_run;
    marker_flags = '0;
    marker_flags[MARKER_FLAG_ALIGNED] = !tx_run && rx_aligned;
    marker_sequence = tx_run ? sequence_number : 8'd0;
    // A training marker keeps the last mask when the requests have no lane in
    // common, because a marker for no lanes would leave the link with none.
    marker_mask = (tx_run || target != '0) ? target : mask;
    marker_word = make_marker(lane_request, marker_flags, marker_sequence, marker_mask);

    // Every marker also goes on the last mask's lanes, so that the far receiver
    // sees a new mask wherever it is aligned.
    marker_lanes = mask | marker_mask;
    mask_next = (change || training_marker) ? marker_mask : mask;
  end

  // far transmitter in training
  // A change waits until the far end has sent no training marker for a
  // whole interval. Taken by a training far end, it would change the mask of
  // that end's next training marker, and our aligned receiver would search
  // again and send us back to training.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      far_training_count <= '0;
    end else if (training_taken) begin
      far_training_count <= FAR_TRAINING_WIDTH'(TRAIN_INTERVAL);
    end else if (far_training_count != '0) begin
      far_training_count <= far_training_count - 1'b1;
    end
  end

  assign far_training = far_training_count != '0;

  // Training ends in the last idle cycle of the interval after the
  // TRAIN_CONFIRM-th confirmed marker, so data starts in the slot of the next
  // marker. Leaving right after a marker would put data under a receiver that
  // aligns on that marker mid-flit, and a quick return to training would send
  // two markers closer than TRAIN_INTERVAL.
  always_comb begin
    to_training = retrain || !rx_aligned || (training_taken && !training_far_aligned);
    confirm = rx_aligned && far_aligned;
    leave_training = timer == TIMER_WIDTH'(TRAIN_INTERVAL - 1) && confirmed == CONFIRM_WIDTH'(TRAIN_CONFIRM);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_run <= 1'b0;
      far_aligned <= 1'b0;
      timer <= '0;
      confirmed <= '0;
      mask <= '0;
      far_request_q <= '1;
      announced <= '1;
      sequence_number <= FIRST_SEQUENCE;
      tail <= '0;
    end else begin
      mask <= mask_next;
      if (change_taken || training_taken) begin
        far_request_q <= far_request;
      end
      if (send_marker) begin
        announced <= lane_request;
      end
      if (training_taken) begin
        far_aligned <= training_far_aligned;
      end

      if (tx_run) begin
        if (to_training) begin
          tx_run <= 1'b0;
          timer <= '0;
          confirmed <= '0;
          tail <= '0;
        end else if (change) begin
          sequence_number <= next_sequence(sequence_number);
          tail <= drain_only ? TAIL_WIDTH'(DRAIN_IDLE_CYCLES) : '0;
        end else if (tail != '0) begin
          tail <= tail - 1'b1;
        end
      end else if (retrain) begin
        timer <= '0;
        confirmed <= '0;
      end else begin
        timer <= timer + 1'b1;
        // A training marker with a new mask makes the far receiver search
        // again on exactly that marker, so the count restarts with it. In
        // training the mask register holds the last training marker's mask.
        if (training_marker) begin
          if (!confirm) begin
            confirmed <= '0;
          end else if (marker_mask != mask) begin
            confirmed <= CONFIRM_WIDTH'(1);
          end else begin
            confirmed <= confirmed + 1'b1;
          end
        end else if (leave_training) begin
          confirmed <= '0;
          if (confirm && !to_training) begin
            tx_run <= 1'b1;
            sequence_number <= FIRST_SEQUENCE;
          end
        end
      end
    end
  end

  // status outputs at the partition edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_mask_out <= '0;
      rx_mask_out <= '0;
      tx_run_out <= 1'b0;
      rx_aligned_out <= 1'b0;
      far_aligned_out <= 1'b0;
      rx_error_out <= 1'b0;
      dropped_words_out <= '0;
    end else begin
      tx_mask_out <= mask;
      rx_mask_out <= rx_mask;
      tx_run_out <= tx_run;
      rx_aligned_out <= rx_aligned;
      far_aligned_out <= far_aligned;
      rx_error_out <= rx_error;
      dropped_words_out <= rx_dropped;
    end
  end

endmodule
