module qrx_stats (
  input  logic        clk_half,
  input  logic        half_rst,
  input  logic        scan_en,
  input  logic        bin_toggle,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [6:0]  bin_index,
  input  logic        bin_cal,
  input  logic        bin_state,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic        solver_read,
  input  logic [7:0]  solver_address,
  output logic [63:0] read_sum,
  output logic [47:0] read_power,
  output logic        solve_toggle,
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_address,
  output logic [63:0] sum_write_data,
  output logic [63:0] power_write_data,
  input  logic [63:0] sum_read_data,
  input  logic [63:0] power_read_data
);

  logic        clk_bin;
  logic        clk_square;
  logic        clk_read;
  logic        clk_write;
  logic        toggle_seen;
  logic [4:0]  stage;
  logic [1:0]  solver_read_delay;
  logic [15:0] held_i;
  logic [15:0] held_q;
  logic        held_first;
  logic        held_last;
  logic [15:0] square_source;
  logic [15:0] square_operand;
  logic [31:0] square;
  logic [30:0] square_i;
  logic [30:0] square_q;
  logic [47:0] power_sum;
  logic [47:0] power_word;

  // bin progress, one bit per half cycle: capture, read, data, add, write
  always_ff @(posedge clk_half) begin
    if (half_rst) begin
      toggle_seen <= 1'b0;
      stage <= 5'd0;
      solver_read_delay <= 2'd0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      solve_toggle <= 1'b0;
    end else begin
      toggle_seen <= bin_toggle;
      stage <= {stage[3:0], (bin_toggle != toggle_seen) && bin_cal};
      solver_read_delay <= {solver_read_delay[0], solver_read};
      mem_enable <= stage[0] || stage[3] || solver_read;
      mem_write <= stage[3];
      if (stage[4] && held_last)
        solve_toggle <= ~solve_toggle;
    end
  end

  // one clock gate for each register group
  qrx_clock_gate u_gate_bin (
    .clk         (clk_half),
    .enable      (half_rst || stage[0] || solver_read),
    .test_enable (scan_en),
    .gated_clk   (clk_bin)
  );

  qrx_clock_gate u_gate_square (
    .clk         (clk_half),
    .enable      (half_rst || stage[0] || stage[1] || stage[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  qrx_clock_gate u_gate_read (
    .clk         (clk_half),
    .enable      (half_rst || stage[2] || (|solver_read_delay)),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  qrx_clock_gate u_gate_write (
    .clk         (clk_half),
    .enable      (half_rst || stage[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  // bin capture and macro address; the fields also load during solver
  // reads, when no bin is in progress
  always_ff @(posedge clk_bin) begin
    held_i <= bin_i;
    held_q <= bin_q;
    held_first <= bin_first;
    held_last <= bin_last;
    mem_address <= stage[0] ? {bin_state, bin_index} : solver_address;
  end

  // shared squarer, I then Q, squaring a registered magnitude
  assign square_source = stage[0] ? bin_i : held_q;
  assign square = square_operand * square_operand;

  always_ff @(posedge clk_square) begin
    square_operand <= square_source[15] ? -square_source : square_source;
    square_q <= square[30:0];
    square_i <= square_q;
  end

  // read data beside the macros
  always_ff @(posedge clk_read) begin
    read_sum <= sum_read_data;
    read_power <= power_read_data[47:0];
  end

  // the first shot of a state loads instead of adding
  assign power_sum = (held_first ? 48'd0 : read_power) + 48'(square_i) + 48'(square_q);

  always_ff @(posedge clk_write) begin
    sum_write_data[31:0] <= (held_first ? 32'd0 : read_sum[31:0]) + 32'($signed(held_i));
    sum_write_data[63:32] <= (held_first ? 32'd0 : read_sum[63:32]) + 32'($signed(held_q));
    power_word <= power_sum;
  end

  assign power_write_data = {16'd0, power_word};

endmodule
