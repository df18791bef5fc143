package qrx_ref_pkg;

  localparam int BINS = 128;
  localparam int TONES_MAX = 4;
  localparam int SAMPLES_PER_BIN = 32;
  localparam int CYCLES_PER_BIN = 16;
  localparam int WINDOW_DELAY = 8;
  localparam int DECISION_CYCLES = 13;

  // hclk edges after rst_n that bound what STATUS reads
  localparam int STATUS_ZERO_AFTER_FALL = 5;
  localparam int STATUS_ZERO_AFTER_RISE = 6;
  localparam int STATUS_READY_AFTER_RISE = 10;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ = 12'h00C;
  localparam logic [11:0] ADDR_CAL = 12'h010;
  localparam logic [11:0] ADDR_SHOT_IGNORED = 12'h014;
  localparam logic [11:0] ADDR_SHOT_REFUSED = 12'h018;
  localparam logic [11:0] ADDR_TONE_BASE = 12'h100;
  localparam logic [11:0] TONE_STRIDE = 12'h020;
  localparam logic [4:0] OFFSET_FREQ = 5'h00;
  localparam logic [4:0] OFFSET_PHASE = 5'h04;
  localparam logic [4:0] OFFSET_SCALE = 5'h08;
  localparam logic [4:0] OFFSET_THRESH = 5'h0C;
  localparam logic [4:0] OFFSET_KSTAT = 5'h10;

  localparam logic [31:0] CAL_RESET = 32'h0000_017F;

  typedef enum int {REG_UNMAPPED, REG_LOCAL, REG_CORE} reg_kind_e;
  typedef enum int {SHOT_LIVE, SHOT_CAL, SHOT_REFUSED} shot_kind_e;

  localparam real PI = 3.141592653589793;

  // oscillator
  function automatic int quarter_sine(int position);
    real angle;
    angle = 2.0 * PI * (real'(position) + 0.5) / 1024.0;
    return $rtoi(2047.0 * $sin(angle) + 0.5);
  endfunction

  function automatic int table_sine(logic [9:0] index, const ref int table_values[256]);
    logic [1:0] quadrant;
    logic [7:0] position;
    quadrant = index[9:8];
    position = index[7:0];
    case (quadrant)
      2'd0: return table_values[position];
      2'd1: return table_values[255 - position];
      2'd2: return -table_values[position];
      default: return -table_values[255 - position];
    endcase
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return int'(value);
  endfunction

  function automatic int significant_bits(int magnitude);
    int count;
    count = 0;
    while (magnitude > 0) begin
      count++;
      magnitude = magnitude >> 1;
    end
    return count;
  endfunction

  // register helpers
  function automatic reg_kind_e register_kind(logic [11:0] addr, int tones);
    logic [11:0] tone_offset;
    if (addr[1:0] != 2'b00)
      return REG_UNMAPPED;
    case (addr)
      ADDR_ID, ADDR_CTRL, ADDR_IRQ, ADDR_CAL:
        return REG_LOCAL;
      ADDR_STATUS, ADDR_SHOT_IGNORED, ADDR_SHOT_REFUSED:
        return REG_CORE;
      default: ;
    endcase
    if (addr < ADDR_TONE_BASE || addr >= ADDR_TONE_BASE + TONE_STRIDE * 12'(tones))
      return REG_UNMAPPED;
    tone_offset = (addr - ADDR_TONE_BASE) % TONE_STRIDE;
    case (tone_offset[4:0])
      OFFSET_FREQ, OFFSET_PHASE, OFFSET_SCALE:
        return REG_LOCAL;
      OFFSET_THRESH, OFFSET_KSTAT:
        return REG_CORE;
      default:
        return REG_UNMAPPED;
    endcase
  endfunction

  // the slave answers a STATUS read by itself while the core is not ready
  function automatic bit answered_while_not_ready(logic [11:0] addr, logic write);
    return addr == ADDR_STATUS && !write;
  endfunction

  function automatic int register_tone(logic [11:0] addr);
    return int'((addr - ADDR_TONE_BASE) / TONE_STRIDE);
  endfunction

  function automatic logic [4:0] register_offset(logic [11:0] addr);
    logic [11:0] offset;
    offset = (addr - ADDR_TONE_BASE) % TONE_STRIDE;
    return offset[4:0];
  endfunction

  function automatic logic [4:0] clamp_shots_log2(logic [4:0] value);
    if (value == 5'd0)
      return 5'd1;
    if (value > 5'd16)
      return 5'd16;
    return value;
  endfunction

  // settings of one shot
  class qrx_ref_settings;
    logic [31:0] freq [TONES_MAX];
    logic [31:0] phase [TONES_MAX];
    logic [4:0] scale [TONES_MAX];
    logic [6:0] win_m1;
    logic [4:0] shots_log2;
    logic [TONES_MAX-1:0] mask;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (freq[t]) begin
        freq[t] = '0;
        phase[t] = '0;
        scale[t] = '0;
      end
      win_m1 = 7'h7F;
      shots_log2 = 5'd1;
      mask = '0;
    endfunction

    function qrx_ref_settings copy();
      qrx_ref_settings other;
      other = new();
      other.freq = freq;
      other.phase = phase;
      other.scale = scale;
      other.win_m1 = win_m1;
      other.shots_log2 = shots_log2;
      other.mask = mask;
      return other;
    endfunction

    function int win();
      return int'(win_m1) + 1;
    endfunction
  endclass

  // one tone's kernel half and threshold
  class qrx_ref_kernel;
    int weight_i [BINS];
    int weight_q [BINS];
    longint threshold;
    int bits;
    int saturated;
    int zero;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (weight_i[b]) begin
        weight_i[b] = 0;
        weight_q[b] = 0;
      end
      threshold = 0;
      bits = 0;
      saturated = 0;
      zero = 0;
    endfunction

    function logic [31:0] kstat();
      logic [31:0] value;
      value = '0;
      value[3:0] = 4'(bits);
      value[15:8] = 8'(saturated);
      value[23:16] = 8'(zero);
      return value;
    endfunction

    function logic [31:0] thresh_register();
      logic [63:0] wide;
      wide = 64'(threshold);
      return wide[39:8];
    endfunction
  endclass

  // one tone's statistics memories
  class qrx_ref_stats;
    longint sum_i [2][BINS];
    longint sum_q [2][BINS];
    longint power [2][BINS];

    function new();
      foreach (sum_i[s, b]) begin
        sum_i[s][b] = 0;
        sum_q[s][b] = 0;
        power[s][b] = 0;
      end
    endfunction

    function void add_bin(int state, int bin, int bin_i, int bin_q, bit first);
      longint energy;
      energy = longint'(bin_i) * bin_i + longint'(bin_q) * bin_q;
      if (first) begin
        sum_i[state][bin] = bin_i;
        sum_q[state][bin] = bin_q;
        power[state][bin] = energy;
      end else begin
        sum_i[state][bin] += bin_i;
        sum_q[state][bin] += bin_q;
        power[state][bin] += energy;
      end
    endfunction
  endclass

  // one weight component, sat16(((excited - ground) << shift) / divisor)
  function automatic int solve_weight(longint ground, longint excited, int shift,
                                      logic [64:0] divisor, output bit saturated);
    logic signed [127:0] numerator;
    logic signed [127:0] denominator;
    logic signed [127:0] quotient;
    numerator = 128'(excited - ground);
    numerator = numerator <<< shift;
    denominator = $signed({63'd0, divisor});
    quotient = numerator / denominator;
    saturated = (quotient > 32767) || (quotient < -32767);
    if (quotient > 32767)
      return 32767;
    if (quotient < -32767)
      return -32767;
    return int'(quotient);
  endfunction

  function automatic logic [63:0] variance_sum(longint power, longint sum_i, longint sum_q, int k);
    logic [63:0] scaled;
    logic [63:0] square_i;
    logic [63:0] square_q;
    scaled = 64'(power) << k;
    square_i = 64'(sum_i * sum_i);
    square_q = 64'(sum_q * sum_q);
    return scaled - (square_i + square_q);
  endfunction

  function automatic qrx_ref_kernel solve_tone(qrx_ref_stats stats, int k, int win, int scale);
    qrx_ref_kernel kernel;
    logic [63:0] variance [2];
    logic [64:0] divisor;
    logic [64:0] floor_value;
    bit saturated_i;
    bit saturated_q;
    longint mean_i;
    longint mean_q;
    int largest;
    kernel = new();
    floor_value = 65'd1 << (2 * k + 1);
    largest = 0;
    for (int b = 0; b < win; b++) begin
      for (int s = 0; s < 2; s++)
        variance[s] = variance_sum(stats.power[s][b], stats.sum_i[s][b], stats.sum_q[s][b], k);
      divisor = {1'b0, variance[0]} + {1'b0, variance[1]};
      if (divisor < floor_value)
        divisor = floor_value;
      kernel.weight_i[b] = solve_weight(stats.sum_i[0][b], stats.sum_i[1][b], k + 1 + scale,
                                        divisor, saturated_i);
      kernel.weight_q[b] = solve_weight(stats.sum_q[0][b], stats.sum_q[1][b], k + 1 + scale,
                                        divisor, saturated_q);
      mean_i = (stats.sum_i[0][b] + stats.sum_i[1][b]) >>> (k + 1);
      mean_q = (stats.sum_q[0][b] + stats.sum_q[1][b]) >>> (k + 1);
      kernel.threshold += longint'(kernel.weight_i[b]) * mean_i
                        + longint'(kernel.weight_q[b]) * mean_q;
      if (saturated_i || saturated_q)
        kernel.saturated++;
      if (kernel.weight_i[b] == 0 && kernel.weight_q[b] == 0)
        kernel.zero++;
      if (kernel.weight_i[b] > largest)
        largest = kernel.weight_i[b];
      if (-kernel.weight_i[b] > largest)
        largest = -kernel.weight_i[b];
      if (kernel.weight_q[b] > largest)
        largest = kernel.weight_q[b];
      if (-kernel.weight_q[b] > largest)
        largest = -kernel.weight_q[b];
    end
    kernel.bits = significant_bits(largest);
    return kernel;
  endfunction

  // the whole block as seen at its ports
  class qrx_ref_model;
    int tones;
    int sine_values [256];

    // register file
    logic irq_enable;
    logic irq_kernel;
    logic [31:0] cal_register;
    qrx_ref_settings registers;

    // core
    qrx_ref_settings latched;
    bit cal_active;
    bit solve_pending;
    int ground_count;
    int excited_count;
    int ignored_count;
    int refused_count;
    bit ignored_flag;
    bit refused_flag;
    bit bind_pending;
    qrx_ref_kernel live [TONES_MAX];
    qrx_ref_kernel solved [TONES_MAX];
    qrx_ref_kernel completed [TONES_MAX];
    qrx_ref_stats stats [TONES_MAX];

    function new(int tone_count);
      tones = tone_count;
      for (int j = 0; j < 256; j++)
        sine_values[j] = quarter_sine(j);
      registers = new();
      latched = new();
      for (int t = 0; t < TONES_MAX; t++)
        stats[t] = new();
      fabric_reset();
      core_reset();
    endfunction

    // oscillator of window sample index, as sine and cosine
    function int sine(logic [31:0] phase);
      return table_sine(phase[31:22], sine_values);
    endfunction

    function int cosine(logic [31:0] phase);
      logic [9:0] index;
      index = phase[31:22] + 10'd256;
      return table_sine(index, sine_values);
    endfunction

    function logic [31:0] sample_phase(logic [31:0] freq, logic [31:0] phase, int index);
      return phase + freq * 32'(index);
    endfunction

    function void mix_bin(const ref int samples[], input int first, input logic [31:0] freq,
                          input logic [31:0] phase, input int bin, output int bin_i,
                          output int bin_q);
      longint sum_i;
      longint sum_q;
      longint sample;
      int position;
      int cos_value;
      int sin_value;
      logic [31:0] p;
      sum_i = 0;
      sum_q = 0;
      // cosine and sine go through locals, because one simulator drops a compound assignment
      // whose operand calls a function
      for (int n = 0; n < SAMPLES_PER_BIN; n++) begin
        position = SAMPLES_PER_BIN * bin + n;
        p = sample_phase(freq, phase, position);
        cos_value = cosine(p);
        sin_value = sine(p);
        sample = longint'(samples[first + position]);
        sum_i = sum_i + sample * longint'(cos_value);
        sum_q = sum_q + sample * longint'(sin_value);
      end
      bin_i = sat16((sum_i + 1024) >>> 11);
      bin_q = sat16((sum_q + 1024) >>> 11);
    endfunction

    function longint window_sum(const ref int bins_i[BINS], const ref int bins_q[BINS],
                                input qrx_ref_kernel kernel, input int win);
      longint sum;
      sum = 0;
      for (int b = 0; b < win; b++)
        sum += longint'(bins_i[b]) * kernel.weight_i[b] + longint'(bins_q[b]) * kernel.weight_q[b];
      return sum;
    endfunction

    function logic [23:0] integral_field(longint sum);
      logic [63:0] wide;
      wide = 64'(sum);
      return wide[39:16];
    endfunction

    function bit decide(longint sum, qrx_ref_kernel kernel);
      return sum > kernel.threshold;
    endfunction

    // register file
    function void fabric_reset();
      irq_enable = 1'b0;
      irq_kernel = 1'b0;
      cal_register = CAL_RESET;
      registers.clear();
    endfunction

    function logic irq();
      return irq_enable & irq_kernel;
    endfunction

    function logic [TONES_MAX-1:0] tone_bits();
      return TONES_MAX'((1 << tones) - 1);
    endfunction

    // returns 1 when the write starts a register copy
    function bit write_local(logic [11:0] addr, logic [31:0] data, output bit abandon,
                             output bit clear);
      int t;
      abandon = 1'b0;
      clear = 1'b0;
      case (addr)
        ADDR_ID:
          return 1'b0;
        ADDR_CTRL: begin
          irq_enable = data[0];
          registers.mask = data[16 +: TONES_MAX] & tone_bits();
          abandon = data[8];
          clear = data[9];
          return 1'b1;
        end
        ADDR_IRQ: begin
          if (data[0])
            irq_kernel = 1'b0;
          return 1'b0;
        end
        ADDR_CAL: begin
          registers.win_m1 = data[6:0];
          registers.shots_log2 = clamp_shots_log2(data[12:8]);
          cal_register = {19'd0, registers.shots_log2, 1'b0, registers.win_m1};
          return 1'b1;
        end
        default: ;
      endcase
      t = register_tone(addr);
      case (register_offset(addr))
        OFFSET_FREQ: registers.freq[t] = data;
        OFFSET_PHASE: registers.phase[t] = data;
        OFFSET_SCALE: registers.scale[t] = data[4:0];
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    function logic [31:0] read_local(logic [11:0] addr);
      int t;
      case (addr)
        ADDR_ID: return 32'h5152_0000 | 32'(tones);
        ADDR_CTRL: return {12'd0, registers.mask, 15'd0, irq_enable};
        ADDR_IRQ: return {31'd0, irq_kernel};
        ADDR_CAL: return cal_register;
        default: ;
      endcase
      t = register_tone(addr);
      case (register_offset(addr))
        OFFSET_FREQ: return registers.freq[t];
        OFFSET_PHASE: return registers.phase[t];
        OFFSET_SCALE: return {27'd0, registers.scale[t]};
        default: return 32'd0;
      endcase
    endfunction

    // core state
    function void core_reset();
      cal_active = 1'b0;
      solve_pending = 1'b0;
      ground_count = 0;
      excited_count = 0;
      ignored_count = 0;
      refused_count = 0;
      ignored_flag = 1'b0;
      refused_flag = 1'b0;
      bind_pending = 1'b0;
      for (int t = 0; t < TONES_MAX; t++) begin
        live[t] = new();
        solved[t] = new();
        completed[t] = new();
      end
    endfunction

    function qrx_ref_settings settings(qrx_ref_settings copied);
      return cal_active ? latched : copied;
    endfunction

    // a calibration does not latch the mask, so every window takes it from the copy
    function logic [TONES_MAX-1:0] window_mask(qrx_ref_settings copied);
      return copied.mask & tone_bits();
    endfunction

    function void count_ignored();
      if (ignored_count < 65535)
        ignored_count++;
      ignored_flag = 1'b1;
    endfunction

    function void clear_counts();
      ignored_count = 0;
      refused_count = 0;
      ignored_flag = 1'b0;
      refused_flag = 1'b0;
    endfunction

    function void abandon();
      if (cal_active && !solve_pending)
        end_calibration();
    endfunction

    function void end_calibration();
      cal_active = 1'b0;
      solve_pending = 1'b0;
      ground_count = 0;
      excited_count = 0;
    endfunction

    // shot accepted at this edge, with the settings of the last register copy
    function shot_kind_e accept_shot(logic [1:0] label, qrx_ref_settings copied,
                                     output bit first_of_state);
      int state;
      int shots;
      first_of_state = 1'b0;
      if (bind_pending) begin
        for (int t = 0; t < TONES_MAX; t++)
          live[t] = solved[t];
        bind_pending = 1'b0;
      end
      if (label != 2'd1 && label != 2'd2)
        return SHOT_LIVE;
      state = (label == 2'd2) ? 1 : 0;
      shots = 1 << (cal_active ? latched.shots_log2 : clamp_shots_log2(copied.shots_log2));
      if (solve_pending || (state == 0 ? ground_count : excited_count) >= shots) begin
        if (refused_count < 65535)
          refused_count++;
        refused_flag = 1'b1;
        return SHOT_REFUSED;
      end
      if (!cal_active) begin
        latched = copied.copy();
        cal_active = 1'b1;
      end
      if (state == 0) begin
        first_of_state = (ground_count == 0);
        ground_count++;
      end else begin
        first_of_state = (excited_count == 0);
        excited_count++;
      end
      if (ground_count == shots && excited_count == shots)
        solve_pending = 1'b1;
      return SHOT_CAL;
    endfunction

    // after the last bin of the last calibration shot
    function void solve_all();
      int k;
      k = int'(latched.shots_log2);
      for (int t = 0; t < TONES_MAX; t++) begin
        if (t < tones)
          solved[t] = solve_tone(stats[t], k, latched.win(), int'(latched.scale[t]));
        else
          solved[t] = new();
      end
    endfunction

    function void solve_end();
      for (int t = 0; t < TONES_MAX; t++)
        completed[t] = solved[t];
      bind_pending = 1'b1;
      irq_kernel = 1'b1;
      end_calibration();
    endfunction

    function logic [31:0] status(bit solving, bit ready = 1'b1);
      logic [31:0] value;
      value = '0;
      if (!ready)
        return value;
      value[0] = 1'b1;
      value[1] = cal_active;
      value[2] = solving;
      value[3] = ignored_flag;
      value[4] = refused_flag;
      value[15:8] = 8'((ground_count > 255) ? 255 : ground_count);
      value[23:16] = 8'((excited_count > 255) ? 255 : excited_count);
      return value;
    endfunction

    function logic [31:0] read_core(logic [11:0] addr, bit solving, bit ready = 1'b1);
      int t;
      case (addr)
        ADDR_STATUS: return status(solving, ready);
        ADDR_SHOT_IGNORED: return 32'(ignored_count);
        ADDR_SHOT_REFUSED: return 32'(refused_count);
        default: ;
      endcase
      t = register_tone(addr);
      if (register_offset(addr) == OFFSET_THRESH)
        return live[t].thresh_register();
      return completed[t].kstat();
    endfunction
  endclass

endpackage
