`timescale 1ns / 1ps

// Self-checking top-level testbench of coronado_lra
module coronado_lra_tb;
  import lra_pkg::*;

  localparam int LANES = CHANNELS * LAMBDAS;
  localparam int RING = 2048;
  localparam int ERROR_LIMIT = 40;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SEQ_COMMAND = 12'h010;
  localparam logic [11:0] REG_SEQ_STATUS = 12'h014;
  localparam logic [11:0] REG_SEQ_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_SEQ_SETTLE = 12'h01C;
  localparam int LANE_ENABLE = 'h00;
  localparam int LINK_STATUS = 'h04;
  localparam int ERROR = 'h08;
  localparam int DROPPED_FLITS = 'h0C;
  localparam int DROPPED_WORDS = 'h10;
  localparam int CONTROL = 'h14;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4101;
  localparam logic [31:0] LINK_UP = 32'h0007_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [11:0] channel_reg(int channel, int offset);
    return 12'h100 + 12'(32 * channel + offset);
  endfunction

  // ---------------------------------------------------------------------------
  // ports

  logic lane_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic phase_ref = 1'b0;
  wire core_phase;
  wire cfg_phase;

  wire [LANES*PHY_WIDTH-1:0] phy_rx_data;
  wire [LANES*PHY_WIDTH-1:0] phy_tx_data;

  logic [CHANNELS*FLIT_WIDTH-1:0] d2d_tx_flit = '0;
  logic [CHANNELS-1:0] d2d_tx_valid = '0;
  wire [CHANNELS-1:0] d2d_tx_credit;
  wire [CHANNELS*FLIT_WIDTH-1:0] d2d_rx_flit;
  wire [CHANNELS-1:0] d2d_rx_valid;
  logic [CHANNELS-1:0] d2d_rx_credit = '0;
  wire [CHANNELS-1:0] d2d_ready;

  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [AXI_DATA_WIDTH-1:0] axi_wdata = '0;
  logic [AXI_DATA_WIDTH/8-1:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [AXI_ADDR_WIDTH-1:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [AXI_DATA_WIDTH-1:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;

  wire [LANES-1:0] pctl_req;
  wire [LANES-1:0] pctl_ack;

  coronado_lra dut (
    .lane_clk(lane_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phase_ref(phase_ref),
    .core_phase(core_phase),
    .cfg_phase(cfg_phase),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .d2d_tx_flit(d2d_tx_flit),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_credit(d2d_tx_credit),
    .d2d_rx_flit(d2d_rx_flit),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_credit(d2d_rx_credit),
    .d2d_ready(d2d_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .pctl_req(pctl_req),
    .pctl_ack(pctl_ack)
  );

  // ---------------------------------------------------------------------------
  // far end models

  logic cross_link = 1'b0;
  logic [4*LANES-1:0] delay = '0;
  logic [CHANNELS-1:0] hold_rx = '0;
  logic [LANES-1:0] noise = '0;
  logic [LANES-1:0] zero = '0;
  logic [LANES-1:0] cut_arm = '0;
  logic [7:0] cut_training_mask = '0;
  wire [LANES-1:0] cut_done;
  logic [CHANNELS-1:0] replay = '0;
  int replay_shift = 0;
  wire [LANES-1:0] retuning;

  logic bench_hold = 1'b0;
  // from a random start state, outputs are judged only once a reset edge has acted
  logic reset_acted = 1'b0;
  longint block_reset_end = 0;
  int ack_delay = 12;
  int release_delay = 3;
  int slow_delay = 400;
  logic [LANES-1:0] ack_slow = '0;
  logic [LANES-1:0] overlap_ok = '0;
  int photonics_requests;
  int photonics_early_falls;
  int photonics_overlaps;
  int photonics_errors;

  longint lane_cycle = 0;

  lra_tb_phy_link u_link (
    .lane_clk(lane_clk),
    .low_half(lane_cycle[0] == 1'b0),
    .cross_link(cross_link),
    .delay(delay),
    .retuning(retuning),
    .hold_rx(hold_rx),
    .noise(noise),
    .zero(zero),
    .cut_arm(cut_arm),
    .cut_training_mask(cut_training_mask),
    .cut_done(cut_done),
    .replay(replay),
    .replay_shift(replay_shift),
    .phy_tx_data(phy_tx_data),
    .phy_rx_data(phy_rx_data)
  );

  lra_tb_photonics #(
    .WAVELENGTHS(LANES)
  ) u_photonics (
    .lane_clk(lane_clk),
    .lane_phase(lane_cycle[1:0]),
    .pctl_req(pctl_req),
    .pctl_ack(pctl_ack),
    .ack_delay(ack_delay),
    .release_delay(release_delay),
    .slow_delay(slow_delay),
    .slow(ack_slow),
    .pause(bench_hold || !reset_acted || scan_en),
    .overlap_ok(overlap_ok),
    .retuning(retuning),
    .requests(photonics_requests),
    .early_falls(photonics_early_falls),
    .overlaps(photonics_overlaps),
    .errors(photonics_errors)
  );

  // ---------------------------------------------------------------------------
  // clocks and time base
  //
  // Lane cycle n follows lane_clk rise n. Core edges are the even rises and cfg
  // edges the rises that are multiples of four, as phase_ref marks them. The
  // bench samples and drives at falling edges only, so it never races a clock
  // that the gates derive from lane_clk.

  real period_ns = 0.888889;
  string test_name = "workload";
  longint watchdog_cycles = 200000;
  int error_count = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) lane_clk = ~lane_clk;
    end
  end

  always @(posedge lane_clk) begin
    lane_cycle <= lane_cycle + 1;
  end

  function automatic longint core_cycle();
    return lane_cycle >>> 1;
  endfunction

  // phase reference: 0 in step, 1 always high; none before phase_start
  int phase_mode = 0;
  longint extra_phase_pulse = -1;
  longint phase_start = 0;

  // The phase run starts at power-up, with rst_n low from the first lane
  // cycle and phase_ref running at once or from a later lane cycle.
  initial begin
    if ($test$plusargs("test=phase")) begin
      rst_n = 1'b0;
      phase_start = $urandom_range(1) ? 0 : $urandom_range(9, 40);
    end
  end

  always @(negedge lane_clk) begin
    if (lane_cycle < phase_start) begin
      phase_ref = 1'b0;
    end else if (phase_mode == 1) begin
      phase_ref = 1'b1;
    end else begin
      phase_ref = (lane_cycle[1:0] == 2'd3) || (lane_cycle == extra_phase_pulse);
    end
  end

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at lane cycle %0d (%t): %s", lane_cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", lane_cycle, message);
  endfunction

  task automatic end_run();
    string state [2];
    string offsets [2];
    state[0] = "training";
    state[1] = "running";
    offsets[0] = "even";
    offsets[1] = "odd";
    note($sformatf("confirmed-marker count restarted on a mask change %0d, %0d, %0d and %0d times", mask_restarts[0],
                   mask_restarts[1], mask_restarts[2], mask_restarts[3]));
    for (int running = 0; running < 2; running++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (retrain_seen[running][parity] > 0) begin
          note($sformatf("CONTROL retrains from %s at %s offsets: %0d, training marker %0d to %0d core cycles after the handshake",
                         state[running], offsets[parity], retrain_seen[running][parity],
                         retrain_delay_min[running][parity], retrain_delay_max[running][parity]));
        end
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in +test=%s", error_count, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic wait_lane(int cycles);
    repeat (cycles) @(negedge lane_clk);
  endtask

  task automatic wait_core_pre();
    do begin
      @(negedge lane_clk);
    end while (lane_cycle[0] != 1'b1);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) wait_core_pre();
  endtask

  task automatic wait_cfg_pre();
    do begin
      @(negedge lane_clk);
    end while (lane_cycle[1:0] != 2'd3);
  endtask

  task automatic wait_cfg_post();
    do begin
      @(negedge lane_clk);
    end while (lane_cycle[1:0] != 2'd0);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  int reset_epoch = 0;
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  longint last_write_accept = -1;
  longint last_read_accept = -1;
  int write_w_delay = 0;
  int write_aw_delay = 0;
  int write_b_delay = 0;
  int read_r_delay = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int epoch;
    int waited;
    int w_wait;
    int aw_wait;
    int b_wait;
    bit accepted;
    bit b_seen;
    bit done;
    logic [1:0] b_first;
    longint accept_cycle;

    while (write_busy) begin
      wait_cfg_post();
    end
    write_busy = 1'b1;
    epoch = reset_epoch;
    response = 2'bxx;
    accepted = 0;
    b_seen = 0;
    done = 0;
    waited = 0;
    w_wait = write_w_delay;
    aw_wait = write_aw_delay;
    b_wait = write_b_delay;
    accept_cycle = -1;
    b_first = 2'b00;

    wait_cfg_post();
    axi_awaddr = address;
    axi_awvalid = (aw_wait == 0);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = (w_wait == 0);
    axi_bready = (b_wait == 0);

    while (!done) begin
      wait_cfg_pre();
      if (reset_epoch != epoch) begin
        break;
      end
      if (!accepted) begin
        if (axi_awready !== axi_wready) begin
          fail($sformatf("AXI: awready %b and wready %b differ (address %h)", axi_awready, axi_wready, address));
        end
        if ((axi_awready === 1'b1 || axi_wready === 1'b1) && !(axi_wvalid && axi_awvalid)) begin
          fail($sformatf("AXI: write to %h accepted before both address and data were valid", address));
        end
        if (axi_awready === 1'b1 && axi_wvalid && axi_awvalid) begin
          accepted = 1;
          accept_cycle = lane_cycle >>> 2;
          for (int c = 0; c < CHANNELS; c++) begin
            if (address[11:2] == channel_reg(c, CONTROL) >> 2 && data[0] && strobe[0]) begin
              control_accept[c] = core_cycle() + 1;
            end
            if (address[11:2] == channel_reg(c, LANE_ENABLE) >> 2 && strobe[0]) begin
              enable_accept[c] = core_cycle() + 1;
            end
          end
        end
      end else if (axi_bvalid === 1'b1) begin
        if (!b_seen) begin
          b_seen = 1;
          b_first = axi_bresp;
          if ((lane_cycle >>> 2) != accept_cycle + 1) begin
            fail($sformatf("AXI: write response %0d cfg cycles after acceptance, expected 1",
                           (lane_cycle >>> 2) - accept_cycle));
          end
        end else if (axi_bresp !== b_first) begin
          fail("AXI: bresp changed while bvalid waited for bready");
        end
        if (axi_bready) begin
          response = axi_bresp;
          done = 1;
        end
      end else if (b_seen) begin
        fail("AXI: bvalid fell before bready");
      end

      wait_cfg_post();
      if (reset_epoch != epoch) begin
        break;
      end
      if (accepted) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        last_write_accept = accept_cycle;
      end else begin
        if (w_wait > 0) begin
          w_wait--;
          axi_wvalid = (w_wait == 0);
        end
        if (aw_wait > 0) begin
          aw_wait--;
          axi_awvalid = (aw_wait == 0);
        end
      end
      if (b_seen && b_wait > 0) begin
        b_wait--;
        axi_bready = (b_wait == 0);
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI: write to %h not answered after 400 cfg cycles", address));
        break;
      end
    end

    if (!done && reset_epoch != epoch) begin
      // reset ended the transfer
      @(negedge lane_clk);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int epoch;
    int waited;
    int r_wait;
    bit accepted;
    bit r_seen;
    bit done;
    logic [33:0] r_first;
    longint accept_cycle;

    while (read_busy) begin
      wait_cfg_post();
    end
    read_busy = 1'b1;
    epoch = reset_epoch;
    data = 'x;
    response = 2'bxx;
    accepted = 0;
    r_seen = 0;
    done = 0;
    waited = 0;
    r_wait = read_r_delay;
    accept_cycle = -1;
    r_first = '0;

    wait_cfg_post();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = (r_wait == 0);

    while (!done) begin
      wait_cfg_pre();
      if (reset_epoch != epoch) begin
        break;
      end
      if (!accepted) begin
        if (axi_arready === 1'b1) begin
          accepted = 1;
          accept_cycle = lane_cycle >>> 2;
        end
      end else if (axi_rvalid === 1'b1) begin
        if (!r_seen) begin
          r_seen = 1;
          r_first = {axi_rresp, axi_rdata};
          if ((lane_cycle >>> 2) != accept_cycle + 1) begin
            fail($sformatf("AXI: read data %0d cfg cycles after acceptance, expected 1",
                           (lane_cycle >>> 2) - accept_cycle));
          end
        end else if ({axi_rresp, axi_rdata} !== r_first) begin
          fail("AXI: rdata or rresp changed while rvalid waited for rready");
        end
        if (axi_rready) begin
          data = axi_rdata;
          response = axi_rresp;
          done = 1;
        end
      end else if (r_seen) begin
        fail("AXI: rvalid fell before rready");
      end

      wait_cfg_post();
      if (reset_epoch != epoch) begin
        break;
      end
      if (accepted) begin
        axi_arvalid = 1'b0;
        last_read_accept = accept_cycle;
      end
      if (r_seen && r_wait > 0) begin
        r_wait--;
        axi_rready = (r_wait == 0);
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI: read of %h not answered after 400 cfg cycles", address));
        break;
      end
    end

    if (!done && reset_epoch != epoch) begin
      @(negedge lane_clk);
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("AXI: write %h to %h answered %b, expected OKAY", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("AXI: read of %h answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // flit records
  //
  // Every flit that the adapter model presents gets a record in its channel's
  // ring. The TX line monitor and the RX scoreboard walk the ring in order.

  logic [FLIT_WIDTH-1:0] record_flit [CHANNELS][RING];
  longint record_sent [CHANNELS][RING];
  longint record_line [CHANNELS][RING];
  longint record_arrival [CHANNELS][RING];
  longint record_last [CHANNELS][RING];
  int record_first_lane [CHANNELS][RING];
  int unsigned sent_count [CHANNELS];
  int unsigned line_count [CHANNELS];
  int unsigned received_count [CHANNELS];

  // test controls, per channel
  int tx_mode [CHANNELS];
  int tx_gap_percent = 40;
  int tx_budget [CHANNELS];
  int rx_mode [CHANNELS];
  int rx_gap_percent = 30;
  int code_percent = 0;
  logic loss_ok [CHANNELS];
  logic retrain_ok [CHANNELS];
  int expected_dropped_words [CHANNELS];
  logic drop_ok [CHANNELS];
  int lost_seen [CHANNELS];
  int dropped_seen [CHANNELS];

  // adapter state
  int tx_credits [CHANNELS];
  int rx_credits [CHANNELS];
  int rx_owed [CHANNELS];
  logic ready_seen [CHANNELS];
  logic next_valid [CHANNELS];
  logic [FLIT_WIDTH-1:0] next_flit [CHANNELS];
  logic next_credit [CHANNELS];
  logic [FLIT_WIDTH-1:0] crafted_flit [CHANNELS][16];
  int crafted_head [CHANNELS];
  int crafted_tail [CHANNELS];
  int tx_credit_pulses [CHANNELS];

  // measurements
  logic window_open = 1'b0;
  int window_rx [CHANNELS];
  int window_tx [CHANNELS];
  logic latency_measure = 1'b0;
  logic latency_window = 1'b0;
  longint rx_window_max2 [CHANNELS];
  longint rx_window_norm [CHANNELS];
  // flits whose words span two core cycles at the TX pins
  int straddled_count [CHANNELS];
  int unstraddled_count [CHANNELS];
  longint rx_straddle_max2 [CHANNELS];
  longint rx_unstraddled_max2 [CHANNELS];
  string rx_straddle_trace [CHANNELS];
  longint rx_latency_max2 = 0;
  longint rx_latency_min2 = 1000;
  longint tx_latency_max = 0;
  longint tx_latency_min = 1000;
  longint rx_latency_channel2 [CHANNELS];
  longint rx_norm_channel [CHANNELS];
  logic measure_changes = 1'b0;
  int worst_change_idle = 0;
  int changes_measured = 0;
  logic retune_measure = 1'b0;
  longint retune_lane_cycles = 0;
  longint retune_words = 0;

  // TX line monitor state
  int line_state [CHANNELS];
  logic [7:0] line_mask [CHANNELS];
  logic [63:0] line_key [CHANNELS][LAMBDAS];
  logic [7:0] line_sequence [CHANNELS];
  int line_words [CHANNELS];
  logic [FLIT_WIDTH-1:0] line_flit [CHANNELS];
  longint line_first [CHANNELS];
  int line_first_lane [CHANNELS];
  int line_tail [CHANNELS];
  longint line_last_training [CHANNELS];
  logic line_data_since_training [CHANNELS];
  logic line_far_flag [CHANNELS];
  logic [7:0] line_request [CHANNELS];
  int line_changes [CHANNELS];
  int line_skips [CHANNELS];
  int line_retrains [CHANNELS];
  int line_data_words [CHANNELS];
  int line_training_markers [CHANNELS];
  int line_unaligned_markers [CHANNELS];
  int line_aligned_run [CHANNELS];
  int mask_restarts [CHANNELS] = '{default: 0};
  longint mask_change_at [CHANNELS] = '{default: -1};
  int run_before_change [CHANNELS];
  int line_after_far [CHANNELS];
  logic line_far_zero [CHANNELS];
  longint line_transition [CHANNELS];
  logic line_waiting [CHANNELS];
  longint line_change_at [CHANNELS];
  longint line_drain_at [CHANNELS];
  longint line_join_gap [CHANNELS];
  longint line_retrain_gap [CHANNELS];
  longint line_run_at [CHANNELS];
  logic [PHY_WIDTH-1:0] low_word [LANES];

  // CONTROL retrain to its first training marker, checked on every retrain.
  // We count core cycles from the cfg_clk edge that completes the write
  // handshake (awvalid, wvalid, awready and wready high) to the core edge that
  // launches the low PHY word of the training marker on every lane of its
  // mask. Coronado-LRA interface, section Registers, gives it as 5 in the
  // paragraph on a write of 1 to CONTROL[0].
  localparam int RETRAIN_MARKER_MIN = 5;
  localparam int RETRAIN_MARKER_MAX = 5;

  longint control_accept [CHANNELS];

  // LANE_ENABLE write to its change marker, in core cycles from the same
  // handshake edge to the core edge that launches the marker's low PHY word.
  // Coronado-LRA interface, section Registers, gives it as 4 for a running
  // transmitter with no idle tail and a far end out of training, in the
  // paragraph on LANE_ENABLE writes. We record the first change marker after
  // each such write, up to four in a row.
  localparam int ENABLE_MARKER_DELAY = 4;

  longint enable_accept [CHANNELS];
  longint enable_delay [CHANNELS][4];
  logic [7:0] enable_mask [CHANNELS][4];
  int enable_markers [CHANNELS];
  longint restart_marker [CHANNELS];
  int restart_offset [CHANNELS];
  // retrains seen, by running or training and by the parity of the offset
  int retrain_seen [2][2];
  int retrain_delay_min [2][2];
  int retrain_delay_max [2][2];

  // change cost: TX gap at the pins, then the RX stall seen in the normalized latency
  longint change_cycle [CHANNELS];
  int change_gap [CHANNELS];
  logic change_gap_open [CHANNELS];
  logic change_pending [CHANNELS];
  longint previous_last [CHANNELS];
  longint previous_norm [CHANNELS];
  logic previous_valid [CHANNELS];

  // Cycles without data at the TX pins from a watched change marker until the
  // step closes the window, returns to training included (1 armed, 2 counting)
  int gap_watch [CHANNELS] = '{default: 0};
  int watched_gap [CHANNELS] = '{default: 0};

  // The last two training markers of each transmitter, newest first, and the
  // first change marker of a watched channel against the far end's training
  // (1 armed, 2 seen). The margin is in lane cycles at the pins.
  longint training_at [CHANNELS][2];
  logic [7:0] training_lanes [CHANNELS][2];
  int hold_watch [CHANNELS] = '{default: 0};
  longint hold_change_at [CHANNELS];
  longint hold_margin [CHANNELS];
  logic [7:0] line_mask_before [CHANNELS];

  initial begin
    for (int running = 0; running < 2; running++) begin
      for (int parity = 0; parity < 2; parity++) begin
        retrain_seen[running][parity] = 0;
        retrain_delay_min[running][parity] = 1000;
        retrain_delay_max[running][parity] = -1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      sent_count[c] = 0;
      line_count[c] = 0;
      received_count[c] = 0;
      tx_mode[c] = 0;
      tx_budget[c] = -1;
      rx_mode[c] = 0;
      loss_ok[c] = 1'b0;
      retrain_ok[c] = 1'b0;
      expected_dropped_words[c] = 0;
      drop_ok[c] = 1'b0;
      lost_seen[c] = 0;
      dropped_seen[c] = 0;
      crafted_head[c] = 0;
      crafted_tail[c] = 0;
      tx_credit_pulses[c] = 0;
      window_rx[c] = 0;
      window_tx[c] = 0;
      line_changes[c] = 0;
      line_skips[c] = 0;
      line_retrains[c] = 0;
      line_data_words[c] = 0;
      line_training_markers[c] = 0;
      line_unaligned_markers[c] = 0;
      rx_latency_channel2[c] = 0;
      rx_norm_channel[c] = 0;
      control_accept[c] = -1;
      enable_accept[c] = -1;
      enable_markers[c] = 0;
      restart_marker[c] = -1;
      flush_channel(c);
    end
  end

  function automatic int source_of(int receiver);
    return cross_link ? (receiver ^ 1) : receiver;
  endfunction

  function automatic int receiver_of(int source);
    return cross_link ? (source ^ 1) : source;
  endfunction

  function automatic int lane_delay(int receiver, int lane);
    return int'(delay[4 * (receiver * LAMBDAS + lane) +: 4]);
  endfunction

  function automatic void flush_channel(int c);
    received_count[c] = sent_count[c];
    line_count[c] = sent_count[c];
    line_state[c] = 0;
    line_mask[c] = '0;
    line_words[c] = 0;
    line_tail[c] = 0;
    line_sequence[c] = 8'd1;
    line_last_training[c] = -1;
    line_data_since_training[c] = 1'b0;
    line_far_flag[c] = 1'b0;
    line_training_markers[c] = 0;
    line_aligned_run[c] = 0;
    line_after_far[c] = 0;
    line_far_zero[c] = 1'b1;
    line_transition[c] = -1;
    line_waiting[c] = 1'b0;
    line_change_at[c] = -1000;
    line_drain_at[c] = -1000;
    line_join_gap[c] = -1;
    line_retrain_gap[c] = -1;
    line_run_at[c] = -1;
    training_at[c] = '{-1000, -1000};
    training_lanes[c] = '{8'h00, 8'h00};
    control_accept[c] = -1;
    enable_accept[c] = -1;
    tx_credits[c] = 0;
    rx_credits[c] = 0;
    rx_owed[c] = 0;
    ready_seen[c] = 1'b0;
    next_valid[c] = 1'b0;
    next_credit[c] = 1'b0;
    change_gap_open[c] = 1'b0;
    change_pending[c] = 1'b0;
    previous_valid[c] = 1'b0;
    for (int l = 0; l < LAMBDAS; l++) begin
      lane_left[c][l] = 0;
    end
  endfunction

  function automatic logic [FLIT_WIDTH-1:0] random_flit();
    logic [FLIT_WIDTH-1:0] flit;
    for (int i = 0; i < FLIT_WIDTH / 32; i++) begin
      flit[32*i +: 32] = $urandom;
    end
    if (code_percent > 0) begin
      // payload words that equal the lane word codes
      for (int w = 0; w < WORDS_PER_FLIT; w++) begin
        if ($urandom_range(99) < code_percent) begin
          case ($urandom_range(5))
            0: flit[64*w +: 64] = IDLE_WORD;
            1: flit[64*w +: 64] = SKIP_WORD;
            2: flit[64*w +: 64] = make_marker(8'hFF, 8'h01, 8'd0, 8'hFF);
            3: flit[64*w +: 64] = make_marker(8'($urandom), 8'h00, 8'($urandom_range(1, 255)),
                                              8'($urandom_range(1, 255)));
            4: flit[64*w +: 64] = make_marker(8'h7F, 8'h00, 8'd0, 8'h7F);
            default: flit[64*w +: 64] = {MARKER_CODE, 32'hFF00_0123, 16'hBEEF};
          endcase
        end
      end
    end
    return flit;
  endfunction

  // ---------------------------------------------------------------------------
  // per-falling-edge work

  always @(negedge lane_clk) begin
    check_grants();
    check_phase_outputs();

    if (rst_n !== 1'b1 || scan_en || bench_hold || !reset_acted) begin
      for (int c = 0; c < CHANNELS; c++) begin
        flush_channel(c);
      end
    end

    if (lane_cycle[0] == 1'b0) begin
      for (int i = 0; i < LANES; i++) begin
        low_word[i] = phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        drive_adapter(c, core_cycle());
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (rst_n === 1'b1 && !scan_en && !bench_hold && reset_acted) begin
          decode_line(c, core_cycle());
          sample_adapter(c, core_cycle());
        end
      end
      if (lane_cycle[1:0] == 2'd3 && !bench_hold && reset_acted) begin
        check_requests();
      end
    end

    if (lane_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: +test=%s still running after %0d lane cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      end_run();
    end
  end

  // grant outputs are low from the first moment of either reset, pctl_req from
  // the first cfg edge in it
  logic phase_check = 1'b0;
  logic [LANES-1:0] previous_req = '0;
  int request_log [$];
  longint request_rise [LANES];
  longint request_length [LANES];
  longint request_settle [LANES];
  int settle_cycles = 64;
  longint lane_left [CHANNELS][LAMBDAS];

  function automatic void check_grants();
    if (!reset_acted) begin
      return;
    end
    if (rst_n === 1'b0) begin
      if (d2d_ready !== '0 || d2d_tx_credit !== '0 || d2d_rx_valid !== '0) begin
        fail($sformatf("rst_n low: d2d_ready %b, d2d_tx_credit %b, d2d_rx_valid %b, expected all low",
                       d2d_ready, d2d_tx_credit, d2d_rx_valid));
      end
    end
    if (rst_n === 1'b0 || cfg_rst_n === 1'b0) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("reset: AXI awready %b wready %b arready %b bvalid %b rvalid %b, expected all low",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (pctl_req !== '0 && reset_cfg_edge) begin
        fail($sformatf("reset: pctl_req %h after a cfg edge in reset, expected 0", pctl_req));
      end
    end
  endfunction

  // pctl_req comes straight from its cfg register, so it falls on the first
  // cfg edge in reset, the one that ends lane cycle 3 mod 4
  logic reset_cfg_edge = 1'b0;

  always @(posedge lane_clk) begin
    if (rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
      reset_cfg_edge <= 1'b0;
    end else if (lane_cycle[1:0] == 2'd3) begin
      reset_cfg_edge <= 1'b1;
    end
  end

  // core_phase and cfg_phase mark the lane cycle before each core and cfg edge
  function automatic void check_phase_outputs();
    if (phase_check && !scan_en && rst_n === 1'b1 && d2d_ready === '1) begin
      if (core_phase !== lane_cycle[0] || cfg_phase !== (lane_cycle[1:0] == 2'd3)) begin
        fail($sformatf("core_phase %b cfg_phase %b in lane cycle %0d mod 4, expected %b %b", core_phase,
                       cfg_phase, lane_cycle[1:0], lane_cycle[0], lane_cycle[1:0] == 2'd3));
      end
    end
  endfunction

  // a request only for a wavelength that carries nothing in either direction
  function automatic void check_requests();
    for (int w = 0; w < LANES; w++) begin
      if (pctl_req[w] === 1'b1 && !previous_req[w]) begin
        int c;
        int l;
        c = w / LAMBDAS;
        l = w % LAMBDAS;
        request_log.push_back(w);
        request_rise[w] = lane_cycle >>> 2;
        if (line_mask[c][l] || line_mask[receiver_of(c)][l] || line_mask[source_of(c)][l]) begin
          fail($sformatf("pctl_req[%0d] rose while lane %0d is still in a transmit mask (channel %0d %h, far %h)",
                         w, l, c, line_mask[c], line_mask[receiver_of(c)]));
        end else begin
          longint left;
          left = lane_left[c][l] > lane_left[receiver_of(c)][l] ? lane_left[c][l] : lane_left[receiver_of(c)][l];
          request_settle[w] = (lane_cycle - left) >>> 2;
          if (request_settle[w] < settle_cycles) begin
            fail($sformatf("pctl_req[%0d] rose %0d cfg cycles after the lane left both transmit masks, SEQ_SETTLE %0d",
                           w, request_settle[w], settle_cycles));
          end
        end
      end
    end
    for (int w = 0; w < LANES; w++) begin
      if (pctl_req[w] !== 1'b1 && previous_req[w]) begin
        request_length[w] = (lane_cycle >>> 2) - request_rise[w];
      end
    end
    previous_req = pctl_req;
  endfunction

  // ---------------------------------------------------------------------------
  // D2D adapter model

  function automatic bit want_send(int c, longint cycle);
    if (crafted_head[c] != crafted_tail[c]) begin
      return 1;
    end
    if (tx_budget[c] == 0) begin
      return 0;
    end
    case (tx_mode[c])
      1: return 1;
      2: return $urandom_range(99) >= tx_gap_percent;
      3: return (cycle % 16) == 0;
      default: return 0;
    endcase
  endfunction

  function automatic void sample_adapter(int c, longint cycle);
    logic [FLIT_WIDTH-1:0] flit;

    if (d2d_ready[c] !== 1'b1) begin
      if (d2d_rx_valid[c] === 1'b1) begin
        fail($sformatf("channel %0d: d2d_rx_valid while d2d_ready is low", c));
      end
      ready_seen[c] = 1'b0;
      tx_credits[c] = 0;
      rx_credits[c] = 0;
      rx_owed[c] = 0;
      next_valid[c] = 1'b0;
      next_credit[c] = 1'b0;
      return;
    end

    if (!ready_seen[c]) begin
      ready_seen[c] = 1'b1;
      tx_credits[c] = TX_FIFO_DEPTH;
      rx_credits[c] = D2D_RX_CREDITS;
      rx_owed[c] = 0;
    end

    // TX credits
    if (d2d_tx_credit[c] === 1'b1) begin
      tx_credit_pulses[c]++;
      tx_credits[c]++;
      if (tx_credits[c] > TX_FIFO_DEPTH) begin
        fail($sformatf("channel %0d: TX credit returned beyond the %0d that the FIFO holds", c, TX_FIFO_DEPTH));
        tx_credits[c] = TX_FIFO_DEPTH;
      end
    end

    // RX flits and credits; our own return in this cycle counts first
    if (d2d_rx_credit[c] === 1'b1) begin
      rx_credits[c]++;
    end
    if (d2d_rx_valid[c] === 1'b1) begin
      if (rx_credits[c] == 0) begin
        fail($sformatf("channel %0d: RX flit sent without a credit", c));
      end else begin
        rx_credits[c]--;
      end
      rx_owed[c]++;
      flit = d2d_rx_flit[FLIT_WIDTH*c +: FLIT_WIDTH];
      receive_flit(c, source_of(c), flit, cycle);
      if (window_open) begin
        window_rx[c]++;
      end
    end

    // next cycle
    next_valid[c] = 1'b0;
    if (tx_credits[c] > 0 && want_send(c, cycle + 1)) begin
      if (sent_count[c] - received_count[c] >= RING - 16) begin
        fail($sformatf("channel %0d: more than %0d flits outstanding", c, RING - 16));
      end else begin
        if (crafted_head[c] != crafted_tail[c]) begin
          next_flit[c] = crafted_flit[c][crafted_head[c] % 16];
          crafted_head[c]++;
        end else begin
          next_flit[c] = random_flit();
          if (tx_budget[c] > 0) begin
            tx_budget[c]--;
          end
        end
        next_valid[c] = 1'b1;
        tx_credits[c]--;
      end
    end

    next_credit[c] = 1'b0;
    if (rx_owed[c] > 0) begin
      case (rx_mode[c])
        0: next_credit[c] = 1'b1;
        1: next_credit[c] = $urandom_range(99) >= rx_gap_percent;
        default: next_credit[c] = 1'b0;
      endcase
      if (next_credit[c]) begin
        rx_owed[c]--;
      end
    end
  endfunction

  // junk offered while d2d_ready is low, which no port may accept
  logic junk_in_reset = 1'b0;
  logic junk_in_scan = 1'b0;

  function automatic void drive_adapter(int c, longint cycle);
    int unsigned index;
    if ((junk_in_reset && reset_acted && d2d_ready[c] !== 1'b1) || junk_in_scan) begin
      d2d_tx_valid[c] = 1'($urandom);
      d2d_rx_credit[c] = 1'($urandom);
      d2d_tx_flit[FLIT_WIDTH*c +: FLIT_WIDTH] = random_flit();
      return;
    end
    if (d2d_ready[c] !== 1'b1 || !ready_seen[c] || bench_hold || !reset_acted) begin
      d2d_tx_valid[c] = 1'b0;
      d2d_rx_credit[c] = 1'b0;
      return;
    end
    d2d_tx_valid[c] = next_valid[c];
    d2d_rx_credit[c] = next_credit[c];
    if (next_valid[c]) begin
      index = sent_count[c] % RING;
      d2d_tx_flit[FLIT_WIDTH*c +: FLIT_WIDTH] = next_flit[c];
      record_flit[c][index] = next_flit[c];
      record_sent[c][index] = cycle;
      record_line[c][index] = -1;
      record_arrival[c][index] = -1;
      record_last[c][index] = -1;
      sent_count[c]++;
      if (window_open) begin
        window_tx[c]++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // RX scoreboard

  function automatic string flit_difference(logic [FLIT_WIDTH-1:0] got, logic [FLIT_WIDTH-1:0] expected);
    string text;
    text = "";
    for (int w = 0; w < WORDS_PER_FLIT; w++) begin
      if (got[64*w +: 64] !== expected[64*w +: 64]) begin
        text = {text, $sformatf(" word%0d %h/%h", w, got[64*w +: 64], expected[64*w +: 64])};
      end
    end
    return text;
  endfunction

  function automatic void receive_flit(int receiver, int source, logic [FLIT_WIDTH-1:0] flit, longint cycle);
    int unsigned index;
    int unsigned limit;
    longint found;
    longint latency2;
    longint norm;

    index = received_count[source];
    found = -1;
    if (index < sent_count[source] && record_flit[source][index % RING] === flit) begin
      found = index;
    end else begin
      limit = sent_count[source];
      if (limit > index + RING - 16) begin
        limit = index + RING - 16;
      end
      for (int unsigned j = index + 1; j < limit; j++) begin
        if (record_flit[source][j % RING] === flit) begin
          found = j;
          break;
        end
      end
      if (found >= 0) begin
        if (drop_ok[source]) begin
          dropped_seen[source] += int'(found - index);
        end else if (loss_ok[source]) begin
          lost_seen[source] += int'(found - index);
        end else begin
          fail($sformatf("channel %0d RX: flits #%0d to #%0d from channel %0d are missing, got #%0d", receiver,
                         index, found - 1, source, found));
        end
        change_pending[source] = 1'b0;
        previous_valid[source] = 1'b0;
      end else begin
        for (int j = 1; j <= 64 && j <= int'(index); j++) begin
          if (record_flit[source][(index - j) % RING] === flit) begin
            fail($sformatf("channel %0d RX: flit #%0d from channel %0d delivered again (expected #%0d)", receiver,
                           index - j, source, index));
            return;
          end
        end
        if (index < sent_count[source]) begin
          fail($sformatf("channel %0d RX: flit does not match #%0d from channel %0d:%s", receiver, index, source,
                         flit_difference(flit, record_flit[source][index % RING])));
          received_count[source] = index + 1;
        end else begin
          fail($sformatf("channel %0d RX: flit that channel %0d never sent", receiver, source));
        end
        previous_valid[source] = 1'b0;
        return;
      end
    end

    received_count[source] = int'(found) + 1;
    index = int'(found) % RING;
    if (record_arrival[source][index] < 0) begin
      if (!loss_ok[source]) begin
        fail($sformatf("channel %0d RX: flit #%0d never appeared at the TX pins of channel %0d", receiver, found,
                       source));
      end
      previous_valid[source] = 1'b0;
      return;
    end

    latency2 = 2 * cycle - record_arrival[source][index];
    rx_latency_channel2[receiver] = latency2;
    if (latency_window && latency2 > rx_window_max2[receiver]) begin
      rx_window_max2[receiver] = latency2;
    end
    if (latency_window && record_last[source][index] != record_line[source][index] / 2) begin
      straddled_count[receiver]++;
      if (latency2 > rx_straddle_max2[receiver]) begin
        rx_straddle_max2[receiver] = latency2;
        rx_straddle_trace[receiver] = $sformatf(
            "flit #%0d: first word on lane %0d (delay %0d) at the TX pins in lane cycle %0d and the RX pins in lane cycle %0d, last word at the TX pins in core cycle %0d, d2d_rx_valid in core cycle %0d",
            found, record_first_lane[source][index], lane_delay(receiver, record_first_lane[source][index]),
            record_line[source][index], record_arrival[source][index], record_last[source][index], cycle);
      end
    end else if (latency_window) begin
      unstraddled_count[receiver]++;
      if (latency2 > rx_unstraddled_max2[receiver]) rx_unstraddled_max2[receiver] = latency2;
    end
    if (latency_measure) begin
      if (latency2 > rx_latency_max2) rx_latency_max2 = latency2;
      if (latency2 < rx_latency_min2) rx_latency_min2 = latency2;
    end

    // normalized to the last word, so a stall after a change shows as a step
    norm = cycle - record_last[source][index];
    rx_norm_channel[receiver] = norm;
    if (latency_window && norm > rx_window_norm[receiver]) begin
      rx_window_norm[receiver] = norm;
    end
    if (measure_changes && change_pending[source] && !change_gap_open[source] && previous_valid[source] &&
        record_last[source][index] > change_cycle[source] && previous_last[source] < change_cycle[source]) begin
      longint stall;
      int idle;
      stall = norm - previous_norm[source];
      if (stall < 0) stall = 0;
      idle = change_gap[source] + int'(stall);
      changes_measured++;
      if (idle > worst_change_idle) worst_change_idle = idle;
      change_pending[source] = 1'b0;
    end
    previous_last[source] = record_last[source][index];
    previous_norm[source] = norm;
    previous_valid[source] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // TX line monitor: decodes each channel's transmitted lane words as the
  // specification defines them and checks the stream against the records

  function automatic void line_match(int c, logic [FLIT_WIDTH-1:0] flit, longint cycle);
    int unsigned index;
    longint found;
    found = -1;
    index = line_count[c];
    if (index < sent_count[c] && record_flit[c][index % RING] === flit) begin
      found = index;
    end else if (loss_ok[c]) begin
      for (int unsigned j = index + 1; j < sent_count[c] && j < index + 64; j++) begin
        if (record_flit[c][j % RING] === flit) begin
          found = j;
          break;
        end
      end
    end
    if (found < 0) begin
      if (index < sent_count[c]) begin
        fail($sformatf("channel %0d TX pins: flit does not match #%0d:%s", c, index,
                       flit_difference(flit, record_flit[c][index % RING])));
        line_count[c] = index + 1;
      end else begin
        fail($sformatf("channel %0d TX pins: a flit that was never sent", c));
      end
      return;
    end
    index = int'(found) % RING;
    record_line[c][index] = 2 * line_first[c];
    record_arrival[c][index] = 2 * line_first[c] + lane_delay(receiver_of(c), line_first_lane[c]);
    record_last[c][index] = cycle;
    record_first_lane[c][index] = line_first_lane[c];
    if (latency_measure) begin
      longint latency;
      latency = line_first[c] - record_sent[c][index];
      if (latency > tx_latency_max) tx_latency_max = latency;
      if (latency < tx_latency_min) tx_latency_min = latency;
    end
    line_count[c] = int'(found) + 1;
  endfunction

  // a transmitter leaves training only after TRAIN_CONFIRM markers sent with
  // its receiver aligned and far_aligned set
  function automatic void check_confirmed(int c, longint cycle);
    line_run_at[c] = cycle;
    if (line_aligned_run[c] < TRAIN_CONFIRM || line_after_far[c] < TRAIN_CONFIRM) begin
      fail($sformatf("channel %0d TX: data after %0d aligned training markers in a row, %0d since the far end aligned",
                     c, line_aligned_run[c], line_after_far[c]));
    end
    if (cycle - line_last_training[c] < TRAIN_INTERVAL) begin
      fail($sformatf("channel %0d TX: data %0d cycles after the last training marker, expected at least %0d", c,
                     cycle - line_last_training[c], TRAIN_INTERVAL));
    end
  endfunction

  function automatic void seed_keys(int c);
    for (int l = 0; l < LAMBDAS; l++) begin
      line_key[c][l] = key_seed(l);
    end
  endfunction

  // Offsets are from the last marker of either kind to the handshake edge, and
  // the grid parity is that of the last training marker against the cfg edges.
  function automatic void check_retrain_delay(int c, longint cycle);
    longint delay;
    longint last_marker;
    longint offset;
    int running;
    int parity;
    string state;
    delay = cycle - control_accept[c];
    running = line_state[c] == 2;
    state = "training";
    if (running) state = "running";
    last_marker = line_last_training[c] > line_change_at[c] ? line_last_training[c] : line_change_at[c];
    // a regular marker between the handshake and the retrain's one
    offset = control_accept[c] - last_marker;
    if (offset < 0) offset += TRAIN_INTERVAL;
    parity = int'(offset % 2);
    retrain_seen[running][parity]++;
    if (delay < retrain_delay_min[running][parity]) retrain_delay_min[running][parity] = int'(delay);
    if (delay > retrain_delay_max[running][parity]) retrain_delay_max[running][parity] = int'(delay);
    note($sformatf("channel %0d: CONTROL retrain from %s, %0d core cycles after the last marker (grid parity %0d, %0d words of a flit sent), training marker %0d core cycles after the handshake",
                   c, state, offset, (line_last_training[c] % 2 + 2) % 2,
                   line_words[c], delay));
    if (delay < RETRAIN_MARKER_MIN || delay > RETRAIN_MARKER_MAX) begin
      fail($sformatf("channel %0d TX: training marker %0d core cycles after the CONTROL write handshake, expected %0d to %0d",
                     c, delay, RETRAIN_MARKER_MIN, RETRAIN_MARKER_MAX));
    end
  endfunction

  // lane cycle in which a training marker sent in the given core cycle has
  // reached the receiver on the latest of the lanes that carried it
  function automatic longint marker_arrival(int receiver, longint cycle, logic [7:0] lanes);
    int latest;
    latest = 0;
    for (int l = 0; l < LAMBDAS; l++) begin
      if (lanes[l] && lane_delay(receiver, l) > latest) latest = lane_delay(receiver, l);
    end
    return 2 * cycle + 1 + latest;
  endfunction

  // A change marker that leaves the pins of channel c must come at least
  // TRAIN_INTERVAL core cycles after the far end's last training marker
  // reached its receiver. The receiver's own pipeline adds to the real gap,
  // so this is a lower bound.
  function automatic void check_far_hold(int c, longint cycle);
    int far;
    longint arrival;
    far = source_of(c);
    arrival = marker_arrival(c, training_at[far][0], training_lanes[far][0]);
    if (arrival > 2 * cycle) begin
      arrival = marker_arrival(c, training_at[far][1], training_lanes[far][1]);
    end
    hold_watch[c] = 2;
    hold_change_at[c] = cycle;
    hold_margin[c] = 2 * cycle - arrival;
    if (hold_margin[c] < 2 * TRAIN_INTERVAL) begin
      fail($sformatf("channel %0d TX: change marker %.1f core cycles after channel %0d's last training marker reached its receiver, expected at least %0d",
                     c, hold_margin[c] / 2.0, far, TRAIN_INTERVAL));
    end
  endfunction

  function automatic void decode_line(int c, longint cycle);
    logic [63:0] word [LAMBDAS];
    word_kind_t kind [LAMBDAS];
    logic [7:0] marker_lanes;
    int first;
    logic [63:0] marker;
    logic [7:0] flags;
    logic [7:0] number;
    logic [7:0] mask;
    logic [7:0] required;
    bit quiet;
    int data_words;

    marker_lanes = '0;
    first = -1;
    for (int l = 0; l < LAMBDAS; l++) begin
      word[l] = {phy_tx_data[PHY_WIDTH*(c*LAMBDAS+l) +: PHY_WIDTH], low_word[c*LAMBDAS+l]};
      kind[l] = classify_word(word[l]);
      if (kind[l] == WORD_MARKER) begin
        marker_lanes[l] = 1'b1;
        if (first < 0) first = l;
      end
    end

    if (marker_lanes != 0) begin
      bit restart;
      bit mask_changed;
      marker = word[first];
      flags = marker[39:32];
      number = marker[31:24];
      mask = marker[23:16];
      for (int l = 0; l < LAMBDAS; l++) begin
        if (marker_lanes[l] && word[l] !== marker) begin
          fail($sformatf("channel %0d TX: different markers in one cycle (lane %0d %h, lane %0d %h)", c, first,
                         marker, l, word[l]));
        end
      end
      if (flags[7:1] != 0) begin
        fail($sformatf("channel %0d TX: marker flags %h, bits 7:1 must be zero", c, flags));
      end

      if (number == 8'd0) begin
        // training marker
        if (mask == 0 || (mask & ~marker_lanes) != 0) begin
          fail($sformatf("channel %0d TX: training marker for mask %h on lanes %h", c, mask, marker_lanes));
        end

        // the marker that a CONTROL retrain sends, unless a regular one comes first
        restart = 0;
        if (control_accept[c] >= 0 &&
            !(line_state[c] == 1 && cycle - control_accept[c] < RETRAIN_MARKER_MIN &&
              cycle - line_last_training[c] == TRAIN_INTERVAL)) begin
          check_retrain_delay(c, cycle);
          if (line_state[c] == 1) begin
            restart = 1;
            restart_marker[c] = cycle;
            restart_offset[c] = int'(cycle - 1 - line_last_training[c]);
          end
          control_accept[c] = -1;
        end

        if (line_state[c] == 2) begin
          line_retrains[c]++;
          line_retrain_gap[c] = cycle - line_drain_at[c];
          // a return to training counts its confirmed markers afresh
          line_aligned_run[c] = 0;
          // the far receiver drops the partial flit, which is sent again whole
          expected_dropped_words[receiver_of(c)] += line_words[c];
          if (!loss_ok[c] && !retrain_ok[c]) begin
            fail($sformatf("channel %0d TX: transmitter returned to training", c));
          end
        end else if (line_state[c] == 1 && !line_data_since_training[c] && !restart &&
                     cycle - line_last_training[c] != TRAIN_INTERVAL) begin
          fail($sformatf("channel %0d TX: training markers %0d cycles apart, expected %0d", c,
                         cycle - line_last_training[c], TRAIN_INTERVAL));
        end
        if (line_words[c] != 0 && !loss_ok[c] && !retrain_ok[c]) begin
          fail($sformatf("channel %0d TX: training marker after %0d words of a flit", c, line_words[c]));
        end
        for (int l = 0; l < LAMBDAS; l++) begin
          if (line_mask[c][l] && !mask[l]) begin
            lane_left[c][l] = lane_cycle;
          end
        end
        mask_changed = line_state[c] == 1 && mask != line_mask[c];
        line_state[c] = 1;
        line_mask[c] = mask;
        line_sequence[c] = 8'd1;
        line_words[c] = 0;
        line_tail[c] = 0;
        line_last_training[c] = cycle;
        training_at[c] = '{cycle, training_at[c][0]};
        training_lanes[c] = '{marker_lanes, training_lanes[c][0]};
        line_data_since_training[c] = 1'b0;
        line_waiting[c] = sent_count[c] != line_count[c];
        line_far_flag[c] = flags[0];
        line_request[c] = marker[47:40];
        line_training_markers[c]++;
        if (!flags[0]) begin
          line_unaligned_markers[c]++;
        end
        // markers in a row with this end aligned, and markers sent after the
        // far end announced its own alignment
        if (mask_changed && line_aligned_run[c] > 0) begin
          mask_restarts[c]++;
        end
        if (mask_changed) begin
          mask_change_at[c] = cycle;
          run_before_change[c] = line_aligned_run[c];
        end
        if (mask_changed || restart) begin
          line_aligned_run[c] = 0;
        end
        line_aligned_run[c] = flags[0] ? line_aligned_run[c] + 1 : 0;
        if (cycle > line_transition[receiver_of(c)]) begin
          line_after_far[c]++;
        end
        if (!flags[0]) begin
          line_far_zero[c] = 1'b1;
        end else if (line_far_zero[c]) begin
          line_far_zero[c] = 1'b0;
          line_transition[c] = cycle;
          line_after_far[receiver_of(c)] = 0;
        end
        change_gap_open[c] = 1'b0;
        change_pending[c] = 1'b0;
        seed_keys(c);
      end else if (line_state[c] != 0) begin
        // lane-set change
        required = line_mask[c] | mask;
        if (line_tail[c] > 0) begin
          fail($sformatf("channel %0d TX: change marker in the idle tail of a drain", c));
        end
        if (number != line_sequence[c]) begin
          fail($sformatf("channel %0d TX: change number %0d, expected %0d", c, number, line_sequence[c]));
        end
        if (mask == 0) begin
          fail($sformatf("channel %0d TX: change to an empty mask", c));
        end
        if ((required & ~marker_lanes) != 0) begin
          fail($sformatf("channel %0d TX: change %0d to %h from %h carried on lanes %h only", c, number, mask,
                         line_mask[c], marker_lanes));
        end
        if (line_state[c] == 1) begin
          line_state[c] = 2;
          check_confirmed(c, cycle);
        end
        if (hold_watch[c] == 1) begin
          check_far_hold(c, cycle);
        end
        line_mask_before[c] = line_mask[c];
        line_tail[c] = (mask != line_mask[c] && (mask & ~line_mask[c]) == 0) ? DRAIN_IDLE_CYCLES : 0;
        if (line_tail[c] > 0) begin
          line_drain_at[c] = cycle;
        end
        if ((mask & ~line_mask[c]) != 0) begin
          line_join_gap[c] = cycle - line_change_at[c];
        end
        if (enable_accept[c] >= 0) begin
          if (enable_markers[c] < 4) begin
            enable_delay[c][enable_markers[c]] = cycle - enable_accept[c];
            enable_mask[c][enable_markers[c]] = mask;
          end
          enable_markers[c]++;
          enable_accept[c] = -1;
        end
        line_change_at[c] = cycle;
        for (int l = 0; l < LAMBDAS; l++) begin
          if (line_mask[c][l] && !mask[l]) begin
            lane_left[c][l] = lane_cycle;
          end
        end
        line_mask[c] = mask;
        line_request[c] = marker[47:40];
        line_sequence[c] = next_sequence(number);
        line_changes[c]++;
        seed_keys(c);
        change_cycle[c] = cycle;
        change_gap[c] = 1;
        change_gap_open[c] = 1'b1;
        change_pending[c] = measure_changes;
      end
      if (gap_watch[c] == 2) begin
        watched_gap[c]++;
      end else if (gap_watch[c] == 1 && number != 8'd0) begin
        gap_watch[c] = 2;
        watched_gap[c] = 1;
      end
      return;
    end

    if (control_accept[c] >= 0 && cycle - control_accept[c] >= RETRAIN_MARKER_MAX) begin
      fail($sformatf("channel %0d TX: no training marker %0d core cycles after the CONTROL write handshake", c,
                     cycle - control_accept[c]));
      control_accept[c] = -1;
    end

    if (line_state[c] == 0) begin
      return;
    end

    // data in the slot of the next marker, when flits wait
    if (line_state[c] == 1 && line_waiting[c] && cycle - line_last_training[c] <= TRAIN_INTERVAL + DRAIN_IDLE_CYCLES) begin
      for (int l = 0; l < LAMBDAS; l++) begin
        if (line_mask[c][l] && kind[l] != WORD_IDLE && cycle - line_last_training[c] != TRAIN_INTERVAL) begin
          fail($sformatf("channel %0d TX: first word after training %0d cycles after the last marker, expected %0d",
                         c, cycle - line_last_training[c], TRAIN_INTERVAL));
          break;
        end
      end
    end

    quiet = 0;
    data_words = 0;
    for (int l = 0; l < LAMBDAS; l++) begin
      if (!line_mask[c][l] && kind[l] != WORD_IDLE) begin
        fail($sformatf("channel %0d TX: %s word %h on lane %0d outside the transmit mask %h", c, kind[l].name(),
                       word[l], l, line_mask[c]));
      end
      if (line_mask[c][l]) begin
        case (kind[l])
          WORD_IDLE: quiet = 1;
          WORD_SKIP: begin
            if (quiet) begin
              fail($sformatf("channel %0d TX: skip word on lane %0d above an idle or skip word", c, l));
            end
            quiet = 1;
            line_key[c][l] = key_next(line_key[c][l]);
            line_skips[c]++;
          end
          default: begin
            if (quiet) begin
              fail($sformatf("channel %0d TX: data on lane %0d above an idle or skip word", c, l));
            end
            if (line_tail[c] > 0) begin
              fail($sformatf("channel %0d TX: data on lane %0d in the idle tail of a drain", c, l));
            end
            if (line_state[c] == 1) begin
              line_state[c] = 2;
              check_confirmed(c, cycle);
            end
            line_data_since_training[c] = 1'b1;
            if (line_words[c] == 0) begin
              line_first[c] = cycle;
              line_first_lane[c] = l;
            end
            line_flit[c][64*line_words[c] +: 64] = word[l] ^ line_key[c][l];
            line_key[c][l] = key_next(line_key[c][l]);
            line_words[c]++;
            line_data_words[c]++;
            data_words++;
            if (line_words[c] == WORDS_PER_FLIT) begin
              line_match(c, line_flit[c], cycle);
              line_words[c] = 0;
            end
          end
        endcase
      end
    end

    if (line_tail[c] > 0) begin
      line_tail[c]--;
    end
    if (change_gap_open[c]) begin
      if (data_words > 0) begin
        change_gap_open[c] = 1'b0;
      end else begin
        change_gap[c]++;
      end
    end
    if (gap_watch[c] == 2 && data_words == 0) begin
      watched_gap[c]++;
    end
    if (retune_measure && line_state[c] == 2 && $countones(line_mask[c]) < LAMBDAS && line_tail[c] == 0 &&
        !change_gap_open[c]) begin
      retune_lane_cycles += $countones(line_mask[c]);
      retune_words += data_words;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  task automatic assert_resets(input bit block, input bit config_only);
    @(posedge lane_clk);
    #0.1;
    reset_epoch++;
    if (block) rst_n = 1'b0;
    if (config_only) cfg_rst_n = 1'b0;
    reset_acted = 1'b1;
    #0.01;
    check_grants();
  endtask

  task automatic release_resets();
    @(posedge lane_clk);
    #0.1;
    if (rst_n !== 1'b1) begin
      block_reset_end = core_cycle();
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // both resets for a number of lane cycles, from a chosen lane phase
  task automatic pulse_resets(input bit block, input bit config_only, input int cycles);
    assert_resets(block, config_only);
    repeat (cycles - 1) @(posedge lane_clk);
    release_resets();
  endtask

  task automatic wait_ready(input int limit = 400);
    int waited;
    waited = 0;
    while (d2d_ready !== '1) begin
      wait_core_pre();
      waited++;
      if (waited > limit) begin
        fail($sformatf("d2d_ready %b not all high %0d core cycles after reset", d2d_ready, limit));
        return;
      end
    end
  endtask

  task automatic wait_link(input int c, input logic [7:0] tx_mask, input logic [7:0] rx_mask,
                           input int limit = 3000);
    logic [31:0] status;
    longint start;
    start = core_cycle();
    forever begin
      reg_read(channel_reg(c, LINK_STATUS), status);
      if (status[18:16] == 3'b111 && status[7:0] == tx_mask && status[15:8] == rx_mask) begin
        return;
      end
      if (core_cycle() - start > limit) begin
        fail($sformatf("channel %0d: LINK_STATUS %h after %0d core cycles, expected running and aligned with masks %h/%h",
                       c, status, limit, tx_mask, rx_mask));
        return;
      end
      wait_core(8);
    end
  endtask

  task automatic wait_all_links(input logic [7:0] mask = 8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_link(c, mask, mask);
    end
  endtask

  // both TX monitors of a link show the mask
  task automatic wait_line_mask(input int c, input logic [7:0] mask, input int limit = 600);
    longint start;
    start = core_cycle();
    while (line_mask[c] != mask || line_tail[c] != 0 || line_mask[receiver_of(c)] != mask ||
           line_tail[receiver_of(c)] != 0) begin
      wait_core_pre();
      if (core_cycle() - start > limit) begin
        fail($sformatf("channel %0d: transmit masks %h and %h at the pins, expected %h", c, line_mask[c],
                       line_mask[receiver_of(c)], mask));
        return;
      end
    end
    wait_core(4);
  endtask

  task automatic set_traffic(input int mode);
    for (int c = 0; c < CHANNELS; c++) begin
      tx_mode[c] = mode;
    end
  endtask

  // stop sending and wait until every flit is through
  task automatic quiesce(input int limit = 4000);
    longint start;
    longint last_progress;
    longint total;
    longint previous_total;
    bit busy;
    set_traffic(0);
    start = core_cycle();
    last_progress = start;
    previous_total = -1;
    wait_core(4);
    forever begin
      busy = 0;
      total = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        total += received_count[c] + line_count[c];
        if (received_count[c] != sent_count[c] || next_valid[c] || crafted_head[c] != crafted_tail[c]) begin
          busy = 1;
        end
      end
      if (!busy) begin
        return;
      end
      if (total != previous_total) begin
        previous_total = total;
        last_progress = core_cycle();
      end
      if (core_cycle() - last_progress > 400 || core_cycle() - start > limit) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (received_count[c] != sent_count[c]) begin
            if (drop_ok[c]) begin
              dropped_seen[c] += int'(sent_count[c] - received_count[c]);
            end else if (loss_ok[c]) begin
              lost_seen[c] += int'(sent_count[c] - received_count[c]);
            end else begin
              fail($sformatf("channel %0d: flits #%0d to #%0d never arrived (TX pins reached #%0d)", c,
                             received_count[c], sent_count[c] - 1, line_count[c]));
            end
            received_count[c] = sent_count[c];
            line_count[c] = sent_count[c];
          end
        end
        return;
      end
      wait_core_pre();
    end
  endtask

  // ---------------------------------------------------------------------------
  // delays

  function automatic void set_lane_delay(int receiver, int lane, int lag);
    delay[4 * (receiver * LAMBDAS + lane) +: 4] = 4'(lag);
  endfunction

  // within one receiver the spread must fit the deskew: base 0 or 1, then up to six more
  function automatic void random_delays();
    for (int r = 0; r < CHANNELS; r++) begin
      int base;
      base = $urandom_range(1);
      for (int l = 0; l < LAMBDAS; l++) begin
        set_lane_delay(r, l, base + $urandom_range(6));
      end
    end
  endfunction

  function automatic string delay_text(int receiver);
    string text;
    text = "";
    for (int l = 0; l < LAMBDAS; l++) begin
      text = {text, $sformatf("%h", 4'(lane_delay(receiver, l)))};
    end
    return text;
  endfunction

  logic words_may_drop = 1'b1;
  logic [31:0] dropped_words_start [CHANNELS];

  task automatic bring_up(input bit crossed, input bit randomize_delays = 1);
    cross_link = crossed;
    if (randomize_delays) random_delays();
    for (int r = 0; r < CHANNELS; r++) begin
      note($sformatf("channel %0d receives from channel %0d, lane delays %s", r, source_of(r), delay_text(r)));
    end
    pulse_resets(1, 1, 128);
    phase_check = 1'b1;
    wait_ready();
    wait_all_links();
    // One marker aligns the far receiver, the next sets far_aligned, and
    // TRAIN_CONFIRM more with both set end the training.
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(channel_reg(c, DROPPED_WORDS), dropped_words_start[c]);
      expected_dropped_words[c] = 0;
      if (line_training_markers[c] != 2 + TRAIN_CONFIRM) begin
        fail($sformatf("channel %0d: %0d training markers before data at a common link-up, expected %0d", c,
                       line_training_markers[c], 2 + TRAIN_CONFIRM));
      end
    end
    words_may_drop = 1'b0;
    note("all links up");
  endtask

  // ---------------------------------------------------------------------------
  // sequencer

  task automatic sequencer_start(input int c, input logic [7:0] lanes);
    reg_write(REG_SEQ_COMMAND, {1'b1, 21'd0, 2'(c), lanes});
  endtask

  task automatic sequencer_wait(output logic [31:0] status, input int limit = 20000);
    longint start;
    bit seen_busy;
    start = core_cycle();
    seen_busy = 0;
    forever begin
      reg_read(REG_SEQ_STATUS, status);
      if (status[0]) seen_busy = 1;
      if (!status[0] && (seen_busy || status[18:16] != 0)) begin
        return;
      end
      if (core_cycle() - start > limit) begin
        fail($sformatf("sequencer still busy after %0d core cycles (SEQ_STATUS %h)", limit, status));
        return;
      end
      wait_core(8);
    end
  endtask

  task automatic sequencer_run(input int c, input logic [7:0] lanes, input logic [2:0] expected_flags);
    logic [31:0] status;
    sequencer_start(c, lanes);
    sequencer_wait(status);
    if (status[18:16] !== expected_flags) begin
      fail($sformatf("sequencer on channel %0d lanes %h: SEQ_STATUS %h, expected flags %b", c, lanes, status,
                     expected_flags));
    end
    if (status[18:16] != 0) begin
      reg_write(REG_SEQ_STATUS, {13'd0, status[18:16], 16'd0});
    end
  endtask

  // ---------------------------------------------------------------------------
  // end of run

  task automatic final_checks(input logic [7:0] mask = 8'hFF);
    logic [31:0] value;
    quiesce();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, LINK_STATUS), LINK_UP | {16'd0, mask, mask}, 32'h0007_FFFF,
                 $sformatf("final LINK_STATUS channel %0d", c));
      expect_reg(channel_reg(c, ERROR), 32'h0, 32'h3, $sformatf("final ERROR channel %0d", c));
      expect_reg(channel_reg(c, DROPPED_FLITS), 32'h0, 32'hFFFF_FFFF, $sformatf("final DROPPED_FLITS channel %0d", c));
      if (!words_may_drop) begin
        expect_reg(channel_reg(c, DROPPED_WORDS), dropped_words_start[c] + expected_dropped_words[c], 32'hFFFF_FFFF,
                   $sformatf("DROPPED_WORDS channel %0d without errors", c));
      end
      if (line_request[c] !== mask) begin
        fail($sformatf("channel %0d: last marker announced request %h, expected %h", c, line_request[c], mask));
      end
      if (lost_seen[c] != 0 || dropped_seen[c] != 0) begin
        note($sformatf("channel %0d: %0d flits lost in allowed windows, %0d dropped", c, lost_seen[c],
                       dropped_seen[c]));
      end
    end
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'h0007_0001, "final SEQ_STATUS");
    expect_reg(REG_STATUS, 32'h0, 32'h1, "final STATUS");
    if (photonics_errors != 0) begin
      fail($sformatf("photonics model saw %0d handshake errors", photonics_errors));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d flits sent, %0d changes, %0d skips, %0d training markers at the TX pins", c,
                     sent_count[c], line_changes[c], line_skips[c], line_training_markers[c]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // shared steps of the runs

  logic phase_strict = 1'b0;
  logic ready_hold_check = 1'b0;

  always @(negedge lane_clk) begin
    if (phase_strict && !scan_en && rst_n === 1'b1) begin
      if ((core_phase === 1'b1 && lane_cycle[0] != 1'b1) || (cfg_phase === 1'b1 && lane_cycle[1:0] != 2'd3)) begin
        fail($sformatf("core_phase %b cfg_phase %b high in lane cycle %0d mod 4", core_phase, cfg_phase,
                       lane_cycle[1:0]));
      end
    end
    if (ready_hold_check && d2d_ready !== '1) begin
      fail($sformatf("d2d_ready %b fell during a configuration reset", d2d_ready));
    end
  end

  task automatic measure_latency(input int cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      rx_window_max2[c] = 0;
      rx_window_norm[c] = 0;
      straddled_count[c] = 0;
      unstraddled_count[c] = 0;
      rx_straddle_max2[c] = 0;
      rx_unstraddled_max2[c] = 0;
      rx_straddle_trace[c] = "";
    end
    latency_window = 1'b1;
    wait_core(cycles);
    latency_window = 1'b0;
  endtask

  task automatic set_lane_enable(input int c, input logic [7:0] mask);
    reg_write(channel_reg(c, LANE_ENABLE), {24'd0, mask});
  endtask

  task automatic arm_cut(input int c, input logic [7:0] lanes);
    cut_arm[c*LAMBDAS +: LAMBDAS] = lanes;
  endtask

  task automatic wait_cut(input int c, input logic [7:0] lanes, input int limit = 2000);
    longint start;
    start = core_cycle();
    while ((cut_done[c*LAMBDAS +: LAMBDAS] & lanes) != lanes) begin
      wait_core_pre();
      if (core_cycle() - start > limit) begin
        fail($sformatf("channel %0d: no marker to cut on lanes %h", c, lanes));
        break;
      end
    end
    cut_arm[c*LAMBDAS +: LAMBDAS] = '0;
  endtask

  task automatic wait_error_bit(input int c, input int bit_index, input int limit = 3000);
    logic [31:0] value;
    longint start;
    start = core_cycle();
    forever begin
      reg_read(channel_reg(c, ERROR), value);
      if (value[bit_index]) return;
      if (core_cycle() - start > limit) begin
        reg_read(channel_reg(c, LINK_STATUS), value);
        fail($sformatf("channel %0d: ERROR[%0d] not set after %0d core cycles (LINK_STATUS %h, %0d flits through)",
                       c, bit_index, limit, value, received_count[source_of(c)]));
        return;
      end
      wait_core(8);
    end
  endtask

  // A request can also wait for the handshakes recorded at the last block
  // reset, unknown after power-up, until SEQ_TIMEOUT cfg cycles (4096, two
  // core cycles each) after that reset, so the limit counts from then at the
  // earliest.
  task automatic wait_request(input int wavelength, input int limit = 4000);
    longint start;
    start = core_cycle();
    if (start < block_reset_end + 2 * 4096) begin
      start = block_reset_end + 2 * 4096;
    end
    while (pctl_req[wavelength] !== 1'b1) begin
      wait_core_pre();
      if (core_cycle() - start > limit) begin
        fail($sformatf("pctl_req[%0d] not raised after %0d core cycles", wavelength, limit));
        return;
      end
    end
  endtask

  // CONTROL retrain: nothing lost or repeated, only the partial flit's words counted
  task automatic retrain(input int c, input logic [7:0] mask);
    int retrains_before;
    longint start;
    retrain_ok[c] = 1'b1;
    retrains_before = line_retrains[c];
    reg_write(channel_reg(c, CONTROL), 32'h1);
    start = core_cycle();
    while (line_retrains[c] == retrains_before) begin
      wait_core_pre();
      if (core_cycle() - start > 200) begin
        fail($sformatf("channel %0d: CONTROL retrain sent no training marker", c));
        break;
      end
    end
    wait_link(c, mask, mask);
    wait_link(receiver_of(c), mask, mask);
    wait_core(40);
    retrain_ok[c] = 1'b0;
  endtask

  task automatic wait_tx_idle(input int c);
    while (crafted_head[c] != crafted_tail[c] || next_valid[c] || line_count[c] != sent_count[c]) begin
      wait_core_pre();
    end
    wait_core(4);
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // R7 (more than 256 flits per buffer), R10 R11, activity for power

  task automatic run_workload();
    real worst_rate;
    real rate;
    watchdog_cycles = 60000;
    bring_up(1);
    set_traffic(1);
    wait_core(300);

    for (int c = 0; c < CHANNELS; c++) begin
      window_rx[c] = 0;
      window_tx[c] = 0;
    end
    window_open = 1'b1;
    wait_core(2000);
    window_open = 1'b0;
    worst_rate = 2.0;
    for (int c = 0; c < CHANNELS; c++) begin
      rate = ((window_rx[c] < window_tx[c]) ? window_rx[c] : window_tx[c]) / 2000.0;
      note($sformatf("channel %0d: %0d flits in, %0d flits out in 2000 core cycles, RX latency %.1f", c,
                     window_tx[c], window_rx[c], rx_latency_channel2[c] / 2.0));
      if (rate < worst_rate) worst_rate = rate;
    end
    if (worst_rate < 1.0) begin
      fail($sformatf("sustained rate %.3f flits per core cycle, expected 1.0", worst_rate));
    end

    // isolated flits: buffer empty, credits held
    quiesce();
    latency_measure = 1'b1;
    set_traffic(3);
    wait_core(16 * 40);
    quiesce();
    latency_measure = 1'b0;
    if (rx_latency_max2 > 20) begin
      fail($sformatf("RX latency %.1f core cycles, limit 10", rx_latency_max2 / 2.0));
    end
    if (tx_latency_max > 8) begin
      fail($sformatf("TX latency %0d core cycles, limit 8", tx_latency_max));
    end

    set_traffic(1);
    wait_core(600);
    final_checks();
    $display("FIGURE flits_per_cycle %.3f", worst_rate);
    $display("FIGURE rx_latency_cycles %.1f", rx_latency_max2 / 2.0);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE cycles %0d", core_cycle());
  endtask

  // ---------------------------------------------------------------------------
  // retune
  // R9 (retune at full rate), S1 (both directions drained before the request),
  // LANE_ENABLE written during a retune, two lanes in one command

  task automatic run_retune();
    int lanes [CHANNELS];
    int requests_before;
    logic [31:0] status;
    real bits;
    lanes = '{3, 0, 7, 5};
    watchdog_cycles = 120000;
    bring_up(1);
    set_traffic(1);
    wait_core(200);

    measure_changes = 1'b1;
    retune_measure = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      requests_before = photonics_requests;
      request_log.delete();
      sequencer_run(c, 8'(1 << lanes[c]), 3'b000);
      if (photonics_requests != requests_before + 1 || request_log.size() != 1 ||
          request_log[0] != c * LAMBDAS + lanes[c]) begin
        fail($sformatf("retune of channel %0d lane %0d: %0d requests seen", c, lanes[c],
                       photonics_requests - requests_before));
      end
      wait_line_mask(c, 8'hFF);
      wait_core(50);
    end
    measure_changes = 1'b0;
    retune_measure = 1'b0;

    // two lanes, and lane 6 drained by software while lane 2 is out
    ack_delay = 80;
    request_log.delete();
    sequencer_start(0, 8'h24);
    wait_request(2);
    set_lane_enable(0, 8'hBF);
    wait_line_mask(0, 8'hBB);
    sequencer_wait(status);
    if (status[18:16] != 0) begin
      fail($sformatf("retune of channel 0 lanes 2 and 5: SEQ_STATUS %h", status));
    end
    if (request_log.size() != 2 || request_log[0] != 2 || request_log[1] != 5) begin
      fail($sformatf("retune of channel 0 lanes 2 and 5: %0d requests, expected lane 2 then lane 5",
                     request_log.size()));
    end
    wait_line_mask(0, 8'hBF);
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);
    ack_delay = 12;

    // both ends drop lane 4, and it returns only when both readmit it
    set_lane_enable(0, 8'hEF);
    set_lane_enable(1, 8'hEF);
    wait_line_mask(0, 8'hEF);
    set_lane_enable(0, 8'hFF);
    wait_core(150);
    if (line_mask[0] != 8'hEF || line_mask[1] != 8'hEF) begin
      fail($sformatf("lane 4 in masks %h and %h although only one end readmitted it", line_mask[0], line_mask[1]));
    end
    set_lane_enable(1, 8'hFF);
    wait_line_mask(0, 8'hFF);

    // drains at both ends at once, so a far change meets a local idle tail
    for (int gap = 0; gap < 12; gap += 3) begin
      fork
        set_lane_enable(2, 8'hFE);
        begin
          wait_lane(gap);
          set_lane_enable(3, 8'hFD);
        end
      join
      wait_line_mask(2, 8'hFC);
      fork
        set_lane_enable(3, 8'hFF);
        begin
          wait_lane(gap);
          set_lane_enable(2, 8'hFF);
        end
      join
      wait_line_mask(2, 8'hFF);
    end

    final_checks();
    if (photonics_early_falls != 0) begin
      fail($sformatf("%0d requests fell before their acknowledge", photonics_early_falls));
    end
    if (retune_lane_cycles == 0 || changes_measured < 8) begin
      fail($sformatf("retune measured %0d lane cycles and %0d changes", retune_lane_cycles, changes_measured));
    end
    bits = (retune_lane_cycles > 0) ? 64.0 * retune_words / retune_lane_cycles : 0.0;
    note($sformatf("%0d changes measured, worst %0d idle cycles", changes_measured, worst_change_idle));
    if (bits < 64.0) begin
      fail($sformatf("%.2f data bits per active lane per cycle while a lane is out, expected 64", bits));
    end
    if (worst_change_idle > 4) begin
      fail($sformatf("a lane-set change cost %0d idle cycles, limit 4", worst_change_idle));
    end
    $display("FIGURE retune_bits_per_lane_cycle %.2f", bits);
    $display("FIGURE idle_cycles_per_change %0d", worst_change_idle);
  endtask

  // ---------------------------------------------------------------------------
  // skew
  // R2 (odd and even delays, readmission with changed parity), R3 (no creep,
  // re-base after a drain, join past the window), R10 (latency at full spread)

  task automatic drain_and_readmit(input int c, input int lane, input int lag);
    logic [7:0] mask;
    mask = 8'hFF & ~(8'd1 << lane);
    set_lane_enable(c, mask);
    wait_line_mask(c, mask);
    wait_link(c, mask, mask);
    set_lane_delay(c, lane, lag);
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_core(40);
  endtask

  task automatic drain_and_readmit_two(input int c, input int first, input int first_lag, input int second,
                                      input int second_lag);
    logic [7:0] mask;
    mask = 8'hFF & ~(8'd1 << first) & ~(8'd1 << second);
    set_lane_enable(c, mask);
    wait_line_mask(c, mask);
    wait_link(c, mask, mask);
    set_lane_delay(c, first, first_lag);
    set_lane_delay(c, second, second_lag);
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_core(40);
  endtask

  // random drains and joins within the deskew window, one to three lanes at a time
  task automatic random_joins(input int c, input int count);
    logic [7:0] mask;
    logic [7:0] out;
    int lo;
    int hi;
    int lag;
    for (int i = 0; i < count; i++) begin
      out = '0;
      repeat ($urandom_range(1, 3)) out[$urandom_range(LAMBDAS - 1)] = 1'b1;
      mask = 8'hFF & ~out;
      set_lane_enable(c, mask);
      wait_line_mask(c, mask);
      lo = 0;
      hi = 15;
      for (int l = 0; l < LAMBDAS; l++) begin
        if (mask[l]) begin
          if (lane_delay(c, l) - 6 > lo) lo = lane_delay(c, l) - 6;
          if (lane_delay(c, l) + 6 < hi) hi = lane_delay(c, l) + 6;
        end
      end
      for (int l = 0; l < LAMBDAS; l++) begin
        if (out[l]) begin
          lag = $urandom_range(hi, lo);
          set_lane_delay(c, l, lag);
          if (lag - 6 > lo) lo = lag - 6;
          if (lag + 6 < hi) hi = lag + 6;
        end
      end
      wait_core($urandom_range(0, 20));
      set_lane_enable(c, 8'hFF);
      wait_line_mask(c, 8'hFF);
      wait_core($urandom_range(0, 30));
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h1, "random joins");
    note($sformatf("skew: channel %0d after %0d random joins, delays %s", c, count, delay_text(c)));
  endtask

  // stop one loopback channel's traffic and wait until its flits are through
  task automatic drain_traffic(input int c);
    longint start;
    tx_mode[c] = 0;
    start = core_cycle();
    while (next_valid[c] || crafted_head[c] != crafted_tail[c] || received_count[c] != sent_count[c]) begin
      wait_core_pre();
      if (core_cycle() - start > 600) begin
        fail($sformatf("channel %0d: flits #%0d to #%0d still outstanding", c, received_count[c], sent_count[c] - 1));
        return;
      end
    end
    wait_core(8);
  endtask

  // New delays on an idle loopback link do not show until the next marker, so
  // we retrain: the training marker then no longer lines up, and the receiver
  // must search again. Each lane moves by whole core cycles only, because a
  // lane whose word alignment changes under an aligned receiver splits the
  // marker into two data words. A common shift of every lane of the mask keeps
  // the relative skew, so the receiver takes the marker without a search and
  // stays aligned. Returns the RX latency after the new alignment.
  task automatic realign(input int c, input logic [7:0] mask, input int lags [LAMBDAS], output longint norm);
    int unaligned_before;
    int retrains_before;
    int shift;
    bit common;
    longint start;
    drain_traffic(c);
    common = 1;
    shift = -100;
    for (int l = 0; l < LAMBDAS; l++) begin
      if (mask[l]) begin
        if ((lags[l] - lane_delay(c, l)) % 2 != 0) begin
          fail($sformatf("channel %0d: realign moves lane %0d by an odd delay", c, l));
        end
        if (shift == -100) begin
          shift = lags[l] - lane_delay(c, l);
        end else if (lags[l] - lane_delay(c, l) != shift) begin
          common = 0;
        end
      end
    end
    for (int l = 0; l < LAMBDAS; l++) begin
      set_lane_delay(c, l, lags[l]);
    end
    wait_core(8);
    retrain_ok[c] = 1'b1;
    unaligned_before = line_unaligned_markers[c];
    retrains_before = line_retrains[c];
    reg_write(channel_reg(c, CONTROL), 32'h1);
    start = core_cycle();
    while (common ? line_retrains[c] == retrains_before : line_unaligned_markers[c] == unaligned_before) begin
      wait_core_pre();
      if (core_cycle() - start > 200) begin
        if (common) begin
          fail($sformatf("channel %0d: CONTROL retrain sent no training marker", c));
        end else begin
          fail($sformatf("channel %0d: receiver did not search again after a retrain with lane delays %s", c,
                         delay_text(c)));
        end
        break;
      end
    end
    tx_mode[c] = 1;
    wait_link(c, mask, mask);
    if (common && line_unaligned_markers[c] != unaligned_before) begin
      fail($sformatf("channel %0d: receiver searched again after a common shift of %0d lane cycles (delays %s)", c,
                     shift, delay_text(c)));
    end
    wait_core(60);
    norm = 0;
    repeat (50) begin
      wait_core_pre();
      if (rx_norm_channel[c] > norm) norm = rx_norm_channel[c];
    end
    retrain_ok[c] = 1'b0;
  endtask

  // every lane of one loopback channel as the latest, the earliest, a late
  // joiner and a lane left out of training, from equal delays of base + 2
  task automatic lane_sweep(input int c, input int base);
    int lags [LAMBDAS];
    int late [4];
    longint norm;
    longint first_norm;
    logic [7:0] mask;
    late = '{5, 4, 3, 6};

    // The latest delay is the same in every step, and so must be the latency.
    for (int step = 0; step < LAMBDAS; step++) begin
      for (int l = 0; l < LAMBDAS; l++) lags[l] = base + 2 + 2 * ((l + step) % 2);
      lags[step] = base + 6;
      lags[(step + 4) % LAMBDAS] = base;
      realign(c, 8'hFF, lags, norm);
      if (step == 0) begin
        first_norm = norm;
      end else if (norm != first_norm) begin
        fail($sformatf("channel %0d: RX latency %0d with delays %s, %0d with the same latest delay before", c, norm,
                       delay_text(c), first_norm));
      end
    end
    note($sformatf("skew: channel %0d aligned with each lane the latest, RX latency %0d", c, first_norm));

    // every lane one core cycle later and back, with no new search
    for (int l = 0; l < LAMBDAS; l++) lags[l] += 2;
    realign(c, 8'hFF, lags, norm);
    if (norm != first_norm + 1) begin
      fail($sformatf("channel %0d: RX latency %0d after a common shift of two lane cycles, %0d before", c, norm,
                     first_norm));
    end
    for (int l = 0; l < LAMBDAS; l++) lags[l] -= 2;
    realign(c, 8'hFF, lags, norm);
    if (norm != first_norm) begin
      fail($sformatf("channel %0d: RX latency %0d after shifting every lane back, %0d before", c, norm, first_norm));
    end
    note($sformatf("skew: channel %0d took a common shift of every lane without a search", c));

    // joins two and three cycles late stall the reading, and the odd ones
    // change the lane's word alignment
    for (int l = 0; l < LAMBDAS; l++) lags[l] = base + 2;
    realign(c, 8'hFF, lags, norm);
    for (int l = 0; l < LAMBDAS; l++) begin
      drain_and_readmit(c, l, base + 2 + late[l % 4]);
      drain_and_readmit(c, l, base + 2);
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h1, "late joins on every lane");

    // A lane outside the training mask that reads all zeros must not hold up
    // the alignment of the others.
    for (int l = 0; l < LAMBDAS; l++) begin
      mask = 8'hFF & ~(8'd1 << l);
      set_lane_enable(c, mask);
      wait_line_mask(c, mask);
      zero[c * LAMBDAS + l] = 1'b1;
      for (int k = 0; k < LAMBDAS; k++) lags[k] = base + 2 + 2 * ((k + l) % 3);
      lags[l] = base + 2;
      realign(c, mask, lags, norm);
      zero[c * LAMBDAS + l] = 1'b0;
      set_lane_enable(c, 8'hFF);
      wait_line_mask(c, 8'hFF);
      wait_link(c, 8'hFF, 8'hFF);
    end
    note($sformatf("skew: channel %0d aligned with each lane left out", c));

    // Draining the latest lanes (the even ones) re-bases the rest by their
    // smallest offset, two cycles, and the latency drops by as much.
    for (int l = 0; l < LAMBDAS; l++) lags[l] = (l % 2 == 0) ? base + 6 : base + 2;
    lags[3] = base;
    realign(c, 8'hFF, lags, first_norm);
    set_lane_enable(c, 8'hAA);
    wait_line_mask(c, 8'hAA);
    wait_core(40);
    norm = 0;
    repeat (50) begin
      wait_core_pre();
      if (rx_norm_channel[c] > norm) norm = rx_norm_channel[c];
    end
    if (norm != first_norm - 2) begin
      fail($sformatf("channel %0d: RX latency %0d after draining the lanes two cycles later than the rest, %0d before",
                     c, norm, first_norm));
    end
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_core(40);
    norm = 0;
    repeat (50) begin
      wait_core_pre();
      if (rx_norm_channel[c] > norm) norm = rx_norm_channel[c];
    end
    if (norm != first_norm) begin
      fail($sformatf("channel %0d: RX latency %0d after the late lanes rejoined, %0d before the drain", c, norm,
                     first_norm));
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h1, "drain of the latest lanes");
  endtask

  // A channel at the full spread whose flits straddle two core cycles: on
  // eight lanes a skip word at the given word of the first flit shifts every
  // later flit, on seven or six lanes every flit straddles.
  task automatic straddle_setup(input int c, input logic [7:0] mask, input int skip_word);
    logic [FLIT_WIDTH-1:0] flit;
    int skips;
    if (mask != 8'hFF) begin
      set_lane_enable(c, mask);
      wait_line_mask(c, mask);
      wait_link(c, mask, mask);
    end else begin
      wait_tx_idle(c);
      flit = random_flit();
      skips = craft_flit(c, flit, skip_word, -1, IDLE_WORD);
      if (skips != 1) begin
        fail($sformatf("channel %0d: flit crafted for a skip at word %0d predicts %0d skips", c, skip_word, skips));
      end
      crafted_flit[c][crafted_tail[c] % 16] = flit;
      crafted_tail[c]++;
    end
    tx_mode[c] = 1;
    wait_core(60);
  endtask

  task automatic run_skew();
    int start0 [LAMBDAS];
    int start1 [LAMBDAS];
    int start2 [LAMBDAS];
    int start3 [LAMBDAS];
    int joiner [6];
    int straddle0 [LAMBDAS];
    int straddle1 [LAMBDAS];
    int straddle2 [LAMBDAS];
    int straddle3 [LAMBDAS];
    int spread7 [LAMBDAS];
    string straddle_name [CHANNELS];
    longint base_norm [CHANNELS];
    longint worst2;
    start0 = '{0, 6, 1, 5, 2, 4, 3, 6};
    start1 = '{7, 1, 6, 2, 5, 3, 4, 7};
    start2 = '{9, 10, 9, 10, 10, 9, 10, 9};
    start3 = '{0, 0, 0, 0, 0, 0, 0, 0};
    joiner = '{0, 6, 1, 3, 6, 4};
    straddle0 = '{6, 2, 3, 5, 0, 4, 1, 3};
    straddle1 = '{6, 2, 3, 4, 5, 1, 0, 3};
    straddle2 = '{6, 2, 3, 4, 5, 1, 0, 3};
    straddle3 = '{6, 3, 0, 5, 0, 2, 4, 4};
    spread7 = '{8, 2, 3, 5, 1, 4, 6, 7};
    straddle_name = '{"eight lanes after a skip word at lane 4", "eight lanes after a skip word at lane 2",
                      "seven lanes", "six lanes"};
    watchdog_cycles = 200000;
    for (int l = 0; l < LAMBDAS; l++) begin
      set_lane_delay(0, l, start0[l]);
      set_lane_delay(1, l, start1[l]);
      set_lane_delay(2, l, start2[l]);
      set_lane_delay(3, l, start3[l]);
    end
    bring_up(0, 0);
    set_traffic(1);
    wait_core(200);

    worst2 = 0;
    measure_latency(200);
    for (int c = 0; c < CHANNELS; c++) begin
      base_norm[c] = rx_window_norm[c];
      if (rx_window_max2[c] > worst2) worst2 = rx_window_max2[c];
      note($sformatf("skew: channel %0d delays %s, RX latency %.1f", c, delay_text(c), rx_window_max2[c] / 2.0));
    end

    // channel 0 lane 5 rejoins with changing skew and parity
    foreach (joiner[i]) begin
      drain_and_readmit(0, 5, joiner[i]);
      measure_latency(100);
      if (rx_window_max2[0] > worst2) worst2 = rx_window_max2[0];
      note($sformatf("skew: channel 0 delays %s, RX latency %.1f", delay_text(0), rx_window_max2[0] / 2.0));
    end
    drain_and_readmit(0, 5, start0[5]);
    measure_latency(100);
    if (rx_window_norm[0] != base_norm[0]) begin
      fail($sformatf("channel 0: latency %0d after the changes, %0d before with the same delays",
                     rx_window_norm[0], base_norm[0]));
    end

    // drain of the latest lanes re-bases the deskew; two lane cycles less is
    // a core cycle less whatever the gearbox phase
    set_lane_enable(1, 8'h7A);
    wait_line_mask(1, 8'h7A);
    wait_core(40);
    measure_latency(100);
    note($sformatf("skew: channel 1 without lanes 0, 2 and 7, RX latency %.1f", rx_window_max2[1] / 2.0));
    if (rx_window_norm[1] >= base_norm[1]) begin
      fail($sformatf("channel 1: latency %0d after draining the latest lanes, %0d before", rx_window_norm[1],
                     base_norm[1]));
    end
    set_lane_enable(1, 8'hFF);
    wait_line_mask(1, 8'hFF);
    wait_core(40);
    measure_latency(100);
    if (rx_window_norm[1] != base_norm[1]) begin
      fail($sformatf("channel 1: latency %0d after rejoining, %0d before", rx_window_norm[1], base_norm[1]));
    end

    fork
      random_joins(0, 30);
      random_joins(1, 30);
    join

    // channel 3: joins late by every amount up to three cycles, on several
    // lanes and in both word alignments, alone and two at once
    drain_and_readmit(3, 0, 1);
    drain_and_readmit(3, 3, 2);
    drain_and_readmit(3, 7, 3);
    drain_and_readmit(3, 0, 4);
    drain_and_readmit(3, 3, 5);
    drain_and_readmit(3, 7, 6);
    drain_and_readmit_two(3, 1, 2, 6, 5);
    measure_latency(100);
    note($sformatf("skew: channel 3 delays %s, RX latency %.1f", delay_text(3), rx_window_max2[3] / 2.0));
    drain_and_readmit_two(3, 0, 0, 3, 0);
    drain_and_readmit_two(3, 7, 0, 1, 0);
    drain_and_readmit(3, 6, 0);
    measure_latency(100);
    if (rx_window_norm[3] != base_norm[3]) begin
      fail($sformatf("channel 3: latency %0d with all delays back at 0, %0d before", rx_window_norm[3],
                     base_norm[3]));
    end
    expect_reg(channel_reg(3, ERROR), 32'h0, 32'h1, "joins up to three cycles late");

    // channel 3: a join three cycles late is taken, four cycles (eight lane
    // cycles) late is an error
    drain_and_readmit(3, 2, 6);
    measure_latency(100);
    if (rx_window_max2[3] > worst2) worst2 = rx_window_max2[3];
    note($sformatf("skew: channel 3 delays %s, RX latency %.1f", delay_text(3), rx_window_max2[3] / 2.0));
    expect_reg(channel_reg(3, ERROR), 32'h0, 32'h1, "join three cycles late");
    set_lane_enable(3, 8'hFB);
    wait_line_mask(3, 8'hFB);
    wait_core(40);
    measure_latency(100);
    if (rx_window_norm[3] != base_norm[3]) begin
      fail($sformatf("channel 3: latency %0d after the late lane left, %0d before", rx_window_norm[3],
                     base_norm[3]));
    end
    set_lane_delay(3, 2, 8);
    loss_ok[3] = 1'b1;
    words_may_drop = 1'b1;
    set_lane_enable(3, 8'hFF);
    wait_error_bit(3, 0);
    note("skew: join four cycles late set the receive error");
    set_lane_delay(3, 2, 0);
    wait_link(3, 8'hFF, 8'hFF);
    reg_write(channel_reg(3, ERROR), 32'h1);
    wait_core(300);
    loss_ok[3] = 1'b0;
    expect_reg(channel_reg(3, ERROR), 32'h0, 32'h1, "after realignment");

    // channel 2: joins early by up to three cycles, then four cycles early is an error
    drain_and_readmit(2, 0, 8);
    drain_and_readmit(2, 7, 7);
    drain_and_readmit(2, 3, 6);
    drain_and_readmit(2, 0, 5);
    drain_and_readmit_two(2, 7, 9, 3, 10);
    drain_and_readmit(2, 0, 9);
    expect_reg(channel_reg(2, ERROR), 32'h0, 32'h1, "joins up to three cycles early");
    drain_and_readmit(2, 4, 4);
    measure_latency(100);
    note($sformatf("skew: channel 2 delays %s, RX latency %.1f", delay_text(2), rx_window_max2[2] / 2.0));
    expect_reg(channel_reg(2, ERROR), 32'h0, 32'h1, "join three cycles early");
    set_lane_enable(2, 8'hEF);
    wait_line_mask(2, 8'hEF);
    wait_link(2, 8'hEF, 8'hEF);
    set_lane_delay(2, 4, 2);
    loss_ok[2] = 1'b1;
    set_lane_enable(2, 8'hFF);
    wait_error_bit(2, 0);
    note("skew: join four cycles early set the receive error");
    set_lane_delay(2, 4, 10);
    wait_link(2, 8'hFF, 8'hFF);
    reg_write(channel_reg(2, ERROR), 32'h1);
    wait_core(300);
    loss_ok[2] = 1'b0;
    expect_reg(channel_reg(2, ERROR), 32'h0, 32'h1, "after realignment");

    // every lane in every role, from a new link-up with equal delays
    quiesce();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int l = 0; l < LAMBDAS; l++) set_lane_delay(c, l, c + 2);
    end
    bring_up(0, 0);
    set_traffic(1);
    wait_core(100);
    fork
      lane_sweep(0, 0);
      lane_sweep(1, 1);
      lane_sweep(2, 2);
      lane_sweep(3, 3);
    join

    // P4: straddled flits at a spread of 6 and at the full spread of 7 lane
    // cycles, both from an even earliest delay, which has the longest path
    // from the first word. The earliest lane carries their first word and the
    // latest lane (0) a word of their second cycle.
    for (int spread = 6; spread <= 7; spread++) begin
      quiesce();
      for (int l = 0; l < LAMBDAS; l++) begin
        set_lane_delay(0, l, l == 0 ? spread : straddle0[l]);
        set_lane_delay(1, l, l == 0 ? spread : straddle1[l]);
        set_lane_delay(2, l, l == 0 ? spread : straddle2[l]);
        set_lane_delay(3, l, l == 0 ? spread : straddle3[l]);
      end
      bring_up(0, 0);
      fork
        straddle_setup(0, 8'hFF, 4);
        straddle_setup(1, 8'hFF, 2);
        straddle_setup(2, 8'h7F, 0);
        straddle_setup(3, 8'h3F, 0);
      join
      measure_latency(200);
      for (int c = 0; c < CHANNELS; c++) begin
        note($sformatf("skew: %s at a spread of %0d, delays %s: %0d straddled flits, RX latency at most %.1f (%0d others, at most %.1f)",
                       straddle_name[c], spread, delay_text(c), straddled_count[c], rx_straddle_max2[c] / 2.0,
                       unstraddled_count[c], rx_unstraddled_max2[c] / 2.0));
        note($sformatf("skew: worst straddled %s", rx_straddle_trace[c]));
        if (straddled_count[c] < 100) begin
          fail($sformatf("channel %0d: only %0d straddled flits on %s at a spread of %0d", c, straddled_count[c],
                         straddle_name[c], spread));
        end
        if (rx_window_max2[c] > worst2) worst2 = rx_window_max2[c];
        if (rx_window_max2[c] > 20) begin
          fail($sformatf("channel %0d: RX latency %.1f core cycles for straddled flits on %s at a spread of %0d, limit 10",
                         c, rx_window_max2[c] / 2.0, straddle_name[c], spread));
        end
      end
      expect_reg(channel_reg(2, ERROR), 32'h0, 32'h3, "straddled flits on seven lanes");
    end

    // A spread of 7 lane cycles comes up from an even earliest delay and not
    // from an odd one. Each channel gets both, in two rounds. The channels
    // that cannot align must send nothing but unaligned training markers.
    for (int round = 0; round < 2; round++) begin
      int markers_before [CHANNELS];
      int unaligned_before [CHANNELS];
      int data_before [CHANNELS];
      int received_before [CHANNELS];
      bit odd [CHANNELS];
      quiesce();
      for (int c = 0; c < CHANNELS; c++) begin
        odd[c] = (c / 2) == round;
        for (int l = 0; l < LAMBDAS; l++) begin
          set_lane_delay(c, l, spread7[(l + 2 * c) % LAMBDAS] - (odd[c] ? 0 : 1));
        end
      end
      pulse_resets(1, 1, 128);
      wait_ready();
      for (int c = 0; c < CHANNELS; c++) begin
        markers_before[c] = line_training_markers[c];
        unaligned_before[c] = line_unaligned_markers[c];
        data_before[c] = line_data_words[c];
        received_before[c] = received_count[c];
        tx_mode[c] = odd[c] ? 0 : 1;
      end
      wait_core(40 * TRAIN_INTERVAL);
      measure_latency(100);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] status;
        reg_read(channel_reg(c, LINK_STATUS), status);
        if (odd[c]) begin
          note($sformatf("skew: channel %0d delays %s (odd earliest), LINK_STATUS %h, %0d training markers, %0d unaligned",
                         c, delay_text(c), status, line_training_markers[c] - markers_before[c],
                         line_unaligned_markers[c] - unaligned_before[c]));
          if (status[18:16] != 3'b000) begin
            fail($sformatf("channel %0d: LINK_STATUS %h with lane delays %s, a spread of 7 lane cycles from an odd earliest delay, expected no link",
                           c, status, delay_text(c)));
          end
          if (line_state[c] != 1 || line_data_words[c] != data_before[c] ||
              line_training_markers[c] - markers_before[c] < 30 ||
              line_unaligned_markers[c] - unaligned_before[c] != line_training_markers[c] - markers_before[c]) begin
            fail($sformatf("channel %0d TX: %0d training markers, %0d unaligned, %0d data words with lane delays %s, expected unaligned training only",
                           c, line_training_markers[c] - markers_before[c],
                           line_unaligned_markers[c] - unaligned_before[c], line_data_words[c] - data_before[c],
                           delay_text(c)));
          end
        end else begin
          note($sformatf("skew: channel %0d delays %s (even earliest), LINK_STATUS %h, %0d flits through, RX latency %.1f",
                         c, delay_text(c), status, received_count[c] - received_before[c], rx_window_max2[c] / 2.0));
          if (status[18:0] != {3'b111, 16'hFFFF}) begin
            fail($sformatf("channel %0d: LINK_STATUS %h with lane delays %s, a spread of 7 lane cycles from an even earliest delay, expected running and aligned on all lanes",
                           c, status, delay_text(c)));
          end
          if (received_count[c] - received_before[c] < 100) begin
            fail($sformatf("channel %0d: %0d flits through with lane delays %s", c,
                           received_count[c] - received_before[c], delay_text(c)));
          end
          if (rx_window_max2[c] > worst2) worst2 = rx_window_max2[c];
          if (rx_window_max2[c] > 20) begin
            fail($sformatf("channel %0d: RX latency %.1f core cycles with lane delays %s, limit 10", c,
                           rx_window_max2[c] / 2.0, delay_text(c)));
          end
        end
      end
    end

    // back to the first delays: the same latency as at the start
    quiesce();
    for (int l = 0; l < LAMBDAS; l++) begin
      set_lane_delay(0, l, start0[l]);
      set_lane_delay(1, l, start1[l]);
      set_lane_delay(2, l, start2[l]);
      set_lane_delay(3, l, start3[l]);
    end
    bring_up(0, 0);
    set_traffic(1);
    wait_core(100);
    measure_latency(100);
    for (int c = 0; c < CHANNELS; c++) begin
      if (rx_window_norm[c] != base_norm[c]) begin
        fail($sformatf("channel %0d: latency %0d after a new link-up with the first delays, %0d at the start", c,
                       rx_window_norm[c], base_norm[c]));
      end
    end

    final_checks();
    if (worst2 > 20) begin
      fail($sformatf("RX latency %.1f core cycles, limit 10", worst2 / 2.0));
    end
    $display("FIGURE rx_latency_cycles %.1f", worst2 / 2.0);
  endtask

  // ---------------------------------------------------------------------------
  // stalls
  // R1 (gaps at 8 and 7 lanes), R5 (full buffer read and written in one
  // cycle), R7 (buffer addresses rewritten), overflow counting, counter and
  // sticky bit cleared while hardware sets them

  task automatic fill_and_resume(input int c, input int offset);
    logic [31:0] value;
    quiesce();
    wait_core(20);
    dropped_seen[c] = 0;
    rx_mode[c] = 2;
    wait_core(2);
    tx_budget[c] = 256 + rx_credits[c];
    tx_mode[c] = 1;
    while (tx_budget[c] != 0 || next_valid[c] || line_count[c] != sent_count[c]) begin
      wait_core_pre();
    end
    tx_mode[c] = 0;
    tx_budget[c] = -1;
    wait_core(40);
    if (sent_count[c] - received_count[c] != 256) begin
      fail($sformatf("channel %0d: %0d flits held, expected a full buffer of 256", c,
                     sent_count[c] - received_count[c]));
    end
    expect_reg(channel_reg(c, DROPPED_FLITS), 32'd0, 32'hFFFF_FFFF, "buffer filled to 256");

    drop_ok[c] = 1'b1;
    tx_mode[c] = 1;
    wait_core(offset);
    rx_mode[c] = 0;
    wait_core(400);
    quiesce();
    reg_read(channel_reg(c, DROPPED_FLITS), value);
    note($sformatf("stalls: credits resumed %0d cycles after traffic, %0d flits dropped", offset, dropped_seen[c]));
    if (value != dropped_seen[c]) begin
      fail($sformatf("channel %0d: DROPPED_FLITS %0d, scoreboard saw %0d dropped", c, value, dropped_seen[c]));
    end
    expect_reg(channel_reg(c, ERROR), {30'd0, dropped_seen[c] != 0, 1'b0}, 32'h2, "overflow bit after resume");
    reg_write(channel_reg(c, ERROR), 32'h2);
    reg_write(channel_reg(c, DROPPED_FLITS), 32'h0);
    drop_ok[c] = 1'b0;
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    longint elapsed;
    watchdog_cycles = 200000;
    bring_up(0);

    tx_gap_percent = 40;
    rx_gap_percent = 30;
    for (int c = 0; c < CHANNELS; c++) rx_mode[c] = 1;
    set_traffic(2);
    wait_core(1200);
    quiesce();
    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'h7F);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'h7F);
    set_traffic(2);
    wait_core(1200);
    quiesce();
    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) rx_mode[c] = 0;

    fill_and_resume(0, 0);
    fill_and_resume(0, 8);
    fill_and_resume(0, 10);
    fill_and_resume(0, 12);
    fill_and_resume(0, 16);

    // overflow with no credit: exactly 37 flits too many
    quiesce();
    wait_core(20);
    dropped_seen[1] = 0;
    drop_ok[1] = 1'b1;
    rx_mode[1] = 2;
    wait_core(2);
    tx_budget[1] = 256 + rx_credits[1] + 37;
    tx_mode[1] = 1;
    while (tx_budget[1] != 0 || next_valid[1] || line_count[1] != sent_count[1]) begin
      wait_core_pre();
    end
    tx_mode[1] = 0;
    tx_budget[1] = -1;
    wait_core(40);
    expect_reg(channel_reg(1, DROPPED_FLITS), 32'd37, 32'hFFFF_FFFF, "overflow by 37 flits");
    expect_reg(channel_reg(1, ERROR), 32'h2, 32'h3, "overflow bit");
    reg_write(channel_reg(1, ERROR), 32'h2);
    expect_reg(channel_reg(1, ERROR), 32'h0, 32'h3, "overflow bit cleared");
    reg_write(channel_reg(1, DROPPED_FLITS), 32'h0);
    expect_reg(channel_reg(1, DROPPED_FLITS), 32'd0, 32'hFFFF_FFFF, "drop count cleared");

    // clears while every cycle drops a flit
    tx_mode[1] = 1;
    wait_core(20);
    reg_write(channel_reg(1, ERROR), 32'h2);
    expect_reg(channel_reg(1, ERROR), 32'h2, 32'h2, "overflow bit set again as it was cleared");
    reg_write(channel_reg(1, DROPPED_FLITS), 32'h0);
    reg_read(channel_reg(1, DROPPED_FLITS), value);
    elapsed = 2 * (last_read_accept - last_write_accept) + 4;
    if (value < 1 || value > elapsed) begin
      fail($sformatf("DROPPED_FLITS %0d after a clear under overflow, expected 1 to %0d", value, elapsed));
    end
    tx_mode[1] = 0;
    wait_core(40);
    reg_write(channel_reg(1, ERROR), 32'h2);
    reg_write(channel_reg(1, DROPPED_FLITS), 32'h0);
    expect_reg(channel_reg(1, ERROR), 32'h0, 32'h3, "overflow bit after the overflow");
    expect_reg(channel_reg(1, DROPPED_FLITS), 32'd0, 32'hFFFF_FFFF, "drop count after the overflow");
    rx_mode[1] = 0;
    quiesce();
    drop_ok[1] = 1'b0;
    note($sformatf("stalls: channel 1 dropped %0d flits in all", dropped_seen[1]));

    set_traffic(1);
    wait_core(300);
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // R6 (grants low from the first moment, every lane phase of an AXI transfer
  // and of the credit and valid transfers), S4 (d2d_ready and credit restart),
  // cfg_rst_n during a retune and in the first cycles of a request, a lane
  // disabled by software through cfg_rst_n, resets in every lane phase with
  // traffic running and no lane word cut, an access right after each reset,
  // quick rejoins after a drain

  task automatic reset_during_access(input bit block, input bit config_only, input int offset);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;

    value = $urandom;
    ready_hold_check = !block;
    fork
      axi_write(REG_SCRATCH, value, 4'hF, write_response);
      axi_read(REG_ID, data, read_response);
      begin
        wait_cfg_post();
        repeat (offset) @(negedge lane_clk);
        pulse_resets(block, config_only, 64);
      end
    join
    ready_hold_check = 1'b0;

    // first access after the reset ends
    value = $urandom;
    fork
      axi_write(REG_SCRATCH, value, 4'hF, write_response);
      axi_read(REG_SEQ_TIMEOUT, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'd4096) begin
      fail($sformatf("first access after reset: write %b, read %b of SEQ_TIMEOUT = %h", write_response,
                     read_response, data));
    end
    expect_reg(REG_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH written right after reset");
    if (block) begin
      wait_ready();
      wait_all_links();
    end
    wait_core(60);
  endtask

  // A retune of one lane cut by cfg_rst_n. The reset falls just after the lane
  // edge that comes offset lane cycles after the cfg edge that takes the
  // command write, or, with at_drain set, one lane cycle after the drain shows
  // at the pins. The slave takes a write two cfg cycles after it has
  // registered address and data, so we know that edge in advance and can cut
  // the write itself. Returns the offset used, whether the slave took the
  // write, the lane-set changes at the pins and the join gap (-1 if none).
  task automatic retune_cut(input int c, input int lane, input int offset, input bit at_drain, output int cut_offset,
                            output bit accepted, output int changes, output longint gap);
    logic [1:0] response;
    longint accept;
    int changes_before;
    line_join_gap[c] = -1;
    changes_before = line_changes[c];
    accepted = 0;
    fork
      axi_write(REG_SEQ_COMMAND, {1'b1, 21'd0, 2'(c), 8'(1 << lane)}, 4'hF, response);
      begin
        wait (axi_awvalid === 1'b1 && axi_wvalid === 1'b1);
        accept = lane_cycle + 12;
        while (at_drain ? (line_mask[c][lane] && lane_cycle - accept < 4000) : (lane_cycle < accept + offset - 1)) begin
          @(negedge lane_clk);
          if (lane_cycle == accept - 1 && axi_awready === 1'b1) accepted = 1;
        end
        cut_offset = int'(lane_cycle + 1 - accept);
        ready_hold_check = 1'b1;
        pulse_resets(0, 1, 64);
        ready_hold_check = 1'b0;
      end
    join
    if (!accepted && cut_offset >= 0) begin
      fail($sformatf("channel %0d: command write not taken two cfg cycles after address and data were registered",
                     c));
    end
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    changes = line_changes[c] - changes_before;
    gap = line_join_gap[c];
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("sequencer after cfg_rst_n %0d lane cycles from the command write's acceptance",
               cut_offset));
  endtask

  localparam int LONE_LAG = 3;

  // Quick rejoins, first with a pair of lanes two cycles late. Lanes drained
  // in LANE_ENABLE are written back at once, which the register port spaces by
  // five cfg cycles. A lane drained by a retune is readmitted by cfg_rst_n,
  // moved from the drain at the pins back to the command write one lane cycle
  // at a time, so the joins reach the end of the idle tail. The sweep goes on
  // past the command's acceptance into the write itself, so its last rounds
  // cut the retune before any drain. The last rounds make each lane the only
  // late one, which is what leaves a drain marker in its ring at the join.
  task automatic quick_rejoins(input int c);
    int lags [LAMBDAS];
    longint norm;
    logic [7:0] lanes;
    longint drain_accept;
    longint spacing;
    longint gap;
    int start_offset;
    int cut_offset;
    int changes;
    bit accepted;
    int lane;
    int other;
    int close;
    int early_cuts;
    logic [31:0] status;
    int steps;
    int requests;
    int stale;
    for (int base = 0; base <= 2; base += 2) begin
      for (int group = 0; group < LAMBDAS / 2; group++) begin
        lanes = 8'h11 << group;
        for (int l = 0; l < LAMBDAS; l++) lags[l] = lanes[l] ? base + 4 : base;
        realign(c, 8'hFF, lags, norm);

        // Drain and readmit through LANE_ENABLE. Each write's change marker
        // must leave exactly ENABLE_MARKER_DELAY core cycles after its
        // handshake, the drain's with the lanes out and the join's with them
        // back in. The join is answered by nothing until the loopback brings
        // it back, so the lanes drain once more and the last join follows
        // the idle tail of that drain.
        repeat (2) begin
          line_join_gap[c] = -1;
          enable_markers[c] = 0;
          set_lane_enable(c, ~lanes);
          drain_accept = last_write_accept;
          set_lane_enable(c, 8'hFF);
          spacing = 2 * (last_write_accept - drain_accept);
          wait_line_mask(c, 8'hFF);
          wait_link(c, 8'hFF, 8'hFF);
          note($sformatf("resets: channel %0d lanes %h drain and join markers %0d and %0d core cycles after their LANE_ENABLE writes, last join %0d cycles after the drain before it, written %0d cycles apart",
                         c, lanes, enable_delay[c][0], enable_delay[c][1], line_join_gap[c], spacing));
          if (enable_markers[c] < 2 || enable_delay[c][0] != ENABLE_MARKER_DELAY || enable_mask[c][0] != ~lanes ||
              enable_delay[c][1] != ENABLE_MARKER_DELAY || enable_mask[c][1] != 8'hFF) begin
            fail($sformatf("channel %0d: %0d change markers after the LANE_ENABLE writes of %h and ff, to %h after %0d and to %h after %0d core cycles, expected %h and ff after %0d each",
                           c, enable_markers[c], ~lanes, enable_mask[c][0], enable_delay[c][0], enable_mask[c][1],
                           enable_delay[c][1], ~lanes, ENABLE_MARKER_DELAY));
          end
          if (line_join_gap[c] < DRAIN_IDLE_CYCLES + 1 || line_join_gap[c] > spacing) begin
            fail($sformatf("channel %0d: lanes %h rejoined %0d cycles after their drain, written %0d cycles apart",
                           c, lanes, line_join_gap[c], spacing));
          end
          wait_core($urandom_range(20, 27));
        end

        // Drain by a retune, readmit by cfg_rst_n, with the reset moved from
        // the drain at the pins to four lane cycles before the cfg edge that
        // takes the command write. The rounds fall into three kinds:
        //   drain at the pins: the lane rejoins, and at least once per lane
        //     within two cycles of the idle tail;
        //   command taken but cut before its drain reached the pins: the lane
        //     never leaves, and every lane needs at least one such round;
        //   reset before the write's acceptance: the slave must not take the
        //     write, and nothing may change at the pins.
        // Every round ends with the lane in both masks, the sequencer idle
        // and no flit lost or corrupted. After each lane's sweep, a retune of
        // that lane and one of another must finish without a flag, each with
        // one request seen by the controller.
        for (int half = 0; half < 2; half++) begin
          lane = group + 4 * half;
          other = lane ^ 1;
          close = 0;
          early_cuts = 0;
          retune_cut(c, lane, 0, 1, start_offset, accepted, changes, gap);
          note($sformatf("resets: channel %0d lane %0d rejoined %0d cycles after its drain, cfg_rst_n %0d lane cycles after the command write's acceptance",
                         c, lane, gap, start_offset));
          for (int offset = start_offset - 1; offset >= -4; offset--) begin
            retune_cut(c, lane, offset, 0, cut_offset, accepted, changes, gap);
            note($sformatf("resets: channel %0d lane %0d, cfg_rst_n %0d lane cycles after the command write's acceptance: write taken %0d, %0d changes at the pins, join %0d cycles after the drain",
                           c, lane, cut_offset, accepted, changes, gap));
            if (changes > 0) begin
              if (gap < 0) begin
                fail($sformatf("channel %0d lane %0d: %0d changes at the pins after cfg_rst_n %0d lane cycles from the command write's acceptance, but no join",
                               c, lane, changes, cut_offset));
              end else if (gap >= DRAIN_IDLE_CYCLES + 1 && gap <= DRAIN_IDLE_CYCLES + 2) begin
                close++;
              end
            end else if (accepted) begin
              early_cuts++;
            end
            if (cut_offset < 0 && (accepted || changes > 0)) begin
              fail($sformatf("channel %0d lane %0d: cfg_rst_n %0d lane cycles before the command write's acceptance, write taken %0d, %0d changes at the pins",
                             c, lane, -cut_offset, accepted, changes));
            end
            wait_core($urandom_range(4, 7));
          end
          if (close == 0) begin
            fail($sformatf("channel %0d lane %0d (lane delays %0d and %0d): no join within two cycles of the idle tail after cfg_rst_n",
                           c, lane, base, base + 4));
          end
          if (early_cuts == 0) begin
            fail($sformatf("channel %0d lane %0d (lane delays %0d and %0d): no round in which cfg_rst_n cut a taken command before its drain",
                           c, lane, base, base + 4));
          end

          // short time-outs, so a retune that cannot finish ends soon
          reg_write(REG_SEQ_TIMEOUT, 32'd128);
          for (int retune = 0; retune < 2; retune++) begin
            requests = photonics_requests;
            retune_steps(c, 8'(1 << (retune == 0 ? lane : other)), status, steps);
            if (status[18:16] != 0 || photonics_requests != requests + 1) begin
              fail($sformatf("channel %0d: retune of lane %0d after the cfg_rst_n sweep of lane %0d: SEQ_STATUS %h, steps %b, %0d requests seen by the controller",
                             c, retune == 0 ? lane : other, lane, status, 5'(steps), photonics_requests - requests));
            end
          end
          reg_write(REG_SEQ_TIMEOUT, 32'd4096);
          wait_line_mask(c, 8'hFF);
          wait_link(c, 8'hFF, 8'hFF);
        end
      end
    end

    // Each lane again, now the only late one, by LONE_LAG core cycles. Its
    // drain re-bases the others to offset 0, so at its join it is that much
    // behind them, and its ring still holds the drain marker for a join up to
    // LONE_LAG + 3 cycles after the drain. Only the sequence number then tells
    // the join marker from the stale one. Above, a retuned lane's partner of
    // the same delay stays in, so the join finds its marker at once, and the
    // pairs drained through LANE_ENABLE rejoin 6 or 7 cycles after the drain,
    // beyond the reach of a two-cycle lag.
    for (lane = 0; lane < LAMBDAS; lane++) begin
      for (int l = 0; l < LAMBDAS; l++) lags[l] = l == lane ? 2 * LONE_LAG : 0;
      realign(c, 8'hFF, lags, norm);
      stale = 0;

      line_join_gap[c] = -1;
      set_lane_enable(c, ~(8'd1 << lane));
      set_lane_enable(c, 8'hFF);
      wait_line_mask(c, 8'hFF);
      wait_link(c, 8'hFF, 8'hFF);
      gap = line_join_gap[c];
      note($sformatf("resets: channel %0d lane %0d, %0d cycles late, rejoined through LANE_ENABLE %0d cycles after its drain",
                     c, lane, LONE_LAG, gap));
      if (gap >= DRAIN_IDLE_CYCLES + 1 && gap <= LONE_LAG + DESKEW_DEPTH - 1) stale++;
      wait_core($urandom_range(20, 27));

      retune_cut(c, lane, 0, 1, start_offset, accepted, changes, gap);
      for (int offset = start_offset; offset >= 0; offset--) begin
        if (offset < start_offset) retune_cut(c, lane, offset, 0, cut_offset, accepted, changes, gap);
        note($sformatf("resets: channel %0d lane %0d, %0d cycles late, cfg_rst_n %0d lane cycles after the command write's acceptance: %0d changes at the pins, join %0d cycles after the drain",
                       c, lane, LONE_LAG, offset, changes, gap));
        if (changes == 0) break;
        if (gap < 0) begin
          fail($sformatf("channel %0d lane %0d: %0d changes at the pins after cfg_rst_n %0d lane cycles from the command write's acceptance, but no join",
                         c, lane, changes, offset));
        end else if (gap <= LONE_LAG + DESKEW_DEPTH - 1) begin
          stale++;
        end
        wait_core($urandom_range(4, 7));
      end
      if (stale == 0) begin
        fail($sformatf("channel %0d lane %0d (%0d cycles late): no join within %0d cycles of its drain",
                       c, lane, LONE_LAG, LONE_LAG + DESKEW_DEPTH - 1));
      end
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h1, "joins right after a drain");
  endtask

  // PHY words while rst_n is low, and the first training markers after it.
  // The integration notes ask for idle words on every PHY output in reset.
  localparam int TRAINING_WATCH_MARKERS = 3;
  localparam int TRAINING_WATCH_LIMIT = 200;

  bit idle_watch = 1'b0;
  string idle_watch_what;
  int idle_faults = 0;
  bit training_watch [CHANNELS] = '{default: 1'b0};
  string training_watch_what;
  longint training_watch_start [CHANNELS];
  longint training_watch_last [CHANNELS];
  int training_watch_markers [CHANNELS];
  int training_faults [CHANNELS];

  always @(negedge lane_clk) begin
    if (idle_watch) begin
      for (int i = 0; i < LANES; i++) begin
        if (phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH] !== IDLE_WORD[PHY_WIDTH-1:0]) begin
          if (idle_faults == 0) begin
            fail($sformatf("%s: PHY output not idle while rst_n is low (channel %0d lane %0d sends %h)",
                           idle_watch_what, i / LAMBDAS, i % LAMBDAS, phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH]));
          end
          idle_faults++;
        end
      end
    end
    if (lane_cycle[0] == 1'b1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (training_watch[c]) watch_training(c);
      end
    end
  end

  function automatic void training_fault(int c, string message);
    if (training_faults[c] == 0) begin
      fail($sformatf("%s: channel %0d TX %s", training_watch_what, c, message));
    end
    training_faults[c]++;
  endfunction

  // idle words and training markers of mask FF, TRAIN_INTERVAL core cycles apart
  function automatic void watch_training(int c);
    logic [63:0] word;
    logic [7:0] markers;
    longint cycle;
    cycle = core_cycle();
    markers = '0;
    for (int l = 0; l < LAMBDAS; l++) begin
      word = {phy_tx_data[PHY_WIDTH*(c*LAMBDAS+l) +: PHY_WIDTH], low_word[c*LAMBDAS+l]};
      if (classify_word(word) == WORD_MARKER && word[31:24] === 8'd0 && word[23:16] === 8'hFF) begin
        markers[l] = 1'b1;
      end else if (word !== IDLE_WORD) begin
        training_fault(c, $sformatf("lane %0d sends %h in training, expected idle words and training markers of mask FF",
                                    l, word));
      end
    end
    if (markers != '0) begin
      if (markers != 8'hFF) begin
        training_fault(c, $sformatf("training marker on lanes %h only, expected all of mask FF", markers));
      end
      if (training_watch_markers[c] > 0 && cycle - training_watch_last[c] != TRAIN_INTERVAL) begin
        training_fault(c, $sformatf("training markers %0d core cycles apart, expected %0d",
                                    cycle - training_watch_last[c], TRAIN_INTERVAL));
      end
      training_watch_last[c] = cycle;
      training_watch_markers[c]++;
      if (training_watch_markers[c] == TRAINING_WATCH_MARKERS) begin
        training_watch[c] = 1'b0;
      end
    end else if (cycle - training_watch_start[c] > TRAINING_WATCH_LIMIT) begin
      training_fault(c, $sformatf("sent %0d training markers in the first %0d core cycles after rst_n rose",
                                  training_watch_markers[c], TRAINING_WATCH_LIMIT));
      training_watch[c] = 1'b0;
    end
  endfunction

  task automatic start_idle_watch(input string what);
    idle_watch_what = what;
    idle_faults = 0;
    idle_watch = 1'b1;
  endtask

  task automatic stop_idle_watch();
    idle_watch = 1'b0;
    if (idle_faults > 1) begin
      note($sformatf("%s: %0d PHY words in all were not idle while rst_n was low", idle_watch_what, idle_faults));
    end
  endtask

  // from rst_n rising until every channel has sent its first markers
  task automatic watch_first_training(input string what);
    training_watch_what = what;
    for (int c = 0; c < CHANNELS; c++) begin
      training_watch_start[c] = core_cycle();
      training_watch_markers[c] = 0;
      training_faults[c] = 0;
      training_watch[c] = 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      while (training_watch[c]) wait_core_pre();
    end
    note($sformatf("%s: %0d, %0d, %0d and %0d training markers seen, %0d, %0d, %0d and %0d faults", what,
                   training_watch_markers[0], training_watch_markers[1], training_watch_markers[2],
                   training_watch_markers[3], training_faults[0], training_faults[1], training_faults[2],
                   training_faults[3]));
  endtask

  // pctl_req changes only on cfg_clk edges, which are the lane_clk rises that
  // begin a lane cycle of phase 0. A change is judged at the next falling edge.
  bit request_edge_watch = 1'b0;
  string request_edge_what;
  realtime lane_rise_time = 0.0;
  realtime request_changes [$];

  always @(posedge lane_clk) begin
    lane_rise_time = $realtime;
  end

  always @(pctl_req) begin
    if (request_edge_watch) begin
      request_changes.push_back($realtime);
    end
  end

  always @(negedge lane_clk) begin
    while (request_changes.size() > 0) begin
      realtime changed;
      changed = request_changes.pop_front();
      if (changed != lane_rise_time || lane_cycle[1:0] != 2'd0) begin
        fail($sformatf("%s: pctl_req changed to %h between cfg_clk edges, at %t in lane cycle %0d of lane phase %0d",
                       request_edge_what, pctl_req, changed, changed < lane_rise_time ? lane_cycle - 1 : lane_cycle,
                       changed < lane_rise_time ? 2'(lane_cycle - 1) : lane_cycle[1:0]));
      end
    end
  end

  // A wavelength in its handshake carries nothing: its lane stays out of both
  // transmit masks of the link until the controller has dropped pctl_ack.
  bit retune_watch = 1'b0;
  logic [LANES-1:0] retune_faults = '0;

  always @(negedge lane_clk) begin
    if (retune_watch && lane_cycle[0] == 1'b1) begin
      for (int w = 0; w < LANES; w++) begin
        int c;
        int l;
        c = w / LAMBDAS;
        l = w % LAMBDAS;
        if (retuning[w] === 1'b1 && (line_mask[c][l] || line_mask[receiver_of(c)][l]) && !retune_faults[w]) begin
          retune_faults[w] = 1'b1;
          fail($sformatf("channel %0d lane %0d in the transmit masks (%h, far %h) while the photonics controller retunes wavelength %0d",
                         c, l, line_mask[c], line_mask[receiver_of(c)], w));
        end
      end
    end
  end

  // A reset must never cut a lane word between its halves, so we count the
  // words at the TX pins with one idle half and one known other half.
  int cut_words [LANES];
  bit cut_watch = 1'b0;

  always @(negedge lane_clk) begin
    if (cut_watch && lane_cycle[0] == 1'b1) begin
      for (int i = 0; i < LANES; i++) begin
        if (!$isunknown({phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH], low_word[i]}) &&
            ((phy_tx_data[PHY_WIDTH*i +: PHY_WIDTH] == IDLE_WORD[63:32]) != (low_word[i] == IDLE_WORD[31:0]))) begin
          cut_words[i]++;
        end
      end
    end
  end

  task automatic clear_cut_words();
    for (int i = 0; i < LANES; i++) cut_words[i] = 0;
  endtask

  function automatic int expect_no_cut_words(string what);
    int total;
    total = 0;
    for (int i = 0; i < LANES; i++) begin
      total += cut_words[i];
      if (cut_words[i] != 0) begin
        fail($sformatf("channel %0d lane %0d: %0d lane words cut between their halves %s", i / LAMBDAS, i % LAMBDAS,
                       cut_words[i], what));
      end
    end
    return total;
  endfunction

  task automatic expect_counts_clear(input string what);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, ERROR), 32'h0, 32'h3, $sformatf("ERROR channel %0d %s", c, what));
      expect_reg(channel_reg(c, DROPPED_FLITS), 32'h0, 32'hFFFF_FFFF, $sformatf("DROPPED_FLITS channel %0d %s", c,
                 what));
      expect_reg(channel_reg(c, DROPPED_WORDS), 32'h0, 32'hFFFF_FFFF, $sformatf("DROPPED_WORDS channel %0d %s", c,
                 what));
    end
  endtask

  // rst_n asserted in each lane phase and held for 64 to 67 lane cycles, so
  // it is also released in each phase. The scoreboard fails on any flit from
  // before the reset and on a corrupt one after it.
  task automatic reset_phase_sweep();
    int assert_phase;
    int release_phase;
    int cuts;
    string what;
    for (int phase = 0; phase < 4; phase++) begin
      for (int extra = 0; extra < 4; extra++) begin
        wait_cfg_post();
        repeat (phase) @(negedge lane_clk);
        clear_cut_words();
        cut_watch = 1'b1;
        assert_resets(1, 0);
        assert_phase = int'(lane_cycle[1:0]);
        repeat (63 + extra) @(posedge lane_clk);
        release_resets();
        release_phase = int'(lane_cycle[1:0]);
        wait_ready();
        wait_all_links();
        cut_watch = 1'b0;
        wait_core(16);
        what = $sformatf("at rst_n from lane phase %0d to %0d", assert_phase, release_phase);
        expect_counts_clear(what);
        cuts = expect_no_cut_words(what);
        note($sformatf("resets: rst_n from lane phase %0d to %0d, %0d lane words cut between their halves",
                       assert_phase, release_phase, cuts));
      end
    end

    // cfg_rst_n leaves the datapath running, so nothing may be lost
    for (int phase = 0; phase < 4; phase++) begin
      wait_cfg_post();
      repeat (phase) @(negedge lane_clk);
      clear_cut_words();
      cut_watch = 1'b1;
      ready_hold_check = 1'b1;
      pulse_resets(0, 1, 64 + phase);
      ready_hold_check = 1'b0;
      wait_core(60);
      cut_watch = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        expect_reg(channel_reg(c, LINK_STATUS), LINK_UP | 32'h0000_FFFF, 32'h0007_FFFF,
                   $sformatf("LINK_STATUS channel %0d after cfg_rst_n", c));
      end
      what = $sformatf("at cfg_rst_n of %0d lane cycles", 64 + phase);
      expect_counts_clear(what);
      void'(expect_no_cut_words(what));
    end
  endtask

  // A sweep of one lane on channel c, with the steps it went through
  task automatic retune_steps(input int c, input logic [7:0] lanes, output logic [31:0] status, output int steps);
    logic [31:0] value;
    longint start;
    steps = 0;
    sequencer_start(c, lanes);
    start = core_cycle();
    do begin
      reg_read(REG_SEQ_STATUS, value);
      if (value[0]) steps |= 1 << value[3:1];
      if (core_cycle() - start > 20000) begin
        fail($sformatf("sequencer still busy after 20000 core cycles (SEQ_STATUS %h)", value));
        break;
      end
    end while (value[0]);
    status = value;
    if (status[18:16] != 0) begin
      reg_write(REG_SEQ_STATUS, {13'd0, status[18:16], 16'd0});
    end
  endtask

  // cfg_rst_n a number of lane cycles after pctl_req rises. The controller
  // samples the request once per cfg cycle, in the lane cycle before the cfg
  // edge, so a reset in the first cfg cycle cuts a request that it never saw.
  // The lane must still come back, and the next retunes must work.
  task automatic reset_in_request(input int c, input int lane, input int other, input int offset);
    int wavelength;
    int errors_before;
    int requests_before;
    int requests_seen;
    int steps_same;
    int steps_other;
    longint rise;
    longint waited;
    logic [31:0] status_same;
    logic [31:0] status_other;
    logic [31:0] link;
    wavelength = c * LAMBDAS + lane;
    errors_before = error_count;
    requests_before = photonics_requests;

    sequencer_start(c, 8'(1 << lane));
    waited = 0;
    while (pctl_req[wavelength] !== 1'b1) begin
      @(negedge lane_clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("pctl_req[%0d] not raised after %0d lane cycles", wavelength, waited));
        return;
      end
    end
    rise = lane_cycle;

    // assert in lane cycle rise + offset, before its falling edge
    ready_hold_check = 1'b1;
    retune_watch = 1'b1;
    request_edge_what = $sformatf("cfg_rst_n in lane cycle %0d of the request of channel %0d lane %0d", offset, c,
                                  lane);
    request_edge_watch = 1'b1;
    repeat (offset) @(posedge lane_clk);
    #0.1;
    reset_epoch++;
    cfg_rst_n = 1'b0;
    #0.01;
    check_grants();
    repeat (63) @(posedge lane_clk);
    release_resets();
    ready_hold_check = 1'b0;
    wait_cfg_post();
    request_edge_watch = 1'b0;
    requests_seen = photonics_requests - requests_before;

    // short time-outs, so a retune that cannot finish ends soon
    reg_write(REG_SEQ_TIMEOUT, 32'd128);
    wait_line_mask(c, 8'hFF, 200);
    reg_read(channel_reg(c, LINK_STATUS), link);
    retune_steps(c, 8'(1 << lane), status_same, steps_same);
    retune_steps(c, 8'(1 << other), status_other, steps_other);
    if (status_same[18:16] != 0 || status_other[18:16] != 0) begin
      fail($sformatf("channel %0d: retunes after cfg_rst_n in request lane cycle %0d: lane %0d SEQ_STATUS %h (steps %b), lane %0d SEQ_STATUS %h (steps %b)",
                     c, offset, lane, status_same, 5'(steps_same), other, status_other, 5'(steps_other)));
    end
    note($sformatf("resets: cfg_rst_n in lane cycle %0d of the request of channel %0d lane %0d (rise in lane phase %0d): the controller saw %0d requests, LINK_STATUS %h after the reset, retune flags %b and %b",
                   offset, c, lane, rise % 4, requests_seen, link, status_same[18:16], status_other[18:16]));

    // Only rst_n clears a hold that no acknowledge ends.
    retune_watch = 1'b0;
    if (error_count != errors_before) begin
      note($sformatf("resets: pctl_req %h, pctl_ack %h; rst_n to recover", pctl_req, pctl_ack));
      pulse_resets(1, 0, 64);
      wait_ready();
      wait_all_links();
    end
    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    wait_core(20);
  endtask

  // rst_n and cfg_rst_n while the controller retunes channel 2 lane 2 with a
  // slow acknowledge, then a retune on channel 3 as soon as its link is up.
  // The controller finishes the handshake that the reset cut, so the second
  // request must wait for it. Lane 2 must stay out of the masks until the
  // reset, which ends its hold, so the retune watch stops there.
  task automatic reset_in_handshake();
    localparam int WAVELENGTH = 2 * LAMBDAS + 2;
    int offset;
    int length;
    int errors_before;
    longint start;
    logic [31:0] status;
    offset = $urandom_range(4, 40);
    length = $urandom_range(64, 80);
    errors_before = photonics_errors;
    slow_delay = 1500;
    ack_slow[WAVELENGTH] = 1'b1;
    retune_watch = 1'b1;
    sequencer_start(2, 8'h04);
    while (pctl_req[WAVELENGTH] !== 1'b1) @(negedge lane_clk);
    wait_lane(offset);
    retune_watch = 1'b0;
    pulse_resets(1, 1, length);
    wait_ready();
    wait_link(3, 8'hFF, 8'hFF);
    sequencer_start(3, 8'h08);
    sequencer_wait(status);
    note($sformatf("resets: rst_n of %0d lane cycles, %0d lane cycles into the request of wavelength %0d; the retune of channel 3 lane 3 ended with SEQ_STATUS %h",
                   length, offset, WAVELENGTH, status));
    if (photonics_errors != errors_before) begin
      fail($sformatf("rst_n in the handshake of wavelength %0d: a second pctl_req rose before that handshake was complete",
                     WAVELENGTH));
    end
    if (status[18:16] != 0) begin
      reg_write(REG_SEQ_STATUS, {13'd0, status[18:16], 16'd0});
    end
    start = core_cycle();
    while (retuning[WAVELENGTH] === 1'b1 && core_cycle() - start < 4000) wait_core_pre();
    retune_watch = 1'b0;
    ack_slow = '0;
    slow_delay = 400;
    wait_line_mask(2, 8'hFF, 600);
    wait_all_links();
  endtask

  // rst_n in the handshake of channel 2 lane 2 with an acknowledge that comes
  // only long after SEQ_TIMEOUT. The record of the cut handshake is dropped
  // SEQ_TIMEOUT cfg cycles after the reset, so the retune of channel 3 lane 3
  // requests then, while the controller still works on lane 2. That one
  // overlap is allowed here and must happen exactly once.
  task automatic reset_in_late_handshake();
    localparam int WAVELENGTH = 2 * LAMBDAS + 2;
    localparam int NEXT = 3 * LAMBDAS + 3;
    localparam int TIMEOUT = 400;
    int overlaps_before;
    int waited;
    longint reset_end;
    longint delay;
    longint start;
    logic [31:0] status;
    overlaps_before = photonics_overlaps;
    slow_delay = 1500;
    ack_slow[WAVELENGTH] = 1'b1;
    sequencer_start(2, 8'h04);
    waited = 0;
    while (pctl_req[WAVELENGTH] !== 1'b1) begin
      @(negedge lane_clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("late acknowledge: pctl_req[%0d] not raised after %0d lane cycles", WAVELENGTH, waited));
        break;
      end
    end
    wait_lane(8);
    overlap_ok[WAVELENGTH] = 1'b1;
    pulse_resets(1, 0, 64);
    reset_end = lane_cycle >>> 2;
    wait_ready();
    reg_write(REG_SEQ_TIMEOUT, TIMEOUT);
    wait_link(3, 8'hFF, 8'hFF);
    request_log.delete();
    sequencer_start(3, 8'h08);
    sequencer_wait(status);
    delay = request_log.size() > 0 ? request_rise[NEXT] - reset_end : -1;
    note($sformatf("resets: late acknowledge on wavelength %0d, SEQ_TIMEOUT %0d: the retune of channel 3 lane 3 requested %0d cfg cycles after rst_n and ended with SEQ_STATUS %h",
                   WAVELENGTH, TIMEOUT, delay, status));
    if (status[18:16] != 0 || request_log.size() != 1) begin
      fail($sformatf("rst_n in the handshake of wavelength %0d, acknowledge after SEQ_TIMEOUT %0d: the next retune ended with SEQ_STATUS %h and %0d requests, expected one request once the cut handshake was dropped",
                     WAVELENGTH, TIMEOUT, status, request_log.size()));
      reg_write(REG_SEQ_STATUS, {13'd0, status[18:16], 16'd0});
    end else if (delay < TIMEOUT || delay > TIMEOUT + settle_cycles + 100) begin
      fail($sformatf("rst_n in the handshake of wavelength %0d: the next request rose %0d cfg cycles after the reset, expected %0d to %0d with SEQ_TIMEOUT %0d",
                     WAVELENGTH, delay, TIMEOUT, TIMEOUT + settle_cycles + 100, TIMEOUT));
    end
    if (photonics_overlaps != overlaps_before + 1) begin
      fail($sformatf("late acknowledge: %0d requests overlapped the cut handshake of wavelength %0d, expected 1",
                     photonics_overlaps - overlaps_before, WAVELENGTH));
    end

    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    start = core_cycle();
    while (retuning[WAVELENGTH] === 1'b1 && core_cycle() - start < 4000) wait_core_pre();
    if (retuning[WAVELENGTH] === 1'b1) begin
      fail($sformatf("late acknowledge: wavelength %0d still in its handshake 4000 core cycles after the next retune",
                     WAVELENGTH));
    end
    overlap_ok = '0;
    ack_slow = '0;
    slow_delay = 400;
    wait_line_mask(2, 8'hFF, 600);
    wait_all_links();
  endtask

  task automatic run_resets();
    logic [31:0] status;
    watchdog_cycles = 300000;
    bring_up(0);
    words_may_drop = 1'b1;
    junk_in_reset = 1'b1;
    set_traffic(1);
    wait_core(100);

    for (int offset = 0; offset < 12; offset++) begin
      reset_during_access(1, 0, offset);
    end
    note("resets: rst_n alone done");
    for (int offset = 0; offset < 12; offset++) begin
      reset_during_access(0, 1, offset);
    end
    note("resets: cfg_rst_n alone done");
    for (int offset = 0; offset < 4; offset++) begin
      reset_during_access(1, 1, offset);
    end
    note("resets: both together done");

    // cfg_rst_n while the request is high
    ack_delay = 60;
    sequencer_start(1, 8'h10);
    wait_request(1 * LAMBDAS + 4);
    wait_core(4);
    ready_hold_check = 1'b1;
    pulse_resets(0, 1, 64);
    ready_hold_check = 1'b0;
    wait_line_mask(1, 8'hFF);
    wait_link(1, 8'hFF, 8'hFF);
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "sequencer after cfg_rst_n in the request step");
    if (photonics_early_falls != 1) begin
      fail($sformatf("photonics saw %0d withdrawn requests, expected 1", photonics_early_falls));
    end

    // cfg_rst_n in the release step: the lane waits for the acknowledge to fall
    ack_delay = 12;
    release_delay = 60;
    sequencer_start(1, 8'h20);
    wait_request(1 * LAMBDAS + 5);
    while (pctl_req[1 * LAMBDAS + 5] === 1'b1) begin
      wait_core_pre();
    end
    ready_hold_check = 1'b1;
    pulse_resets(0, 1, 64);
    ready_hold_check = 1'b0;
    if (pctl_ack[1 * LAMBDAS + 5] !== 1'b1 || line_mask[1][5]) begin
      fail($sformatf("cfg_rst_n in the release step: pctl_ack %b, lane 5 in mask %h before the acknowledge fell",
                     pctl_ack[1 * LAMBDAS + 5], line_mask[1]));
    end
    wait_line_mask(1, 8'hFF);
    wait_link(1, 8'hFF, 8'hFF);
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "sequencer after cfg_rst_n in the release step");
    release_delay = 3;

    // cfg_rst_n in the drain step
    sequencer_start(2, 8'h02);
    while (line_mask[2][1]) begin
      wait_core_pre();
    end
    ready_hold_check = 1'b1;
    pulse_resets(0, 1, 64);
    ready_hold_check = 1'b0;
    wait_line_mask(2, 8'hFF);
    wait_link(2, 8'hFF, 8'hFF);
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "sequencer after cfg_rst_n in the drain step");
    ack_delay = 12;

    // A lane that software disabled stays out through cfg_rst_n, because the
    // datapath keeps its masks. The wait is long enough for a join.
    set_lane_enable(3, 8'hDF);
    wait_line_mask(3, 8'hDF);
    ready_hold_check = 1'b1;
    pulse_resets(0, 1, 64);
    ready_hold_check = 1'b0;
    wait_core(150);
    expect_reg(channel_reg(3, LANE_ENABLE), 32'hDF, 32'hFFFF_FFFF, "LANE_ENABLE after cfg_rst_n");
    expect_reg(channel_reg(3, LINK_STATUS), 32'h0, 32'h0000_2020, "lane 5 of channel 3 in the masks after cfg_rst_n");
    if (line_mask[3][5]) begin
      fail($sformatf("channel 3: disabled lane 5 in the transmit mask %h at the pins after cfg_rst_n", line_mask[3]));
    end
    set_lane_enable(3, 8'hFF);
    wait_line_mask(3, 8'hFF);
    wait_link(3, 8'hFF, 8'hFF);

    reset_phase_sweep();
    note("resets: lane phase sweep done");

    for (int offset = 0; offset < 8; offset++) begin
      reset_in_request(1, 6, 2, offset);
    end
    reset_in_request(1, 6, 2, 16);
    note("resets: cfg_rst_n in the first request cycles done");
    reset_in_handshake();
    reset_in_late_handshake();

    // quick rejoins, from a new link-up with even delays
    quiesce();
    delay = '0;
    bring_up(0, 0);
    set_traffic(1);
    wait_core(100);
    quick_rejoins(0);

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // axi
  // register map, reset values, wstrb, SLVERR, read and write of one register
  // together, W1C against a hardware set, SEQ_COMMAND while busy or link down

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [11:0] outside [23];
    logic [31:0] outside_data [2];
    int steps_seen;
    watchdog_cycles = 120000;
    outside = '{12'h00C, 12'h020, 12'h03C, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h17C, 12'h180, 12'h1A0,
                12'h400, 12'hFFC,
                // SCRATCH with one of bits 5 to 11 flipped (bit 8 lands in channel 0)
                12'h024, 12'h044, 12'h084, 12'h204, 12'h404, 12'h804,
                // LANE_ENABLE of channel 3 with one of bits 7 to 11 flipped (bits 6:5 pick the channel)
                12'h1E0, 12'h060, 12'h360, 12'h560, 12'h960};
    outside_data = '{32'hFFFF_FFFF, 32'h5A5A_5A5A};

    // receivers dark, so no link comes up
    cross_link = 1'b0;
    random_delays();
    hold_rx = '1;
    pulse_resets(1, 1, 128);
    phase_check = 1'b1;
    wait_ready();

    // reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    expect_reg(REG_SEQ_COMMAND, 32'h0, 32'hFFFF_FFFF, "SEQ_COMMAND reset");
    expect_reg(REG_SEQ_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "SEQ_TIMEOUT reset");
    expect_reg(REG_SEQ_SETTLE, 32'd64, 32'hFFFF_FFFF, "SEQ_SETTLE reset");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, LANE_ENABLE), 32'hFF, 32'hFFFF_FFFF, "LANE_ENABLE reset");
      expect_reg(channel_reg(c, LINK_STATUS), 32'h0, 32'hFFF8_0000, "LINK_STATUS reserved bits");
      expect_reg(channel_reg(c, LINK_STATUS), 32'h0, 32'h0001_0000, "LINK_STATUS running with receivers dark");
      expect_reg(channel_reg(c, ERROR), 32'h0, 32'hFFFF_FFFF, "ERROR reset");
      expect_reg(channel_reg(c, DROPPED_FLITS), 32'h0, 32'hFFFF_FFFF, "DROPPED_FLITS reset");
      expect_reg(channel_reg(c, CONTROL), 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
    end
    sequencer_run(0, 8'h01, 3'b010);
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'h0007_0001, "refused cleared");
    expect_reg(REG_SEQ_COMMAND, 32'h01, 32'hFFFF_FFFF, "SEQ_COMMAND start reads 0");
    hold_rx = '0;
    wait_all_links();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, LINK_STATUS), 32'h0007_FFFF, 32'hFFFF_FFFF, "LINK_STATUS up");
    end
    set_traffic(2);

    // read-write and strobes
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_reg(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    value = 32'hA5A5_5A5A;
    for (int b = 0; b < 4; b++) begin
      read_value = $urandom;
      axi_write(REG_SCRATCH, read_value, 4'(1 << b), response);
      value[8*b +: 8] = read_value[8*b +: 8];
      expect_reg(REG_SCRATCH, value, 32'hFFFF_FFFF, $sformatf("SCRATCH after strobe %b", 4'(1 << b)));
    end
    axi_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'b0000, response);
    expect_reg(REG_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH after empty strobe");
    axi_write(REG_SCRATCH, 32'hCAFE_F00D, 4'b1010, response);
    value = {8'hCA, value[23:16], 8'hF0, value[7:0]};
    expect_reg(REG_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH after strobe 1010");
    reg_write(REG_SEQ_TIMEOUT, 32'hFFFF_FFFF);
    expect_reg(REG_SEQ_TIMEOUT, 32'h00FF_FFFF, 32'hFFFF_FFFF, "SEQ_TIMEOUT width");
    axi_write(REG_SEQ_TIMEOUT, 32'h0000_3000, 4'b0010, response);
    expect_reg(REG_SEQ_TIMEOUT, 32'h00FF_30FF, 32'hFFFF_FFFF, "SEQ_TIMEOUT strobe");
    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    reg_write(REG_SEQ_SETTLE, 32'hFFFF_FFFF);
    expect_reg(REG_SEQ_SETTLE, 32'h0000_FFFF, 32'hFFFF_FFFF, "SEQ_SETTLE width");
    reg_write(REG_SEQ_SETTLE, 32'd64);
    reg_write(REG_SEQ_COMMAND, 32'h0000_0281);
    expect_reg(REG_SEQ_COMMAND, 32'h0000_0281, 32'hFFFF_FFFF, "SEQ_COMMAND without start");
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "SEQ_COMMAND without start stays idle");
    reg_write(REG_SEQ_COMMAND, 32'h0);
    reg_write(REG_SEQ_STATUS, 32'h0000_FFFF);
    expect_reg(REG_SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "SEQ_STATUS after a write to its read-only fields");
    reg_write(channel_reg(2, LANE_ENABLE), 32'hFFFF_FFFF);
    expect_reg(channel_reg(2, LANE_ENABLE), 32'hFF, 32'hFFFF_FFFF, "LANE_ENABLE width");

    // read-only fields
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(channel_reg(1, LINK_STATUS), 32'h0);
    expect_reg(channel_reg(1, LINK_STATUS), 32'h0007_FFFF, 32'hFFFF_FFFF, "LINK_STATUS after a write");
    reg_write(channel_reg(1, CONTROL), 32'h0);
    expect_reg(channel_reg(1, CONTROL), 32'h0, 32'hFFFF_FFFF, "CONTROL after a write");

    // outside the map
    // Every address is written with all ones, for the start, clear and retrain
    // bits, and then with 5A5A_5A5A, which no read-write register holds here.
    // An aliased write therefore leaves a value that the reads below catch.
    reg_write(REG_SCRATCH, 32'h600D_CAFE);
    foreach (outside[i]) begin
      axi_read(outside[i], read_value, response);
      if (response !== SLVERR || read_value !== 32'h0) begin
        fail($sformatf("read of %h outside the map: %b %h, expected SLVERR and 0", outside[i], response, read_value));
      end
      foreach (outside_data[d]) begin
        axi_write(outside[i], outside_data[d], 4'hF, response);
        if (response !== SLVERR) begin
          fail($sformatf("write of %h to %h outside the map answered %b, expected SLVERR", outside_data[d],
                         outside[i], response));
        end
      end
    end
    expect_reg(REG_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH after writes outside the map");
    expect_reg(REG_SEQ_TIMEOUT, 32'd4096, 32'hFFFF_FFFF, "SEQ_TIMEOUT after writes outside the map");
    expect_reg(REG_SEQ_SETTLE, 32'd64, 32'hFFFF_FFFF, "SEQ_SETTLE after writes outside the map");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_reg(c, LANE_ENABLE), 32'hFF, 32'hFFFF_FFFF, "LANE_ENABLE after writes outside the map");
    end

    // read and write of one register presented together
    for (int i = 0; i < 3; i++) begin
      logic [31:0] previous;
      logic [31:0] expected;
      previous = $urandom;
      reg_write(REG_SCRATCH, previous);
      value = $urandom;
      fork
        axi_write(REG_SCRATCH, value, 4'hF, write_response);
        axi_read(REG_SCRATCH, read_value, response);
      join
      expected = (last_read_accept <= last_write_accept) ? previous : value;
      if (read_value !== expected) begin
        fail($sformatf("read accepted in cfg cycle %0d, write in %0d: read %h, expected %h", last_read_accept,
                       last_write_accept, read_value, expected));
      end
      if (i == 0) begin
        note($sformatf("axi: read and write accepted in cfg cycles %0d and %0d", last_read_accept,
                       last_write_accept));
      end
    end

    // response held until ready; address before data
    write_b_delay = 3;
    reg_write(REG_SCRATCH, 32'h1357_9BDF);
    write_b_delay = 0;
    read_r_delay = 3;
    expect_reg(REG_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "read with rready held low");
    read_r_delay = 0;
    write_w_delay = 3;
    reg_write(REG_SCRATCH, 32'h2468_ACE0);
    write_w_delay = 0;
    expect_reg(REG_SCRATCH, 32'h2468_ACE0, 32'hFFFF_FFFF, "write with data after address");
    write_aw_delay = 3;
    reg_write(REG_SCRATCH, 32'h0F0F_7070);
    write_aw_delay = 0;
    expect_reg(REG_SCRATCH, 32'h0F0F_7070, 32'hFFFF_FFFF, "write with address after data");

    // a read goes on while a write waits for its data
    write_w_delay = 6;
    fork
      reg_write(REG_SCRATCH, 32'h7777_1111);
      begin
        wait_cfg_post();
        reg_read(REG_ID, read_value);
      end
    join
    write_w_delay = 0;
    if (read_value !== ID_VALUE || last_read_accept >= last_write_accept) begin
      fail($sformatf("read during a write waiting for data: %h accepted in cfg cycle %0d, write in %0d", read_value,
                     last_read_accept, last_write_accept));
    end

    // phase_error cleared while hardware keeps setting it
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS before a bad phase_ref");
    phase_mode = 1;
    wait_core(20);
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "phase_error with phase_ref stuck high");
    reg_write(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "phase_error cleared while still set");
    phase_mode = 0;
    wait_core(20);
    reg_write(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "phase_error cleared");

    // SEQ_COMMAND while busy
    ack_delay = 200;
    request_log.delete();
    sequencer_start(0, 8'h04);
    wait_request(2);
    reg_read(REG_SEQ_STATUS, value);
    if (value[0] !== 1'b1 || value[3:1] != 3'd2 || value[6:4] != 3'd2 || value[9:8] != 2'd0) begin
      fail($sformatf("SEQ_STATUS %h while channel 0 lane 2 is requested, expected busy, step 2, lane 2", value));
    end
    sequencer_start(1, 8'h08);
    reg_read(REG_SEQ_STATUS, value);
    if (value[18] !== 1'b1 || value[0] !== 1'b1 || value[9:8] != 2'd0) begin
      fail($sformatf("SEQ_STATUS %h after a start while busy, expected busy and ignored", value));
    end
    reg_write(REG_SEQ_STATUS, 32'h0004_0000);
    reg_read(REG_SEQ_STATUS, value);
    if (value[18] !== 1'b0 || value[0] !== 1'b1) begin
      fail($sformatf("SEQ_STATUS %h after clearing ignored, expected busy only", value));
    end
    steps_seen = 0;
    do begin
      reg_read(REG_SEQ_STATUS, value);
      steps_seen |= 1 << value[3:1];
      if (value[0] && (value[6:4] != 3'd2 || value[9:8] != 2'd0 || value[3:1] == 3'd0)) begin
        fail($sformatf("SEQ_STATUS %h during the retune of channel 0 lane 2", value));
      end
    end while (value[0]);
    if (!steps_seen[2] || !steps_seen[4]) begin
      fail($sformatf("sequencer steps seen %b, expected request and readmit among them", 5'(steps_seen)));
    end
    if (value[18:16] != 0) begin
      fail($sformatf("SEQ_STATUS %h at the end of the retune", value));
    end
    if (request_log.size() != 1 || request_log[0] != 2) begin
      fail($sformatf("%0d requests during the busy test, expected channel 0 lane 2 alone", request_log.size()));
    end
    note($sformatf("axi: sequencer steps seen %b", 5'(steps_seen)));
    ack_delay = 12;

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // errors
  // R4 (marker lost on one lane, on a majority, drain of the last lane), S1 and
  // S3 (far-end answer missing, recovery by training), photonics time-out

  // SEQ_STATUS read back to back with arvalid held high, one read every three
  // cfg cycles, until a read shows the sweep over. That read must carry the
  // sweep's error bit.
  task automatic status_burst(input string what, input logic [2:0] flags, output logic [31:0] status);
    bit seen_busy;
    longint start;
    while (read_busy) begin
      wait_cfg_post();
    end
    read_busy = 1'b1;
    seen_busy = 0;
    status = 'x;
    wait_cfg_post();
    axi_araddr = REG_SEQ_STATUS;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    start = lane_cycle >>> 2;
    forever begin
      wait_cfg_pre();
      if (axi_rvalid === 1'b1) begin
        status = axi_rdata;
        if (status[0] === 1'b1) begin
          seen_busy = 1;
        end else if (seen_busy) begin
          break;
        end
      end
      if ((lane_cycle >>> 2) - start > 2000) begin
        fail($sformatf("%s: SEQ_STATUS %h after 2000 cfg cycles of reads, busy %s", what, status,
                       seen_busy ? "still high" : "never seen"));
        break;
      end
    end
    wait_cfg_post();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    read_busy = 1'b0;
    if (seen_busy && status[0] === 1'b0 && (status[18:16] & flags) != flags) begin
      fail($sformatf("%s: SEQ_STATUS reads %h, busy low without the %s bit of the failed sweep", what, status,
                     flags == 3'b001 ? "time-out" : "refused"));
    end
  endtask

  // A failed sweep never reads as finished without its error bit: time-outs
  // in the request and drain steps and a later lane refused. The reads start
  // in each of three cfg cycles against the failure.
  task automatic failed_sweep_status();
    localparam int REQUEST_WAVELENGTH = 1 * LAMBDAS + 6;
    localparam int REFUSE_WAVELENGTH = 1 * LAMBDAS + 5;
    logic [31:0] status;
    for (int lead = 0; lead < 3; lead++) begin
      // request step: SEQ_TIMEOUT 21, acknowledge 41 to 61 cfg cycles after the request
      reg_write(REG_SEQ_TIMEOUT, 32'd21);
      ack_delay = $urandom_range(40, 60);
      sequencer_start(1, 8'h40);
      wait_request(REQUEST_WAVELENGTH);
      repeat (lead) wait_cfg_post();
      status_burst($sformatf("time-out in the request step, reads from cfg cycle %0d", lead), 3'b001, status);
      reg_write(REG_SEQ_STATUS, 32'h0007_0000);
      ack_delay = 12;
      wait_line_mask(1, 8'hFF, 1200);
      wait_link(1, 8'hFF, 8'hFF);

      // drain step: SEQ_TIMEOUT 3, shorter than the marker round trip
      reg_write(REG_SEQ_TIMEOUT, 32'd3);
      fork
        begin
          repeat (lead) wait_cfg_post();
          status_burst($sformatf("time-out in the drain step, reads from cfg cycle %0d", lead), 3'b001, status);
        end
        sequencer_start(1, 8'h20);
      join
      reg_write(REG_SEQ_STATUS, 32'h0007_0000);
      wait_line_mask(1, 8'hFF);
      wait_link(1, 8'hFF, 8'hFF);

      // Lane 6 is out at the far end, so it is refused after lane 5. Lane 5
      // is disabled here during its retune, so its readmit ends at once.
      reg_write(REG_SEQ_TIMEOUT, 32'd4096);
      set_lane_enable(0, 8'hBF);
      wait_line_mask(0, 8'hBF);
      sequencer_start(1, 8'h60);
      wait_request(REFUSE_WAVELENGTH);
      set_lane_enable(1, 8'h9F);
      while (pctl_ack[REFUSE_WAVELENGTH] !== 1'b1) begin
        wait_core_pre();
      end
      repeat (lead) wait_cfg_post();
      status_burst($sformatf("second lane refused, reads from cfg cycle %0d", lead), 3'b010, status);
      reg_write(REG_SEQ_STATUS, 32'h0007_0000);
      set_lane_enable(1, 8'hFF);
      set_lane_enable(0, 8'hFF);
      wait_line_mask(0, 8'hFF);
      wait_link(0, 8'hFF, 8'hFF);
      wait_link(1, 8'hFF, 8'hFF);
    end
    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    note("errors: SEQ_STATUS read back to back through failed sweeps");
  endtask

  task automatic run_errors();
    logic [31:0] status;
    int retrains_before [CHANNELS];
    longint long_wait;
    logic [31:0] words_before [2];
    logic [31:0] words_after [2];
    watchdog_cycles = 250000;
    bring_up(1);
    set_traffic(1);
    wait_core(100);

    // one lane of a drain and of a join
    arm_cut(0, 8'h04);
    set_lane_enable(0, 8'hEF);
    wait_cut(0, 8'h04);
    wait_line_mask(0, 8'hEF);
    arm_cut(0, 8'h01);
    set_lane_enable(0, 8'hFF);
    wait_cut(0, 8'h01);
    wait_line_mask(0, 8'hFF);
    expect_reg(channel_reg(1, ERROR), 32'h0, 32'h3, "marker lost on one lane");
    expect_reg(channel_reg(0, ERROR), 32'h0, 32'h3, "marker lost on one lane, near end");
    note("errors: markers cut on one lane were taken");

    // A drain marker with three of its eight copies broken is still taken by
    // majority. The broken copies read as data but sit in the marker cycle,
    // which the receiver drops whole, so no data word is counted.
    for (int c = 0; c < 2; c++) reg_read(channel_reg(c, DROPPED_WORDS), words_before[c]);
    arm_cut(0, 8'h89);
    set_lane_enable(0, 8'h7F);
    wait_cut(0, 8'h89);
    wait_line_mask(0, 8'h7F);
    wait_core(20);
    for (int c = 0; c < 2; c++) reg_read(channel_reg(c, DROPPED_WORDS), words_after[c]);
    expect_reg(channel_reg(1, ERROR), 32'h0, 32'h3, "drain marker cut on three of eight lanes");
    for (int c = 0; c < 2; c++) begin
      if (words_after[c] != words_before[c]) begin
        fail($sformatf("channel %0d: DROPPED_WORDS rose by %0d on a drain marker taken by majority with three of eight copies broken; a taken change drops only its marker cycle, which holds no data words",
                       c, words_after[c] - words_before[c]));
      end
    end
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);
    note("errors: drain marker cut on three of eight lanes was taken");

    // a majority: receive error and a new link-up
    loss_ok[2] = 1'b1;
    loss_ok[3] = 1'b1;
    retrains_before[2] = line_retrains[2];
    retrains_before[3] = line_retrains[3];
    arm_cut(2, 8'h1F);
    set_lane_enable(2, 8'h7F);
    wait_cut(2, 8'h1F);
    words_may_drop = 1'b1;
    wait_error_bit(3, 0);
    wait_link(2, 8'h7F, 8'h7F);
    wait_link(3, 8'h7F, 8'h7F);
    wait_core(300);
    loss_ok[2] = 1'b0;
    loss_ok[3] = 1'b0;
    if (line_retrains[3] == retrains_before[3] || line_retrains[2] == retrains_before[2]) begin
      fail($sformatf("after the receive error at channel 3, %0d and %0d returns to training at channels 3 and 2",
                     line_retrains[3] - retrains_before[3], line_retrains[2] - retrains_before[2]));
    end
    reg_write(channel_reg(3, ERROR), 32'h1);
    reg_write(channel_reg(2, ERROR), 32'h1);
    expect_reg(channel_reg(3, ERROR), 32'h0, 32'h1, "receive error cleared");
    reg_read(channel_reg(3, DROPPED_WORDS), status);
    if (status == 0) begin
      fail("channel 3: no dropped words counted after a receive error");
    end
    reg_write(channel_reg(3, DROPPED_WORDS), 32'h0);
    expect_reg(channel_reg(3, DROPPED_WORDS), 32'h0, 32'hFFFF_FFFF, "DROPPED_WORDS cleared");
    set_lane_enable(2, 8'hFF);
    wait_line_mask(2, 8'hFF);
    note($sformatf("errors: marker cut on a majority, %0d and %0d flits lost", lost_seen[2], lost_seen[3]));

    // Exactly half of the copies is no majority either. Lane 2 is among the
    // broken copies, whose mask field is still intact.
    loss_ok[0] = 1'b1;
    loss_ok[1] = 1'b1;
    retrains_before[0] = line_retrains[0];
    retrains_before[1] = line_retrains[1];
    arm_cut(0, 8'h74);
    set_lane_enable(0, 8'h7F);
    wait_cut(0, 8'h74);
    wait_error_bit(1, 0);
    wait_link(0, 8'h7F, 8'h7F);
    wait_link(1, 8'h7F, 8'h7F);
    wait_core(300);
    loss_ok[0] = 1'b0;
    loss_ok[1] = 1'b0;
    if (line_retrains[1] == retrains_before[1] || line_retrains[0] == retrains_before[0]) begin
      fail($sformatf("after the receive error at channel 1, %0d and %0d returns to training at channels 1 and 0",
                     line_retrains[1] - retrains_before[1], line_retrains[0] - retrains_before[0]));
    end
    reg_write(channel_reg(1, ERROR), 32'h1);
    reg_write(channel_reg(0, ERROR), 32'h1);
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);
    note($sformatf("errors: marker cut on half of the lanes, %0d and %0d flits lost", lost_seen[0], lost_seen[1]));

    // A join from lanes 3 to 5 to mask 8'h3B, taken by three votes. Lane 2
    // stays out and carries idle, whose mask field reads 8'h3B too, so the far
    // request must come from a lane that carries the marker.
    set_lane_enable(0, 8'h38);
    wait_line_mask(0, 8'h38);
    set_lane_enable(0, 8'h3B);
    wait_line_mask(0, 8'h3B);
    wait_core(100);
    if (line_mask[0] != 8'h3B || line_mask[1] != 8'h3B || line_request[0] != 8'h3B) begin
      fail($sformatf("join to 8'h3B from 8'h38: transmit masks %h and %h, channel 0 announced %h", line_mask[0],
                     line_mask[1], line_request[0]));
    end
    expect_reg(channel_reg(1, ERROR), 32'h0, 32'h1, "join to 8'h3B from three lanes");
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);

    // the last lane is never drained
    set_lane_enable(0, 8'h02);
    wait_line_mask(0, 8'h02);
    request_log.delete();
    sequencer_run(0, 8'h02, 3'b010);
    if (request_log.size() != 0) begin
      fail("a retune of the last lane raised pctl_req");
    end
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);

    // photonics slower than SEQ_TIMEOUT: the request times out, and the lane
    // comes back only after the acknowledge has risen and fallen
    reg_write(REG_SEQ_TIMEOUT, 32'd300);
    ack_slow[1 * LAMBDAS + 6] = 1'b1;
    request_log.delete();
    sequencer_run(1, 8'h40, 3'b001);
    if (request_log.size() != 1 || request_length[1 * LAMBDAS + 6] < 300 ||
        request_length[1 * LAMBDAS + 6] > 306) begin
      fail($sformatf("photonics time-out: pctl_req[14] high for %0d cfg cycles with SEQ_TIMEOUT 300",
                     request_length[1 * LAMBDAS + 6]));
    end
    if (line_mask[1][6] || pctl_ack[1 * LAMBDAS + 6] === 1'b1) begin
      fail("lane 6 readmitted before its acknowledge rose and fell");
    end
    wait_line_mask(1, 8'hFF, 1200);
    wait_link(1, 8'hFF, 8'hFF);
    long_wait = request_length[1 * LAMBDAS + 6];
    reg_write(REG_SEQ_TIMEOUT, 32'd45);
    request_log.delete();
    sequencer_run(1, 8'h40, 3'b001);
    ack_slow = '0;
    if (request_log.size() != 1 || long_wait - request_length[1 * LAMBDAS + 6] != 255) begin
      fail($sformatf("photonics time-out: pctl_req high %0d cfg cycles with SEQ_TIMEOUT 300 and %0d with 45",
                     long_wait, request_length[1 * LAMBDAS + 6]));
    end
    wait_line_mask(1, 8'hFF, 1200);
    wait_link(1, 8'hFF, 8'hFF);

    // a lane that is not in both masks is refused, and the sweep stops there
    set_lane_enable(0, 8'hF7);
    wait_line_mask(0, 8'hF7);
    request_log.delete();
    sequencer_run(1, 8'h18, 3'b010);
    if (request_log.size() != 0) begin
      fail($sformatf("a sweep refused at lane 3 raised %0d requests", request_log.size()));
    end

    // readmit never answered: the far end gives the lane up during the retune
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);
    reg_write(REG_SEQ_TIMEOUT, 32'd300);
    ack_delay = 60;
    request_log.delete();
    sequencer_start(1, 8'h08);
    wait_request(1 * LAMBDAS + 3);
    set_lane_enable(0, 8'hF7);
    sequencer_wait(status);
    ack_delay = 12;
    if (status[18:16] != 3'b001 || request_log.size() != 1) begin
      fail($sformatf("readmit without an answer: SEQ_STATUS %h and %0d requests", status, request_log.size()));
    end
    reg_write(REG_SEQ_STATUS, 32'h0007_0000);
    set_lane_enable(0, 8'hFF);
    wait_line_mask(0, 8'hFF);
    wait_link(0, 8'hFF, 8'hFF);
    wait_link(1, 8'hFF, 8'hFF);

    // the acknowledge stays high past the time-out; the lane stays out until it falls
    reg_write(REG_SEQ_TIMEOUT, 32'd45);
    release_delay = 150;
    request_log.delete();
    sequencer_run(0, 8'h10, 3'b001);
    if (line_mask[0][4] || pctl_ack[4] !== 1'b1) begin
      fail("lane 4 readmitted while its acknowledge was still high");
    end
    release_delay = 3;
    wait_line_mask(0, 8'hFF, 1200);
    wait_link(0, 8'hFF, 8'hFF);
    wait_link(1, 8'hFF, 8'hFF);

    // a longer settle wait
    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    reg_write(REG_SEQ_SETTLE, 32'd200);
    settle_cycles = 200;
    request_log.delete();
    sequencer_run(2, 8'h01, 3'b000);
    if (request_log.size() != 1 || request_settle[2 * LAMBDAS] > 200 + 24) begin
      fail($sformatf("SEQ_SETTLE 200: pctl_req rose %0d cfg cycles after the lane left both masks",
                     request_settle[2 * LAMBDAS]));
    end
    reg_write(REG_SEQ_SETTLE, 32'd64);
    settle_cycles = 64;
    wait_line_mask(2, 8'hFF);

    // drain wait shorter than the marker round trip
    reg_write(REG_SEQ_TIMEOUT, 32'd3);
    request_log.delete();
    sequencer_run(1, 8'h20, 3'b001);
    if (request_log.size() != 0) begin
      fail("pctl_req rose although the drain timed out");
    end
    wait_line_mask(1, 8'hFF);
    wait_link(1, 8'hFF, 8'hFF);
    reg_write(REG_SEQ_TIMEOUT, 32'd300);

    // far end's drain answer lost on a majority
    loss_ok[2] = 1'b1;
    loss_ok[3] = 1'b1;
    request_log.delete();
    arm_cut(3, 8'h37);
    sequencer_start(2, 8'h08);
    wait_cut(3, 8'h37);
    sequencer_wait(status);
    // After the retrain both ends announce their requests, so the retune may
    // go on; otherwise it times out without a request.
    if (status[17:16] == 0 && (status[18] || request_log.size() != 1 || request_log[0] != 2 * LAMBDAS + 3)) begin
      fail($sformatf("retune without the far-end answer: SEQ_STATUS %h and %0d requests", status,
                     request_log.size()));
    end
    if (status[17:16] != 0 && request_log.size() != 0) begin
      fail($sformatf("retune without the far-end answer timed out after %0d requests", request_log.size()));
    end
    note($sformatf("errors: retune without the far-end answer ended with SEQ_STATUS %h", status));
    reg_write(REG_SEQ_STATUS, 32'h0007_0000);
    wait_error_bit(2, 0);
    wait_link(2, 8'hFF, 8'hFF);
    wait_link(3, 8'hFF, 8'hFF);
    wait_core(300);
    loss_ok[2] = 1'b0;
    loss_ok[3] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) reg_write(channel_reg(c, ERROR), 32'h3);
    reg_write(REG_SEQ_TIMEOUT, 32'd4096);
    note($sformatf("errors: answer missing, %0d and %0d flits lost in all", lost_seen[2], lost_seen[3]));

    failed_sweep_status();
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // lanes7
  // R1 R9: seven lanes at full rate, flits straddling cycles, retune at seven lanes

  task automatic run_lanes7();
    real worst_rate;
    real rate;
    watchdog_cycles = 150000;
    bring_up(0);
    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'h7F);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'h7F);
    for (int c = 0; c < CHANNELS; c++) wait_link(c, 8'h7F, 8'h7F);
    set_traffic(1);
    wait_core(200);
    for (int c = 0; c < CHANNELS; c++) begin
      window_rx[c] = 0;
      window_tx[c] = 0;
    end
    window_open = 1'b1;
    wait_core(1600);
    window_open = 1'b0;
    worst_rate = 2.0;
    for (int c = 0; c < CHANNELS; c++) begin
      rate = window_rx[c] / 1600.0;
      if (rate < worst_rate) worst_rate = rate;
    end
    note($sformatf("lanes7: %.4f flits per core cycle", worst_rate));
    if (worst_rate < 0.874) begin
      fail($sformatf("%.4f flits per core cycle with seven lanes, expected 0.875", worst_rate));
    end

    sequencer_run(2, 8'h08, 3'b000);
    wait_line_mask(2, 8'h7F);
    sequencer_run(1, 8'h01, 3'b000);
    wait_line_mask(1, 8'h7F);
    set_lane_enable(3, 8'h3F);
    wait_line_mask(3, 8'h3F);
    wait_core(300);
    set_lane_enable(3, 8'h7F);
    wait_line_mask(3, 8'h7F);
    wait_core(300);

    // retrains in mid-flit, each with its partial flit counted as dropped words
    for (int i = 0; i < 8; i++) begin
      retrain(i % CHANNELS, 8'h7F);
      wait_core($urandom_range(3, 40));
    end
    // more retrains of channel 0, each partial flit counted exactly
    for (int i = 0; i < 16; i++) begin
      logic [31:0] words_before;
      logic [31:0] words_after;
      int expected_before;
      reg_read(channel_reg(0, DROPPED_WORDS), words_before);
      expected_before = expected_dropped_words[0];
      retrain(0, 8'h7F);
      reg_read(channel_reg(0, DROPPED_WORDS), words_after);
      if (words_after - words_before != expected_dropped_words[0] - expected_before) begin
        fail($sformatf("channel 0: %0d words dropped at a retrain, %0d were in the partial flit",
                       words_after - words_before, expected_dropped_words[0] - expected_before));
      end
      wait_core($urandom_range(1, 24));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("lanes7: channel %0d expects %0d dropped words from retrains", c, expected_dropped_words[c]));
    end
    final_checks(8'h7F);
  endtask

  // ---------------------------------------------------------------------------
  // linkup
  // S3: one end dark after reset, link-up in either order, retrain recovers both directions

  // Channel c answers a drain of its far end, and CONTROL retrains it zero to
  // seven cfg cycles later. Some of these retrains fall into the idle tail of
  // the answer.
  task automatic retrains_in_tail(input int c);
    int far;
    int hits;
    far = receiver_of(c);
    hits = 0;
    for (int gap = 0; gap < 8; gap++) begin
      retrain_ok[c] = 1'b1;
      retrain_ok[far] = 1'b1;
      line_retrain_gap[c] = -1;
      set_lane_enable(far, 8'hEF);
      repeat (gap) wait_cfg_post();
      reg_write(channel_reg(c, CONTROL), 32'h1);
      wait_link(c, 8'hEF, 8'hEF);
      wait_link(far, 8'hEF, 8'hEF);
      wait_core(40);
      retrain_ok[c] = 1'b0;
      retrain_ok[far] = 1'b0;
      note($sformatf("linkup: channel %0d returned to training %0d cycles after its drain", c,
                     line_retrain_gap[c]));
      if (line_retrain_gap[c] >= 1 && line_retrain_gap[c] <= DRAIN_IDLE_CYCLES - 1) begin
        hits++;
      end
      set_lane_enable(far, 8'hFF);
      wait_line_mask(c, 8'hFF);
      wait_link(c, 8'hFF, 8'hFF);
      wait_link(far, 8'hFF, 8'hFF);
    end
    if (hits == 0) begin
      fail($sformatf("channel %0d: no retrain fell into the idle tail of a drain", c));
    end
  endtask

  // CONTROL write accepted in the given cfg cycle, or at the next chance when
  // it is negative. The first write measures how far ahead to start.
  longint write_lead = -1;

  task automatic control_at(input int c, input longint slot);
    longint start;
    do begin
      wait_cfg_post();
    end while (slot >= 0 && (lane_cycle >>> 2) + write_lead < slot);
    start = lane_cycle >>> 2;
    if (slot >= 0 && start + write_lead != slot) begin
      fail($sformatf("channel %0d: CONTROL write for cfg cycle %0d started too late", c, slot));
    end
    reg_write(channel_reg(c, CONTROL), 32'h1);
    if (write_lead < 0) begin
      write_lead = last_write_accept - start;
    end else if (last_write_accept != start + write_lead) begin
      fail($sformatf("channel %0d: CONTROL write accepted %0d cfg cycles after its start, expected %0d", c,
                     last_write_accept - start, write_lead));
    end
  endtask

  // Retrain channel c so that the retrain takes effect the given number of
  // core cycles after one of its training markers. Writes land on cfg cycles
  // only, so the offset must have the parity of the marker grid.
  task automatic retrain_at_offset(input int c, input int offset);
    longint effect;
    longint slot;
    longint start;
    int retrain_delay;
    // from the cycle in which the bench sees the write accepted
    retrain_delay = RETRAIN_MARKER_MIN + 1;
    effect = line_last_training[c] + offset;
    while ((effect - retrain_delay) % 2 != 0 || (effect - retrain_delay) / 2 - write_lead <= (lane_cycle >>> 2) + 1)
    begin
      if ((effect - retrain_delay) % 2 != 0 && effect - line_last_training[c] < TRAIN_INTERVAL) begin
        fail($sformatf("channel %0d: marker grid of the wrong parity for a retrain %0d cycles after a marker", c,
                       offset));
        return;
      end
      effect += TRAIN_INTERVAL;
    end
    slot = (effect - retrain_delay) / 2;
    control_at(c, slot);
    start = core_cycle();
    while (control_accept[c] >= 0 && core_cycle() - start < 2 * TRAIN_INTERVAL) begin
      wait_core_pre();
    end
    note($sformatf("linkup: channel %0d retrained %0d cycles after a marker, next marker at cycle %0d", c,
                   restart_offset[c], restart_marker[c]));
    if (restart_offset[c] != offset || restart_marker[c] != effect + 1) begin
      fail($sformatf("channel %0d: retrain %0d cycles after a marker gave the next one at cycle %0d, expected %0d", c,
                     offset, restart_marker[c], effect + 1));
    end
  endtask

  // data in the slot after TRAIN_CONFIRM confirmed markers from the last
  // restart, both directions up and nothing lost, repeated or in error
  task automatic check_restarted_link(input int c);
    int far;
    int received_before [2];
    far = receiver_of(c);
    received_before = '{received_count[c], received_count[far]};
    wait_link(c, 8'hFF, 8'hFF);
    wait_link(far, 8'hFF, 8'hFF);
    if (line_run_at[c] - restart_marker[c] != TRAIN_CONFIRM * TRAIN_INTERVAL) begin
      fail($sformatf("channel %0d: data %0d cycles after the restarted training marker, expected %0d", c,
                     line_run_at[c] - restart_marker[c], TRAIN_CONFIRM * TRAIN_INTERVAL));
    end
    wait_core(100);
    if (received_count[c] < received_before[0] + 50 || received_count[far] < received_before[1] + 50) begin
      fail($sformatf("channels %0d and %0d: %0d and %0d flits through after retrains in training", c, far,
                     received_count[c] - received_before[0], received_count[far] - received_before[1]));
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h3, "ERROR after retrains in training");
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "far ERROR after retrains in training");
  endtask

  // Channel c is retrained again while it trains, first after a retrain from
  // running (odd offsets), then from a reset, whose marker grid has the other
  // parity against the cfg edges.
  task automatic retrains_in_training(input int c);
    int even_offsets [2] = '{0, 1};
    int odd_offsets [4] = '{1, 15, 7, 3};
    retrain_ok[c] = 1'b1;

    // from running, then the odd points of the interval
    control_at(c, -1);
    for (int i = 0; i < 2 * TRAIN_INTERVAL && control_accept[c] >= 0; i++) wait_core_pre();
    if (control_accept[c] >= 0 || line_state[c] != 1) begin
      fail($sformatf("channel %0d: no training marker after a CONTROL retrain", c));
      return;
    end
    note($sformatf("linkup: CONTROL write %0d cfg cycles ahead of its acceptance", write_lead));
    for (int i = 0; i < 4; i++) begin
      retrain_at_offset(c, odd_offsets[i]);
    end
    check_restarted_link(c);

    // from a reset, inside the confirmation
    pulse_resets(1, 1, 128);
    wait_ready();
    set_traffic(1);
    while (line_training_markers[c] < 3) wait_core_pre();
    for (int i = 0; i < 2; i++) begin
      retrain_at_offset(c, even_offsets[i]);
    end
    check_restarted_link(c);
    retrain_ok[c] = 1'b0;
  endtask

  // LANE_ENABLE of channel c is written while it trains, and the far
  // receiver's LINK_STATUS is read meanwhile with arvalid and rready held, so
  // a read completes every three cfg cycles. The marker with the new mask takes the far
  // receiver out of alignment, and aligning on the marker k intervals later
  // brings it back 16k - spread + 4 core cycles after that (spread 0 to 3),
  // one cycle either way at the register. The run of reads with the receiver
  // clear bounds this time, which must fit k = 1 and no other k.
  task automatic mask_change_realign(input int c, input logic [7:0] mask);
    int far;
    longint read_at [64];
    int reads;
    int accepted;
    int first_clear;
    int back;
    bit done;
    longint shortest;
    longint longest;
    int interval;
    int fits;
    far = receiver_of(c);
    reads = 0;
    accepted = 0;
    first_clear = -1;
    back = -1;
    done = 0;
    fork
      set_lane_enable(c, mask);
      begin
        while (read_busy) begin
          wait_cfg_post();
        end
        read_busy = 1'b1;
        wait_cfg_post();
        axi_araddr = channel_reg(far, LINK_STATUS);
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
        while (!done || reads < accepted) begin
          wait_cfg_pre();
          if (axi_arvalid && axi_arready === 1'b1) begin
            accepted++;
          end
          if (axi_rvalid === 1'b1) begin
            if (!done) begin
              read_at[reads] = 2 * (lane_cycle >>> 2);
              if (!axi_rdata[17] && first_clear < 0) begin
                first_clear = reads;
              end else if (axi_rdata[17] && first_clear >= 0) begin
                back = reads;
                done = 1;
              end else if (reads == 63) begin
                done = 1;
              end
            end
            reads++;
          end
          wait_cfg_post();
          if (done) begin
            axi_arvalid = 1'b0;
          end
        end
        axi_rready = 1'b0;
        read_busy = 1'b0;
      end
    join
    if (first_clear <= 0 || back < 0) begin
      fail($sformatf("channel %0d: receiver cleared at read %0d and aligned at read %0d after the mask change of channel %0d",
                     far, first_clear, back, c));
      return;
    end
    shortest = read_at[back - 1] - read_at[first_clear] + 1;
    longest = read_at[back] - read_at[first_clear - 1] - 1;
    interval = -1;
    fits = 0;
    for (int k = 0; k < 4; k++) begin
      if (shortest <= TRAIN_INTERVAL * k + 5 && longest >= TRAIN_INTERVAL * k) begin
        interval = k;
        fits++;
      end
    end
    note($sformatf("linkup: channel %0d realigned %0d to %0d core cycles after the mask change at cycle %0d, %0d interval(s) on",
                   far, shortest, longest, mask_change_at[c], interval));
    if (fits != 1 || interval != 1) begin
      fail($sformatf("channel %0d: realigned %0d to %0d core cycles after the mask change, expected on the next marker",
                     far, shortest, longest));
    end
  endtask

  // Both ends of a link retrain, and LANE_ENABLE drops lane 3 of channel c
  // while they confirm, so the monitor's confirmed-marker count restarts at
  // the marker with the new mask. In the first round the far end's markers
  // with aligned clear hold back the data too.
  //
  // In the second round the new mask goes out on the marker that would have
  // been the last confirmed one. The far end again loses its alignment there,
  // but its markers with aligned clear take a round trip to come back, which
  // is longer than the interval that follows. Only the restarted count keeps
  // the data out of that interval's slot.
  task automatic mask_change_in_training(input int c);
    int far;
    int retrains_before [2];
    int restarts_before;
    longint start;
    far = receiver_of(c);
    retrain_ok[c] = 1'b1;
    retrain_ok[far] = 1'b1;

    for (int round = 0; round < 2; round++) begin
      retrains_before = '{line_retrains[c], line_retrains[far]};
      restarts_before = mask_restarts[c];

      // both ends retrain, then the new request inside the confirmation
      reg_write(channel_reg(c, CONTROL), 32'h1);
      reg_write(channel_reg(far, CONTROL), 32'h1);
      start = core_cycle();
      while ((line_retrains[c] == retrains_before[0] || line_retrains[far] == retrains_before[1]) &&
             core_cycle() - start < 200) begin
        wait_core_pre();
      end
      if (line_retrains[c] == retrains_before[0] || line_retrains[far] == retrains_before[1]) begin
        fail($sformatf("channels %0d and %0d: CONTROL retrain sent no training marker", c, far));
      end
      if (round == 1) begin
        while (line_aligned_run[c] < TRAIN_CONFIRM - 1 && core_cycle() - start < 200) begin
          wait_core_pre();
        end
      end
      mask_change_realign(c, 8'hF7);
      wait_link(c, 8'hF7, 8'hF7);
      wait_link(far, 8'hF7, 8'hF7);
      note($sformatf("linkup: channel %0d confirmed-marker count restarted %0d times on a mask change, after %0d markers",
                     c, mask_restarts[c] - restarts_before, run_before_change[c]));
      if (mask_restarts[c] == restarts_before) begin
        fail($sformatf("channel %0d: no training marker changed the mask while the count ran", c));
      end
      if (round == 1 && run_before_change[c] != TRAIN_CONFIRM - 1) begin
        fail($sformatf("channel %0d: mask changed after %0d confirmed markers, expected %0d", c,
                       run_before_change[c], TRAIN_CONFIRM - 1));
      end
      wait_core(100);

      // lane 3 back
      set_lane_enable(c, 8'hFF);
      wait_line_mask(c, 8'hFF);
      wait_link(c, 8'hFF, 8'hFF);
      wait_link(far, 8'hFF, 8'hFF);
      wait_core(40);
    end
    retrain_ok[c] = 1'b0;
    retrain_ok[far] = 1'b0;
  endtask

  // Channel c drains lane 3 while its far end trains after a CONTROL retrain
  // with its receiver aligned. Channel c must hold the change until
  // TRAIN_INTERVAL cycles after the far end's last training marker, so the
  // far end takes it while running and answers with a change marker of its
  // own. Neither transmitter trains again, the drain costs no more idle
  // cycles at the TX pins of channel c than any other change, and no flit is
  // lost.
  int training_drain_gap = 0;

  task automatic drain_in_far_training(input int c);
    int far;
    int retrains_before [2];
    int changes_before;
    int received_before [2];
    longint start;
    far = receiver_of(c);
    retrain_ok[far] = 1'b1;
    retrains_before = '{line_retrains[c], line_retrains[far]};
    changes_before = line_changes[far];

    reg_write(channel_reg(far, CONTROL), 32'h1);
    start = core_cycle();
    while (line_retrains[far] == retrains_before[1] && core_cycle() - start < 200) begin
      wait_core_pre();
    end
    if (line_retrains[far] == retrains_before[1]) begin
      fail($sformatf("channel %0d: CONTROL retrain sent no training marker", far));
    end

    // drain at the near end inside the far end's training
    start = core_cycle();
    gap_watch[c] = 1;
    hold_watch[c] = 1;
    set_lane_enable(c, 8'hF7);
    if (line_state[far] != 1) begin
      fail($sformatf("channel %0d: running again before the drain request of channel %0d was written", far, c));
    end
    wait_link(c, 8'hF7, 8'hF7);
    wait_link(far, 8'hF7, 8'hF7);
    received_before = '{received_count[c], received_count[far]};
    wait_core(40);
    retrain_ok[far] = 1'b0;

    if (hold_watch[c] != 2) begin
      fail($sformatf("channel %0d TX: no change marker for the drain", c));
    end else begin
      note($sformatf("linkup: channel %0d sent its drain %.1f core cycles after the far end's last training marker reached it, channel %0d ran %0d cycles before",
                     c, hold_margin[c] / 2.0, far, hold_change_at[c] - line_run_at[far]));
      if (line_last_training[far] >= hold_change_at[c]) begin
        fail($sformatf("channel %0d TX: training marker in core cycle %0d after the drain of channel %0d in core cycle %0d",
                       far, line_last_training[far], c, hold_change_at[c]));
      end
    end
    hold_watch[c] = 0;
    if (line_changes[far] - changes_before != 1 || line_mask_before[far] != 8'hFF || line_mask[far] != 8'hF7 ||
        line_run_at[far] < start || line_change_at[far] < line_run_at[far]) begin
      fail($sformatf("channel %0d: %0d changes from mask %h to %h, running from core cycle %0d, last change in %0d, expected one change from FF to F7 while running",
                     far, line_changes[far] - changes_before, line_mask_before[far], line_mask[far],
                     line_run_at[far], line_change_at[far]));
    end
    if (line_retrains[c] != retrains_before[0] || line_retrains[far] != retrains_before[1] + 1) begin
      fail($sformatf("channels %0d and %0d: %0d and %0d returns to training, expected 0 and 1", c, far,
                     line_retrains[c] - retrains_before[0], line_retrains[far] - retrains_before[1]));
    end
    if (gap_watch[c] != 2) begin
      fail($sformatf("channel %0d TX: no drain marker during the far end's training", c));
    end
    gap_watch[c] = 0;
    training_drain_gap = watched_gap[c];
    note($sformatf("linkup: channel %0d drain in the far end's training: %0d idle cycles, %0d retrains", c,
                   watched_gap[c], line_retrains[c] - retrains_before[0]));
    if (watched_gap[c] > 4) begin
      fail($sformatf("channel %0d: a drain during the far end's training cost %0d idle cycles, limit 4", c,
                     watched_gap[c]));
    end
    if (received_count[c] < received_before[0] + 20 || received_count[far] < received_before[1] + 20) begin
      fail($sformatf("channels %0d and %0d: %0d and %0d flits through after the drain", c, far,
                     received_count[c] - received_before[0], received_count[far] - received_before[1]));
    end
    expect_reg(channel_reg(c, ERROR), 32'h0, 32'h3, "ERROR after a drain in the far end's training");
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "far ERROR after a drain in the far end's training");

    // lane 3 back
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_link(far, 8'hFF, 8'hFF);
  endtask

  // Channel c swaps lane 0 for lane 7 and then announces a request that keeps
  // its mask. Lane 0 is the only latest lane at the far receiver, so after the
  // swap every lane there reads one entry back. The announcement has no idle
  // tail, and the far receiver must not skip a cycle on it. Traffic stops a
  // few flits after it, so a receiver that slips corrupts only those.
  task automatic announce_after_swap(input int c);
    int far;
    longint start;
    far = receiver_of(c);
    set_lane_enable(far, 8'hFD);
    set_lane_enable(c, 8'h7F);
    wait_line_mask(c, 8'h7D);
    set_lane_enable(c, 8'hFE);
    wait_line_mask(c, 8'hFC);

    set_lane_enable(c, 8'hFC);
    start = core_cycle();
    while (line_request[c] != 8'hFC && core_cycle() - start < 200) begin
      wait_core_pre();
    end
    if (line_request[c] != 8'hFC || line_mask[c] != 8'hFC) begin
      fail($sformatf("channel %0d: request %h and mask %h at the pins, expected an announcement of FC", c,
                     line_request[c], line_mask[c]));
    end
    tx_budget[c] = 8;
    quiesce();
    tx_budget[c] = -1;
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "ERROR after an announcement that follows a swap");

    set_lane_enable(c, 8'hFF);
    set_lane_enable(far, 8'hFF);
    wait_line_mask(c, 8'hFF);
  endtask

  // Channel c readmits lane 3 while both ends train, and the far receiver sees
  // lane 3 one core cycle after the latest lane of its mask. Its search then
  // starts on lane 3's copy of the marker that changed the mask, when the
  // other lanes' copies are already more than four entries back, so that
  // search must fail and the next marker align, one interval on.
  task automatic late_join_in_training(input int c);
    int far;
    int earliest;
    int latest;
    int retrains_before [2];
    longint start;
    far = receiver_of(c);

    // lane 3 out, then later than every lane of the mask
    set_lane_enable(c, 8'hF7);
    wait_link(c, 8'hF7, 8'hF7);
    wait_link(far, 8'hF7, 8'hF7);
    earliest = 15;
    latest = 0;
    for (int l = 0; l < LAMBDAS; l++) begin
      if (l == 3) continue;
      if (lane_delay(far, l) < earliest) earliest = lane_delay(far, l);
      if (lane_delay(far, l) > latest) latest = lane_delay(far, l);
    end
    if (latest + 2 - earliest > 6) begin
      fail($sformatf("channel %0d: lane delays %s leave no room for a late joining lane", far, delay_text(far)));
    end
    set_lane_delay(far, 3, latest + 2);
    note($sformatf("linkup: channel %0d lane delays %s for a late join in training", far, delay_text(far)));

    retrain_ok[c] = 1'b1;
    retrain_ok[far] = 1'b1;
    retrains_before = '{line_retrains[c], line_retrains[far]};
    reg_write(channel_reg(c, CONTROL), 32'h1);
    reg_write(channel_reg(far, CONTROL), 32'h1);
    start = core_cycle();
    while ((line_retrains[c] == retrains_before[0] || line_retrains[far] == retrains_before[1]) &&
           core_cycle() - start < 200) begin
      wait_core_pre();
    end
    if (line_retrains[c] == retrains_before[0] || line_retrains[far] == retrains_before[1]) begin
      fail($sformatf("channels %0d and %0d: CONTROL retrain sent no training marker", c, far));
    end
    mask_change_realign(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_link(far, 8'hFF, 8'hFF);
    wait_core(40);
    retrain_ok[c] = 1'b0;
    retrain_ok[far] = 1'b0;
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "ERROR after a late join in training");
  endtask

  // Every receiver replays the last training interval of its far end, as if
  // the far end kept training through our resets, and we release the reset
  // at each of the 16 core phases of that interval. A receiver aligns on the
  // first marker it sees, so the count of unaligned markers from its own
  // transmitter is a step function of the phase and changes at most twice
  // around the interval.
  task automatic replay_sweep();
    int unaligned [CHANNELS][16];
    bit [15:0] seen;
    int markers_before [CHANNELS];
    int changes;
    int index;
    longint start;

    // far ends in training, then frozen
    set_traffic(0);
    quiesce();
    for (int c = 0; c < CHANNELS; c++) begin
      retrain_ok[c] = 1'b1;
      markers_before[c] = line_training_markers[c];
      reg_write(channel_reg(c, CONTROL), 32'h1);
    end
    for (int r = 0; r < CHANNELS; r++) begin
      while (line_training_markers[source_of(r)] < markers_before[source_of(r)] + 2 ||
             core_cycle() - line_last_training[source_of(r)] < 10) begin
        wait_core_pre();
      end
      replay[r] = 1'b1;
    end

    seen = '0;
    for (int shift = 0; shift <= 2; shift += 2) begin
      for (int phase = 0; phase < 8; phase++) begin
        while (lane_cycle % 32 != 4 * phase) begin
          @(negedge lane_clk);
        end
        assert_resets(1, 1);
        replay_shift = shift;
        repeat (63) @(posedge lane_clk);
        release_resets();
        for (int c = 0; c < CHANNELS; c++) markers_before[c] = line_unaligned_markers[c];
        start = lane_cycle;
        while (d2d_ready !== '1 && lane_cycle - start < 100) begin
          @(negedge lane_clk);
        end
        index = int'((lane_cycle + shift) % 32) / 2;
        seen[index] = 1'b1;
        wait_core(5 * TRAIN_INTERVAL);
        for (int c = 0; c < CHANNELS; c++) begin
          unaligned[c][index] = line_unaligned_markers[c] - markers_before[c];
          if (line_training_markers[c] <= unaligned[c][index]) begin
            fail($sformatf("channel %0d: no aligned training marker after a reset against a replayed far end", c));
          end
        end
      end
    end
    if (seen != '1) begin
      fail($sformatf("replayed far end: release phases %b, expected all 16", seen));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      changes = 0;
      for (int i = 0; i < 16; i++) begin
        if (unaligned[c][i] != unaligned[c][(i + 1) % 16]) changes++;
      end
      if (changes > 2) begin
        string text;
        text = "";
        for (int i = 0; i < 16; i++) text = {text, $sformatf("%0d", unaligned[c][i])};
        fail($sformatf("channel %0d: unaligned training markers after reset by release phase %s", c, text));
      end
    end
    replay = '0;
    replay_shift = 0;
    for (int c = 0; c < CHANNELS; c++) retrain_ok[c] = 1'b0;
  endtask

  // Both ends of the link of channel c running and aligned on the mask, read
  // from LINK_STATUS. A transmit mask of no lanes fails at once, because
  // neither a change nor a training marker may leave the mask empty.
  task automatic expect_link_back(input int c, input logic [7:0] mask, input int limit, input string what);
    logic [31:0] status;
    logic [31:0] far_status;
    int far;
    longint start;
    far = receiver_of(c);
    start = core_cycle();
    forever begin
      reg_read(channel_reg(c, LINK_STATUS), status);
      reg_read(channel_reg(far, LINK_STATUS), far_status);
      if (status[7:0] == 8'h00 || far_status[7:0] == 8'h00) begin
        fail($sformatf("channels %0d and %0d: LINK_STATUS %h and %h, an empty transmit mask, %0d core cycles after %s; a training transmitter never sends an empty target",
                       c, far, status, far_status, core_cycle() - start, what));
        return;
      end
      if (status[18:0] == {3'b111, mask, mask} && far_status[18:0] == {3'b111, mask, mask}) begin
        note($sformatf("linkup: channels %0d and %0d back on mask %h %0d core cycles after %s", c, far, mask,
                       core_cycle() - start, what));
        return;
      end
      if (core_cycle() - start > limit) begin
        fail($sformatf("channels %0d and %0d: LINK_STATUS %h and %h %0d core cycles after %s, expected both running and aligned on %h; the marker that changes the mask must make the far receiver search again and align on the next training marker",
                       c, far, status, far_status, limit, what, mask));
        return;
      end
      wait_core(8);
    end
  endtask

  // Channel c runs on the old mask and then trains, and its request moves
  // during the training to lanes that share none with the old mask, so the
  // marker with the new mask carries no lane of the far receiver's mask. With
  // far set, the far end of c retrains and changes its
  // request instead, after its second training marker. Both ends must come
  // back on the new mask within DISJOINT_LIMIT, deliver every flit intact and
  // in order, and come back again when the lanes are readmitted.
  //
  // The retrain, up to three intervals to the marker with the new mask, one
  // for the far receiver to align, two for the far end's own marker with the
  // new mask, one for our receiver, one for the aligned flags and
  // TRAIN_CONFIRM more come to about twelve intervals. The limit allows 40.
  localparam int DISJOINT_LIMIT = 40 * TRAIN_INTERVAL;

  task automatic disjoint_request_in_training(input int c, input bit far, input logic [7:0] old_mask,
                                              input logic [7:0] new_mask, input int gap);
    int mover;
    int other;
    int markers_before;
    int mover_before;
    int other_before;
    int errors_before;
    longint control_done;
    longint start;
    string what;
    mover = far ? receiver_of(c) : c;
    other = receiver_of(mover);
    errors_before = error_count;

    set_lane_enable(mover, old_mask);
    wait_line_mask(mover, old_mask);
    wait_link(mover, old_mask, old_mask);
    wait_link(other, old_mask, old_mask);
    wait_lane(400);

    // retrain, then the new request inside the training
    retrain_ok[mover] = 1'b1;
    retrain_ok[other] = 1'b1;
    markers_before = line_training_markers[mover];
    reg_write(channel_reg(mover, CONTROL), 32'h1);
    control_done = last_write_accept;
    if (far) begin
      start = core_cycle();
      while (line_training_markers[mover] < markers_before + 2 && core_cycle() - start < 200) begin
        wait_core_pre();
      end
      if (line_training_markers[mover] < markers_before + 2) begin
        fail($sformatf("channel %0d: fewer than two training markers after a CONTROL retrain", mover));
      end
    end else begin
      repeat (gap) wait_cfg_post();
    end
    set_lane_enable(mover, new_mask);
    what = $sformatf("channel %0d moved its request from %h to %h %0d lane cycles after its CONTROL retrain",
                     mover, old_mask, new_mask, 4 * (last_write_accept - control_done));
    note($sformatf("linkup: %s", what));
    expect_link_back(mover, new_mask, DISJOINT_LIMIT, what);

    // after a failure, a reset brings the links back for the rest of the run
    if (error_count != errors_before) begin
      note("linkup: links reset after the failed request change");
      for (int i = 0; i < CHANNELS; i++) begin
        retrain_ok[i] = 1'b0;
      end
      bring_up(cross_link, 0);
      set_traffic(1);
      return;
    end

    // traffic both ways on the new lanes, then all lanes back
    mover_before = received_count[mover];
    other_before = received_count[other];
    wait_core(100);
    if (received_count[mover] < mover_before + 20 || received_count[other] < other_before + 20) begin
      fail($sformatf("channels %0d and %0d: %0d and %0d flits through on mask %h after %s", mover, other,
                     received_count[mover] - mover_before, received_count[other] - other_before, new_mask, what));
    end
    retrain_ok[mover] = 1'b0;
    retrain_ok[other] = 1'b0;
    set_lane_enable(mover, 8'hFF);
    wait_line_mask(mover, 8'hFF);
    wait_link(mover, 8'hFF, 8'hFF);
    wait_link(other, 8'hFF, 8'hFF);
    wait_core(100);
  endtask

  // Channel c runs on lane 0 alone, trains, and then adds lane 1 to its
  // request. The cut breaks the lane 0 copy of the training marker for mask
  // 03, so the far receiver sees that marker only on lane 1, outside its
  // receive mask, and must search again. The broken copy reads as a data word
  // of the partial flit, which the far receiver counts as dropped with the
  // words that the first training marker of the retrain dropped.
  task automatic training_outside_mask(input int c);
    int far;
    int expected_before;
    logic [31:0] words_before;
    logic [31:0] words_after;
    string what;
    far = receiver_of(c);
    set_lane_enable(c, 8'h01);
    wait_line_mask(c, 8'h01);
    wait_link(c, 8'h01, 8'h01);
    wait_link(far, 8'h01, 8'h01);
    wait_core(100);

    // retrain, then the request with lane 1 behind the cut
    reg_read(channel_reg(far, DROPPED_WORDS), words_before);
    expected_before = expected_dropped_words[far];
    retrain_ok[c] = 1'b1;
    retrain_ok[far] = 1'b1;
    reg_write(channel_reg(c, CONTROL), 32'h1);
    repeat (3) wait_cfg_post();
    cut_training_mask = 8'h03;
    arm_cut(c, 8'h01);
    set_lane_enable(c, 8'h03);
    wait_cut(c, 8'h01);
    cut_training_mask = '0;
    if (line_state[c] != 1 || line_mask[c] != 8'h03) begin
      fail($sformatf("channel %0d: the cut marker was not the training marker for mask 03 (line state %0d, mask %h)",
                     c, line_state[c], line_mask[c]));
    end
    what = $sformatf("channel %0d sent its training marker for mask 03 with the lane 0 copy broken", c);
    note($sformatf("linkup: %s", what));
    expect_link_back(c, 8'h03, DISJOINT_LIMIT, what);

    // the partial flit holds the broken copy
    expected_dropped_words[far] += 1;
    reg_read(channel_reg(far, DROPPED_WORDS), words_after);
    if (words_after - words_before != expected_dropped_words[far] - expected_before) begin
      fail($sformatf("channel %0d: %0d words dropped at a training marker seen only outside the receive mask, %0d were in the partial flit",
                     far, words_after - words_before, expected_dropped_words[far] - expected_before));
    end
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "ERROR after a training marker seen only outside the receive mask");

    retrain_ok[c] = 1'b0;
    retrain_ok[far] = 1'b0;
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_link(far, 8'hFF, 8'hFF);
    wait_core(100);
  endtask

  // Channel c runs on lanes 0 and 1 with traffic, and adds lane 2 to its
  // request while its far end trains, so the join waits. A CONTROL retrain
  // then sends the training marker for mask 07 part-way through a flit, with
  // the copies on lanes 0 and 1 broken. The far receiver sees the
  // marker only on lane 2, outside its receive mask, and must drop the
  // partial flit: the words sent ahead of the marker and the two broken
  // copies, which read as data on its lanes.
  task automatic partial_flit_outside_mask(input int c);
    int far;
    int expected_before;
    int retrains_before;
    int expected_held;
    int sent_words;
    int planned_words;
    logic [31:0] words_before;
    logic [31:0] words_after;
    longint first;
    longint slot;
    longint start;
    string what;
    far = receiver_of(c);
    set_traffic(1);
    set_lane_enable(c, 8'h03);
    wait_line_mask(c, 8'h03);
    wait_link(c, 8'h03, 8'h03);
    wait_link(far, 8'h03, 8'h03);
    wait_core(40);
    if (write_lead < 0) begin
      fail("no CONTROL write timed before the retrain into a partial flit");
      return;
    end

    // far end trains, and the join behind it waits
    reg_read(channel_reg(far, DROPPED_WORDS), words_before);
    expected_before = expected_dropped_words[far];
    retrain_ok[c] = 1'b1;
    retrain_ok[far] = 1'b1;
    retrains_before = line_retrains[far];
    reg_write(channel_reg(far, CONTROL), 32'h1);
    start = core_cycle();
    while (line_retrains[far] == retrains_before && core_cycle() - start < 200) begin
      wait_core_pre();
    end
    set_lane_enable(c, 8'h07);
    if (line_retrains[far] == retrains_before || line_state[far] != 1 || line_state[c] != 2 ||
        line_mask[c] != 8'h03) begin
      fail($sformatf("channel %0d: line state %0d on mask %h with the far end in state %0d, expected the join to wait while channel %0d trains",
                     c, line_state[c], line_mask[c], line_state[far], far));
    end

    // Two lanes carry a flit in four core cycles, and the retrain's marker
    // leaves in core cycle 2 * slot + RETRAIN_MARKER_MIN + 2, an odd cycle, so
    // the slot places it after two or four words of a flit, whichever the
    // flit grid allows. After six the broken copies would complete the flit.
    first = line_first[c];
    slot = (lane_cycle >>> 2) + write_lead + 2;
    planned_words = 2 * int'((2 * slot + RETRAIN_MARKER_MIN + 2 - first) % 4);
    if (planned_words == 0 || planned_words == 6) begin
      slot++;
      planned_words = 2 * int'((2 * slot + RETRAIN_MARKER_MIN + 2 - first) % 4);
    end
    expected_held = expected_dropped_words[far];
    cut_training_mask = 8'h07;
    arm_cut(c, 8'h03);
    control_at(c, slot);
    wait_cut(c, 8'h03);
    cut_training_mask = '0;
    sent_words = expected_dropped_words[far] - expected_held;
    if (line_state[c] != 1 || line_mask[c] != 8'h07) begin
      fail($sformatf("channel %0d: the cut marker was not the training marker for mask 07 (line state %0d, mask %h)",
                     c, line_state[c], line_mask[c]));
    end
    if (sent_words != planned_words) begin
      fail($sformatf("channel %0d: training marker for mask 07 after %0d words of a flit, expected %0d", c,
                     sent_words, planned_words));
    end
    what = $sformatf("channel %0d sent its training marker for mask 07 after %0d words of a flit, copies on lanes 0 and 1 broken",
                     c, sent_words);
    note($sformatf("linkup: %s", what));
    expect_link_back(c, 8'h07, DISJOINT_LIMIT, what);

    // the partial flit holds the words sent and the two broken copies, which
    // its lanes have read by the time lane 2's copy is four entries back
    expected_dropped_words[far] += 2;
    reg_read(channel_reg(far, DROPPED_WORDS), words_after);
    if (words_after - words_before != expected_dropped_words[far] - expected_before) begin
      fail($sformatf("channel %0d: %0d words dropped at a training marker seen only outside the receive mask, %0d were in the partial flit",
                     far, words_after - words_before, expected_dropped_words[far] - expected_before));
    end
    expect_reg(channel_reg(far, ERROR), 32'h0, 32'h3, "ERROR after a partial flit ended outside the receive mask");

    retrain_ok[c] = 1'b0;
    retrain_ok[far] = 1'b0;
    set_lane_enable(c, 8'hFF);
    wait_line_mask(c, 8'hFF);
    wait_link(c, 8'hFF, 8'hFF);
    wait_link(far, 8'hFF, 8'hFF);
    wait_core(100);
  endtask

  task automatic run_linkup();
    // extra cfg cycles between the CONTROL and LANE_ENABLE writes, for 20, 32
    // and 40 lane cycles between their handshakes
    int disjoint_gaps [3] = '{0, 3, 5};
    int received_before [CHANNELS];
    int moved;
    logic [31:0] words_before;
    logic [31:0] words_after;
    int expected_before;
    int retrains_before;
    watchdog_cycles = 150000;
    cross_link = 1'b1;
    random_delays();
    hold_rx = 4'b1010;
    pulse_resets(1, 1, 128);
    phase_check = 1'b1;
    wait_ready();
    set_traffic(1);
    wait_core(500);
    expect_reg(channel_reg(0, LINK_STATUS), 32'h0002_0000, 32'h0007_0000, "near end with the far receiver dark");
    if (line_far_flag[0] !== 1'b1 || line_far_flag[1] !== 1'b0) begin
      fail($sformatf("training markers announce aligned %b (channel 0) and %b (dark channel 1), expected 1 and 0",
                     line_far_flag[0], line_far_flag[1]));
    end
    expect_reg(channel_reg(1, LINK_STATUS), 32'h0, 32'h0003_0000, "dark receiver");
    if (line_data_words[0] != 0 || line_data_words[1] != 0) begin
      fail("data sent on link 0-1 before both receivers were aligned");
    end
    // channel 3 sees all lanes but one: no alignment while lane 5 is dark
    noise[3 * LAMBDAS + 5] = 1'b1;
    hold_rx[3] = 1'b0;
    wait_core(300);
    expect_reg(channel_reg(3, LINK_STATUS), 32'h0, 32'h0002_0000, "receiver with one lane dark");
    if (line_data_words[2] != 0 || line_data_words[3] != 0) begin
      fail("data sent on link 2-3 while one lane of channel 3 was dark");
    end
    noise = '0;

    // channel 0 loses its alignment while it confirms: the confirmation starts
    // again, and flits that channel 1 sends meanwhile may be lost, never corrupted
    loss_ok[0] = 1'b1;
    loss_ok[1] = 1'b1;
    words_may_drop = 1'b1;
    hold_rx[1] = 1'b0;
    while (!line_far_flag[1]) begin
      wait_core_pre();
    end
    wait_core(20);
    moved = lane_delay(0, 0) >= 2 ? lane_delay(0, 0) - 2 : lane_delay(0, 0) + 2;
    set_lane_delay(0, 0, moved);
    note($sformatf("linkup: channel 0 lane 0 delay moved to %0d during its confirmation", moved));
    wait_all_links();
    wait_core(200);
    loss_ok[0] = 1'b0;
    loss_ok[1] = 1'b0;
    wait_core(200);
    for (int c = 0; c < CHANNELS; c++) begin
      if (received_count[c] < 300) begin
        fail($sformatf("channel %0d: only %0d flits through after link-up", c, received_count[c]));
      end
    end

    // retrain one end: nothing lost, the partial flit counted as dropped words
    for (int c = 0; c < CHANNELS; c++) received_before[c] = received_count[c];
    reg_read(channel_reg(1, DROPPED_WORDS), words_before);
    expected_before = expected_dropped_words[1];
    retrain(0, 8'hFF);
    reg_read(channel_reg(1, DROPPED_WORDS), words_after);
    if (words_after - words_before != expected_dropped_words[1] - expected_before) begin
      fail($sformatf("channel 1: %0d words dropped at the far end's retrain, %0d were in the partial flit",
                     words_after - words_before, expected_dropped_words[1] - expected_before));
    end
    wait_core(300);
    for (int c = 0; c < CHANNELS; c++) begin
      if (received_count[c] < received_before[c] + 300) begin
        fail($sformatf("channel %0d: %0d flits through after the retrain", c, received_count[c] - received_before[c]));
      end
    end
    note($sformatf("linkup: retrain lost %0d and %0d flits", lost_seen[0], lost_seen[1]));

    retrains_in_tail(0);
    retrains_in_training(0);
    mask_change_in_training(0);
    drain_in_far_training(0);

    // requests moved during training to lanes disjoint from the mask in use
    foreach (disjoint_gaps[i]) begin
      disjoint_request_in_training(0, 0, 8'h93, 8'h6C, disjoint_gaps[i]);
    end
    disjoint_request_in_training(0, 1, 8'hEB, 8'h14, 0);
    quiesce();
    bring_up(0, 0);
    set_traffic(1);
    wait_core(100);
    disjoint_request_in_training(2, 0, 8'h1E, 8'hE1, 0);
    quiesce();
    bring_up(1, 0);
    set_traffic(1);

    replay_sweep();
    // channel 1 sees lane 0 one core cycle after its other lanes
    for (int l = 0; l < LAMBDAS; l++) begin
      set_lane_delay(1, l, l == 0 ? 3 : 1);
    end
    bring_up(1, 0);
    set_traffic(1);
    wait_core(200);
    announce_after_swap(0);
    late_join_in_training(0);
    training_outside_mask(0);
    partial_flit_outside_mask(0);
    final_checks();
    for (int running = 0; running < 2; running++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (retrain_seen[running][parity] == 0) begin
          fail($sformatf("no CONTROL retrain from %s at an offset of parity %0d", running ? "running" : "training",
                         parity));
        end
      end
    end
    $display("FIGURE idle_cycles_per_change %0d", training_drain_gap);
  endtask

  // ---------------------------------------------------------------------------
  // payload
  // S2: payload words equal to the codes, and words whose scrambled value is a code

  // stripe one flit from an idle transmitter as the specification does, setting
  // the chosen words so that they scramble to the target; returns the skips
  function automatic int craft_flit(int c, inout logic [FLIT_WIDTH-1:0] flit, input int first_word,
                                    input int second_word, input logic [63:0] target);
    logic [63:0] key [LAMBDAS];
    int active [LAMBDAS];
    int count;
    int slot;
    int skips;
    bit tried;
    logic [63:0] scrambled;
    count = 0;
    for (int l = 0; l < LAMBDAS; l++) begin
      key[l] = line_key[c][l];
      if (line_mask[c][l]) begin
        active[count] = l;
        count++;
      end
    end
    slot = 0;
    skips = 0;
    for (int w = 0; w < WORDS_PER_FLIT; w++) begin
      tried = 0;
      forever begin
        int l;
        if (slot == count) slot = 0;
        l = active[slot];
        if ((w == first_word || w == second_word) && !tried) begin
          flit[64*w +: 64] = target ^ key[l];
        end
        tried = 1;
        scrambled = flit[64*w +: 64] ^ key[l];
        key[l] = key_next(key[l]);
        if (classify_word(scrambled) != WORD_DATA) begin
          skips++;
          slot = 0;
        end else begin
          slot++;
          break;
        end
      end
    end
    return skips;
  endfunction

  // every word of the flit set so that its scrambled value is its target
  function automatic int craft_all(int c, inout logic [FLIT_WIDTH-1:0] flit, input logic [63:0] target [8]);
    logic [63:0] key [LAMBDAS];
    int active [LAMBDAS];
    int count;
    int slot;
    int skips;
    bit tried;
    logic [63:0] scrambled;
    count = 0;
    for (int l = 0; l < LAMBDAS; l++) begin
      key[l] = line_key[c][l];
      if (line_mask[c][l]) begin
        active[count] = l;
        count++;
      end
    end
    slot = 0;
    skips = 0;
    for (int w = 0; w < WORDS_PER_FLIT; w++) begin
      tried = 0;
      forever begin
        int l;
        if (slot == count) slot = 0;
        l = active[slot];
        if (!tried) begin
          flit[64*w +: 64] = target[w] ^ key[l];
        end
        tried = 1;
        scrambled = flit[64*w +: 64] ^ key[l];
        key[l] = key_next(key[l]);
        if (classify_word(scrambled) != WORD_DATA) begin
          skips++;
          slot = 0;
        end else begin
          slot++;
          break;
        end
      end
    end
    return skips;
  endfunction

  // words one bit away from a code scramble to data: no skip, passed unchanged
  task automatic near_code_series(input int c);
    logic [63:0] target [8];
    logic [63:0] marker;
    logic [47:0] body;
    logic [FLIT_WIDTH-1:0] flit;
    int expected;
    int skips_seen;
    for (int group = 0; group < 6; group++) begin
      for (int w = 0; w < WORDS_PER_FLIT; w++) begin
        int b;
        b = (group % 2) * 8 + w;
        marker = make_marker(8'($urandom), 8'h00, 8'($urandom_range(1, 255)), 8'($urandom_range(1, 255)));
        case (group / 2)
          0: begin
            body = {MARKER_CODE ^ (16'd1 << b), marker[47:16]};
            target[w] = {body, marker_check(body)};
          end
          1: target[w] = marker ^ (64'd1 << b);
          default: target[w] = ((w % 2) == 0 ? IDLE_WORD : SKIP_WORD) ^ (64'd1 << $urandom_range(63));
        endcase
      end
      wait_tx_idle(c);
      flit = random_flit();
      expected = craft_all(c, flit, target);
      if (expected != 0) begin
        fail($sformatf("channel %0d: near-code flit %0d predicts %0d skips", c, group, expected));
      end
      skips_seen = line_skips[c];
      crafted_flit[c][crafted_tail[c] % 16] = flit;
      crafted_tail[c]++;
      wait_tx_idle(c);
      if (line_skips[c] != skips_seen) begin
        fail($sformatf("channel %0d: %0d skip words for a flit of near-code words (group %0d)", c,
                       line_skips[c] - skips_seen, group));
      end
    end
  endtask

  task automatic craft_series(input int c);
    logic [63:0] targets [6];
    int positions [4][2];
    logic [FLIT_WIDTH-1:0] flit;
    int expected;
    int skips_seen;
    // one by one: Verilator drops function results inside an array pattern
    targets[0] = IDLE_WORD;
    targets[1] = SKIP_WORD;
    targets[2] = make_marker(8'hFF, 8'h01, 8'd0, 8'hFF);
    targets[3] = make_marker(8'h7F, 8'h00, 8'd7, 8'h7F);
    targets[4] = make_marker(8'hFF, 8'h00, 8'd255, 8'h01);
    targets[5] = {MARKER_CODE, 32'hFF00_01FF, 16'h0000};
    positions = '{'{0, -1}, '{3, -1}, '{7, -1}, '{1, 6}};
    foreach (targets[t]) begin
      foreach (positions[p]) begin
        wait_tx_idle(c);
        flit = random_flit();
        expected = craft_flit(c, flit, positions[p][0], positions[p][1], targets[t]);
        if (t < 5 && expected == 0) begin
          fail($sformatf("channel %0d: crafted flit predicts no skip for target %0d", c, t));
        end
        skips_seen = line_skips[c];
        crafted_flit[c][crafted_tail[c] % 16] = flit;
        crafted_tail[c]++;
        wait_tx_idle(c);
        if (line_skips[c] - skips_seen != expected) begin
          fail($sformatf("channel %0d: %0d skip words for a flit crafted to need %0d (target %0d, words %0d %0d)",
                         c, line_skips[c] - skips_seen, expected, t, positions[p][0], positions[p][1]));
        end
      end
    end
  endtask

  // With a lane out of the mask, the word striped onto the next lane up is set
  // so that it would read as a code under the idle lane's key, which stays at
  // its seed. The idle lane must stay idle and the flit must need no skip.
  task automatic idle_lane_series(input int c, input int lane);
    logic [63:0] targets [3];
    logic [FLIT_WIDTH-1:0] flit;
    logic [63:0] word;
    int skips_seen;
    targets[0] = IDLE_WORD;
    targets[1] = SKIP_WORD;
    targets[2] = make_marker(8'hFF, 8'h00, line_sequence[c], line_mask[c]);
    foreach (targets[t]) begin
      wait_tx_idle(c);
      flit = random_flit();
      // An idle transmitter starts the flit on lane 0, and every lane below the
      // idle one is up, so word number lane is the first on the lane above it.
      word = targets[t] ^ line_key[c][lane];
      flit[64*lane +: 64] = word;
      if (classify_word(word ^ line_key[c][lane + 1]) != WORD_DATA) begin
        fail($sformatf("channel %0d: idle-lane flit %0d also collides on lane %0d", c, t, lane + 1));
      end
      skips_seen = line_skips[c];
      crafted_flit[c][crafted_tail[c] % 16] = flit;
      crafted_tail[c]++;
      wait_tx_idle(c);
      if (line_skips[c] != skips_seen) begin
        fail($sformatf("channel %0d: %0d skip words for a flit whose word %0d reads as a code only with the key of idle lane %0d",
                       c, line_skips[c] - skips_seen, lane, lane));
      end
    end
  endtask

  task automatic run_payload();
    int skips_before;
    watchdog_cycles = 150000;
    bring_up(0);
    code_percent = 25;
    set_traffic(1);
    wait_core(800);
    quiesce();
    code_percent = 0;

    skips_before = line_skips[0] + line_skips[1] + line_skips[2] + line_skips[3];
    fork
      craft_series(0);
      craft_series(1);
      craft_series(2);
      craft_series(3);
    join
    fork
      near_code_series(0);
      near_code_series(1);
      near_code_series(2);
      near_code_series(3);
    join
    quiesce();
    note($sformatf("payload: %0d skip words at eight lanes",
                   line_skips[0] + line_skips[1] + line_skips[2] + line_skips[3] - skips_before));

    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'h7F);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'h7F);
    fork
      craft_series(0);
      craft_series(1);
      craft_series(2);
      craft_series(3);
    join
    fork
      near_code_series(0);
      near_code_series(1);
      near_code_series(2);
      near_code_series(3);
    join
    code_percent = 25;
    set_traffic(1);
    wait_core(400);
    quiesce();
    code_percent = 0;

    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'hDF);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'hDF);
    fork
      idle_lane_series(0, 5);
      idle_lane_series(1, 5);
      idle_lane_series(2, 5);
      idle_lane_series(3, 5);
    join
    for (int c = 0; c < CHANNELS; c++) set_lane_enable(c, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) wait_line_mask(c, 8'hFF);
    set_traffic(1);
    wait_core(200);
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // wrap
  // S6: more than 255 lane-set changes in each direction across the sequence wrap

  task automatic toggle_lane(input int c, input int lane, input int pairs);
    logic [7:0] mask;
    mask = 8'hFF & ~(8'd1 << lane);
    for (int i = 0; i < pairs; i++) begin
      set_lane_enable(c, mask);
      wait_line_mask(c, mask);
      set_lane_enable(c, 8'hFF);
      wait_line_mask(c, 8'hFF);
    end
  endtask

  task automatic run_wrap();
    watchdog_cycles = 300000;
    bring_up(1);
    set_traffic(1);
    wait_core(100);
    fork
      toggle_lane(0, 6, 130);
      toggle_lane(3, 1, 130);
    join
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("wrap: channel %0d sent %0d changes, next number %0d", c, line_changes[c], line_sequence[c]));
      if (line_changes[c] < 260) begin
        fail($sformatf("channel %0d: %0d changes, expected more than 255", c, line_changes[c]));
      end
    end
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // phase
  // R8 S5: dividers on phase_ref after resets released at each lane phase and
  // after scan shift; phase_error for an out-of-step pulse

  // Power-up as the integration notes order it. The bench holds rst_n low
  // from time zero in this run; the random-start runs give the registers an
  // arbitrary state. The reset needs a few lane cycles to reach the outputs.
  task automatic power_up();
    int release_cycle;
    release_cycle = $urandom_range(64, 100);
    note($sformatf("phase: power-up with phase_ref from lane cycle %0d, rst_n released after lane cycle %0d",
                   phase_start, release_cycle));
    while (lane_cycle < 16) @(negedge lane_clk);
    reset_acted = 1'b1;
    start_idle_watch("power-up");
    while (lane_cycle < release_cycle) @(negedge lane_clk);
    stop_idle_watch();
    release_resets();
    watch_first_training("after power-up");
  endtask

  // Leaving scan shift into rst_n: scan_en falls with both clocks low, in the
  // given lane phase, and rst_n falls with it. The scan ports do not shift in
  // RTL, so random flits offered during the shift fill the datapath registers
  // in place of a shifted pattern.
  task automatic shift_into_reset(input int phase);
    int length;
    string what;
    length = $urandom_range(64, 100);
    what = $sformatf("rst_n with the end of scan shift in lane phase %0d", phase);
    set_traffic(1);
    wait_core(60);
    phase_check = 1'b0;
    phase_strict = 1'b0;
    @(negedge lane_clk);
    scan_en = 1'b1;
    junk_in_scan = 1'b1;
    #20;
    repeat (12) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #20;
    do begin
      @(negedge lane_clk);
    end while (lane_cycle[1:0] != 2'(phase));
    #0.1;
    reset_epoch++;
    scan_en = 1'b0;
    rst_n = 1'b0;
    junk_in_scan = 1'b0;
    wait_lane(16);
    start_idle_watch(what);
    repeat (length - 17) @(negedge lane_clk);
    stop_idle_watch();
    release_resets();
    note($sformatf("phase: rst_n of %0d lane cycles from the end of scan shift in lane phase %0d", length, phase));
    watch_first_training({"after ", what});
    wait_ready();
    phase_strict = 1'b1;
    phase_check = 1'b1;
    wait_all_links();
  endtask

  task automatic run_phase();
    watchdog_cycles = 100000;
    cross_link = 1'b0;
    random_delays();
    power_up();
    for (int release_phase = 0; release_phase < 8; release_phase++) begin
      pulse_resets(1, (release_phase % 2) == 0, 64 + release_phase);
      phase_strict = 1'b1;
      phase_check = 1'b1;
      wait_ready();
      wait_core(8);
    end
    wait_all_links();
    set_traffic(1);
    wait_core(100);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "phase_error with phase_ref in step");

    // one pulse out of step
    wait_cfg_post();
    extra_phase_pulse = lane_cycle + 5;
    wait_core(10);
    expect_reg(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "phase_error after a pulse out of step");
    reg_write(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "phase_error cleared");

    // scan shift and back
    quiesce();
    phase_check = 1'b0;
    phase_strict = 1'b0;
    bench_hold = 1'b1;
    @(negedge lane_clk);
    scan_en = 1'b1;
    #20;
    repeat (12) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #20;
    @(negedge lane_clk);
    scan_en = 1'b0;
    wait_lane(64);
    for (int i = 0; i < 64; i++) begin
      @(negedge lane_clk);
      if (core_phase !== lane_cycle[0] || cfg_phase !== (lane_cycle[1:0] == 2'd3)) begin
        fail($sformatf("after scan shift: core_phase %b cfg_phase %b in lane cycle %0d mod 4", core_phase,
                       cfg_phase, lane_cycle[1:0]));
        break;
      end
    end
    note("phase: dividers in step after scan shift");

    pulse_resets(1, 1, 64);
    bench_hold = 1'b0;
    phase_strict = 1'b1;
    phase_check = 1'b1;
    wait_ready();
    wait_all_links();
    set_traffic(1);
    wait_core(300);

    for (int phase = 0; phase < 4; phase++) begin
      shift_into_reset(phase);
    end
    set_traffic(1);
    wait_core(100);
    final_checks();
  endtask

  initial begin
    watchdog_cycles = 400000;
    wait_lane(2);
    note($sformatf("+test=%s, lane_clk period %f ns", test_name, period_ns));
    case (test_name)
      "workload": run_workload();
      "retune": run_retune();
      "skew": run_skew();
      "stalls": run_stalls();
      "resets": run_resets();
      "axi": run_axi();
      "errors": run_errors();
      "lanes7": run_lanes7();
      "linkup": run_linkup();
      "payload": run_payload();
      "wrap": run_wrap();
      "phase": run_phase();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    end_run();
  end

endmodule
