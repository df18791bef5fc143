module qrx_clock_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SMP_HALF = 454;
  localparam int HCLK_HALF = 1250;
  localparam int SCAN_HALF = 5000;
  localparam int MIN_RESET = 16;

  // edges after the release of rst_n at which the reset sequence acts
  localparam int FIRST_DIVIDED_EDGE = 4;
  localparam int DIVIDED_RELEASE_EDGE = 9;
  localparam int SMP_RELEASE_EDGE = 14;

  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic checking = 1'b0;

  logic root_smp;
  logic root_half;
  logic root_qtr;
  logic root_hclk;
  logic smp_rst;
  logic half_rst;
  logic qtr_rst;
  logic h_rst;

  int errors = 0;
  int restarts = 0;
  int stops = 0;
  int shift_edges = 0;
  int steady_edges = 0;
  int hclk_edges = 0;
  logic [3:0] fall_positions = '0;
  logic [3:0] shift_positions = '0;

  always #(SMP_HALF) clk_smp = !clk_smp;

  initial begin
    #($urandom_range(2 * HCLK_HALF - 1, 1));
    forever #(HCLK_HALF) hclk = !hclk;
  end

  qrx_clock_reset dut (
    .clk_smp   (clk_smp),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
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

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // times of the latest edges
  time clk_smp_rise;
  time hclk_rise;
  time scan_rise;
  time smp_rise;
  time smp_fall;
  time half_rise;
  time half_fall;
  time qtr_rise;
  time qtr_fall;
  time root_hclk_rise;
  time shift_start;

  always @(posedge clk_smp) clk_smp_rise = $time;
  always @(posedge hclk) hclk_rise = $time;
  always @(posedge scan_clk) scan_rise = $time;
  always @(posedge root_smp) smp_rise = $time;
  always @(negedge root_smp) smp_fall = $time;
  always @(posedge root_half) half_rise = $time;
  always @(negedge root_half) half_fall = $time;
  always @(posedge root_qtr) qtr_rise = $time;
  always @(negedge root_qtr) qtr_fall = $time;
  always @(posedge root_hclk) root_hclk_rise = $time;

  // edge alignment, in both modes
  always @(posedge root_half) begin
    #1;
    if (checking && half_rise != smp_rise)
      fail("clk_half rose without clk_smp");
  end

  always @(posedge root_qtr) begin
    #1;
    if (checking && (qtr_rise != half_rise || qtr_rise != smp_rise))
      fail("clk_qtr rose without clk_half");
  end

  // high time of the divided clocks
  always @(negedge root_half) begin
    #1;
    if (checking && (half_fall != smp_fall || half_fall - half_rise != smp_fall - smp_rise))
      fail($sformatf("clk_half high for %0t, clk_smp for %0t", half_fall - half_rise, smp_fall - smp_rise));
    else if (checking && !scan_mode && half_fall - half_rise != SMP_HALF)
      fail($sformatf("clk_half high for %0t", half_fall - half_rise));
  end

  always @(negedge root_qtr) begin
    #1;
    if (checking && (qtr_fall != smp_fall || qtr_fall - qtr_rise != smp_fall - smp_rise))
      fail($sformatf("clk_qtr high for %0t, clk_smp for %0t", qtr_fall - qtr_rise, smp_fall - smp_rise));
    else if (checking && !scan_mode && qtr_fall - qtr_rise != SMP_HALF)
      fail($sformatf("clk_qtr high for %0t", qtr_fall - qtr_rise));
  end

  // functional roots
  always @(posedge clk_smp) begin
    #1;
    if (checking && !scan_mode && smp_rise != clk_smp_rise)
      fail("clk_smp edge missing at root_smp");
  end

  always @(posedge root_smp) begin
    #1;
    if (checking && !scan_mode && smp_rise != clk_smp_rise)
      fail("root_smp rose without clk_smp");
  end

  always @(posedge hclk) begin
    #1;
    if (checking && !scan_mode && root_hclk_rise != hclk_rise)
      fail("hclk edge missing at root_hclk");
    if (checking && !scan_mode)
      hclk_edges++;
  end

  always @(posedge root_hclk) begin
    #1;
    if (checking && !scan_mode && root_hclk_rise != hclk_rise)
      fail("root_hclk rose without hclk");
  end

  always @(posedge root_smp or negedge root_smp or posedge scan_clk or negedge scan_clk) begin
    #1;
    if (checking && !scan_mode && root_hclk !== hclk)
      fail("root_hclk differs from hclk");
  end

  // shift mode
  always @(posedge scan_clk) begin
    #1;
    if (checking && scan_mode) begin
      shift_edges++;
      if (smp_rise != scan_rise || half_rise != scan_rise || qtr_rise != scan_rise || root_hclk_rise != scan_rise)
        fail($sformatf("scan_clk edge missing at a root: smp %0b half %0b qtr %0b hclk %0b",
                       smp_rise == scan_rise, half_rise == scan_rise, qtr_rise == scan_rise, root_hclk_rise == scan_rise));
    end
  end

  always @(negedge scan_clk) begin
    #1;
    if (checking && scan_mode && {root_smp, root_half, root_qtr, root_hclk} !== 4'b0000)
      fail("a root stays high after scan_clk falls");
  end

  always @(posedge root_smp or posedge root_half or posedge root_qtr or posedge root_hclk) begin
    #1;
    if (checking && scan_mode
        && (smp_rise > shift_start && smp_rise != scan_rise
            || half_rise > shift_start && half_rise != scan_rise
            || qtr_rise > shift_start && qtr_rise != scan_rise
            || root_hclk_rise > shift_start && root_hclk_rise != scan_rise))
      fail("a root rose without scan_clk in shift mode");
  end

  // no unknown output once the resets have acted
  always @(posedge root_smp or negedge root_smp or posedge hclk or negedge hclk) begin
    #1;
    if (checking && $isunknown({root_smp, root_half, root_qtr, root_hclk, smp_rst, half_rst, qtr_rst, h_rst}))
      fail("unknown output");
  end

  // Expected divided edges and resets in functional mode, counted in root_smp edges from each
  // edge of rst_n. The first edge after a fall still follows the running count, because the
  // synchronizer retimes the assertion, and the divided clocks stand from the second on.
  int position = -1;
  logic stopped = 1'b0;
  int since_fall = -1;
  int since_rise = -1;
  int half_in_reset;
  int qtr_in_reset;
  logic half_rst_before;
  logic qtr_rst_before;

  always @(negedge rst_n) begin
    since_fall = scan_mode ? -1 : 0;
    if (checking && !scan_mode && !stopped && position >= 0)
      fall_positions[position] = 1'b1;
  end

  always @(posedge rst_n) begin
    since_fall = -1;
    since_rise = !scan_mode && stopped ? 0 : -1;
    half_in_reset = 0;
    qtr_in_reset = 0;
  end

  always @(posedge root_smp) begin
    logic half_edge;
    logic qtr_edge;
    logic expect_half;
    logic expect_qtr;
    logic known;
    #1;
    if (!scan_mode) begin
      half_edge = half_rise == smp_rise;
      qtr_edge = qtr_rise == smp_rise;
      if (since_fall >= 0)
        since_fall++;
      if (since_rise >= 0 && since_rise <= SMP_RELEASE_EDGE)
        since_rise++;

      known = 1'b1;
      expect_half = 1'b0;
      expect_qtr = 1'b0;
      if (since_fall >= 2) begin
        if (!stopped)
          stops++;
        stopped = 1'b1;
        position = -1;
        since_rise = -1;
      end else if (stopped) begin
        if (since_rise == FIRST_DIVIDED_EDGE) begin
          expect_half = 1'b1;
          expect_qtr = 1'b1;
          stopped = 1'b0;
          position = 0;
        end
      end else if (position >= 0) begin
        position = (position + 1) % 4;
        expect_half = position % 2 == 0;
        expect_qtr = position == 0;
        if (since_fall < 0 && since_rise > SMP_RELEASE_EDGE)
          steady_edges++;
      end else begin
        known = 1'b0;
        if (qtr_edge)
          position = 0;
        else if (half_edge)
          position = 2;
      end

      if (checking && known && (half_edge != expect_half || qtr_edge != expect_qtr))
        fail($sformatf("divided edges half %0b qtr %0b, expected %0b %0b (fall %0d, release %0d)",
                       half_edge, qtr_edge, expect_half, expect_qtr, since_fall, since_rise));
      if (checking && stopped && {root_half, root_qtr} !== 2'b00)
        fail("divided clock high while stopped");

      // reset outputs
      if (checking && since_fall >= 2 && {smp_rst, half_rst, qtr_rst} !== 3'b111)
        fail($sformatf("resets %0b%0b%0b while rst_n is low", smp_rst, half_rst, qtr_rst));
      if (since_fall < 0 && since_rise >= 1) begin
        if (half_edge && half_rst_before)
          half_in_reset++;
        if (qtr_edge && qtr_rst_before)
          qtr_in_reset++;
        if (checking && (half_rst !== (since_rise < DIVIDED_RELEASE_EDGE) || qtr_rst !== (since_rise < DIVIDED_RELEASE_EDGE)))
          fail($sformatf("half_rst %0b qtr_rst %0b at edge %0d after release", half_rst, qtr_rst, since_rise));
        if (checking && smp_rst !== (since_rise < SMP_RELEASE_EDGE))
          fail($sformatf("smp_rst %0b at edge %0d after release", smp_rst, since_rise));
        if (checking && since_rise == DIVIDED_RELEASE_EDGE && (half_in_reset != 3 || qtr_in_reset != 2))
          fail($sformatf("%0d clk_half and %0d clk_qtr edges in reset", half_in_reset, qtr_in_reset));
        if (checking && since_rise == SMP_RELEASE_EDGE)
          restarts++;
      end
      half_rst_before = half_rst;
      qtr_rst_before = qtr_rst;
    end
  end

  // stimulus
  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // The checks sample 1 ps after each edge, so rst_n keeps 10 ps away from every clk_smp edge.
  function automatic int early_offset();
    return $urandom_range(SMP_HALF - 10, 10);
  endfunction

  function automatic int late_offset();
    return $urandom_range(2 * SMP_HALF - 10, SMP_HALF + 10);
  endfunction

  function automatic int off_edge();
    return $urandom_range(1, 0) ? early_offset() : late_offset();
  endfunction

  task automatic drive_core_reset(input logic value, input int offset);
    @(posedge clk_smp);
    #(offset);
    rst_n = value;
  endtask

  task automatic wait_phase(input int phase);
    @(posedge root_qtr);
    repeat (phase) @(posedge root_smp);
  endtask

  task automatic core_reset(input int cycles);
    if (rst_n)
      drive_core_reset(1'b0, off_edge());
    wait_smp(cycles);
    drive_core_reset(1'b1, off_edge());
    wait_smp(SMP_RELEASE_EDGE + 4);
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // Mode changes are made while clk_smp, hclk and scan_clk are all low, because the static
  // muxes would otherwise pass a short pulse. A negative position enters shift at any position.
  task automatic enter_shift(input int phase);
    do begin
      if (phase >= 0)
        wait_phase(phase);
      @(negedge clk_smp);
      #(20);
    end while (hclk);
    scan_mode = 1'b1;
    shift_start = $time;
    if (!stopped && position >= 0)
      shift_positions[position] = 1'b1;
  endtask

  task automatic leave_shift();
    do begin
      @(negedge clk_smp);
      #(20);
    end while (hclk);
    scan_mode = 1'b0;
    if (rst_n || !stopped) begin
      stopped = 1'b0;
      position = -1;
      since_fall = -1;
      since_rise = -1;
    end
  endtask

  task automatic power_up();
    wait_smp(2);
    drive_core_reset(1'b0, off_edge());
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(100);
    hresetn = 1'b1;
    wait_smp(2);
    checking = 1'b1;
    wait_smp(MIN_RESET);
    drive_core_reset(1'b1, off_edge());
    wait_smp(SMP_RELEASE_EDGE + 4);
  endtask

  // scan_clk runs in functional mode too and must not reach any root
  task automatic test_steady();
    fork
      wait_smp(120);
      scan_pulses(5);
    join
  endtask

  // reset asserted at each position of the running count, in either half of the clk_smp cycle
  task automatic test_reset_phases();
    for (int phase = 0; phase < 4; phase++) begin
      for (int half = 0; half < 2; half++) begin
        wait_phase(phase);
        #(half == 0 ? early_offset() : late_offset());
        core_reset(MIN_RESET + $urandom_range(8, 0));
      end
    end
  endtask

  // reset asserted again at each edge of the release sequence and at random times
  task automatic test_reset_in_release();
    int edges [] = '{1, 2, 3, 4, 5, 8, 9, 13, 14, 0, 0};
    foreach (edges[i]) begin
      if (rst_n)
        drive_core_reset(1'b0, off_edge());
      wait_smp(MIN_RESET);
      drive_core_reset(1'b1, off_edge());
      wait_smp(edges[i] > 0 ? edges[i] - 1 : $urandom_range(40, 15));
      drive_core_reset(1'b0, off_edge());
      wait_smp(MIN_RESET);
    end
    drive_core_reset(1'b1, off_edge());
    wait_smp(SMP_RELEASE_EDGE + 20);
  endtask

  // shift entered at each position of the count, with rst_n high, pulsed and held low
  task automatic test_shift();
    for (int phase = 0; phase < 4; phase++) begin
      enter_shift(phase);
      scan_pulses(6);
      leave_shift();
      wait_smp(12);

      enter_shift(phase);
      scan_pulses(2);
      #($urandom_range(2 * SCAN_HALF - 1, 1));
      rst_n = 1'b0;
      scan_pulses(3);
      #($urandom_range(2 * SCAN_HALF - 1, 1));
      rst_n = 1'b1;
      scan_pulses(4);
      leave_shift();
      wait_smp(20);
      core_reset(MIN_RESET);
    end

    drive_core_reset(1'b0, off_edge());
    wait_smp(MIN_RESET);
    enter_shift(-1);
    scan_pulses(6);
    leave_shift();
    wait_smp(4);
    drive_core_reset(1'b1, off_edge());
    wait_smp(SMP_RELEASE_EDGE + 8);
  endtask

  initial begin
    power_up();
    test_steady();
    test_reset_phases();
    test_reset_in_release();
    test_shift();
    test_steady();
    $display("%0d restarts, %0d stops, %0d steady clk_smp edges, %0d scan_clk edges, %0d hclk edges",
             restarts, stops, steady_edges, shift_edges, hclk_edges);
    $display("count positions at reset %b, at shift entry %b", fall_positions, shift_positions);
    if (errors == 0 && restarts >= 10 && steady_edges > 0 && shift_edges > 0 && hclk_edges > 0
        && fall_positions == 4'b1111 && shift_positions == 4'b1111)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(10_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
