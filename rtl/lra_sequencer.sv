// Retunes the lanes of one channel one at a time through the photonics
// controller. For each lane of the command, in ascending order, it drains the
// lane from the channel's lane request, waits until the lane has left both
// masks, runs the four-phase pctl handshake and readmits the lane. Each wait
// is bounded by the time-out; a time-out or a refused drain gives the lane
// back and ends the sweep. A lane whose handshake has started stays out of its
// request until the controller has finished it, whatever the sweep does.
module lra_sequencer
  import lra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold_rst_n,

  // command
  input  logic start,
  input  logic [LAMBDAS-1:0] command_lanes,
  input  logic [1:0] command_channel,
  input  logic [23:0] timeout_cycles,
  input  logic [15:0] settle_cycles,
  input  logic [CHANNELS-1:0][LAMBDAS-1:0] lane_enable,

  // channel status
  input  logic [CHANNELS-1:0][LAMBDAS-1:0] tx_mask,
  input  logic [CHANNELS-1:0][LAMBDAS-1:0] rx_mask,
  input  logic [CHANNELS-1:0] link_up,

  // photonics controller
  output logic [CHANNELS*LAMBDAS-1:0] pctl_req,
  input  logic [CHANNELS*LAMBDAS-1:0] pctl_ack,

  // lane requests towards the partitions
  output logic [CHANNELS-1:0][LAMBDAS-1:0] lane_request,

  // status
  output logic busy,
  output logic [2:0] step,
  output logic [2:0] lane,
  output logic [1:0] channel,
  output logic timeout_event,
  output logic refused_event,
  output logic ignored_event
);

  typedef enum logic [2:0] {
    STEP_IDLE = 3'd0,
    STEP_DRAIN = 3'd1,
    STEP_REQUEST = 3'd2,
    STEP_RELEASE = 3'd3,
    STEP_READMIT = 3'd4
  } step_t;

  localparam int LANE_BITS = $clog2(LAMBDAS);

  step_t state;
  step_t state_next;
  logic [LAMBDAS-1:0] lanes_left;
  logic [LAMBDAS-1:0] lanes_left_next;
  logic [2:0] lane_next;
  logic [1:0] channel_next;
  logic [23:0] wait_cycles;
  logic [15:0] settle_count;
  logic [CHANNELS*LAMBDAS-1:0] request_q;
  logic [CHANNELS*LAMBDAS-1:0] pctl_ack_q;
  logic [CHANNELS*LAMBDAS-1:0] pctl_ack_last;
  logic [CHANNELS*LAMBDAS-1:0] held;
  logic [CHANNELS*LAMBDAS-1:0] held_acked;
  logic [CHANNELS*LAMBDAS-1:0] hold_release;
  logic [CHANNELS*LAMBDAS-1:0] handshakes;
  logic [CHANNELS*LAMBDAS-1:0] acknowledge_fell;
  logic [CHANNELS*LAMBDAS-1:0] handshake_dropped;
  logic [23:0] reset_age;
  logic reset_aged;

  logic [LAMBDAS-1:0] lane_bit;
  logic [LAMBDAS-1:0] channel_tx_mask;
  logic [LAMBDAS-1:0] channel_rx_mask;
  logic [LAMBDAS-1:0] channel_lane_enable;
  logic lane_ack;
  logic lane_out;
  logic lane_in;
  logic drained;
  logic settled;
  logic wait_met;
  logic wait_done;
  logic wait_expired;
  logic begin_lane;
  logic [LAMBDAS-1:0] next_lanes;
  logic [1:0] next_channel;
  logic [LAMBDAS-1:0] next_lane_bit;
  logic [2:0] next_lane;
  logic [LAMBDAS-1:0] next_tx_mask;
  logic [LAMBDAS-1:0] next_rx_mask;
  logic drain_refused;
  logic accept_start;
  logic [CHANNELS*LAMBDAS-1:0] request_bit;

  // acknowledge input register
  // It has no reset, so it keeps sampling while cfg_rst_n holds the rest of
  // the sequencer and the retune hold below still sees the acknowledge fall.
  always_ff @(posedge clk) begin
    pctl_ack_q <= pctl_ack;
  end

  // current lane
  assign lane_bit = LAMBDAS'(1) << lane;
  assign channel_tx_mask = tx_mask[channel];
  assign channel_rx_mask = rx_mask[channel];
  assign channel_lane_enable = lane_enable[channel];
  assign lane_ack = pctl_ack_q[{channel, lane}];
  assign lane_out = !channel_tx_mask[lane] && !channel_rx_mask[lane];
  assign lane_in = (channel_tx_mask[lane] && channel_rx_mask[lane]) || !channel_lane_enable[lane];

  // A receiver that searches shows an empty mask, so the drain counts only
  // while the link is up. A request waits also for the end of every hold and
  // every recorded handshake, so the controller never has two wavelengths in
  // its handshake.
  assign drained = lane_out && link_up[channel] && (held | handshakes) == '0;

  always_comb begin
    case (state)
      STEP_DRAIN: wait_met = drained;
      STEP_REQUEST: wait_met = lane_ack;
      STEP_RELEASE: wait_met = !lane_ack;
      STEP_READMIT: wait_met = lane_in;
      default: wait_met = 1'b0;
    endcase
  end

  // The time-out bounds the wait for a condition. The settle time after the
  // drain is fixed, so the wait counter stops while it runs.
  assign wait_done = wait_met && (state != STEP_DRAIN || settled);
  assign wait_expired = !wait_met && wait_cycles >= timeout_cycles;

  // drain settle
  // The far receiver takes our last words through its PHY, the fiber and its
  // deskew, so the request waits settle_cycles after the lane has left both
  // masks. The count restarts whenever the drain condition is lost.
  assign settled = settle_count >= settle_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || state != STEP_DRAIN || !drained) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 16'd1;
    end
  end

  // next lane of the sweep
  // At a start it comes from the command, later from the lanes still left.
  assign accept_start = start && state == STEP_IDLE && link_up[command_channel];
  assign next_lanes = accept_start ? command_lanes : lanes_left;
  assign next_channel = accept_start ? command_channel : channel;

  always_comb begin
    next_lane = '0;
    for (int index = LAMBDAS - 1; index >= 0; index--) begin
      if (next_lanes[index]) begin
        next_lane = LANE_BITS'(index);
      end
    end
  end

  // A drain is refused if it would empty either mask, and also for a lane that
  // is not up both ways: the far end would never answer its drain.
  assign next_lane_bit = LAMBDAS'(1) << next_lane;
  assign next_tx_mask = tx_mask[next_channel];
  assign next_rx_mask = rx_mask[next_channel];
  assign drain_refused = (next_tx_mask & ~next_lane_bit) == '0 || (next_rx_mask & ~next_lane_bit) == '0
                         || !next_tx_mask[next_lane] || !next_rx_mask[next_lane];

  // A sweep moves to its next lane after a start or a finished readmit.
  assign begin_lane = accept_start || (state == STEP_READMIT && wait_done);

  always_comb begin
    state_next = state;
    lanes_left_next = lanes_left;
    lane_next = lane;
    channel_next = channel;
    if (begin_lane) begin
      channel_next = next_channel;
      if (next_lanes == '0) begin
        state_next = STEP_IDLE;
      end else if (drain_refused) begin
        state_next = STEP_IDLE;
        lane_next = next_lane;
        lanes_left_next = '0;
      end else begin
        state_next = STEP_DRAIN;
        lane_next = next_lane;
        lanes_left_next = next_lanes & ~next_lane_bit;
      end
    end else if (state != STEP_IDLE && wait_expired) begin
      state_next = STEP_IDLE;
      lanes_left_next = '0;
    end else if (state != STEP_IDLE && wait_done) begin
      case (state)
        STEP_DRAIN: state_next = STEP_REQUEST;
        STEP_REQUEST: state_next = STEP_RELEASE;
        default: state_next = STEP_READMIT;
      endcase
    end
  end

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STEP_IDLE;
      lanes_left <= '0;
      lane <= '0;
      channel <= '0;
      wait_cycles <= '0;
    end else begin
      state <= state_next;
      lanes_left <= lanes_left_next;
      lane <= lane_next;
      channel <= channel_next;
      if (state_next != state || begin_lane) begin
        wait_cycles <= '0;
      end else if (state != STEP_IDLE && !wait_met) begin
        wait_cycles <= wait_cycles + 24'd1;
      end
    end
  end

  // status events
  // They are taken from the state's next-value logic rather than registered,
  // so the register file sets its flag on the edge on which busy falls and no
  // read shows a failed sweep as idle without its flag.
  assign timeout_event = state != STEP_IDLE && !begin_lane && wait_expired;
  assign refused_event = (start && state == STEP_IDLE && !link_up[command_channel])
                         || (begin_lane && next_lanes != '0 && drain_refused);
  assign ignored_event = start && state != STEP_IDLE;

  assign busy = state != STEP_IDLE;
  assign step = state;

  // photonics request
  assign request_bit = (CHANNELS * LAMBDAS)'(1) << {channel_next, lane_next};

  // cfg_rst_n clears the request on a cfg edge, so the port and the hold
  // below change together. The block reset also cuts the port at once, so a
  // power-up value never reaches the controller; the handshake record
  // samples the register and so still counts a request that rst_n cut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else if (state_next == STEP_REQUEST) begin
      request_q <= request_bit;
    end else begin
      request_q <= '0;
    end
  end

  assign pctl_req = request_q & {(CHANNELS * LAMBDAS){hold_rst_n}};

  // retune hold
  // A wavelength is held from the first cfg edge that the controller sees its
  // request on until its acknowledge has risen and fallen again. The hold
  // samples the request register on the same edges as the controller, so
  // both agree on every request that a reset cuts. Only rst_n clears the
  // hold, because after cfg_rst_n or a time-out in the request step the
  // controller still completes its four phases, and a lane readmitted before
  // that would carry words that the far receiver cannot see.
  assign hold_release = held_acked & ~pctl_ack_q;

  always_ff @(posedge clk) begin
    if (!hold_rst_n) begin
      held <= '0;
      held_acked <= '0;
    end else begin
      held <= (held & ~hold_release) | request_q;
      held_acked <= held & pctl_ack_q;
    end
  end

  // handshake record
  // It follows the hold but rst_n does not clear it, so a request still waits
  // for a handshake that the block reset cut. Its power-up value looks the
  // same as such a handshake, so once SEQ_TIMEOUT cfg cycles have passed
  // after the block reset, a wavelength that is neither held nor acknowledged
  // is dropped. The record never keeps a lane out of its request.
  assign acknowledge_fell = pctl_ack_last & ~pctl_ack_q;
  assign reset_aged = reset_age >= timeout_cycles;
  assign handshake_dropped = reset_aged ? ~held & ~pctl_ack_q : '0;

  always_ff @(posedge clk) begin
    pctl_ack_last <= pctl_ack_q;
    handshakes <= (handshakes & ~acknowledge_fell & ~handshake_dropped) | request_q;
  end

  always_ff @(posedge clk) begin
    if (!hold_rst_n) begin
      reset_age <= '0;
    end else if (!reset_aged) begin
      reset_age <= reset_age + 24'd1;
    end
  end

  // lane requests
  // The lane under retune stays out through the drain, request and release
  // steps, and a held lane until its hold ends; every other lane follows its
  // enable.
  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      lane_request[index] = lane_enable[index] & ~held[index*LAMBDAS +: LAMBDAS];
    end
    if (state == STEP_DRAIN || state == STEP_REQUEST || state == STEP_RELEASE) begin
      lane_request[channel] = lane_enable[channel] & ~lane_bit;
    end
  end

endmodule
