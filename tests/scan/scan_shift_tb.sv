`timescale 1ns / 1ps

// the netlist's top and its tone count, qrx with four tones unless given
`ifndef QRX_TOP
`define QRX_TOP qrx
`endif
`ifndef QRX_TONES
`define QRX_TONES 4
`endif

module scan_shift_tb;

  localparam int TONES = `QRX_TONES;
  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;

  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [24*TONES-1:0] res_integral;
  logic [TONES-1:0]    res_state;
  logic [TONES-1:0]    res_valid;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  `QRX_TOP dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .sample0(12'd0),
    .sample1(12'd0),
    .shot_start(1'b0),
    .shot_label(2'd0),
    .res_valid(res_valid),
    .res_state(res_state),
    .res_integral(res_integral),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  // chain words from the tracer: flop count shifted left by one, bit 0 set for an inverting chain
  logic [19:0] chain_words [CHAINS];
  int unsigned lengths [CHAINS];
  bit          inverting [CHAINS];
  int unsigned longest;

  // one pattern a chain, kept whole so that each output can be compared with its input
  bit pattern [CHAINS][$];
  int unsigned mismatches [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned failures;

  initial begin
    string chain_file;
    int unsigned cycles;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][19:1] == 0) begin
        $fatal(1, "chain %0d has no length in %s", chain, chain_file);
      end
      lengths[chain] = chain_words[chain][19:1];
      inverting[chain] = chain_words[chain][0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = longest + CHECKED_BITS;

    // patterns from a fixed LFSR, a different start each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain].push_back(state[0]);
      end
    end

    // shift: inputs change and outputs are compared on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverting[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: bit %0d out as %b after %0d edges, %b expected", chain,
                       cycle - lengths[chain], scan_out[chain], cycle,
                       pattern[chain][cycle - lengths[chain]] ^ inverting[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s scan_chain_%02d  %4d flops, %s, %0d bits checked, %0d wrong",
               mismatches[chain] ? "FAIL" : "PASS", chain, lengths[chain],
               inverting[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain]) begin
        failures++;
      end
    end
    if (failures) begin
      $fatal(1, "FAIL: %0d of %0d scan chains shift wrongly", failures, CHAINS);
    end
    $display("PASS: %0d scan chains shift %0d bits each", CHAINS, CHECKED_BITS);
    $finish;
  end

endmodule
