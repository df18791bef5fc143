`timescale 1ns / 1ps

// the netlist's top and its tone count, qrx with four tones unless given
`ifndef QRX_TOP
`define QRX_TOP qrx
`endif
`ifndef QRX_TONES
`define QRX_TONES 4
`endif

module xprop_tb;

  localparam int TONES = `QRX_TONES;

  // minimum reset lengths, and the edges after release by which every control output is driven
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_SETTLE_EDGES = 15;
  localparam int FABRIC_SETTLE_EDGES = 10;
  localparam int RESULT_TIMEOUT = 16 * 128 + 64;
  localparam logic [11:0] READ_ADDRESSES [4] = '{12'h000, 12'h008, 12'h010, 12'h10C};
  localparam string OUTPUTS [7] = '{"res_valid", "res_state", "res_integral", "ahb_hreadyout", "ahb_hresp",
                                    "irq", "ahb_hrdata"};

  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [11:0] sample0 = '0;
  logic [11:0] sample1 = '0;
  logic        shot_start = 1'b0;
  logic [1:0]  shot_label = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        data_phase = 1'b0;

  logic [24*TONES-1:0] res_integral;
  logic [TONES-1:0]    res_state;
  logic [TONES-1:0]    res_valid;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  // the only slave on the bus, so HREADY follows it during a data phase and is high otherwise
  wire ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  `QRX_TOP dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .sample0(sample0),
    .sample1(sample1),
    .shot_start(shot_start),
    .shot_label(shot_label),
    .res_valid(res_valid),
    .res_state(res_state),
    .res_integral(res_integral),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.4545 clk_smp = ~clk_smp;
  always #1.25 hclk = ~hclk;

  // samples change after each clk_smp edge
  always @(posedge clk_smp) begin
    #0.1;
    sample0 <= $urandom;
    sample1 <= $urandom;
  end

  // checks on the falling edges, so that the values seen are those the next rising edge takes
  bit core_settled = 0;
  bit fabric_settled = 0;
  int unsigned samples [string];
  int unsigned unknown [string];

  function automatic void observe(string name, logic [127:0] value, int unsigned width);
    samples[name]++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown[name] < 3) begin
          $display("%t: %s unknown", $realtime, name);
        end
        unknown[name]++;
        return;
      end
    end
  endfunction

  always @(negedge clk_smp) begin
    if (core_settled) begin
      observe("res_valid", res_valid, TONES);
      observe("res_state", res_state, TONES);
    end
  end

  always @(negedge hclk) begin
    if (fabric_settled) begin
      observe("ahb_hreadyout", ahb_hreadyout, 1);
      observe("ahb_hresp", ahb_hresp, 1);
      observe("irq", irq, 1);
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    data_phase = 1'b1;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b0) begin
        break;
      end
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    observe("ahb_hrdata", ahb_hrdata, 32);
    @(posedge hclk);
    #0.2;
    data_phase = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          waited;

    $timeformat(-9, 3, " ns", 0);

    // both resets from an unknown start, each for its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_smp);
        #0.1;
        rst_n = 1'b1;
        repeat (CORE_SETTLE_EDGES) @(posedge clk_smp);
        core_settled = 1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
        repeat (FABRIC_SETTLE_EDGES) @(posedge hclk);
        fabric_settled = 1;
      end
    join

    // register reads, one without wait states and three from the core
    foreach (READ_ADDRESSES[index]) begin
      ahb_read(READ_ADDRESSES[index], data, error);
      $display("read 0x%03h: %h, %s", READ_ADDRESSES[index], data,
               error === 1'b0 ? "OKAY" : error === 1'b1 ? "ERROR" : "unknown");
    end

    // one live shot with the reset window length
    @(posedge clk_smp);
    #0.1;
    shot_start = 1'b1;
    @(posedge clk_smp);
    #0.1;
    shot_start = 1'b0;
    waited = 0;
    while (res_valid !== '1 && waited < RESULT_TIMEOUT) begin
      @(negedge clk_smp);
      waited++;
    end
    if (res_valid === '1) begin
      observe("res_integral", res_integral, 24 * TONES);
    end else begin
      $display("no result %0d cycles after the shot", waited);
      samples["res_integral"]++;
      unknown["res_integral"]++;
    end
    repeat (20) @(posedge clk_smp);

    report();
  end

  task automatic report();
    int unsigned failures = 0;
    foreach (OUTPUTS[index]) begin
      string name;
      name = OUTPUTS[index];
      if (!samples.exists(name) || unknown.exists(name)) begin
        failures++;
      end
      $display("%s xprop_%-14s %0d unknown of %0d samples", (!samples.exists(name) || unknown.exists(name)) ?
               "FAIL" : "PASS", name, unknown.exists(name) ? unknown[name] : 0,
               samples.exists(name) ? samples[name] : 0);
    end
    if (failures) begin
      $fatal(1, "FAIL: %0d control outputs unknown after reset", failures);
    end
    $display("PASS: no control output unknown after both resets");
    $finish;
  endtask

endmodule
