// Lane-rate adaptation block: four channel partitions with their RX buffers
// and D2D registers, the clock root and dividers, reset control, sequencer and
// registers. Instances are written out per channel so that every one has a
// plain name for the floorplan.
module coronado_lra
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic phase_ref,
  output logic core_phase,
  output logic cfg_phase,

  // PHY
  input  logic [CHANNELS*LAMBDAS*PHY_WIDTH-1:0] phy_rx_data,
  output logic [CHANNELS*LAMBDAS*PHY_WIDTH-1:0] phy_tx_data,

  // D2D adapter
  input  logic [CHANNELS*FLIT_WIDTH-1:0] d2d_tx_flit,
  input  logic [CHANNELS-1:0] d2d_tx_valid,
  output logic [CHANNELS-1:0] d2d_tx_credit,
  output logic [CHANNELS*FLIT_WIDTH-1:0] d2d_rx_flit,
  output logic [CHANNELS-1:0] d2d_rx_valid,
  input  logic [CHANNELS-1:0] d2d_rx_credit,
  output logic [CHANNELS-1:0] d2d_ready,

  // AXI4-Lite
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [AXI_DATA_WIDTH/8-1:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // photonics controller
  output logic [CHANNELS*LAMBDAS-1:0] pctl_req,
  input  logic [CHANNELS*LAMBDAS-1:0] pctl_ack
);

  localparam int PHY_BUS = LAMBDAS * PHY_WIDTH;

  // clocks and resets
  logic lane_root_clk;
  logic core_clk;
  logic cfg_clk;
  logic div_hold;
  logic core_count;
  logic core_phase_next;
  logic [1:0] cfg_count;
  logic cfg_last_phase;
  logic cfg_closing;
  logic core_rst_n;
  logic cfg_domain_rst_n;
  logic cfg_block_rst_n;
  logic [CHANNELS-1:0] channel_div_hold;
  logic [CHANNELS-1:0] channel_lane_rst_n;
  logic [CHANNELS-1:0] channel_core_rst_n;
  logic phase_error_event;

  // partition ports
  logic [CHANNELS-1:0][FLIT_WIDTH-1:0] partition_tx_flit;
  logic [CHANNELS-1:0] partition_tx_valid;
  logic [CHANNELS-1:0] partition_tx_credit;
  logic [CHANNELS-1:0][FLIT_WIDTH-1:0] partition_rx_flit;
  logic [CHANNELS-1:0] partition_rx_valid;
  logic [CHANNELS-1:0][LAMBDAS-1:0] partition_lane_request;
  logic [CHANNELS-1:0] partition_retrain;
  logic [CHANNELS-1:0][LAMBDAS-1:0] partition_tx_mask;
  logic [CHANNELS-1:0][LAMBDAS-1:0] partition_rx_mask;
  logic [CHANNELS-1:0] partition_tx_run;
  logic [CHANNELS-1:0] partition_rx_aligned;
  logic [CHANNELS-1:0] partition_far_aligned;
  logic [CHANNELS-1:0] partition_rx_error;
  logic [CHANNELS-1:0][3:0] partition_dropped_words;

  // north registers to the partition pipeline
  logic [CHANNELS-1:0][FLIT_WIDTH-1:0] north_tx_flit;
  logic [CHANNELS-1:0] north_tx_valid;

  // RX buffers
  logic [CHANNELS-1:0][FLIT_WIDTH-1:0] buffer_read_data;
  logic [CHANNELS-1:0] buffer_read_active;
  logic [CHANNELS-1:0] buffer_credit_return;
  logic [CHANNELS-1:0] buffer_flit_dropped;

  // status in the core domain
  logic [CHANNELS-1:0][LAMBDAS-1:0] status_tx_mask;
  logic [CHANNELS-1:0][LAMBDAS-1:0] status_rx_mask;
  logic [CHANNELS-1:0] status_tx_run;
  logic [CHANNELS-1:0] status_rx_aligned;
  logic [CHANNELS-1:0] status_far_aligned;
  logic [CHANNELS-1:0] status_rx_error_seen;
  logic [CHANNELS-1:0][4:0] status_dropped_words_sum;
  logic [CHANNELS-1:0][1:0] status_dropped_flits_sum;
  logic [CHANNELS-1:0] link_up;

  // cfg domain controls
  logic [CHANNELS-1:0][LAMBDAS-1:0] lane_enable;
  logic [CHANNELS-1:0][LAMBDAS-1:0] lane_request;
  logic [CHANNELS-1:0] retrain;
  logic seq_start;
  logic [LAMBDAS-1:0] seq_lanes;
  logic [1:0] seq_command_channel;
  logic [23:0] seq_timeout_cycles;
  logic [15:0] seq_settle_cycles;
  logic seq_busy;
  logic [2:0] seq_step;
  logic [2:0] seq_lane;
  logic [1:0] seq_channel;
  logic seq_timeout_event;
  logic seq_refused_event;
  logic seq_ignored_event;

  // clock root and dividers
  lra_clock_mux u_lane_clock_mux (
    .clk0(lane_clk),
    .clk1(scan_clk),
    .select(scan_en),
    .clk_out(lane_root_clk)
  );

  lra_clock_divider #(
    .RATIO(2)
  ) u_core_divider (
    .clk(lane_root_clk),
    .hold(div_hold),
    .test_enable(scan_en),
    .divided_clk(core_clk),
    .count(core_count),
    .last_phase()
  );

  lra_clock_divider #(
    .RATIO(4)
  ) u_cfg_divider (
    .clk(lane_root_clk),
    .hold(div_hold),
    .test_enable(scan_en),
    .divided_clk(cfg_clk),
    .count(cfg_count),
    .last_phase(cfg_last_phase)
  );

  // The cfg count changes only on core edges; its high bit marks the core
  // cycle that ends on a cfg edge.
  assign cfg_closing = cfg_count[1];

  // resets
  lra_reset_ctrl u_reset_ctrl (
    .lane_clk(lane_root_clk),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .phase_ref(phase_ref),
    .core_count(core_count),
    .cfg_count(cfg_count),
    .cfg_last_phase(cfg_last_phase),
    .div_hold(div_hold),
    .channel_div_hold(channel_div_hold),
    .core_rst_n(core_rst_n),
    .cfg_domain_rst_n(cfg_domain_rst_n),
    .cfg_block_rst_n(cfg_block_rst_n),
    .channel_lane_rst_n(channel_lane_rst_n),
    .channel_core_rst_n(channel_core_rst_n),
    .core_phase(core_phase),
    .core_phase_next(core_phase_next),
    .cfg_phase(cfg_phase),
    .phase_error_event(phase_error_event)
  );

  // Chains 0 to 9 belong to the top's own registers and are stitched after
  // placement; the partitions' chains pass straight through.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // channel 0
  lra_channel u_channel0 (
    .lane_clk(lane_root_clk),
    .lane_rst_n(channel_lane_rst_n[0]),
    .core_rst_n(channel_core_rst_n[0]),
    .div_hold(channel_div_hold[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .phy_rx_data(phy_rx_data[0*PHY_BUS +: PHY_BUS]),
    .phy_tx_data(phy_tx_data[0*PHY_BUS +: PHY_BUS]),
    .tx_flit(partition_tx_flit[0]),
    .tx_valid(partition_tx_valid[0]),
    .tx_credit(partition_tx_credit[0]),
    .rx_flit(partition_rx_flit[0]),
    .rx_valid(partition_rx_valid[0]),
    .lane_request(partition_lane_request[0]),
    .retrain(partition_retrain[0]),
    .tx_mask(partition_tx_mask[0]),
    .rx_mask(partition_rx_mask[0]),
    .tx_run(partition_tx_run[0]),
    .rx_aligned(partition_rx_aligned[0]),
    .far_aligned(partition_far_aligned[0]),
    .rx_error(partition_rx_error[0]),
    .dropped_words(partition_dropped_words[0])
  );

  lra_channel_port u_channel_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_closing(cfg_closing),
    .tx_flit_in(north_tx_flit[0]),
    .tx_valid_in(north_tx_valid[0]),
    .tx_flit(partition_tx_flit[0]),
    .tx_valid(partition_tx_valid[0]),
    .lane_request_in(lane_request[0]),
    .retrain_in(retrain[0]),
    .lane_request(partition_lane_request[0]),
    .retrain(partition_retrain[0]),
    .tx_mask_in(partition_tx_mask[0]),
    .rx_mask_in(partition_rx_mask[0]),
    .tx_run_in(partition_tx_run[0]),
    .rx_aligned_in(partition_rx_aligned[0]),
    .far_aligned_in(partition_far_aligned[0]),
    .rx_error_in(partition_rx_error[0]),
    .dropped_words_in(partition_dropped_words[0]),
    .flit_dropped_in(buffer_flit_dropped[0]),
    .tx_mask(status_tx_mask[0]),
    .rx_mask(status_rx_mask[0]),
    .tx_run(status_tx_run[0]),
    .rx_aligned(status_rx_aligned[0]),
    .far_aligned(status_far_aligned[0]),
    .rx_error_seen(status_rx_error_seen[0]),
    .dropped_words_sum(status_dropped_words_sum[0]),
    .dropped_flits_sum(status_dropped_flits_sum[0])
  );

  lra_rx_buffer u_rx_buffer0 (
    .lane_clk(lane_root_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_phase_next(core_phase_next),
    .rx_flit(partition_rx_flit[0]),
    .rx_valid(partition_rx_valid[0]),
    .credit_return(buffer_credit_return[0]),
    .read_data(buffer_read_data[0]),
    .read_active(buffer_read_active[0]),
    .flit_dropped(buffer_flit_dropped[0])
  );

  lra_d2d_port u_d2d_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .partition_rst_n(channel_core_rst_n[0]),
    .d2d_tx_flit(d2d_tx_flit[0*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_tx_valid(d2d_tx_valid[0]),
    .d2d_tx_credit(d2d_tx_credit[0]),
    .d2d_rx_flit(d2d_rx_flit[0*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_rx_valid(d2d_rx_valid[0]),
    .d2d_rx_credit(d2d_rx_credit[0]),
    .d2d_ready(d2d_ready[0]),
    .tx_flit(north_tx_flit[0]),
    .tx_valid(north_tx_valid[0]),
    .tx_credit(partition_tx_credit[0]),
    .read_data(buffer_read_data[0]),
    .read_active(buffer_read_active[0]),
    .rx_credit(buffer_credit_return[0])
  );

  // channel 1
  lra_channel u_channel1 (
    .lane_clk(lane_root_clk),
    .lane_rst_n(channel_lane_rst_n[1]),
    .core_rst_n(channel_core_rst_n[1]),
    .div_hold(channel_div_hold[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .phy_rx_data(phy_rx_data[1*PHY_BUS +: PHY_BUS]),
    .phy_tx_data(phy_tx_data[1*PHY_BUS +: PHY_BUS]),
    .tx_flit(partition_tx_flit[1]),
    .tx_valid(partition_tx_valid[1]),
    .tx_credit(partition_tx_credit[1]),
    .rx_flit(partition_rx_flit[1]),
    .rx_valid(partition_rx_valid[1]),
    .lane_request(partition_lane_request[1]),
    .retrain(partition_retrain[1]),
    .tx_mask(partition_tx_mask[1]),
    .rx_mask(partition_rx_mask[1]),
    .tx_run(partition_tx_run[1]),
    .rx_aligned(partition_rx_aligned[1]),
    .far_aligned(partition_far_aligned[1]),
    .rx_error(partition_rx_error[1]),
    .dropped_words(partition_dropped_words[1])
  );

  lra_channel_port u_channel_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_closing(cfg_closing),
    .tx_flit_in(north_tx_flit[1]),
    .tx_valid_in(north_tx_valid[1]),
    .tx_flit(partition_tx_flit[1]),
    .tx_valid(partition_tx_valid[1]),
    .lane_request_in(lane_request[1]),
    .retrain_in(retrain[1]),
    .lane_request(partition_lane_request[1]),
    .retrain(partition_retrain[1]),
    .tx_mask_in(partition_tx_mask[1]),
    .rx_mask_in(partition_rx_mask[1]),
    .tx_run_in(partition_tx_run[1]),
    .rx_aligned_in(partition_rx_aligned[1]),
    .far_aligned_in(partition_far_aligned[1]),
    .rx_error_in(partition_rx_error[1]),
    .dropped_words_in(partition_dropped_words[1]),
    .flit_dropped_in(buffer_flit_dropped[1]),
    .tx_mask(status_tx_mask[1]),
    .rx_mask(status_rx_mask[1]),
    .tx_run(status_tx_run[1]),
    .rx_aligned(status_rx_aligned[1]),
    .far_aligned(status_far_aligned[1]),
    .rx_error_seen(status_rx_error_seen[1]),
    .dropped_words_sum(status_dropped_words_sum[1]),
    .dropped_flits_sum(status_dropped_flits_sum[1])
  );

  lra_rx_buffer u_rx_buffer1 (
    .lane_clk(lane_root_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_phase_next(core_phase_next),
    .rx_flit(partition_rx_flit[1]),
    .rx_valid(partition_rx_valid[1]),
    .credit_return(buffer_credit_return[1]),
    .read_data(buffer_read_data[1]),
    .read_active(buffer_read_active[1]),
    .flit_dropped(buffer_flit_dropped[1])
  );

  lra_d2d_port u_d2d_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .partition_rst_n(channel_core_rst_n[1]),
    .d2d_tx_flit(d2d_tx_flit[1*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_tx_valid(d2d_tx_valid[1]),
    .d2d_tx_credit(d2d_tx_credit[1]),
    .d2d_rx_flit(d2d_rx_flit[1*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_rx_valid(d2d_rx_valid[1]),
    .d2d_rx_credit(d2d_rx_credit[1]),
    .d2d_ready(d2d_ready[1]),
    .tx_flit(north_tx_flit[1]),
    .tx_valid(north_tx_valid[1]),
    .tx_credit(partition_tx_credit[1]),
    .read_data(buffer_read_data[1]),
    .read_active(buffer_read_active[1]),
    .rx_credit(buffer_credit_return[1])
  );

  // channel 2
  lra_channel u_channel2 (
    .lane_clk(lane_root_clk),
    .lane_rst_n(channel_lane_rst_n[2]),
    .core_rst_n(channel_core_rst_n[2]),
    .div_hold(channel_div_hold[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .phy_rx_data(phy_rx_data[2*PHY_BUS +: PHY_BUS]),
    .phy_tx_data(phy_tx_data[2*PHY_BUS +: PHY_BUS]),
    .tx_flit(partition_tx_flit[2]),
    .tx_valid(partition_tx_valid[2]),
    .tx_credit(partition_tx_credit[2]),
    .rx_flit(partition_rx_flit[2]),
    .rx_valid(partition_rx_valid[2]),
    .lane_request(partition_lane_request[2]),
    .retrain(partition_retrain[2]),
    .tx_mask(partition_tx_mask[2]),
    .rx_mask(partition_rx_mask[2]),
    .tx_run(partition_tx_run[2]),
    .rx_aligned(partition_rx_aligned[2]),
    .far_aligned(partition_far_aligned[2]),
    .rx_error(partition_rx_error[2]),
    .dropped_words(partition_dropped_words[2])
  );

  lra_channel_port u_channel_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_closing(cfg_closing),
    .tx_flit_in(north_tx_flit[2]),
    .tx_valid_in(north_tx_valid[2]),
    .tx_flit(partition_tx_flit[2]),
    .tx_valid(partition_tx_valid[2]),
    .lane_request_in(lane_request[2]),
    .retrain_in(retrain[2]),
    .lane_request(partition_lane_request[2]),
    .retrain(partition_retrain[2]),
    .tx_mask_in(partition_tx_mask[2]),
    .rx_mask_in(partition_rx_mask[2]),
    .tx_run_in(partition_tx_run[2]),
    .rx_aligned_in(partition_rx_aligned[2]),
    .far_aligned_in(partition_far_aligned[2]),
    .rx_error_in(partition_rx_error[2]),
    .dropped_words_in(partition_dropped_words[2]),
    .flit_dropped_in(buffer_flit_dropped[2]),
    .tx_mask(status_tx_mask[2]),
    .rx_mask(status_rx_mask[2]),
    .tx_run(status_tx_run[2]),
    .rx_aligned(status_rx_aligned[2]),
    .far_aligned(status_far_aligned[2]),
    .rx_error_seen(status_rx_error_seen[2]),
    .dropped_words_sum(status_dropped_words_sum[2]),
    .dropped_flits_sum(status_dropped_flits_sum[2])
  );

  lra_rx_buffer u_rx_buffer2 (
    .lane_clk(lane_root_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_phase_next(core_phase_next),
    .rx_flit(partition_rx_flit[2]),
    .rx_valid(partition_rx_valid[2]),
    .credit_return(buffer_credit_return[2]),
    .read_data(buffer_read_data[2]),
    .read_active(buffer_read_active[2]),
    .flit_dropped(buffer_flit_dropped[2])
  );

  lra_d2d_port u_d2d_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .partition_rst_n(channel_core_rst_n[2]),
    .d2d_tx_flit(d2d_tx_flit[2*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_tx_valid(d2d_tx_valid[2]),
    .d2d_tx_credit(d2d_tx_credit[2]),
    .d2d_rx_flit(d2d_rx_flit[2*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_rx_valid(d2d_rx_valid[2]),
    .d2d_rx_credit(d2d_rx_credit[2]),
    .d2d_ready(d2d_ready[2]),
    .tx_flit(north_tx_flit[2]),
    .tx_valid(north_tx_valid[2]),
    .tx_credit(partition_tx_credit[2]),
    .read_data(buffer_read_data[2]),
    .read_active(buffer_read_active[2]),
    .rx_credit(buffer_credit_return[2])
  );

  // channel 3
  lra_channel u_channel3 (
    .lane_clk(lane_root_clk),
    .lane_rst_n(channel_lane_rst_n[3]),
    .core_rst_n(channel_core_rst_n[3]),
    .div_hold(channel_div_hold[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .phy_rx_data(phy_rx_data[3*PHY_BUS +: PHY_BUS]),
    .phy_tx_data(phy_tx_data[3*PHY_BUS +: PHY_BUS]),
    .tx_flit(partition_tx_flit[3]),
    .tx_valid(partition_tx_valid[3]),
    .tx_credit(partition_tx_credit[3]),
    .rx_flit(partition_rx_flit[3]),
    .rx_valid(partition_rx_valid[3]),
    .lane_request(partition_lane_request[3]),
    .retrain(partition_retrain[3]),
    .tx_mask(partition_tx_mask[3]),
    .rx_mask(partition_rx_mask[3]),
    .tx_run(partition_tx_run[3]),
    .rx_aligned(partition_rx_aligned[3]),
    .far_aligned(partition_far_aligned[3]),
    .rx_error(partition_rx_error[3]),
    .dropped_words(partition_dropped_words[3])
  );

  lra_channel_port u_channel_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_closing(cfg_closing),
    .tx_flit_in(north_tx_flit[3]),
    .tx_valid_in(north_tx_valid[3]),
    .tx_flit(partition_tx_flit[3]),
    .tx_valid(partition_tx_valid[3]),
    .lane_request_in(lane_request[3]),
    .retrain_in(retrain[3]),
    .lane_request(partition_lane_request[3]),
    .retrain(partition_retrain[3]),
    .tx_mask_in(partition_tx_mask[3]),
    .rx_mask_in(partition_rx_mask[3]),
    .tx_run_in(partition_tx_run[3]),
    .rx_aligned_in(partition_rx_aligned[3]),
    .far_aligned_in(partition_far_aligned[3]),
    .rx_error_in(partition_rx_error[3]),
    .dropped_words_in(partition_dropped_words[3]),
    .flit_dropped_in(buffer_flit_dropped[3]),
    .tx_mask(status_tx_mask[3]),
    .rx_mask(status_rx_mask[3]),
    .tx_run(status_tx_run[3]),
    .rx_aligned(status_rx_aligned[3]),
    .far_aligned(status_far_aligned[3]),
    .rx_error_seen(status_rx_error_seen[3]),
    .dropped_words_sum(status_dropped_words_sum[3]),
    .dropped_flits_sum(status_dropped_flits_sum[3])
  );

  lra_rx_buffer u_rx_buffer3 (
    .lane_clk(lane_root_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write_phase_next(core_phase_next),
    .rx_flit(partition_rx_flit[3]),
    .rx_valid(partition_rx_valid[3]),
    .credit_return(buffer_credit_return[3]),
    .read_data(buffer_read_data[3]),
    .read_active(buffer_read_active[3]),
    .flit_dropped(buffer_flit_dropped[3])
  );

  lra_d2d_port u_d2d_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .partition_rst_n(channel_core_rst_n[3]),
    .d2d_tx_flit(d2d_tx_flit[3*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_tx_valid(d2d_tx_valid[3]),
    .d2d_tx_credit(d2d_tx_credit[3]),
    .d2d_rx_flit(d2d_rx_flit[3*FLIT_WIDTH +: FLIT_WIDTH]),
    .d2d_rx_valid(d2d_rx_valid[3]),
    .d2d_rx_credit(d2d_rx_credit[3]),
    .d2d_ready(d2d_ready[3]),
    .tx_flit(north_tx_flit[3]),
    .tx_valid(north_tx_valid[3]),
    .tx_credit(partition_tx_credit[3]),
    .read_data(buffer_read_data[3]),
    .read_active(buffer_read_active[3]),
    .rx_credit(buffer_credit_return[3])
  );

  // sequencer
  // A channel takes a retune only while its transmitter runs and its
  // receiver is aligned.
  assign link_up = status_tx_run & status_rx_aligned;

  lra_sequencer u_sequencer (
    .clk(cfg_clk),
    .rst_n(cfg_domain_rst_n),
    .hold_rst_n(cfg_block_rst_n),
    .start(seq_start),
    .command_lanes(seq_lanes),
    .command_channel(seq_command_channel),
    .timeout_cycles(seq_timeout_cycles),
    .settle_cycles(seq_settle_cycles),
    .lane_enable(lane_enable),
    .tx_mask(status_tx_mask),
    .rx_mask(status_rx_mask),
    .link_up(link_up),
    .pctl_req(pctl_req),
    .pctl_ack(pctl_ack),
    .lane_request(lane_request),
    .busy(seq_busy),
    .step(seq_step),
    .lane(seq_lane),
    .channel(seq_channel),
    .timeout_event(seq_timeout_event),
    .refused_event(seq_refused_event),
    .ignored_event(seq_ignored_event)
  );

  // registers
  lra_axi_regs u_axi_regs (
    .clk(cfg_clk),
    .rst_n(cfg_domain_rst_n),
    .block_rst_n(cfg_block_rst_n),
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
    .phase_error_event(phase_error_event),
    .tx_mask(status_tx_mask),
    .rx_mask(status_rx_mask),
    .tx_run(status_tx_run),
    .rx_aligned(status_rx_aligned),
    .far_aligned(status_far_aligned),
    .rx_error_seen(status_rx_error_seen),
    .dropped_words_sum(status_dropped_words_sum),
    .dropped_flits_sum(status_dropped_flits_sum),
    .seq_busy(seq_busy),
    .seq_step(seq_step),
    .seq_lane(seq_lane),
    .seq_channel(seq_channel),
    .seq_timeout_event(seq_timeout_event),
    .seq_refused_event(seq_refused_event),
    .seq_ignored_event(seq_ignored_event),
    .seq_start(seq_start),
    .seq_lanes(seq_lanes),
    .seq_command_channel(seq_command_channel),
    .seq_timeout_cycles(seq_timeout_cycles),
    .seq_settle_cycles(seq_settle_cycles),
    .lane_enable(lane_enable),
    .retrain(retrain)
  );

endmodule
