module qrx_nco (
  input  logic               clk_smp,
  input  logic               smp_rst,
  input  logic               scan_en,
  input  logic               reload,
  input  logic [31:0]        freq,
  input  logic [31:0]        phase,
  output logic signed [11:0] cos0,
  output logic signed [11:0] sin0,
  output logic signed [11:0] cos1,
  output logic signed [11:0] sin1
);

  // fold the angle into the first quadrant
  function automatic logic [8:0] fold(input logic [9:0] angle);
    fold = {angle[9], angle[8] ? ~angle[7:0] : angle[7:0]};
  endfunction

  logic reload_local;

  // strobe from window control
  always_ff @(posedge clk_smp) begin
    if (smp_rst) begin
      reload_local <= 1'b0;
    end else begin
      reload_local <= reload;
    end
  end

  logic        freq_clk;
  logic [31:0] step_freq;
  logic [31:0] phase0;
  logic [31:0] phase1;

  // frequency of the running window
  qrx_clock_gate u_freq_gate (
    .clk         (clk_smp),
    .enable      (reload_local | smp_rst),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    step_freq <= freq;
  end

  // phase of the even sample, two steps a cycle
  always_ff @(posedge clk_smp) begin
    if (reload_local) begin
      phase0 <= phase;
    end else begin
      phase0 <= phase0 + {step_freq[30:0], 1'b0};
    end
  end

  assign phase1 = phase0 + step_freq;

  logic [8:0] sin0_address;
  logic [8:0] cos0_address;
  logic [8:0] sin1_address;
  logic [8:0] cos1_address;

  // table addresses and signs
  always_ff @(posedge clk_smp) begin
    sin0_address <= fold(phase0[31:22]);
    cos0_address <= fold(phase0[31:22] + 10'd256);
    sin1_address <= fold(phase1[31:22]);
    cos1_address <= fold(phase1[31:22] + 10'd256);
  end

  logic [10:0] sin0_table;
  logic [10:0] cos0_table;
  logic [10:0] sin1_table;
  logic [10:0] cos1_table;

  qrx_sine_table u_sin0_table (.index(sin0_address[7:0]), .value(sin0_table));
  qrx_sine_table u_cos0_table (.index(cos0_address[7:0]), .value(cos0_table));
  qrx_sine_table u_sin1_table (.index(sin1_address[7:0]), .value(sin1_table));
  qrx_sine_table u_cos1_table (.index(cos1_address[7:0]), .value(cos1_table));

  logic [10:0] sin0_magnitude;
  logic [10:0] cos0_magnitude;
  logic [10:0] sin1_magnitude;
  logic [10:0] cos1_magnitude;
  logic [3:0]  negative;

  // table lookup
  always_ff @(posedge clk_smp) begin
    sin0_magnitude <= sin0_table;
    cos0_magnitude <= cos0_table;
    sin1_magnitude <= sin1_table;
    cos1_magnitude <= cos1_table;
    negative       <= {cos1_address[8], sin1_address[8], cos0_address[8], sin0_address[8]};
  end

  // apply the sign
  always_ff @(posedge clk_smp) begin
    sin0 <= negative[0] ? -$signed({1'b0, sin0_magnitude}) : $signed({1'b0, sin0_magnitude});
    cos0 <= negative[1] ? -$signed({1'b0, cos0_magnitude}) : $signed({1'b0, cos0_magnitude});
    sin1 <= negative[2] ? -$signed({1'b0, sin1_magnitude}) : $signed({1'b0, sin1_magnitude});
    cos1 <= negative[3] ? -$signed({1'b0, cos1_magnitude}) : $signed({1'b0, cos1_magnitude});
  end

endmodule
