module qrx_window_ctrl #(
  parameter int TONES = 4
) (
  input  logic                clk_smp,
  input  logic                smp_rst,
  input  logic                scan_en,
  input  logic                core_ready,
  input  logic                shot_start,
  input  logic [1:0]          shot_label,
  input  logic [32*TONES-1:0] cfg_freq,
  input  logic [32*TONES-1:0] cfg_phase,
  input  logic [5*TONES-1:0]  cfg_scale,
  input  logic [6:0]          cfg_win_m1,
  input  logic [4:0]          cfg_shots_log2,
  input  logic [TONES-1:0]    cfg_mask,
  input  logic                cfg_abandon,
  input  logic                cfg_clear,
  input  logic [TONES-1:0]    kernel_seq,
  output logic [32*TONES-1:0] use_freq,
  output logic [32*TONES-1:0] use_phase,
  output logic [5*TONES-1:0]  use_scale,
  output logic [6:0]          use_win_m1,
  output logic [4:0]          use_shots_log2,
  output logic                live_half,
  output logic                nco_reload,
  output logic                box_first,
  output logic                box_last,
  output logic                kernel_request,
  output logic                bin_present,
  output logic [6:0]          tag_index,
  output logic                tag_window_first,
  output logic                tag_window_last,
  output logic                tag_cal,
  output logic                tag_state,
  output logic                tag_first,
  output logic                tag_last,
  output logic                tag_half,
  output logic                tag_valid,
  output logic                tag_swap,
  output logic [TONES-1:0]    tag_mask,
  output logic                st_cal_active,
  output logic                st_solving,
  output logic                st_ignored,
  output logic                st_refused,
  output logic [7:0]          st_ground_count,
  output logic [7:0]          st_excited_count,
  output logic [15:0]         st_ignored_count,
  output logic [15:0]         st_refused_count,
  output logic                kernel_done_toggle
);

  logic       shot_pin;
  logic [1:0] label_pin;

  // east pin registers
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      shot_pin <= 1'b0;
    end else begin
      shot_pin <= shot_start;
    end
  end

  always_ff @(posedge clk_smp) begin
    label_pin <= shot_label;
  end

  // shot period of 16W edges
  logic        window_open;
  logic [10:0] period_count;
  logic        period_end;
  logic        accept;
  logic        ignore;

  assign period_end = window_open && period_count == {use_win_m1, 4'he};
  assign accept     = shot_pin && core_ready && !window_open;
  assign ignore     = shot_pin && core_ready && window_open;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      window_open  <= 1'b0;
      period_count <= '0;
    end else if (accept) begin
      window_open  <= 1'b1;
      period_count <= '0;
    end else if (window_open) begin
      window_open  <= !period_end;
      period_count <= period_count + 11'd1;
    end
  end

  // end of a solve, once every tone has moved its kernel_seq
  logic [TONES-1:0] kernel_seq_sampled;
  logic [TONES-1:0] kernel_seq_seen;
  logic             done_now;

  always_ff @(posedge clk_smp) begin
    kernel_seq_sampled <= kernel_seq;
  end

  assign done_now = &(kernel_seq_sampled ^ kernel_seq_seen);

  always_ff @(posedge clk_smp) begin
    if (smp_rst || done_now) begin
      kernel_seq_seen <= kernel_seq_sampled;
    end
  end

  // calibration shots
  logic        cal_active;
  logic        solving;
  logic        abandon_pending;
  logic [16:0] ground_count;
  logic [16:0] excited_count;
  logic        abandon_now;
  logic        cal_live;
  logic [16:0] shots_mask;
  logic [16:0] below_mask;
  logic        ground_full;
  logic        excited_full;
  logic        ground_almost;
  logic        excited_almost;
  logic        labelled;
  logic        label_excited;
  logic        this_full;
  logic        this_almost;
  logic        other_full;
  logic        this_zero;
  logic        cal_shot;
  logic        refused;
  logic        final_shot;
  logic        first_shot;

  // count flags from registers only, so they settle while the shot is judged
  assign shots_mask     = 17'd1 << use_shots_log2;
  assign below_mask     = shots_mask - 17'd1;
  assign ground_full    = |(ground_count & shots_mask);
  assign excited_full   = |(excited_count & shots_mask);
  assign ground_almost  = (ground_count & below_mask) == below_mask;
  assign excited_almost = (excited_count & below_mask) == below_mask;

  assign abandon_now   = (abandon_pending || cfg_abandon) && cal_active && !solving && !window_open;
  assign cal_live      = cal_active && !abandon_now;
  assign labelled      = label_pin == 2'd1 || label_pin == 2'd2;
  assign label_excited = label_pin[1];
  assign this_full     = label_excited ? excited_full : ground_full;
  assign this_almost   = label_excited ? excited_almost : ground_almost;
  assign other_full    = label_excited ? ground_full : excited_full;
  assign this_zero     = label_excited ? excited_count == '0 : ground_count == '0;
  assign cal_shot      = accept && labelled && !(cal_live && this_full);
  assign refused       = accept && labelled && !cal_shot;
  assign final_shot    = cal_shot && cal_live && this_almost && other_full;
  assign first_shot    = !cal_live || this_zero;

  always_ff @(posedge clk_smp) begin
    if (smp_rst || done_now) begin
      cal_active      <= 1'b0;
      solving         <= 1'b0;
      abandon_pending <= 1'b0;
      ground_count    <= '0;
      excited_count   <= '0;
    end else begin
      cal_active      <= cal_live || cal_shot;
      solving         <= solving || final_shot;
      abandon_pending <= (abandon_pending || cfg_abandon) && cal_active && !solving && !abandon_now;
      ground_count    <= (cal_live ? ground_count : '0) + 17'(cal_shot && !label_excited);
      excited_count   <= (cal_live ? excited_count : '0) + 17'(cal_shot && label_excited);
    end
  end

  // kernel swap at the first window accepted after a solve
  logic swap_pending;
  logic kernel_loaded;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      swap_pending       <= 1'b0;
      kernel_loaded      <= 1'b0;
      live_half          <= 1'b0;
      kernel_done_toggle <= 1'b0;
    end else begin
      swap_pending <= done_now || (swap_pending && !accept);
      if (accept && swap_pending) begin
        kernel_loaded <= 1'b1;
        live_half     <= !live_half;
      end
      if (done_now) begin
        kernel_done_toggle <= !kernel_done_toggle;
      end
    end
  end

  // settings in use, held while a calibration is active
  logic settings_clk;

  qrx_clock_gate u_settings_gate (
    .clk         (clk_smp),
    .enable      ((accept && !cal_live) | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    use_freq       <= cfg_freq;
    use_phase      <= cfg_phase;
    use_scale      <= cfg_scale;
    use_win_m1     <= cfg_win_m1;
    use_shots_log2 <= cfg_shots_log2;
  end

  // window attributes at acceptance
  logic window_cal;
  logic window_state;
  logic window_first;
  logic window_final;
  logic window_swap;
  logic [TONES-1:0] window_mask;

  always_ff @(posedge clk_smp) begin
    if (accept) begin
      window_cal   <= cal_shot;
      window_state <= label_excited;
      window_first <= first_shot;
      window_final <= final_shot;
      window_swap  <= swap_pending;
      window_mask  <= cfg_mask;
    end
  end

  // pair counter, two cycles behind the sample pins
  logic       sample_start;
  logic       sample_active;
  logic [3:0] sample_pair;
  logic [6:0] sample_bin;
  logic       bin_end;
  logic       bin_end_window;
  logic [6:0] sample_win_m1;
  logic       sample_cal;
  logic       sample_state;
  logic       sample_first;
  logic       sample_final;
  logic       sample_half;
  logic       sample_valid;
  logic       sample_swap;
  logic [TONES-1:0] sample_mask;

  assign sample_start   = window_open && period_count == 11'd8;
  assign bin_end        = sample_active && sample_pair == 4'hf;
  assign bin_end_window = sample_bin == sample_win_m1;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      sample_active <= 1'b0;
      sample_pair   <= '0;
      sample_bin    <= '0;
    end else if (sample_start) begin
      sample_active <= 1'b1;
      sample_pair   <= '0;
      sample_bin    <= '0;
    end else if (sample_active) begin
      sample_active <= !(bin_end && bin_end_window);
      sample_pair   <= sample_pair + 4'd1;
      if (bin_end) begin
        sample_bin <= sample_bin + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (sample_start) begin
      sample_win_m1 <= use_win_m1;
      sample_cal    <= window_cal;
      sample_state  <= window_state;
      sample_first  <= window_first;
      sample_final  <= window_final;
      sample_half   <= live_half;
      sample_valid  <= kernel_loaded;
      sample_swap   <= window_swap;
      sample_mask   <= window_mask;
    end
  end

  // strobes for the tones
  // The NCO and boxcar register their strobes once more on arrival, so these leave one cycle early.
  logic [3:0] bin_end_delay;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      nco_reload    <= 1'b0;
      box_first     <= 1'b0;
      bin_end_delay <= '0;
    end else begin
      nco_reload    <= window_open && period_count == 11'd2;
      box_first     <= sample_active && sample_pair == 4'h0;
      bin_end_delay <= {bin_end_delay[2:0], bin_end};
    end
  end

  assign box_last       = bin_end_delay[1];
  assign kernel_request = bin_end_delay[1];
  assign bin_present    = bin_end_delay[3];

  logic tag_clk;

  qrx_clock_gate u_tag_gate (
    .clk         (clk_smp),
    .enable      (bin_end | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // bin tags, held for the 16 cycles of the bin
  // The mask alone is cleared in reset. In the metal-only change the result gate's enable is a
  // multiplexer of spare gates that the mask selects, and with an unknown mask a four-state
  // simulation of the netlist loses the reset of the results behind that gate.
  always_ff @(posedge tag_clk) begin
    tag_index        <= sample_bin;
    tag_window_first <= sample_bin == 7'd0;
    tag_window_last  <= bin_end_window;
    tag_cal          <= sample_cal;
    tag_state        <= sample_state;
    tag_first        <= sample_first;
    tag_last         <= sample_final && bin_end_window;
    tag_half         <= sample_half;
    tag_valid        <= sample_valid;
    tag_swap         <= sample_swap;
    tag_mask         <= smp_rst ? '0 : sample_mask;
  end

  // status and shot counts
  logic ignored_full;
  logic refused_full;

  assign ignored_full = &st_ignored_count;
  assign refused_full = &st_refused_count;

  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      st_ignored       <= 1'b0;
      st_refused       <= 1'b0;
      st_ignored_count <= '0;
      st_refused_count <= '0;
    end else begin
      st_ignored <= (st_ignored && !cfg_clear) || ignore;
      st_refused <= (st_refused && !cfg_clear) || refused;
      if (cfg_clear) begin
        st_ignored_count <= {15'd0, ignore};
        st_refused_count <= {15'd0, refused};
      end else begin
        if (ignore && !ignored_full) begin
          st_ignored_count <= st_ignored_count + 16'd1;
        end
        if (refused && !refused_full) begin
          st_refused_count <= st_refused_count + 16'd1;
        end
      end
    end
  end

  assign st_cal_active    = cal_active;
  assign st_solving       = solving;
  assign st_ground_count  = |ground_count[16:8] ? 8'hff : ground_count[7:0];
  assign st_excited_count = |excited_count[16:8] ? 8'hff : excited_count[7:0];

endmodule
