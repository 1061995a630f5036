`timescale 1ns / 1ps

// Control outputs known after reset from an unknown start, grants low in reset
module x_after_reset_tb;
  import lra_pkg::*;

  localparam realtime LANE_HALF = 0.444;
  localparam int LANE_PERIOD_PS = 888;
  localparam int RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 16 * 4;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic lane_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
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

  // clocks and phase reference
  always #(LANE_HALF) lane_clk = !lane_clk;

  int unsigned lane_phase = 0;

  always @(posedge lane_clk) begin
    lane_phase <= (lane_phase + 1) % 4;
    phase_ref <= (lane_phase + 1) % 4 == 3;
  end

  // idle PHY and die side with known data
  always @(posedge lane_clk) begin
    for (int word = 0; word < CHANNELS * LAMBDAS; word++) begin
      phy_rx_data[word*PHY_WIDTH +: PHY_WIDTH] <= $urandom;
    end
    for (int word = 0; word < CHANNELS * FLIT_WIDTH / 32; word++) begin
      d2d_tx_flit[word*32 +: 32] <= $urandom;
    end
  end

  // AXI master
  // Random reads and writes of mapped and unmapped addresses, so that every
  // ready, valid and response output toggles. A valid stays up until its
  // handshake, and traffic stops before each reset.
  localparam logic [11:0] READ_ADDRESSES [4] = '{12'h000, 12'h004, 12'h104, 12'hFFC};
  localparam logic [11:0] WRITE_ADDRESSES [3] = '{12'h004, 12'h018, 12'h7F0};

  logic traffic = 1'b0;

  always @(posedge dut.cfg_clk or negedge traffic) begin
    if (!traffic) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready && axi_wready) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
      end else if (!axi_awvalid && $urandom_range(0, 2) == 0) begin
        axi_awaddr <= WRITE_ADDRESSES[$urandom_range(0, 2)];
        axi_wdata <= $urandom;
        axi_wstrb <= 4'($urandom);
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
      end else if (!axi_arvalid && $urandom_range(0, 2) == 0) begin
        axi_araddr <= READ_ADDRESSES[$urandom_range(0, 3)];
        axi_arvalid <= 1'b1;
      end
      axi_bready <= 1'($urandom);
      axi_rready <= 1'($urandom);
    end
  end

  // X on one control output's register, to see the check fail
  bit inject_x = 1'b0;

  initial begin
    inject_x = $test$plusargs("inject_x");
  end

  // checks
  // Outputs are sampled a quarter lane period after each lane edge.
  bit check_known = 1'b0;
  bit lane_reset = 1'b0;
  bit cfg_reset = 1'b0;
  int samples = 0;
  int reset_samples = 0;
  int unknown = 0;
  int grants_in_reset = 0;
  int reported = 0;
  string step_name = "power-up";

  task automatic report(string message);
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("%t %s: %s", $realtime, step_name, message);
    end
  endtask

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (width == 64) begin
      mask = '1;
    end
    if ($isunknown(value & mask)) begin
      unknown++;
      report($sformatf("%s unknown: %b", name, value[31:0] & mask[31:0]));
    end
  endtask

  task automatic expect_low(string name, logic [63:0] value);
    if (value !== '0) begin
      grants_in_reset++;
      report($sformatf("%s not low in reset: %b", name, value[31:0]));
    end
  endtask

  task automatic check_outputs();
    if (check_known) begin
      samples++;
      expect_known("d2d_tx_credit", 64'(d2d_tx_credit), CHANNELS);
      expect_known("d2d_rx_valid", 64'(d2d_rx_valid), CHANNELS);
      expect_known("d2d_ready", 64'(d2d_ready), CHANNELS);
      expect_known("axi_awready", 64'(axi_awready), 1);
      expect_known("axi_wready", 64'(axi_wready), 1);
      expect_known("axi_bvalid", 64'(axi_bvalid), 1);
      expect_known("axi_bresp", 64'(axi_bresp), 2);
      expect_known("axi_arready", 64'(axi_arready), 1);
      expect_known("axi_rvalid", 64'(axi_rvalid), 1);
      expect_known("axi_rresp", 64'(axi_rresp), 2);
      expect_known("pctl_req", 64'(pctl_req), CHANNELS * LAMBDAS);
      expect_known("core_phase", 64'(core_phase), 1);
      expect_known("cfg_phase", 64'(cfg_phase), 1);
      expect_known("scan_out", 64'(scan_out), SCAN_CHAINS);
    end
    if (lane_reset || cfg_reset) begin
      reset_samples++;
      expect_low("axi_awready", 64'(axi_awready));
      expect_low("axi_wready", 64'(axi_wready));
      expect_low("axi_bvalid", 64'(axi_bvalid));
      expect_low("axi_arready", 64'(axi_arready));
      expect_low("axi_rvalid", 64'(axi_rvalid));
      if (cfg_edge_in_reset) begin
        expect_low("pctl_req", 64'(pctl_req));
      end
    end
    if (lane_reset) begin
      expect_low("d2d_tx_credit", 64'(d2d_tx_credit));
      expect_low("d2d_rx_valid", 64'(d2d_rx_valid));
      expect_low("d2d_ready", 64'(d2d_ready));
    end
  endtask

  always @(lane_clk) begin
    #(LANE_HALF / 2);
    check_outputs();
  end

  // pctl_req comes straight from its cfg register, so it is low from the
  // first cfg edge in reset
  bit cfg_edge_in_reset = 1'b0;

  always @(posedge dut.cfg_clk) begin
    if (lane_reset || cfg_reset) begin
      cfg_edge_in_reset <= 1'b1;
    end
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

  // The grants are checked one picosecond after the reset falls, before any
  // clock edge could have cleared their registers.
  task automatic assert_resets(bit block, bit cfg);
    traffic = 1'b0;
    @(posedge lane_clk);
    random_lane_offset();
    if (block) begin
      rst_n = 1'b0;
      lane_reset = 1'b1;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      cfg_reset = 1'b1;
    end
    #(1ps);
    check_outputs();
  endtask

  task automatic release_resets(int cycles);
    lane_cycles(cycles);
    random_lane_offset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lane_reset = 1'b0;
    cfg_reset = 1'b0;
    cfg_edge_in_reset = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Power-up: the resets fall one picosecond in, so their asynchronous
    // assertion is an edge also where the block starts in two states.
    #(1ps);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_reset = 1'b1;
    cfg_reset = 1'b1;
    #(1ps);
    check_outputs();
    release_resets(RESET_CYCLES);
    check_known = 1'b1;
    lane_cycles(40);
    traffic = 1'b1;
    lane_cycles(200);
    if (inject_x) begin
      $display("inject_x: u_d2d_port1.ready_q forced to X for four lane cycles");
      force dut.u_d2d_port1.ready_q = 1'bx;
      lane_cycles(4);
      release dut.u_d2d_port1.ready_q;
    end
    lane_cycles(400);

    step_name = "block reset";
    assert_resets(1'b1, 1'b0);
    release_resets(RESET_CYCLES);
    lane_cycles(40);
    traffic = 1'b1;
    lane_cycles(400);

    step_name = "configuration reset";
    assert_resets(1'b0, 1'b1);
    release_resets(CFG_RESET_CYCLES);
    lane_cycles(20);
    traffic = 1'b1;
    lane_cycles(300);

    $display("X AFTER RESET: %0d samples after reset, %0d unknown control outputs, %0d samples in reset, %0d %s",
             samples, unknown, reset_samples, grants_in_reset, "grants not low");
    if (unknown != 0 || grants_in_reset != 0 || samples < 2000 || reset_samples < 3 * RESET_CYCLES) begin
      $fatal(1, "x after reset check failed");
    end
    $finish;
  end

  initial begin
    #(50us);
    $fatal(1, "x after reset check timed out");
  end

endmodule
