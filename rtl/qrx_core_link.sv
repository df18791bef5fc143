module qrx_core_link #(
  parameter int TONES = 4
) (
  input  logic                hclk,
  input  logic                h_rst,
  input  logic                clk_smp,
  input  logic                smp_rst,
  input  logic                scan_en,

  input  logic [32*TONES-1:0] set_freq,
  input  logic [32*TONES-1:0] set_phase,
  input  logic [5*TONES-1:0]  set_scale,
  input  logic [6:0]          set_win_m1,
  input  logic [4:0]          set_shots_log2,
  input  logic [TONES-1:0]    set_mask,
  input  logic                copy_request,
  input  logic                abandon_request,
  input  logic                clear_request,
  input  logic                read_request,
  input  logic [5:0]          read_select,
  output logic                read_done,
  output logic                read_error,
  output logic [31:0]         read_data,
  output logic                link_ready,
  output logic                kernel_done,

  output logic                core_ready,
  output logic [32*TONES-1:0] cfg_freq,
  output logic [32*TONES-1:0] cfg_phase,
  output logic [5*TONES-1:0]  cfg_scale,
  output logic [6:0]          cfg_win_m1,
  output logic [4:0]          cfg_shots_log2,
  output logic [TONES-1:0]    cfg_mask,
  output logic                cfg_abandon,
  output logic                cfg_clear,
  input  logic                st_cal_active,
  input  logic                st_solving,
  input  logic                st_ignored,
  input  logic                st_refused,
  input  logic [7:0]          st_ground_count,
  input  logic [7:0]          st_excited_count,
  input  logic [15:0]         st_ignored_count,
  input  logic [15:0]         st_refused_count,
  input  logic [40*TONES-1:0] st_threshold,
  input  logic [24*TONES-1:0] st_kstat,
  input  logic                kernel_done_toggle
);

  localparam int SETTINGS = 64 * TONES + 5 * TONES + 12;

  // read_select is {tone block, word offset, tone}
  localparam logic [2:0] STATUS_OFFSET  = 3'd2;
  localparam logic [2:0] IGNORED_OFFSET = 3'd5;
  localparam logic [2:0] THRESH_OFFSET  = 3'd3;

  // hclk side
  logic                copy_pending;
  logic                abandon_pending;
  logic                clear_pending;
  logic                copy_req;
  logic                copy_launch;
  logic                copy_hold_clk;
  logic [SETTINGS-1:0] copy_hold;
  logic [TONES-1:0]    mask_hold;
  logic                abandon_hold;
  logic                clear_hold;
  logic                read_req;
  logic                read_launch;
  logic [5:0]          read_hold;
  logic                read_data_clk;
  logic                up_seen;
  logic                kernel_seen;
  logic [1:0]          kernel_delay;

  logic                copy_ack_sync;
  logic                read_ack_sync;
  logic                up_sync;
  logic                ready_sync;
  logic                kernel_sync;

  // clk_smp side
  logic                copy_req_sync;
  logic                copy_ack;
  logic                copy_take;
  logic                cfg_clk;
  logic                read_req_sync;
  logic                read_ack;
  logic                read_take;
  logic                readback_clk;
  logic [31:0]         readback;
  logic [31:0]         readback_value;
  logic                core_up;
  logic                kernel_previous;
  logic                kernel_flag;

  // into hclk
  qrx_sync #(
    .WIDTH (5)
  ) u_sync_hclk (
    .clk      (hclk),
    .async_in ({copy_ack, read_ack, core_up, core_ready, kernel_flag}),
    .sync_out ({copy_ack_sync, read_ack_sync, up_sync, ready_sync, kernel_sync})
  );

  // into clk_smp
  qrx_sync #(
    .WIDTH (2)
  ) u_sync_smp (
    .clk      (clk_smp),
    .async_in ({copy_req, read_req}),
    .sync_out ({copy_req_sync, read_req_sync})
  );

  // core status in hclk
  always_ff @(posedge hclk) begin
    if (h_rst)
      up_seen <= 1'b0;
    else
      up_seen <= up_sync;
  end

  assign link_ready = ready_sync && up_sync;

  // register copy, hclk side
  // A copy is owed after every write to a copied register, after hresetn
  // and after the core has been seen in reset.
  assign copy_launch = copy_pending && !copy_req && !copy_ack_sync && !h_rst;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      copy_pending <= 1'b1;
      abandon_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      copy_pending <= (copy_pending && !copy_launch) || copy_request || (up_seen && !up_sync);
      abandon_pending <= (abandon_pending && !copy_launch) || abandon_request;
      clear_pending <= (clear_pending && !copy_launch) || clear_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_rst)
      copy_req <= 1'b0;
    else if (copy_launch)
      copy_req <= 1'b1;
    else if (copy_ack_sync)
      copy_req <= 1'b0;
  end

  qrx_clock_gate u_gate_copy_hold (
    .clk         (hclk),
    .enable      (copy_launch),
    .test_enable (scan_en),
    .gated_clk   (copy_hold_clk)
  );

  always_ff @(posedge copy_hold_clk) begin
    copy_hold <= {set_freq, set_phase, set_scale, set_win_m1, set_shots_log2};
    mask_hold <= set_mask;
    abandon_hold <= abandon_pending;
    clear_hold <= clear_pending;
  end

  // register copy, clk_smp side
  always_ff @(posedge clk_smp) begin
    if (smp_rst)
      copy_ack <= 1'b0;
    else
      copy_ack <= copy_req_sync;
  end

  assign copy_take = copy_req_sync && !copy_ack && !smp_rst;

  qrx_clock_gate u_gate_cfg (
    .clk         (clk_smp),
    .enable      (copy_take),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    {cfg_freq, cfg_phase, cfg_scale, cfg_win_m1, cfg_shots_log2} <= copy_hold;
    cfg_mask <= mask_hold;
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      cfg_abandon <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_abandon <= copy_take && abandon_hold;
      cfg_clear <= copy_take && clear_hold;
    end
  end

  // core status
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      core_up <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (copy_take)
        core_ready <= 1'b1;
    end
  end

  // readback, hclk side
  assign read_launch = read_request && !read_req && !read_ack_sync && up_sync && !h_rst;

  always_ff @(posedge hclk) begin
    if (h_rst)
      read_req <= 1'b0;
    else if (read_launch)
      read_req <= 1'b1;
    else if (read_ack_sync || !up_sync)
      read_req <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (read_launch)
      read_hold <= read_select;
  end

  assign read_done = read_req && read_ack_sync;
  assign read_error = read_request && !read_done && !up_sync;

  qrx_clock_gate u_gate_read_data (
    .clk         (hclk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= readback;
  end

  // readback, clk_smp side
  always_comb begin
    readback_value = 32'd0;
    if (read_hold[5]) begin
      for (int t = 0; t < TONES; t++) begin
        if (32'(read_hold[1:0]) == t) begin
          if (read_hold[4:2] == THRESH_OFFSET)
            readback_value = st_threshold[40*t+8 +: 32];
          else
            readback_value = {8'd0, st_kstat[24*t +: 24]};
        end
      end
    end else begin
      case (read_hold[4:2])
        STATUS_OFFSET: readback_value = {8'd0, st_excited_count, st_ground_count, 3'd0, st_refused, st_ignored, st_solving, st_cal_active, core_ready};
        IGNORED_OFFSET: readback_value = {16'd0, st_ignored_count};
        default: readback_value = {16'd0, st_refused_count};
      endcase
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst)
      read_ack <= 1'b0;
    else
      read_ack <= read_req_sync;
  end

  assign read_take = read_req_sync && !read_ack && !smp_rst;

  qrx_clock_gate u_gate_readback (
    .clk         (clk_smp),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback <= readback_value;
  end

  // kernel refresh
  // The flag toggles once for each change of kernel_done_toggle while the
  // core is up, and is cleared with core_up. Two more stages in hclk let
  // up_sync fall before the cleared flag arrives, so a core reset is never
  // taken for a refresh.
  always_ff @(posedge clk_smp) begin
    kernel_previous <= kernel_done_toggle;
  end

  always_ff @(posedge clk_smp) begin
    if (smp_rst)
      kernel_flag <= 1'b0;
    else if (core_up && kernel_done_toggle != kernel_previous)
      kernel_flag <= !kernel_flag;
  end

  always_ff @(posedge hclk) begin
    kernel_delay <= {kernel_delay[0], kernel_sync};
    kernel_seen <= kernel_delay[1];
  end

  assign kernel_done = up_sync && kernel_delay[1] != kernel_seen;

endmodule
