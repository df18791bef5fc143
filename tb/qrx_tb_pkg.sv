package qrx_tb_pkg;
  import qrx_ref_pkg::*;

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER} response_e;

  class qrx_ahb_transfer;
    bit select;
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;

    logic [31:0] rdata;
    bit error;
    bit done;
    bit dropped;
    int waits;

    realtime accepted_at;
    response_e expected;
    bit core;
    bit reset_seen;
    bit in_core_reset;
    int after_fall;
    int after_release;
    int reset_waits;
    bit follows_core_read;
    logic [31:0] allowed [$];

    function new(bit select, logic [11:0] addr, bit write, logic [31:0] wdata,
                 logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2);
      this.select = select;
      this.addr = addr;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      this.trans = trans;
      rdata = '0;
      error = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      waits = 0;
      accepted_at = 0;
      expected = EXPECT_OKAY;
      core = 1'b0;
      reset_seen = 1'b0;
      in_core_reset = 1'b0;
      after_fall = 0;
      after_release = 0;
      reset_waits = 0;
      follows_core_read = 1'b0;
    endfunction

    function void allow(logic [31:0] value);
      foreach (allowed[i])
        if (allowed[i] == value)
          return;
      allowed.push_back(value);
    endfunction

    function bit is_allowed(logic [31:0] value);
      foreach (allowed[i])
        if (allowed[i] === value)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // one register copy that a window may have taken at its acceptance, and the result it gives
  class qrx_outcome;
    int index;
    qrx_ref_settings settings;
    logic [TONES_MAX-1:0] mask;
    logic [TONES_MAX-1:0] state;
    logic [23:0] integral [TONES_MAX];

    function new(int index, qrx_ref_settings settings, logic [TONES_MAX-1:0] mask);
      this.index = index;
      this.settings = settings;
      this.mask = mask;
      state = '0;
      foreach (integral[t])
        integral[t] = '0;
    endfunction
  endclass

  class qrx_window;
    longint accept_edge;
    longint last_edge;
    realtime accept_time;
    int win;
    logic [1:0] label;
    shot_kind_e kind;
    int state;
    bit first_of_state;
    bit last_of_cal;
    int generation;
    bit ambiguous;
    logic [TONES_MAX-1:0] tone_state;
    logic [TONES_MAX-1:0] mask;
    qrx_outcome outcomes [$];
    qrx_ref_settings settings;
    qrx_ref_kernel old_kernel [TONES_MAX];
    qrx_ref_kernel new_kernel [TONES_MAX];

    longint due_edge;
    bit optional;
    logic [TONES_MAX-1:0] state_old;
    logic [TONES_MAX-1:0] state_new;
    logic [23:0] integral_old [TONES_MAX];
    logic [23:0] integral_new [TONES_MAX];
    bit checked;
    bit matched_old;
    bit matched_new;

    function new();
      accept_edge = 0;
      last_edge = 0;
      accept_time = 0;
      win = 1;
      label = 2'd0;
      kind = SHOT_LIVE;
      state = 0;
      first_of_state = 1'b0;
      last_of_cal = 1'b0;
      generation = 0;
      ambiguous = 1'b0;
      tone_state = '0;
      mask = '0;
      due_edge = 0;
      optional = 1'b0;
      state_old = '0;
      state_new = '0;
      checked = 1'b0;
      matched_old = 1'b0;
      matched_new = 1'b0;
      foreach (integral_old[t]) begin
        integral_old[t] = '0;
        integral_new[t] = '0;
      end
    endfunction
  endclass

endpackage
