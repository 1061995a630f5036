// Reset release order and divider hold. rst_n is synchronized to lane_clk,
// and the dividers run while it is low, so every synchronous reset sees its
// clock whatever state the registers start in. After release the dividers are
// held until the next phase_ref mark and restart on it. The core and cfg
// reset synchronizers start on that mark and can take one edge of the running
// dividers before the hold reaches them, so the core domain leaves reset three
// or four core cycles after the restart and the cfg domain one or two cfg
// cycles after it. cfg_rst_n resets the cfg domain alone, and scan shift
// holds the dividers.
module lra_reset_ctrl
  import lra_pkg::*;
(
  input  logic lane_clk,
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic phase_ref,

  // phase of the top dividers
  input  logic core_count,
  input  logic [1:0] cfg_count,
  input  logic cfg_last_phase,

  // divider holds
  output logic div_hold,
  output logic [CHANNELS-1:0] channel_div_hold,

  // domain resets
  output logic core_rst_n,
  output logic cfg_domain_rst_n,
  output logic cfg_block_rst_n,
  output logic [CHANNELS-1:0] channel_lane_rst_n,
  output logic [CHANNELS-1:0] channel_core_rst_n,

  // phase outputs and check
  output logic core_phase,
  output logic core_phase_next,
  output logic cfg_phase,
  output logic phase_error_event
);

  logic lane_rst_n;
  logic scan_hold;
  logic domains_released;
  logic phase_enable;
  logic phase_ref_q;
  logic hold_source;
  logic hold_stage1;
  logic top_hold_stage2;
  logic core_sync_rst_n;
  logic cfg_main_rst_n;
  logic cfg_local_rst_n;
  logic cfg_phase_q;
  logic dividers_running_q;
  logic phase_mismatch;

  // lane domain reset
  lra_reset_sync #(
    .STAGES(3)
  ) u_lane_reset_sync (
    .clk(lane_clk),
    .rst_n_in(rst_n),
    .rst_n_out(lane_rst_n)
  );

  lra_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_scan_sync (
    .clk(lane_clk),
    .rst_n(rst_n),
    .data_in(scan_en),
    .data_out(scan_hold)
  );

  // domain release
  // Cleared at once with the lane reset and set on the phase_ref mark that
  // ends the restart hold, so the core and cfg domains stay in reset through
  // the hold whatever the hold pipeline held before.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      domains_released <= 1'b0;
    end else if (hold_source && phase_ref_q && !scan_hold) begin
      domains_released <= 1'b1;
    end
  end

  // hold pipeline
  // No hold while the lane reset is low. After it the source rises until the
  // next phase_ref mark, and in shift it follows scan_en. It falls at the end
  // of the lane cycle after a phase_ref pulse and reaches the dividers three
  // lane cycles later, so their first cfg edge is one of the chiplet's cfg
  // edges.
  always_ff @(posedge lane_clk) begin
    phase_ref_q <= phase_ref;
    if (!lane_rst_n) begin
      hold_source <= 1'b0;
    end else if (hold_source) begin
      hold_source <= scan_hold || !phase_ref_q;
    end else begin
      hold_source <= scan_hold || !domains_released;
    end
    hold_stage1 <= hold_source;
    top_hold_stage2 <= hold_stage1;
    div_hold <= top_hold_stage2;
  end

  // The partitions register div_hold once more at their edge, so their copy
  // leaves here one stage earlier than the top dividers' own hold.
  always_ff @(posedge lane_clk) begin
    channel_div_hold <= {CHANNELS{hold_stage1}};
    channel_lane_rst_n <= {CHANNELS{lane_rst_n}};
  end

  // core and cfg domain resets
  lra_reset_sync #(
    .STAGES(4)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(domains_released),
    .rst_n_out(core_sync_rst_n)
  );

  lra_reset_sync #(
    .STAGES(2)
  ) u_cfg_main_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(domains_released),
    .rst_n_out(cfg_main_rst_n)
  );

  lra_reset_sync #(
    .STAGES(2)
  ) u_cfg_local_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst_n_out(cfg_local_rst_n)
  );

  assign core_rst_n = core_sync_rst_n;
  assign cfg_domain_rst_n = cfg_main_rst_n && cfg_local_rst_n;
  assign cfg_block_rst_n = cfg_main_rst_n;

  always_ff @(posedge core_clk) begin
    channel_core_rst_n <= {CHANNELS{core_sync_rst_n}};
  end

  // phase outputs
  // Each is high in the lane cycle before a divided edge, so it is computed
  // one lane cycle ahead from the divider count and its next hold. The ports
  // stay low while the dividers run unaligned, in reset and until the restart
  // hold has reached them.
  assign core_phase_next = !top_hold_stage2 && !div_hold && (core_count == 1'b0);
  assign phase_enable = domains_released && !hold_source && !hold_stage1;

  always_ff @(posedge lane_clk) begin
    core_phase <= phase_enable && core_phase_next;
    cfg_phase <= phase_enable && !top_hold_stage2 && !div_hold && (cfg_count == 2'd2);
  end

  // phase check
  always_ff @(posedge lane_clk) begin
    cfg_phase_q <= cfg_phase;
    dividers_running_q <= !div_hold;
  end

  assign phase_mismatch = phase_ref_q && dividers_running_q && !cfg_phase_q;

  // Collect mismatches over each cfg period, so the cfg register that samples
  // this on its edge sees every lane cycle exactly once.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      phase_error_event <= 1'b0;
    end else if (cfg_last_phase) begin
      phase_error_event <= phase_mismatch;
    end else begin
      phase_error_event <= phase_error_event || phase_mismatch;
    end
  end

endmodule
