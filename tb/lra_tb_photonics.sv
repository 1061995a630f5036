// Photonics controller model: four-phase retune handshake per wavelength
module lra_tb_photonics #(
  parameter int WAVELENGTHS = 32
) (
  input  logic lane_clk,
  input  logic [1:0] lane_phase,
  input  logic [WAVELENGTHS-1:0] pctl_req,
  output logic [WAVELENGTHS-1:0] pctl_ack,
  input  int ack_delay,
  input  int release_delay,
  input  int slow_delay,
  input  logic [WAVELENGTHS-1:0] slow,
  input  logic pause,
  input  logic [WAVELENGTHS-1:0] overlap_ok,
  output logic [WAVELENGTHS-1:0] retuning,
  output int requests,
  output int early_falls,
  output int overlaps,
  output int errors
);

  typedef enum int {
    IDLE,
    TUNING,
    ACKED,
    RELEASING
  } state_t;

  state_t state [WAVELENGTHS];
  int count [WAVELENGTHS];
  logic [WAVELENGTHS-1:0] ack_next;
  logic [WAVELENGTHS-1:0] busy;
  logic [WAVELENGTHS-1:0] withdrawn;
  logic [WAVELENGTHS-1:0] busy_before;

  initial begin
    pctl_ack = '0;
    ack_next = '0;
    busy = '0;
    withdrawn = '0;
    requests = 0;
    early_falls = 0;
    overlaps = 0;
    errors = 0;
    for (int w = 0; w < WAVELENGTHS; w++) begin
      state[w] = IDLE;
      count[w] = 0;
    end
  end

  // out of service from the request until the acknowledge has fallen
  always_comb begin
    retuning = pctl_req | pctl_ack | busy;
  end

  always @(negedge lane_clk) begin
    // sample in the lane cycle before the cfg edge
    if (lane_phase == 2'd3 && !pause) begin
      if ($countones(pctl_req) > 1) begin
        $display("%0t ERROR: photonics: more than one pctl_req high (%h)", $time, pctl_req);
        errors++;
      end

      // A handshake is open until its acknowledge has fallen, even when its
      // request fell early, so no other request may start before then.
      busy_before = busy;
      for (int w = 0; w < WAVELENGTHS; w++) begin
        case (state[w])
          IDLE: begin
            if (pctl_req[w] === 1'b1) begin
              // A handshake marked in overlap_ok may be overlapped, where the
              // bench expects the block to give up waiting for it.
              for (int other = 0; other < WAVELENGTHS; other++) begin
                if (other != w && busy_before[other] && overlap_ok[other]) begin
                  $display("%0t photonics: pctl_req[%0d] rose while the handshake of wavelength %0d is still open, as allowed",
                           $time, w, other);
                  overlaps++;
                end else if (other != w && busy_before[other]) begin
                  $display("%0t ERROR: photonics: pctl_req[%0d] rose while the handshake of wavelength %0d is still open",
                           $time, w, other);
                  errors++;
                end
              end
              requests++;
              count[w] = slow[w] ? slow_delay : ack_delay;
              withdrawn[w] = 1'b0;
              busy[w] = 1'b1;
              state[w] = TUNING;
            end
          end
          TUNING: begin
            // a request withdrawn early still gets its acknowledge, once the
            // wavelength works again
            if (pctl_req[w] !== 1'b1 && !withdrawn[w]) begin
              withdrawn[w] = 1'b1;
              early_falls++;
            end
            if (count[w] > 0) begin
              count[w]--;
            end else begin
              ack_next[w] = 1'b1;
              state[w] = ACKED;
            end
          end
          ACKED: begin
            if (pctl_req[w] !== 1'b1) begin
              count[w] = release_delay;
              state[w] = RELEASING;
            end
          end
          RELEASING: begin
            if (pctl_req[w] === 1'b1) begin
              $display("%0t ERROR: photonics: pctl_req[%0d] rose again before pctl_ack fell", $time, w);
              errors++;
            end
            if (count[w] > 0) begin
              count[w]--;
            end else begin
              ack_next[w] = 1'b0;
              busy[w] = 1'b0;
              state[w] = IDLE;
            end
          end
          default: state[w] = IDLE;
        endcase
      end
    end

    if (pause) begin
      ack_next = '0;
      busy = '0;
      for (int w = 0; w < WAVELENGTHS; w++) begin
        state[w] = IDLE;
      end
    end

    // drive after the cfg edge
    if (lane_phase == 2'd0) begin
      pctl_ack = ack_next;
    end
  end

endmodule
