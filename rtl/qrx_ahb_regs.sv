module qrx_ahb_regs #(
  parameter int TONES = 4
) (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                h_rst,
  input  logic                scan_en,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                irq,
  output logic [32*TONES-1:0] set_freq,
  output logic [32*TONES-1:0] set_phase,
  output logic [5*TONES-1:0]  set_scale,
  output logic [6:0]          set_win_m1,
  output logic [4:0]          set_shots_log2,
  output logic [TONES-1:0]    set_mask,
  output logic                copy_request,
  output logic                abandon_request,
  output logic                clear_request,
  output logic                read_request,
  output logic [5:0]          read_select,
  input  logic                read_done,
  input  logic                read_error,
  input  logic [31:0]         read_data,
  input  logic                link_ready,
  input  logic                kernel_done
);

  // bit 2 holds ahb_hreadyout low, bit 3 is ahb_hresp
  typedef enum logic [3:0] {
    IDLE       = 4'b0000,
    OKAY       = 4'b0001,
    CORE_DONE  = 4'b0010,
    RESET_WAIT = 4'b0100,
    CORE_WAIT  = 4'b0101,
    ERROR_WAIT = 4'b1100,
    ERROR_DONE = 4'b1000
  } response_t;

  localparam logic [2:0] ID_OFFSET     = 3'd0;
  localparam logic [2:0] CTRL_OFFSET   = 3'd1;
  localparam logic [2:0] STATUS_OFFSET = 3'd2;
  localparam logic [2:0] IRQ_OFFSET    = 3'd3;
  localparam logic [2:0] CAL_OFFSET    = 3'd4;
  localparam logic [2:0] IGNORED_OFFSET = 3'd5;
  localparam logic [2:0] REFUSED_OFFSET = 3'd6;
  localparam logic [2:0] FREQ_OFFSET   = 3'd0;
  localparam logic [2:0] PHASE_OFFSET  = 3'd1;
  localparam logic [2:0] SCALE_OFFSET  = 3'd2;
  localparam logic [2:0] THRESH_OFFSET = 3'd3;
  localparam logic [2:0] KSTAT_OFFSET  = 3'd4;

  localparam logic [31:0] ID_VALUE = {16'h5152, 12'h000, 4'(TONES)};

  response_t        state;
  logic             bus_transfer;
  logic             bus_tone_block;
  logic             bus_global_block;
  logic             bus_mapped;
  logic             bus_core;
  logic             bus_status;
  logic             bus_error;

  logic             dp_write;
  logic             dp_tone_block;
  logic [1:0]       dp_tone;
  logic [2:0]       dp_offset;
  logic             dp_core;
  logic             dp_status;
  logic             dp_error;

  logic             write_phase;
  logic             ctrl_write;
  logic             irq_write;
  logic             cal_write;
  logic [TONES-1:0] freq_write;
  logic [TONES-1:0] phase_write;
  logic [TONES-1:0] scale_write;

  logic             irq_enable;
  logic             irq_kernel;
  logic [6:0]       win_m1;
  logic [4:0]       shots_log2;
  logic [TONES-1:0] tone_mask;
  logic [4:0]       shots_written;
  logic [31:0]      local_data;

  function automatic response_t respond(
    input logic in_reset,
    input logic error,
    input logic core,
    input logic status,
    input logic write,
    input logic ready
  );
    if (error || (core && !ready && (write || !status)))
      return ERROR_WAIT;
    else if (core && !ready)
      return OKAY;
    else if (in_reset)
      return RESET_WAIT;
    else if (core && !write)
      return CORE_WAIT;
    else
      return OKAY;
  endfunction

  // address decode
  assign bus_transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bus_global_block = ahb_haddr[11:5] == 7'd0;
  assign bus_tone_block = ahb_haddr[11:7] == 5'b00010 && 32'(ahb_haddr[6:5]) < TONES;

  always_comb begin
    bus_mapped = 1'b0;
    bus_core = 1'b0;
    if (bus_global_block) begin
      bus_mapped = ahb_haddr[4:2] <= REFUSED_OFFSET;
      bus_core = ahb_haddr[4:2] == STATUS_OFFSET || ahb_haddr[4:2] == IGNORED_OFFSET || ahb_haddr[4:2] == REFUSED_OFFSET;
    end else if (bus_tone_block) begin
      bus_mapped = ahb_haddr[4:2] <= KSTAT_OFFSET;
      bus_core = ahb_haddr[4:2] == THRESH_OFFSET || ahb_haddr[4:2] == KSTAT_OFFSET;
    end
  end

  assign bus_status = bus_global_block && ahb_haddr[4:2] == STATUS_OFFSET;
  assign bus_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !bus_mapped;

  // address phase
  // Reset by hresetn itself rather than h_rst, so that a transfer in the
  // first cycle after release is captured and held in RESET_WAIT. An ERROR
  // has no effect, so it is given at once even then.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dp_write <= 1'b0;
      dp_tone_block <= 1'b0;
      dp_tone <= 2'd0;
      dp_offset <= 3'd0;
      dp_core <= 1'b0;
      dp_error <= 1'b0;
    end else if (bus_transfer && ahb_hreadyout) begin
      dp_write <= ahb_hwrite;
      dp_tone_block <= bus_tone_block;
      dp_tone <= ahb_haddr[6:5];
      dp_offset <= ahb_haddr[4:2];
      dp_core <= bus_core;
      dp_error <= bus_error;
    end
  end

  assign dp_status = !dp_tone_block && dp_offset == STATUS_OFFSET;

  // response
  // A STATUS read while the core is not ready, or one whose core read is cut
  // off by a core reset, ends OKAY here with the local read data, which is 0
  // at that offset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        RESET_WAIT: begin
          if (!h_rst)
            state <= respond(1'b0, dp_error, dp_core, dp_status, dp_write, link_ready);
        end
        CORE_WAIT: begin
          if (read_done)
            state <= CORE_DONE;
          else if (read_error && dp_status)
            state <= OKAY;
          else if (read_error)
            state <= ERROR_WAIT;
        end
        ERROR_WAIT: begin
          state <= ERROR_DONE;
        end
        default: begin
          if (bus_transfer)
            state <= respond(h_rst, bus_error, bus_core, bus_status, ahb_hwrite, link_ready);
          else
            state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = !state[2];
  assign ahb_hresp = state[3];

  assign read_request = state == CORE_WAIT;
  assign read_select = {dp_tone_block, dp_offset, dp_tone};

  // write strobes
  assign write_phase = state == OKAY && dp_write;
  assign ctrl_write = write_phase && !dp_tone_block && dp_offset == CTRL_OFFSET;
  assign irq_write = write_phase && !dp_tone_block && dp_offset == IRQ_OFFSET;
  assign cal_write = write_phase && !dp_tone_block && dp_offset == CAL_OFFSET;

  always_comb begin
    for (int t = 0; t < TONES; t++) begin
      freq_write[t] = write_phase && dp_tone_block && 32'(dp_tone) == t && dp_offset == FREQ_OFFSET;
      phase_write[t] = write_phase && dp_tone_block && 32'(dp_tone) == t && dp_offset == PHASE_OFFSET;
      scale_write[t] = write_phase && dp_tone_block && 32'(dp_tone) == t && dp_offset == SCALE_OFFSET;
    end
  end

  assign copy_request = ctrl_write || cal_write || |freq_write || |phase_write || |scale_write;
  assign abandon_request = ctrl_write && ahb_hwdata[8];
  assign clear_request = ctrl_write && ahb_hwdata[9];

  // CAL.SHOTS_LOG2 clamps to 1..16
  always_comb begin
    if (ahb_hwdata[12:8] == 5'd0)
      shots_written = 5'd1;
    else if (ahb_hwdata[12:8] > 5'd16)
      shots_written = 5'd16;
    else
      shots_written = ahb_hwdata[12:8];
  end

  // control registers
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      irq_enable <= 1'b0;
      tone_mask <= '0;
      win_m1 <= 7'h7f;
      shots_log2 <= 5'd1;
    end else begin
      if (ctrl_write) begin
        irq_enable <= ahb_hwdata[0];
        tone_mask <= ahb_hwdata[16 +: TONES];
      end
      if (cal_write) begin
        win_m1 <= ahb_hwdata[6:0];
        shots_log2 <= shots_written;
      end
    end
  end

  // a solve that ends in the cycle of a clearing write wins
  always_ff @(posedge hclk) begin
    if (h_rst)
      irq_kernel <= 1'b0;
    else if (kernel_done)
      irq_kernel <= 1'b1;
    else if (irq_write && ahb_hwdata[0])
      irq_kernel <= 1'b0;
  end

  assign irq = irq_kernel && irq_enable;

  // tone registers
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic        freq_clk;
    logic        phase_clk;
    logic [31:0] freq;
    logic [31:0] phase;
    logic [4:0]  scale;

    qrx_clock_gate u_gate_freq (
      .clk         (hclk),
      .enable      (freq_write[t] || h_rst),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    qrx_clock_gate u_gate_phase (
      .clk         (hclk),
      .enable      (phase_write[t] || h_rst),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge freq_clk) begin
      if (h_rst)
        freq <= 32'd0;
      else
        freq <= ahb_hwdata;
    end

    always_ff @(posedge phase_clk) begin
      if (h_rst)
        phase <= 32'd0;
      else
        phase <= ahb_hwdata;
    end

    always_ff @(posedge hclk) begin
      if (h_rst)
        scale <= 5'd0;
      else if (scale_write[t])
        scale <= ahb_hwdata[4:0];
    end

    assign set_freq[32*t +: 32] = freq;
    assign set_phase[32*t +: 32] = phase;
    assign set_scale[5*t +: 5] = scale;
  end

  assign set_win_m1 = win_m1;
  assign set_shots_log2 = shots_log2;
  assign set_mask = tone_mask;

  // read data
  always_comb begin
    local_data = 32'd0;
    if (dp_tone_block) begin
      for (int t = 0; t < TONES; t++) begin
        if (32'(dp_tone) == t) begin
          case (dp_offset)
            FREQ_OFFSET: local_data = set_freq[32*t +: 32];
            PHASE_OFFSET: local_data = set_phase[32*t +: 32];
            SCALE_OFFSET: local_data = {27'd0, set_scale[5*t +: 5]};
            default: local_data = 32'd0;
          endcase
        end
      end
    end else begin
      case (dp_offset)
        ID_OFFSET: local_data = ID_VALUE;
        CTRL_OFFSET: local_data = {12'd0, 4'(tone_mask), 15'd0, irq_enable};
        IRQ_OFFSET: local_data = {31'd0, irq_kernel};
        CAL_OFFSET: local_data = {19'd0, shots_log2, 1'b0, win_m1};
        default: local_data = 32'd0;
      endcase
    end
  end

  always_comb begin
    if (state == CORE_DONE)
      ahb_hrdata = read_data;
    else if (state == OKAY && !dp_write)
      ahb_hrdata = local_data;
    else
      ahb_hrdata = 32'd0;
  end

endmodule
