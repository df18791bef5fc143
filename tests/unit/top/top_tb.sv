module top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int TONES = 4;

  localparam int SMP_PERIOD = 909;
  localparam int HCLK_PERIOD = 2500;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] IRQ_ADDR = 12'h00c;
  localparam logic [11:0] CAL_ADDR = 12'h010;
  localparam logic [11:0] IGNORED_ADDR = 12'h014;
  localparam logic [11:0] REFUSED_ADDR = 12'h018;

  localparam logic [2:0] WORD = 3'b010;

  // clocks and ports
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic checking = 1'b0;
  int hclk_offset;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  logic root_smp;
  logic root_half;
  logic root_qtr;
  logic root_hclk;
  logic smp_rst;
  logic half_rst;
  logic qtr_rst;
  logic h_rst;

  logic [32*TONES-1:0] set_freq;
  logic [32*TONES-1:0] set_phase;
  logic [5*TONES-1:0] set_scale;
  logic [6:0] set_win_m1;
  logic [4:0] set_shots_log2;
  logic [TONES-1:0] set_mask;
  logic copy_request;
  logic abandon_request;
  logic clear_request;
  logic read_request;
  logic [5:0] read_select;
  logic read_done;
  logic read_error;
  logic [31:0] read_data;
  logic link_ready;
  logic kernel_done;

  logic core_ready;
  logic [32*TONES-1:0] cfg_freq;
  logic [32*TONES-1:0] cfg_phase;
  logic [5*TONES-1:0] cfg_scale;
  logic [6:0] cfg_win_m1;
  logic [4:0] cfg_shots_log2;
  logic [TONES-1:0] cfg_mask;
  logic cfg_abandon;
  logic cfg_clear;

  logic st_cal_active = 1'b0;
  logic st_solving = 1'b0;
  logic st_ignored = 1'b0;
  logic st_refused = 1'b0;
  logic [7:0] st_ground_count = '0;
  logic [7:0] st_excited_count = '0;
  logic [15:0] st_ignored_count = '0;
  logic [15:0] st_refused_count = '0;
  logic [40*TONES-1:0] st_threshold = '0;
  logic [24*TONES-1:0] st_kstat = '0;
  logic kernel_done_toggle;
  logic kernel_kick = 1'b0;

  int errors = 0;
  int hclk_edges = 0;
  int abandon_count = 0;
  int clear_count = 0;
  int take_count = 0;

  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;

  initial begin
    hclk_offset = $urandom_range(HCLK_PERIOD - 1, 1);
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // units under test, wired as in qrx
  qrx_clock_reset u_clock_reset (
    .clk_smp   (clk_smp),
    .hclk      (hclk),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .root_smp  (root_smp),
    .root_half (root_half),
    .root_qtr  (root_qtr),
    .root_hclk (root_hclk),
    .smp_rst   (smp_rst),
    .half_rst  (half_rst),
    .qtr_rst   (qtr_rst),
    .h_rst     (h_rst)
  );

  qrx_ahb_regs #(
    .TONES (TONES)
  ) u_ahb_regs (
    .hclk            (root_hclk),
    .hresetn         (hresetn),
    .h_rst           (h_rst),
    .scan_en         (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .set_freq        (set_freq),
    .set_phase       (set_phase),
    .set_scale       (set_scale),
    .set_win_m1      (set_win_m1),
    .set_shots_log2  (set_shots_log2),
    .set_mask        (set_mask),
    .copy_request    (copy_request),
    .abandon_request (abandon_request),
    .clear_request   (clear_request),
    .read_request    (read_request),
    .read_select     (read_select),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_data       (read_data),
    .link_ready      (link_ready),
    .kernel_done     (kernel_done)
  );

  qrx_core_link #(
    .TONES (TONES)
  ) u_core_link (
    .hclk               (root_hclk),
    .h_rst              (h_rst),
    .clk_smp            (root_smp),
    .smp_rst            (smp_rst),
    .scan_en            (1'b0),
    .set_freq           (set_freq),
    .set_phase          (set_phase),
    .set_scale          (set_scale),
    .set_win_m1         (set_win_m1),
    .set_shots_log2     (set_shots_log2),
    .set_mask           (set_mask),
    .copy_request       (copy_request),
    .abandon_request    (abandon_request),
    .clear_request      (clear_request),
    .read_request       (read_request),
    .read_select        (read_select),
    .read_done          (read_done),
    .read_error         (read_error),
    .read_data          (read_data),
    .link_ready         (link_ready),
    .kernel_done        (kernel_done),
    .core_ready         (core_ready),
    .cfg_freq           (cfg_freq),
    .cfg_phase          (cfg_phase),
    .cfg_scale          (cfg_scale),
    .cfg_win_m1         (cfg_win_m1),
    .cfg_shots_log2     (cfg_shots_log2),
    .cfg_mask           (cfg_mask),
    .cfg_abandon        (cfg_abandon),
    .cfg_clear          (cfg_clear),
    .st_cal_active      (st_cal_active),
    .st_solving         (st_solving),
    .st_ignored         (st_ignored),
    .st_refused         (st_refused),
    .st_ground_count    (st_ground_count),
    .st_excited_count   (st_excited_count),
    .st_ignored_count   (st_ignored_count),
    .st_refused_count   (st_refused_count),
    .st_threshold       (st_threshold),
    .st_kstat           (st_kstat),
    .kernel_done_toggle (kernel_done_toggle)
  );

  // core stand-in: the end-of-solve toggle, reset with the core
  always_ff @(posedge root_smp) begin
    if (smp_rst)
      kernel_done_toggle <= 1'b0;
    else if (kernel_kick)
      kernel_done_toggle <= !kernel_done_toggle;
  end

  always @(posedge root_smp) begin
    if (cfg_abandon)
      abandon_count++;
    if (cfg_clear)
      clear_count++;
    if (u_core_link.copy_take)
      take_count++;
  end

  int collisions = 0;

  always @(posedge root_hclk)
    hclk_edges++;

  always @(posedge root_hclk) begin
    if (u_ahb_regs.irq_write && kernel_done)
      collisions++;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // divider and reset sequence monitors
  time half_rise;
  time qtr_rise;
  int half_edges_in_reset = 0;
  int qtr_edges_in_reset = 0;
  int smp_edges_since_release = 0;
  logic divider_stopped = 1'b0;

  always @(posedge root_half) begin
    half_rise = $time;
    if (half_rst)
      half_edges_in_reset++;
  end

  always @(posedge root_qtr) begin
    qtr_rise = $time;
    if (qtr_rst)
      qtr_edges_in_reset++;
    #1;
    if (half_rise != qtr_rise)
      fail("clk_qtr rose without clk_half");
  end

  always @(posedge rst_n) begin
    half_edges_in_reset = 0;
    qtr_edges_in_reset = 0;
  end

  always @(negedge smp_rst) begin
    if (rst_n) begin
      if (half_rst || qtr_rst)
        fail("clk_smp domain left reset before a divided domain");
      if (half_edges_in_reset < 2 || qtr_edges_in_reset < 2)
        fail($sformatf("divided domains took %0d and %0d edges in reset", half_edges_in_reset, qtr_edges_in_reset));
    end
  end

  // the core reset reaches the three core domains at the same clk_smp edge
  always @(posedge smp_rst) begin
    #1;
    if (half_rst !== 1'b1 || qtr_rst !== 1'b1)
      fail("clk_smp domain entered reset before a divided domain");
  end

  // After 8 cycles of rst_n low the divided domains are in reset and their
  // clocks stand low. The crossings take nothing while clk_smp is in reset.
  int low_cycles = 0;

  always @(negedge clk_smp) begin
    if (rst_n)
      low_cycles = 0;
    else
      low_cycles++;
    if (low_cycles >= 8 && !(half_rst && qtr_rst && !root_half && !root_qtr))
      fail("divided domains not held in reset");
    if (smp_rst && (u_core_link.copy_take || u_core_link.read_take))
      fail("crossing loaded in reset");
  end

  // no control signal is unknown once both resets have acted
  always @(negedge root_hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, irq, link_ready, kernel_done, read_done, read_error}))
      fail("unknown control output in hclk");
  end

  always @(negedge root_smp) begin
    if (checking && $isunknown({core_ready, cfg_abandon, cfg_clear, smp_rst, half_rst, qtr_rst, root_half, root_qtr}))
      fail("unknown control output in clk_smp");
  end

  // The holding register of a copy must stay put from launch until the
  // acknowledge is back in hclk.
  logic [64*TONES+6*TONES+11:0] hold_launched;
  logic launched = 1'b0;

  always @(posedge root_hclk) begin
    if (u_core_link.copy_launch)
      launched = 1'b1;
  end

  always @(negedge root_hclk) begin
    if (launched) begin
      hold_launched = {u_core_link.copy_hold, u_core_link.mask_hold};
      launched = 1'b0;
    end else if (checking && (u_core_link.copy_req || u_core_link.copy_ack_sync)
               && hold_launched != {u_core_link.copy_hold, u_core_link.mask_hold}) begin
      fail("copy holding register changed during a handshake");
    end
  end

  always @(negedge root_smp) begin
    if (checking && u_core_link.copy_ack && !smp_rst && {cfg_freq, cfg_phase, cfg_scale, cfg_win_m1, cfg_shots_log2, cfg_mask} != hold_launched)
      fail("settings differ from the launched copy");
  end

  // bus functional model
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    logic        lost;
    int          captured;
  } transfer_t;

  transfer_t queue [$];

  // Runs the queued transfers back to back, address phase of one over the
  // data phase of the one before, and checks the shape of every response.
  task automatic run_queue(input logic release_reset = 1'b0);
    int issued = 0;
    int active = -1;
    logic error_first = 1'b0;
    int timeout = 0;

    foreach (queue[i]) begin
      queue[i].waits = 0;
      queue[i].error = 1'b0;
      queue[i].lost = 1'b0;
    end

    while (issued < queue.size() || active >= 0) begin
      @(negedge root_hclk);
      if (release_reset) begin
        hresetn = 1'b1;
        release_reset = 1'b0;
      end
      timeout++;
      if (timeout > 400) begin
        fail("bus hung");
        break;
      end

      if (!hresetn) begin
        if (active >= 0)
          queue[active].lost = 1'b1;
        active = -1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        continue;
      end

      if (active >= 0) begin
        ahb_hwdata = queue[active].wdata;
        if (error_first) begin
          if (!(ahb_hresp && ahb_hreadyout))
            fail("ERROR response not two cycles");
        end
        if (ahb_hresp && !ahb_hreadyout)
          error_first = 1'b1;
        else
          error_first = 1'b0;
        if (ahb_hresp && ahb_hreadyout && !queue[active].error && queue[active].waits == 0)
          fail("ERROR in one cycle");
      end

      if (issued < queue.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = queue[issued].addr;
        ahb_hwrite = queue[issued].write;
        ahb_hsize = queue[issued].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end

      if (ahb_hreadyout) begin
        if (active >= 0) begin
          queue[active].rdata = ahb_hrdata;
          queue[active].error = ahb_hresp;
          active = -1;
        end
        if (issued < queue.size()) begin
          active = issued;
          queue[active].captured = hclk_edges + 1;
          issued++;
        end
      end else if (active >= 0) begin
        queue[active].waits++;
      end
    end

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic push(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = WORD);
    transfer_t item;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    queue.push_back(item);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value, input logic expect_error = 1'b0);
    queue.delete();
    push(1'b1, addr, value);
    run_queue();
    if (queue[0].error != expect_error)
      fail($sformatf("write %03h: response %0d, expected %0d", addr, queue[0].error, expect_error));
    if (addr == CTRL_ADDR && !expect_error)
      model_mask = value[16 +: TONES];
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value, output logic error, output int waits);
    queue.delete();
    push(1'b0, addr, 32'd0);
    run_queue();
    value = queue[0].rdata;
    error = queue[0].error;
    waits = queue[0].waits;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    int waits;
    read_reg(addr, value, error, waits);
    if (error)
      fail($sformatf("read %03h: ERROR", addr));
    else if (value !== expected)
      fail($sformatf("read %03h: %08h, expected %08h", addr, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size = WORD);
    queue.delete();
    push(write, addr, 32'hffff_ffff, size);
    run_queue();
    if (!queue[0].error)
      fail($sformatf("%s %03h size %0d: no ERROR", write ? "write" : "read", addr, size));
  endtask

  function automatic logic [11:0] tone_addr(input int tone, input int offset);
    return 12'(32'h100 + 32'h20 * tone + offset);
  endfunction

  // expected register file
  logic [31:0] model_freq [TONES];
  logic [31:0] model_phase [TONES];
  logic [4:0] model_scale [TONES];
  logic [6:0] model_win_m1;
  logic [4:0] model_shots_log2;
  logic model_irq_enable;
  logic [TONES-1:0] model_mask;

  task automatic model_reset();
    for (int t = 0; t < TONES; t++) begin
      model_freq[t] = '0;
      model_phase[t] = '0;
      model_scale[t] = '0;
    end
    model_win_m1 = 7'h7f;
    model_shots_log2 = 5'd1;
    model_irq_enable = 1'b0;
    model_mask = '0;
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_ready();
    int count = 0;
    while (!link_ready) begin
      @(posedge hclk);
      count++;
      if (count > 200) begin
        fail("core never ready");
        break;
      end
    end
  endtask

  // waits for the copies in flight and checks the core's settings
  task automatic check_copy();
    wait_hclk(2);
    while (u_core_link.copy_pending || u_core_link.copy_req || u_core_link.copy_ack_sync)
      @(posedge hclk);
    wait_smp(2);
    for (int t = 0; t < TONES; t++) begin
      if (cfg_freq[32*t +: 32] !== model_freq[t])
        fail($sformatf("cfg_freq[%0d] %08h, expected %08h", t, cfg_freq[32*t +: 32], model_freq[t]));
      if (cfg_phase[32*t +: 32] !== model_phase[t])
        fail($sformatf("cfg_phase[%0d] %08h, expected %08h", t, cfg_phase[32*t +: 32], model_phase[t]));
      if (cfg_scale[5*t +: 5] !== model_scale[t])
        fail($sformatf("cfg_scale[%0d] %0d, expected %0d", t, cfg_scale[5*t +: 5], model_scale[t]));
    end
    if (cfg_win_m1 !== model_win_m1)
      fail("cfg_win_m1");
    if (cfg_shots_log2 !== model_shots_log2)
      fail($sformatf("cfg_shots_log2 %0d, expected %0d", cfg_shots_log2, model_shots_log2));
    if (cfg_mask !== model_mask)
      fail($sformatf("cfg_mask %b, expected %b", cfg_mask, model_mask));
  endtask

  task automatic check_registers();
    expect_read(ID_ADDR, {16'h5152, 12'h000, 4'(TONES)});
    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, model_irq_enable});
    expect_read(CAL_ADDR, {19'd0, model_shots_log2, 1'b0, model_win_m1});
    for (int t = 0; t < TONES; t++) begin
      expect_read(tone_addr(t, 'h0), model_freq[t]);
      expect_read(tone_addr(t, 'h4), model_phase[t]);
      expect_read(tone_addr(t, 'h8), {27'd0, model_scale[t]});
    end
  endtask

  task automatic write_settings(input int seed);
    for (int t = 0; t < TONES; t++) begin
      model_freq[t] = $urandom();
      model_phase[t] = $urandom();
      model_scale[t] = 5'($urandom());
      write_reg(tone_addr(t, 'h0), model_freq[t]);
      write_reg(tone_addr(t, 'h4), model_phase[t]);
      write_reg(tone_addr(t, 'h8), {27'($urandom()), model_scale[t]});
    end
    write_reg(CTRL_ADDR, {12'($urandom()), 4'($urandom()), 15'd0, model_irq_enable});
    model_win_m1 = 7'(seed);
    write_reg(CAL_ADDR, {19'h7ffff, 5'd9, 1'b1, model_win_m1});
    model_shots_log2 = 5'd9;
  endtask

  // power-up and reset sequence
  // The resets fall after time zero, so that the asynchronous stages see
  // an edge whatever their start state.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_smp(20);
    @(negedge hclk);
    hresetn = 1'b1;
    #($urandom_range(SMP_PERIOD * 3));
    rst_n = 1'b1;
    model_reset();
    wait_ready();
    checking = 1'b1;
  endtask

  task automatic test_divider_and_ready();
    int smp_cycles = 0;
    int hclk_cycles = 0;

    $display("test: divider, reset order and time to ready");
    rst_n = 1'b0;
    wait_smp(16);
    @(negedge clk_smp);
    rst_n = 1'b1;
    fork
      begin
        int edges = 0;
        int reset_edges = 0;
        while (!core_ready) begin
          @(posedge clk_smp);
          edges++;
          #1;
          if (smp_rst)
            reset_edges = edges;
          if (core_ready)
            smp_cycles = edges;
        end
        $display("FIGURE smp_rst_edges %0d", reset_edges + 1);
        if (reset_edges + 1 != 14)
          fail("smp_rst did not fall at the 14th edge");
      end
      begin
        while (!link_ready) begin
          @(posedge hclk);
          hclk_cycles++;
        end
      end
    join
    $display("FIGURE ready_smp_cycles %0d", smp_cycles);
    $display("FIGURE ready_hclk_cycles %0d", hclk_cycles);
    if (smp_cycles != 15)
      fail("core_ready not at the 15th edge");
    if (half_edges_in_reset < 2 || qtr_edges_in_reset < 2)
      fail("divided domains skipped their reset");
  endtask

  task automatic test_registers();
    $display("test: register reads and writes");
    check_registers();
    write_settings(5);
    check_registers();
    check_copy();

    // reserved bits and clamping
    write_reg(CTRL_ADDR, 32'hffff_fcff);
    model_irq_enable = 1'b1;
    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, 1'b1});
    write_reg(CAL_ADDR, 32'h0000_0055);
    model_win_m1 = 7'h55;
    model_shots_log2 = 5'd1;
    expect_read(CAL_ADDR, 32'h0000_0155);
    write_reg(CAL_ADDR, 32'h0000_1100);
    model_win_m1 = 7'h00;
    model_shots_log2 = 5'd16;
    expect_read(CAL_ADDR, 32'h0000_1000);
    write_reg(CAL_ADDR, 32'h0000_1f7f);
    model_win_m1 = 7'h7f;
    expect_read(CAL_ADDR, 32'h0000_107f);
    write_reg(CAL_ADDR, 32'h0000_1001);
    model_win_m1 = 7'h01;
    expect_read(CAL_ADDR, 32'h0000_1001);
    write_reg(CAL_ADDR, 32'h0000_0f02);
    model_win_m1 = 7'h02;
    model_shots_log2 = 5'd15;
    expect_read(CAL_ADDR, 32'h0000_0f02);
    write_reg(ID_ADDR, 32'h0);
    expect_read(ID_ADDR, {16'h5152, 12'h000, 4'(TONES)});
    check_copy();

    // write then read at once, and back-to-back writes
    queue.delete();
    push(1'b1, tone_addr(0, 'h0), 32'h1234_5678);
    push(1'b0, tone_addr(0, 'h0), 32'h0);
    push(1'b1, tone_addr(TONES - 1, 'h4), 32'h9abc_def0);
    push(1'b1, tone_addr(TONES - 1, 'h4), 32'h0fed_cba9);
    push(1'b0, tone_addr(TONES - 1, 'h4), 32'h0);
    run_queue();
    model_freq[0] = 32'h1234_5678;
    model_phase[TONES - 1] = 32'h0fed_cba9;
    if (queue[1].rdata !== 32'h1234_5678)
      fail("read after write returned the old value");
    if (queue[4].rdata !== 32'h0fed_cba9)
      fail("second write lost");
    for (int i = 0; i < 5; i++) begin
      if (queue[i].error || queue[i].waits != 0)
        fail("local access not zero-wait OKAY");
    end
    check_copy();
  endtask

  task automatic test_errors();
    $display("test: ERROR responses");
    expect_error(1'b0, CTRL_ADDR, 3'b000);
    expect_error(1'b1, tone_addr(0, 'h0), 3'b001);
    expect_error(1'b1, tone_addr(0, 'h0), 3'b011);
    expect_error(1'b1, tone_addr(1, 'h2), WORD);
    expect_error(1'b0, 12'h001, WORD);
    expect_error(1'b0, 12'h01c, WORD);
    expect_error(1'b1, 12'h020, WORD);
    expect_error(1'b0, 12'h0fc, WORD);
    expect_error(1'b1, tone_addr(0, 'h14), WORD);
    expect_error(1'b0, tone_addr(2, 'h1c), WORD);
    expect_error(1'b1, tone_addr(TONES, 'h0), WORD);
    expect_error(1'b1, 12'h200, WORD);
    expect_error(1'b0, 12'hffc, WORD);
    expect_error(1'b1, 12'h900, WORD);

    // back to back errors and an access behind them
    queue.delete();
    push(1'b1, 12'h020, 32'hffff_ffff);
    push(1'b1, tone_addr(0, 'h0), 32'hdead_beef, 3'b000);
    push(1'b0, ID_ADDR, 32'h0);
    run_queue();
    if (!queue[0].error || !queue[1].error || queue[2].error)
      fail("error sequence");
    if (queue[2].rdata !== {16'h5152, 12'h000, 4'(TONES)})
      fail("read behind errors");
    check_registers();
  endtask

  task automatic test_readback();
    logic [31:0] value;
    logic error;
    int waits;
    int longest = 0;

    $display("test: core readback");
    st_cal_active = 1'b1;
    st_solving = 1'b0;
    st_ignored = 1'b1;
    st_refused = 1'b0;
    st_ground_count = 8'h5a;
    st_excited_count = 8'ha5;
    st_ignored_count = 16'h1357;
    st_refused_count = 16'h2468;
    for (int t = 0; t < TONES; t++) begin
      st_threshold[40*t +: 40] = {8'(t + 1), $urandom()};
      st_kstat[24*t +: 24] = {8'(t + 7), 8'(t + 3), 4'd0, 4'(t + 9)};
    end
    wait_smp(4);

    read_reg(STATUS_ADDR, value, error, waits);
    if (error || value !== 32'h00a5_5a0b)
      fail($sformatf("STATUS %08h", value));
    longest = waits;
    $display("FIGURE core_read_waits %0d", waits);
    expect_read(IGNORED_ADDR, 32'h0000_1357);
    expect_read(REFUSED_ADDR, 32'h0000_2468);
    for (int t = 0; t < TONES; t++) begin
      expect_read(tone_addr(t, 'hc), st_threshold[40*t+8 +: 32]);
      expect_read(tone_addr(t, 'h10), {8'd0, st_kstat[24*t +: 24]});
    end

    // back to back core reads wait for the return to zero
    queue.delete();
    push(1'b0, tone_addr(0, 'hc), 32'h0);
    push(1'b0, STATUS_ADDR, 32'h0);
    push(1'b0, tone_addr(TONES - 1, 'h10), 32'h0);
    push(1'b1, STATUS_ADDR, 32'h0);
    push(1'b0, ID_ADDR, 32'h0);
    run_queue();
    if (queue[0].rdata !== st_threshold[8 +: 32] || queue[1].rdata !== 32'h00a5_5a0b)
      fail("back-to-back core reads");
    if (queue[2].rdata !== {8'd0, st_kstat[24*(TONES-1) +: 24]})
      fail("back-to-back KSTAT");
    if (queue[3].error || queue[3].waits != 0)
      fail("write to a core register not ignored with OKAY");
    foreach (queue[i]) begin
      if (queue[i].waits > longest)
        longest = queue[i].waits;
    end
    $display("FIGURE core_read_waits_max %0d", longest);
    expect_read(STATUS_ADDR, 32'h00a5_5a0b);
  endtask

  task automatic test_commands();
    int abandons;
    int clears;

    $display("test: CTRL commands");
    abandons = abandon_count;
    clears = clear_count;
    write_reg(CTRL_ADDR, 32'h0000_0100);
    model_irq_enable = 1'b0;
    check_copy();
    if (abandon_count != abandons + 1 || clear_count != clears)
      fail("ABANDON not carried by one copy");
    write_reg(CTRL_ADDR, 32'h0000_0201);
    model_irq_enable = 1'b1;
    check_copy();
    if (abandon_count != abandons + 1 || clear_count != clears + 1)
      fail("CLEAR not carried by one copy");
    expect_read(CTRL_ADDR, {12'd0, 4'(model_mask), 15'd0, 1'b1});
    write_reg(CTRL_ADDR, 32'h0000_0300);
    model_irq_enable = 1'b0;
    check_copy();
    if (abandon_count != abandons + 2 || clear_count != clears + 2)
      fail("ABANDON and CLEAR together");
  endtask

  task automatic kick_kernel();
    @(negedge clk_smp);
    kernel_kick = 1'b1;
    @(negedge clk_smp);
    kernel_kick = 1'b0;
  endtask

  task automatic test_irq();
    int count;

    $display("test: interrupt");
    write_reg(IRQ_ADDR, 32'h1);
    expect_read(IRQ_ADDR, 32'h0);
    write_reg(CTRL_ADDR, 32'h0);
    model_irq_enable = 1'b0;
    kick_kernel();
    wait_hclk(10);
    expect_read(IRQ_ADDR, 32'h1);
    if (irq)
      fail("irq without IRQ_EN");
    write_reg(CTRL_ADDR, 32'h1);
    model_irq_enable = 1'b1;
    @(negedge root_hclk);
    if (!irq)
      fail("irq not raised");
    write_reg(IRQ_ADDR, 32'h0);
    expect_read(IRQ_ADDR, 32'h1);
    write_reg(IRQ_ADDR, 32'h1);
    expect_read(IRQ_ADDR, 32'h0);
    if (irq)
      fail("irq not cleared");

    // a clearing write in the cycle of a set leaves the bit set
    queue.delete();
    push(1'b1, IRQ_ADDR, 32'h1);
    count = collisions;
    fork
      kick_kernel();
    join_none
    @(negedge root_hclk);
    while (u_core_link.kernel_sync == u_core_link.kernel_delay[0])
      @(negedge root_hclk);
    run_queue();
    wait_hclk(4);
    if (collisions != count + 1)
      fail("no clearing write met a set");
    if (!u_ahb_regs.irq_kernel)
      fail("set lost against a clearing write");
    write_reg(IRQ_ADDR, 32'h1);

    // a core reset with the toggle high is not a refresh
    kick_kernel();
    wait_hclk(10);
    write_reg(IRQ_ADDR, 32'h1);
    if (kernel_done_toggle != 1'b1)
      fail("toggle setup");
    rst_n = 1'b0;
    wait_smp(16);
    rst_n = 1'b1;
    wait_ready();
    wait_hclk(10);
    expect_read(IRQ_ADDR, 32'h0);
    check_copy();
  endtask

  task automatic test_not_ready();
    logic [31:0] value;
    logic error;
    int waits;

    $display("test: core accesses while the core is in reset");
    rst_n = 1'b0;
    wait_hclk(6);
    read_reg(STATUS_ADDR, value, error, waits);
    if (error || value !== 32'h0 || waits != 0)
      fail("STATUS read in reset not an immediate OKAY with 0");
    read_reg(tone_addr(0, 'hc), value, error, waits);
    if (!error || waits != 1)
      fail("core read in reset not an immediate ERROR");
    expect_error(1'b1, STATUS_ADDR);
    expect_error(1'b0, tone_addr(0, 'hc));
    expect_read(ID_ADDR, {16'h5152, 12'h000, 4'(TONES)});
    write_reg(tone_addr(1, 'h0), 32'h7777_0001);
    model_freq[1] = 32'h7777_0001;
    wait_smp(16);

    // first cycle after release, and the cycle after it
    @(negedge clk_smp);
    rst_n = 1'b1;
    queue.delete();
    push(1'b0, STATUS_ADDR, 32'h0);
    push(1'b0, tone_addr(0, 'hc), 32'h0);
    run_queue();
    if (queue[0].error || queue[0].rdata !== 32'h0 || queue[0].waits != 0)
      fail("STATUS read in the first cycle after rst_n not an immediate OKAY with 0");
    if (!queue[1].error)
      fail("core read right after rst_n accepted");
    wait_ready();
    expect_read(STATUS_ADDR, 32'h00a5_5a0b);
    check_copy();
  endtask

  // core reset at each hclk cycle of a core read
  task automatic test_core_reset_in_read();
    logic [31:0] expected;

    $display("test: rst_n during core reads");
    for (int delay = 0; delay < 24; delay++) begin
      expected = (delay % 2) ? 32'h00a5_5a0b : st_threshold[40*(TONES-1)+8 +: 32];
      queue.delete();
      push(1'b0, (delay % 2) ? STATUS_ADDR : tone_addr(TONES - 1, 'hc), 32'h0);
      push(1'b0, ID_ADDR, 32'h0);
      fork
        run_queue();
        begin
          wait_hclk(delay / 2);
          #($urandom_range(HCLK_PERIOD));
          rst_n = 1'b0;
          wait_smp(2);
          // the core's value changes after the edge, as a register output does, so that the
          // readback register never races it
          @(negedge clk_smp);
          st_threshold[40*(TONES-1) +: 40] = {8'(delay), $urandom()};
          wait_smp(14 + $urandom_range(3));
          rst_n = 1'b1;
        end
      join
      if (queue[0].waits > 16)
        fail("core read cut by reset waited for the core to return");
      if (delay % 2 && queue[0].error)
        fail($sformatf("STATUS read cut by reset at %0d ended ERROR", delay / 2));
      else if (!queue[0].error && queue[0].rdata !== expected && !(delay % 2 && queue[0].rdata === 32'h0))
        fail($sformatf("core read cut by reset at %0d returned %08h", delay / 2, queue[0].rdata));
      if (queue[1].error || queue[1].rdata !== {16'h5152, 12'h000, 4'(TONES)})
        fail("access after a cut core read");
      wait_ready();
      expect_read(tone_addr(TONES - 1, 'hc), st_threshold[40*(TONES-1)+8 +: 32]);
      check_copy();
    end
  endtask

  // core reset at each clk_smp cycle of a register copy
  task automatic test_core_reset_in_copy();
    $display("test: rst_n during register copies");
    for (int delay = 0; delay < 24; delay++) begin
      model_freq[2 % TONES] = $urandom();
      fork
        write_reg(tone_addr(2 % TONES, 'h0), model_freq[2 % TONES]);
        begin
          wait_smp(delay);
          rst_n = 1'b0;
          wait_smp(16);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      check_copy();
    end
  endtask

  // hclk reset at each cycle of a copy and of a core read
  // every mask value, with random bits elsewhere, read back and copied
  task automatic test_mask();
    logic [31:0] value;
    $display("test: tone mask");
    for (int mask = 0; mask < 16; mask++) begin
      value = ($urandom() & 32'hfff0_fcfe) | (32'(mask) << 16) | 32'(model_irq_enable);
      write_reg(CTRL_ADDR, value);
      check_registers();
      check_copy();
    end
  endtask

  task automatic test_hclk_reset();
    int abandons;
    logic [31:0] value;
    logic error;
    int waits;

    $display("test: hresetn during copies and reads");
    for (int delay = 0; delay < 16; delay++) begin
      write_settings(delay);
      abandons = abandon_count;
      queue.delete();
      push(1'b0, STATUS_ADDR, 32'h0);
      push(1'b0, tone_addr(0, 'hc), 32'h0);
      fork
        run_queue();
        begin
          wait_hclk(delay);
          #($urandom_range(HCLK_PERIOD));
          hresetn = 1'b0;
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      model_reset();
      wait_ready();
      check_copy();
      check_registers();
      if (abandon_count == abandons)
        fail("first copy after hresetn carried no abandon");
      read_reg(STATUS_ADDR, value, error, waits);
      if (error)
        fail("core read after hresetn");
    end
  endtask

  // transfer in the first cycle after hresetn
  task automatic test_first_cycle();
    $display("test: access in the first cycle after hresetn");
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      model_reset();
      queue.delete();
      if (kind == 0)
        push(1'b1, tone_addr(0, 'h0), 32'h0bad_cafe);
      else if (kind == 1)
        push(1'b0, CAL_ADDR, 32'h0);
      else
        push(1'b0, STATUS_ADDR, 32'h0);
      push(1'b0, tone_addr(0, 'h0), 32'h0);
      run_queue(1'b1);
      if (queue[0].error)
        fail("first-cycle access answered with ERROR");
      if (queue[0].waits < 1)
        fail("first-cycle access answered during the register reset");
      $display("FIGURE first_cycle_waits %0d", queue[0].waits);
      if (kind == 0 && queue[1].rdata !== 32'h0bad_cafe)
        fail("first-cycle write lost");
      if (kind == 1 && queue[0].rdata !== 32'h0000_017f)
        fail("first-cycle read of CAL");
      if (kind == 0)
        model_freq[0] = 32'h0bad_cafe;
      check_copy();
    end

    // an ERROR, or the OKAY of a STATUS read while the core is not ready, is not held back
    // by the register reset
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      if (kind > 0)
        rst_n = 1'b0;
      repeat (6) @(negedge hclk);
      model_reset();
      queue.delete();
      if (kind == 0)
        push(1'b1, 12'h040, 32'h0);
      else if (kind == 1)
        push(1'b0, tone_addr(0, 'hc), 32'h0);
      else
        push(1'b0, STATUS_ADDR, 32'h0);
      push(1'b0, ID_ADDR, 32'h0);
      run_queue(1'b1);
      if (kind < 2 && (!queue[0].error || queue[0].waits != 1))
        fail("first-cycle ERROR held back");
      if (kind == 2 && (queue[0].error || queue[0].rdata !== 32'h0 || queue[0].waits != 0))
        fail("first-cycle STATUS read while the core is not ready held back");
      if (queue[1].error || queue[1].rdata !== {16'h5152, 12'h000, 4'(TONES)})
        fail("access behind a first-cycle ERROR");
      rst_n = 1'b1;
      wait_ready();
      check_copy();
    end
  endtask

  // The core leaves reset while hclk is still in reset, so no copy can
  // arrive and READY must wait for it.
  task automatic test_ready_needs_copy();
    int abandons;

    $display("test: READY waits for the first copy");
    abandons = abandon_count;
    @(negedge hclk);
    hresetn = 1'b0;
    rst_n = 1'b0;
    wait_smp(16);
    rst_n = 1'b1;
    wait_smp(40);
    if (core_ready)
      fail("READY without a register copy");
    @(negedge hclk);
    hresetn = 1'b1;
    model_reset();
    wait_ready();
    check_copy();
    if (abandon_count != abandons + 1)
      fail("first copy after hresetn carried no abandon");
  endtask

  // STATUS reads back to back through a core reset, judged by the hclk edge
  // that captured each one, counted from the edges of rst_n
  task automatic test_status_bounds();
    logic [31:0] ready_value;
    int fall_edge;
    int rise_edge;
    int after_fall;
    int after_rise;
    int last_ready_after_fall = -1;
    int first_zero_after_fall = 1000;
    int last_zero_after_rise = -1;
    int first_ready_after_rise = 1000;

    $display("test: STATUS through core resets");
    ready_value = {8'd0, st_excited_count, st_ground_count, 3'd0, st_refused, st_ignored, st_solving, st_cal_active, 1'b1};
    for (int round = 0; round < 40; round++) begin
      queue.delete();
      for (int i = 0; i < 45; i++)
        push(1'b0, STATUS_ADDR, 32'h0);
      fork
        run_queue();
        begin
          wait_hclk($urandom_range(30));
          #($urandom_range(HCLK_PERIOD));
          rst_n = 1'b0;
          fall_edge = hclk_edges;
          #(SMP_PERIOD * 16 + $urandom_range(SMP_PERIOD * 24));
          rst_n = 1'b1;
          rise_edge = hclk_edges;
        end
      join
      foreach (queue[i]) begin
        after_fall = queue[i].captured - fall_edge;
        after_rise = queue[i].captured - rise_edge;
        if (queue[i].error)
          fail($sformatf("STATUS read %0d edges after rst_n fell ended ERROR", after_fall));
        else if (after_fall <= 0) begin
          if (queue[i].rdata !== ready_value && queue[i].rdata !== 32'h0)
            fail($sformatf("STATUS read waiting at the fall returned %08h", queue[i].rdata));
          if (queue[i].waits > 7)
            fail($sformatf("STATUS read waiting at the fall took %0d wait states", queue[i].waits));
        end else if (after_fall <= 4) begin
          if (queue[i].rdata !== ready_value && queue[i].rdata !== 32'h0)
            fail($sformatf("STATUS read at edge %0d after the fall returned %08h", after_fall, queue[i].rdata));
        end else if (after_rise <= 6) begin
          if (queue[i].rdata !== 32'h0 || queue[i].waits != 0)
            fail($sformatf("STATUS read at edge %0d after the fall returned %08h after %0d wait states",
                           after_fall, queue[i].rdata, queue[i].waits));
        end else if (after_rise <= 9) begin
          if (queue[i].rdata !== ready_value && queue[i].rdata !== 32'h0)
            fail($sformatf("STATUS read at edge %0d after the rise returned %08h", after_rise, queue[i].rdata));
        end else if (queue[i].rdata !== ready_value) begin
          fail($sformatf("STATUS read at edge %0d after the rise returned %08h", after_rise, queue[i].rdata));
        end
        if (after_fall > 0 && after_rise <= 0 && queue[i].rdata === ready_value && after_fall > last_ready_after_fall)
          last_ready_after_fall = after_fall;
        if (after_fall > 0 && after_rise <= 0 && queue[i].rdata === 32'h0 && after_fall < first_zero_after_fall)
          first_zero_after_fall = after_fall;
        if (after_rise > 0 && queue[i].rdata === 32'h0 && after_rise > last_zero_after_rise)
          last_zero_after_rise = after_rise;
        if (after_rise > 0 && queue[i].rdata === ready_value && after_rise < first_ready_after_rise)
          first_ready_after_rise = after_rise;
      end
      if (first_ready_after_rise == 1000)
        fail("STATUS never read READY after the core reset");
      wait_ready();
      check_copy();
    end
    $display("FIGURE status_ready_after_fall_last %0d", last_ready_after_fall);
    $display("FIGURE status_zero_after_fall_first %0d", first_zero_after_fall);
    $display("FIGURE status_zero_after_rise_last %0d", last_zero_after_rise);
    $display("FIGURE status_ready_after_rise_first %0d", first_ready_after_rise);
  endtask

  // minimum-length resets, alone and together, at random phases
  task automatic test_min_resets();
    $display("test: minimum-length resets");
    for (int round = 0; round < 20; round++) begin
      write_settings(round + 40);
      #($urandom_range(HCLK_PERIOD * 4));
      case (round % 3)
        0: begin
          rst_n = 1'b0;
          #(SMP_PERIOD * 16);
          rst_n = 1'b1;
        end
        1: begin
          hresetn = 1'b0;
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
          model_reset();
        end
        default: begin
          rst_n = 1'b0;
          hresetn = 1'b0;
          #(SMP_PERIOD * 16);
          rst_n = 1'b1;
          repeat (round % 2) @(negedge hclk);
          @(negedge hclk);
          hresetn = 1'b1;
          model_reset();
        end
      endcase
      wait_ready();
      check_copy();
      check_registers();
    end
  endtask

  initial begin
    $display("hclk phase %0d ps", hclk_offset);
    power_up();
    test_divider_and_ready();
    check_copy();
    test_registers();
    test_errors();
    test_readback();
    test_commands();
    test_irq();
    test_not_ready();
    test_core_reset_in_read();
    test_status_bounds();
    test_core_reset_in_copy();
    test_mask();
    test_hclk_reset();
    test_first_cycle();
    test_ready_needs_copy();
    test_min_resets();
    if (errors == 0 && take_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
