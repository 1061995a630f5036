`timescale 1ns / 1ps

// Divider phase against phase_ref after resets and scan shift, four-state
module divider_phase_tb;
  import lra_pkg::*;

  localparam realtime LANE_HALF = 0.444;
  localparam int LANE_PERIOD_PS = 888;
  localparam realtime SCAN_HALF = 5.0;
  localparam int RESETS = 20;
  localparam int RESET_CYCLES = 64;
  localparam int START_LIMIT = 32;
  localparam int HOLD_LIMIT = 8;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic lane_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic phase_ref = 1'b0;
  logic core_phase;
  logic cfg_phase;
  logic [CHANNELS*LAMBDAS*PHY_WIDTH-1:0] phy_rx_data = '0;
  logic [CHANNELS*LAMBDAS*PHY_WIDTH-1:0] phy_tx_data;
  logic [CHANNELS*FLIT_WIDTH-1:0] d2d_tx_flit = '0;
  logic [CHANNELS-1:0] d2d_tx_valid = '0;
  logic [CHANNELS-1:0] d2d_tx_credit;
  logic [CHANNELS*FLIT_WIDTH-1:0] d2d_rx_flit;
  logic [CHANNELS-1:0] d2d_rx_valid;
  logic [CHANNELS-1:0] d2d_rx_credit = '0;
  logic [CHANNELS-1:0] d2d_ready;
  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [AXI_DATA_WIDTH-1:0] axi_wdata = '0;
  logic [AXI_DATA_WIDTH/8-1:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [AXI_ADDR_WIDTH-1:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [AXI_DATA_WIDTH-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [CHANNELS*LAMBDAS-1:0] pctl_req;
  logic [CHANNELS*LAMBDAS-1:0] pctl_ack = '0;

  coronado_lra dut (.*);

  // clocks
  always #(LANE_HALF) lane_clk = !lane_clk;

  // Phase reference as the chiplet sends it: high in lane cycle 3 of every
  // four, so the chiplet's cfg edges are the lane edges that start cycle 0.
  int unsigned lane_phase = 0;

  always @(posedge lane_clk) begin
    lane_phase <= (lane_phase + 1) % 4;
    phase_ref <= (lane_phase + 1) % 4 == 3;
  end

  // traffic-free inputs
  always @(posedge lane_clk) begin
    for (int word = 0; word < CHANNELS * LAMBDAS; word++) begin
      phy_rx_data[word*PHY_WIDTH +: PHY_WIDTH] <= $urandom;
    end
    for (int word = 0; word < CHANNELS * FLIT_WIDTH / 32; word++) begin
      d2d_tx_flit[word*32 +: 32] <= $urandom;
    end
    axi_awaddr <= AXI_ADDR_WIDTH'($urandom);
    axi_araddr <= AXI_ADDR_WIDTH'($urandom);
    axi_wdata <= $urandom;
    axi_wstrb <= 4'($urandom);
    axi_bready <= 1'($urandom);
    axi_rready <= 1'($urandom);
  end

  // One partition's hold released a lane cycle late, to see the check fail
  int late_channel = -1;
  logic late_hold;

  always @(posedge dut.lane_root_clk) begin
    if (late_channel >= 0) begin
      late_hold <= dut.channel_div_hold[late_channel];
    end
  end

  initial begin
    if ($value$plusargs("late_hold_channel=%d", late_channel)) begin
      $display("late_hold_channel=%0d: that partition's div_hold is forced one lane cycle late", late_channel);
      case (late_channel)
        0: force dut.u_channel0.div_hold = late_hold;
        1: force dut.u_channel1.div_hold = late_hold;
        2: force dut.u_channel2.div_hold = late_hold;
        3: force dut.u_channel3.div_hold = late_hold;
        default: $fatal(1, "late_hold_channel must be 0 to %0d", CHANNELS - 1);
      endcase
    end
  end

  // divider state of one lane cycle
  // Counts and the high half of each gated clock are sampled a quarter period
  // after the rising lane edge, the low half a quarter after the falling one.
  typedef struct {
    logic core_count;
    logic [1:0] cfg_count;
    logic [CHANNELS-1:0] channel_count;
    logic core_clk_high;
    logic cfg_clk_high;
    logic [CHANNELS-1:0] channel_clk_high;
    logic core_clk_low;
    logic cfg_clk_low;
    logic [CHANNELS-1:0] channel_clk_low;
    logic core_phase;
    logic cfg_phase;
  } divider_state_t;

  function automatic divider_state_t expected_running(int unsigned phase);
    divider_state_t state;
    state.core_count = phase[0];
    state.cfg_count = phase[1:0];
    state.channel_count = {CHANNELS{phase[0]}};
    state.core_clk_high = !phase[0];
    state.cfg_clk_high = phase == 0;
    state.channel_clk_high = {CHANNELS{!phase[0]}};
    state.core_clk_low = 1'b0;
    state.cfg_clk_low = 1'b0;
    state.channel_clk_low = '0;
    state.core_phase = phase[0];
    state.cfg_phase = phase == 3;
    return state;
  endfunction

  function automatic divider_state_t expected_held();
    divider_state_t state;
    state.core_count = 1'b0;
    state.cfg_count = '0;
    state.channel_count = '0;
    state.core_clk_high = 1'b0;
    state.cfg_clk_high = 1'b0;
    state.channel_clk_high = '0;
    state.core_clk_low = 1'b0;
    state.cfg_clk_low = 1'b0;
    state.channel_clk_low = '0;
    state.core_phase = 1'b0;
    state.cfg_phase = 1'b0;
    return state;
  endfunction

  // check windows
  // A window opens at each release and closes at the next reset or shift
  // entry. The dividers run unaligned while rst_n is low, so after a reset
  // release they must look held within HOLD_LIMIT lane cycles. Then they must
  // run from a phase_ref mark: the first lane cycle that differs from the
  // held state must already be the second cycle of a cfg period, and every
  // later one in phase.
  typedef enum {CLOSED, SETTLING, WAITING, RUNNING} window_t;

  window_t window = CLOSED;
  string window_name;
  int wait_cycles;
  int releases = 0;
  int shift_exits = 0;
  int mismatches = 0;
  int reported = 0;

  task automatic count_mismatch(string message, int unsigned phase);
    mismatches++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("%t mismatch after %s, lane cycle %0d of 4: %s", $realtime, window_name, phase, message);
    end
  endtask

  task automatic mismatch(string what, logic [1:0] expected, logic [1:0] seen, int unsigned phase);
    count_mismatch($sformatf("%s expected %0b, seen %0b", what, expected, seen), phase);
  endtask

  task automatic compare(divider_state_t seen, divider_state_t expected, int unsigned phase);
    string channel_name;
    if (seen.core_count !== expected.core_count) begin
      mismatch("core divider count", 2'(expected.core_count), 2'(seen.core_count), phase);
    end
    if (seen.cfg_count !== expected.cfg_count) begin
      mismatch("cfg divider count", 2'(expected.cfg_count), 2'(seen.cfg_count), phase);
    end
    if (seen.core_clk_high !== expected.core_clk_high) begin
      mismatch("core_clk, high lane half", 2'(expected.core_clk_high), 2'(seen.core_clk_high), phase);
    end
    if (seen.cfg_clk_high !== expected.cfg_clk_high) begin
      mismatch("cfg_clk, high lane half", 2'(expected.cfg_clk_high), 2'(seen.cfg_clk_high), phase);
    end
    if (seen.core_clk_low !== expected.core_clk_low) begin
      mismatch("core_clk, low lane half", 2'(expected.core_clk_low), 2'(seen.core_clk_low), phase);
    end
    if (seen.cfg_clk_low !== expected.cfg_clk_low) begin
      mismatch("cfg_clk, low lane half", 2'(expected.cfg_clk_low), 2'(seen.cfg_clk_low), phase);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_name = $sformatf("u_channel%0d", channel);
      if (seen.channel_count[channel] !== expected.channel_count[channel]) begin
        mismatch({channel_name, " core divider count"}, 2'(expected.channel_count[channel]),
                 2'(seen.channel_count[channel]), phase);
      end
      if (seen.channel_clk_high[channel] !== expected.channel_clk_high[channel]) begin
        mismatch({channel_name, " core_clk, high lane half"}, 2'(expected.channel_clk_high[channel]),
                 2'(seen.channel_clk_high[channel]), phase);
      end
      if (seen.channel_clk_low[channel] !== expected.channel_clk_low[channel]) begin
        mismatch({channel_name, " core_clk, low lane half"}, 2'(expected.channel_clk_low[channel]),
                 2'(seen.channel_clk_low[channel]), phase);
      end
    end
    if (seen.core_phase !== expected.core_phase) begin
      mismatch("core_phase", 2'(expected.core_phase), 2'(seen.core_phase), phase);
    end
    if (seen.cfg_phase !== expected.cfg_phase) begin
      mismatch("cfg_phase", 2'(expected.cfg_phase), 2'(seen.cfg_phase), phase);
    end
  endtask

  function automatic bit same(divider_state_t seen, divider_state_t expected);
    return seen.core_count === expected.core_count && seen.cfg_count === expected.cfg_count
           && seen.channel_count === expected.channel_count && seen.core_clk_high === expected.core_clk_high
           && seen.cfg_clk_high === expected.cfg_clk_high && seen.channel_clk_high === expected.channel_clk_high
           && seen.core_clk_low === expected.core_clk_low && seen.cfg_clk_low === expected.cfg_clk_low
           && seen.channel_clk_low === expected.channel_clk_low && seen.core_phase === expected.core_phase
           && seen.cfg_phase === expected.cfg_phase;
  endfunction

  divider_state_t seen;
  int unsigned seen_phase;

  always @(posedge lane_clk) begin
    #(LANE_HALF / 2);
    seen_phase = lane_phase;
    seen.core_count = dut.u_core_divider.count;
    seen.cfg_count = dut.u_cfg_divider.count;
    seen.channel_count = {dut.u_channel3.u_core_divider.count, dut.u_channel2.u_core_divider.count,
                          dut.u_channel1.u_core_divider.count, dut.u_channel0.u_core_divider.count};
    seen.core_clk_high = dut.core_clk;
    seen.cfg_clk_high = dut.cfg_clk;
    seen.channel_clk_high = {dut.u_channel3.core_clk, dut.u_channel2.core_clk, dut.u_channel1.core_clk,
                             dut.u_channel0.core_clk};
    seen.core_phase = core_phase;
    seen.cfg_phase = cfg_phase;

    @(negedge lane_clk);
    #(LANE_HALF / 2);
    seen.core_clk_low = dut.core_clk;
    seen.cfg_clk_low = dut.cfg_clk;
    seen.channel_clk_low = {dut.u_channel3.core_clk, dut.u_channel2.core_clk, dut.u_channel1.core_clk,
                            dut.u_channel0.core_clk};

    case (window)
      SETTLING: begin
        if (same(seen, expected_held())) begin
          window = WAITING;
        end else begin
          wait_cycles++;
          if (wait_cycles > HOLD_LIMIT) begin
            count_mismatch($sformatf("dividers not held %0d lane cycles after it", HOLD_LIMIT), seen_phase);
            window = CLOSED;
          end
        end
      end
      WAITING: begin
        if (same(seen, expected_held())) begin
          wait_cycles++;
          if (wait_cycles > START_LIMIT) begin
            count_mismatch($sformatf("dividers still held %0d lane cycles after it", START_LIMIT), seen_phase);
            window = CLOSED;
          end
        end else begin
          window = RUNNING;
          releases++;
          compare(seen, expected_running(seen_phase), seen_phase);
        end
      end
      RUNNING: compare(seen, expected_running(seen_phase), seen_phase);
      default: ;
    endcase
  end

  // stimulus
  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clk);
  endtask

  // A point in the lane cycle that starts now, never on a lane edge
  task automatic random_lane_offset();
    int offset_ps;
    offset_ps = $urandom_range(1, LANE_PERIOD_PS - 1);
    if (offset_ps == LANE_PERIOD_PS / 2) begin
      offset_ps++;
    end
    #(offset_ps * 1ps);
  endtask

  task automatic reset_pulse(int index);
    @(posedge lane_clk);
    random_lane_offset();
    window = CLOSED;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_cycles(RESET_CYCLES + $urandom_range(0, 40));
    random_lane_offset();
    window_name = $sformatf("reset release %0d", index);
    wait_cycles = 0;
    window = SETTLING;
    rst_n = 1'b1;
    lane_cycles($urandom_range(0, 3));
    random_lane_offset();
    cfg_rst_n = 1'b1;
  endtask

  // Shift mode is entered and left while lane_clk and scan_clk are both low,
  // as the tester switches it, so the root mux makes no short pulse.
  task automatic shift_pulse(int index);
    @(negedge lane_clk);
    #(LANE_HALF * $urandom_range(10, 90) / 100.0);
    window = CLOSED;
    scan_en = 1'b1;
    #(SCAN_HALF);
    repeat ($urandom_range(10, 30)) begin
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
    @(negedge lane_clk);
    #(LANE_HALF * $urandom_range(10, 90) / 100.0);
    window_name = $sformatf("shift exit %0d", index);
    wait_cycles = 0;
    window = WAITING;
    scan_en = 1'b0;
    shift_exits++;
  endtask

  // The resets start unknown and first fall in the first lane cycle, so the
  // dividers start from X as after power-up.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int index = 1; index <= RESETS; index++) begin
      reset_pulse(index);
      lane_cycles($urandom_range(100, 200));
      if (index % 5 == 2) begin
        shift_pulse(shift_exits + 1);
        lane_cycles($urandom_range(100, 200));
      end
    end
    window = CLOSED;

    $display("DIVIDER PHASE: %0d releases, %0d mismatches", releases, mismatches);
    if (mismatches != 0 || releases < RESETS + shift_exits) begin
      $fatal(1, "divider phase check failed: %0d mismatches, %0d of %0d releases seen running", mismatches,
             releases, RESETS + shift_exits);
    end
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "divider phase check timed out");
  end

endmodule
