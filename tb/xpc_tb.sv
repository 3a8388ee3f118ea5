// Self-checking top-level testbench of the cross-polar calibrator.
`timescale 1ns/1ps

module xpc_tb;

  import xpc_pkg::*;

  localparam int RING = 65536;              // cycles of input history
  localparam int MAX_ACCOUNTS = 64;
  localparam int MAX_LB = 2048;
  localparam int VECTOR_BEATS = 512;
  localparam int PAYLOAD_BEATS = 1024;
  localparam int INIT_CYCLES = 300;
  localparam int LATENCY_LIMIT = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // SOURCE AND SINK MODES
  localparam int SRC_OFF = 0;
  localparam int SRC_FULL = 1;
  localparam int SRC_NINE = 2;              // 8 beats in 9 cycles
  localparam int SRC_RANDOM = 3;
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_STALLS = 2;

  // STATUS EXPECTATIONS
  localparam int ERROR_LOW = 0;
  localparam int ERROR_MAYBE = 1;
  localparam int ERROR_HIGH = 2;
  localparam int ERROR_ANY = 3;
  localparam int BUSY_OFF = 0;
  localparam int BUSY_RESET = 1;
  localparam int BUSY_INIT = 2;
  localparam int BUSY_IDLE = 3;
  localparam int BUSY_UPDATE = 4;

  typedef struct packed {
    logic         first;
    logic [127:0] data;
    logic         has_expected;
    logic [128:0] expected;                 // first flag and data from a vector file
  } src_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   beat;
    logic         realign;
    logic         has_expected;
    logic [128:0] expected;
    longint       accept;                   // edge at which the beat was accepted
  } sent_t;

  // One consistent account of the sample path, kept while the bank of a frame
  // is not fixed by the specification.
  class account_c;
    int     delay [ELEMENTS][2][TAPS][2];   // element, input polarization, tap, I and Q
    int     last_bank [TILES];
    bit     pending_clear [TILES];
    int     bank;
    longint frame_accept;
    int     lock_version [2][ELEMENTS];
    longint lock_epoch [2][ELEMENTS];
    bit     seen_new [2][ELEMENTS];

    function new();
      foreach (delay[e, p, n, c]) begin
        delay[e][p][n][c] = 0;
      end
      foreach (last_bank[k]) begin
        last_bank[k] = -1;
        pending_clear[k] = 1'b1;
      end
      bank = -1;
      frame_accept = -1;
      foreach (lock_version[b, e]) begin
        lock_version[b][e] = -1;
        lock_epoch[b][e] = -1;
        seen_new[b][e] = 1'b0;
      end
    endfunction

    function account_c clone();
      account_c h;
      h = new();
      foreach (delay[e, p, n, c]) begin
        h.delay[e][p][n][c] = delay[e][p][n][c];
      end
      foreach (last_bank[k]) begin
        h.last_bank[k] = last_bank[k];
        h.pending_clear[k] = pending_clear[k];
      end
      h.bank = bank;
      h.frame_accept = frame_accept;
      foreach (lock_version[b, e]) begin
        h.lock_version[b][e] = lock_version[b][e];
        h.lock_epoch[b][e] = lock_epoch[b][e];
        h.seen_new[b][e] = seen_new[b][e];
      end
      return h;
    endfunction

    function bit same(account_c h);
      if (bank != h.bank || frame_accept != h.frame_accept) begin
        return 1'b0;
      end
      foreach (delay[e, p, n, c]) begin
        if (delay[e][p][n][c] != h.delay[e][p][n][c]) begin
          return 1'b0;
        end
      end
      foreach (last_bank[k]) begin
        if (last_bank[k] != h.last_bank[k] || pending_clear[k] != h.pending_clear[k]) begin
          return 1'b0;
        end
      end
      foreach (lock_version[b, e]) begin
        if (lock_version[b][e] != h.lock_version[b][e] || lock_epoch[b][e] != h.lock_epoch[b][e] ||
            seen_new[b][e] != h.seen_new[b][e]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  // Expected result of one calibration update.
  class update_c;
    string name;
    int    dir;
    bit    expect_error;
    int    taps [ELEMENTS][4][TAPS][2];     // element, FIR, tap, I and Q

    function void set_taps(logic [FIR_SET_BITS-1:0] mem [64]);
      logic [23:0] t;
      for (int e = 0; e < ELEMENTS; e++) begin
        for (int f = 0; f < 4; f++) begin
          for (int n = 0; n < TAPS; n++) begin
            t = mem[4 * e + f][24 * n +: 24];
            taps[e][f][n][0] = int'($signed(t[11:0]));
            taps[e][f][n][1] = int'($signed(t[23:12]));
          end
        end
      end
    endfunction
  endclass

  // Seeded xorshift generator, so a run repeats on any simulator.
  class rng_c;
    longint unsigned state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
      for (int i = 0; i < 8; i++) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

    // Full-scale samples, with extremes and small values mixed in.
    function logic [127:0] beat();
      logic [127:0] b;
      logic [15:0] x;
      int pick;
      for (int i = 0; i < 8; i++) begin
        x = 16'(next());
        pick = int'(next() % 16);
        if (pick == 0) begin
          x = 16'h7fff;
        end else if (pick == 1) begin
          x = 16'h8000;
        end else if (pick < 6) begin
          x = 16'($signed(x) >>> 6);
        end
        b[16 * i +: 16] = x;
      end
      return b;
    endfunction
  endclass

  // DUT
  logic                 clk;
  logic                 rst_n;
  logic                 smp_in_valid;
  logic                 smp_in_ready;
  logic                 smp_in_first;
  logic [127:0]         smp_in_data;
  logic                 smp_out_valid;
  logic                 smp_out_ready;
  logic                 smp_out_first;
  logic [127:0]         smp_out_data;
  logic                 lb_valid;
  logic                 lb_ready;
  logic                 lb_last;
  logic [127:0]         lb_data;
  logic                 bw_in_valid;
  logic [255:0]         bw_in_data;
  logic                 bw_out_valid;
  logic [255:0]         bw_out_data;
  logic                 tdd_dir;
  logic                 tdd_hold;
  logic                 cal_busy;
  logic                 cal_error;
  logic                 scan_en;
  logic [CHAINS-1:0]    scan_in;
  logic [CHAINS-1:0]    scan_out;

  xpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_ready  (smp_in_ready),
    .smp_in_first  (smp_in_first),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_ready (smp_out_ready),
    .smp_out_first (smp_out_first),
    .smp_out_data  (smp_out_data),
    .lb_valid      (lb_valid),
    .lb_ready      (lb_ready),
    .lb_last       (lb_last),
    .lb_data       (lb_data),
    .bw_in_valid   (bw_in_valid),
    .bw_in_data    (bw_in_data),
    .bw_out_valid  (bw_out_valid),
    .bw_out_data   (bw_out_data),
    .tdd_dir       (tdd_dir),
    .tdd_hold      (tdd_hold),
    .cal_busy      (cal_busy),
    .cal_error     (cal_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real     period_ns;
  real     skew_ns;
  string   test_name;
  int      seed;
  longint  cycle;
  event    tick;
  longint  cycle_limit;
  bit      failed;
  rng_c    rng;

  // DRIVE VALUES OF THE CURRENT CYCLE
  bit           d_rst_n;
  bit           d_in_valid;
  bit           d_in_first;
  logic [127:0] d_in_data;
  bit           d_out_ready;
  bit           d_lb_valid;
  bit           d_lb_last;
  logic [127:0] d_lb_data;
  bit           d_bw_valid;
  logic [255:0] d_bw_data;
  bit           d_dir;
  bit           d_hold;
  bit           rand_inputs;

  // SOURCES
  src_beat_t    src_q [$];
  int           src_mode;
  int           src_pct;
  int           src_phase;
  bit           src_auto;
  int           out_mode;
  int           out_pct;
  int           out_stall;
  int           stall_pct;
  int           stall_max;
  bit           hold_random;
  int           hold_pct;
  int           hold_max;
  int           hold_left;
  bit           dir_random;
  int           dir_pct;
  logic [128:0] lb_q [$];
  int           lb_gap_pct;

  // INPUT HISTORY
  bit           past_hold [RING];
  bit           past_dir [RING];
  bit           past_exact [RING];
  longint       past_epoch [RING];
  longint       dir_epoch;
  bit           prev_dir;
  logic [256:0] bw_hist [4];

  // RESET TRACKING
  bit           started;
  int           rst_run;
  bit           rst_reg_n;                 // rst_n as the top registers it
  longint       last_flush;
  longint       release_cycle;
  int           reset_count;

  // FEEDER AND SCOREBOARD
  sent_t        sent_q [$];
  account_c         accounts [$];
  int           expected_beat;
  longint       out_beats;
  longint       beat0_seen;
  longint       beat0_edge;
  int           stall_count;
  int           latency_ref;
  bit           expect_full;
  longint       exact_frames;
  longint       open_frames;
  longint       timed_beats;
  int           most_accounts;
  int           bank_taps [2][2][ELEMENTS][4][TAPS][2];  // bank, version, element, FIR, tap, I and Q
  longint       window_open [2];
  longint       window_settle [2];
  logic [63:0]  show_expected;             // first mismatch, for the failure message
  int           show_element;
  int           show_bank;
  bit           show_set;

  // WORKLOAD FIGURES
  bit           workload_on;
  longint       workload_first;
  longint       workload_last;
  longint       workload_frames;
  int           workload_latency;
  longint       workload_beats;

  // LOOPBACK MONITOR
  bit           lb_in_pkt;
  int           lb_type;
  int           lb_count;
  bit           lb_meas_dir;
  bit           lb_meas_en;
  bit           lb_bad;
  bit           lb_bad_last;
  int           lb_ctrl;
  bit           update_enable;
  int           lb_wait;
  logic [63:0]  staged_reg [4];
  logic [63:0]  packet_reg [4];
  bit           packet_written [4];
  update_c         update_q [$];
  update_c         update_cur;
  longint       lb_meas_last;

  // STATUS
  int           busy_state;
  longint       busy_from;
  bit           init_seen_high;
  longint       init_hold;
  longint       bcast_until;
  int           error_state;
  longint       error_deadline;
  string        error_reason;
  longint       error_grace;

  // VECTOR FILES
  logic [31:0]             meta_mem [3];
  logic [128:0]            lb_mem [MAX_LB];
  logic [FIR_SET_BITS-1:0] taps_mem [64];
  logic [128:0]            vin_mem [VECTOR_BEATS];
  logic [128:0]            vout_mem [VECTOR_BEATS];
  int                      lb_len;
  int                      meas_start;

  // ---------------------------------------------------------------------------
  // UTILITIES
  // ---------------------------------------------------------------------------

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    if (!failed) begin
      $display("CHECK %s ok (cycle %0d)", what, cycle);
    end
  endfunction

  function automatic int unsigned rand32();
    return rng.next();
  endfunction

  function automatic int below(int n);
    return int'(rng.next() % n);
  endfunction

  function automatic bit chance(int pct);
    return below(100) < pct;
  endfunction

  function automatic logic [127:0] rand128();
    return rng.wide();
  endfunction

  function automatic logic [127:0] rand_beat();
    return rng.beat();
  endfunction

  function automatic int ring(longint c);
    return int'(c % RING);
  endfunction

  function automatic bit hold_at(longint c);
    if (c < 0) begin
      return 1'b0;
    end
    return past_hold[ring(c)];
  endfunction

  function automatic longint rhe(longint v, int k);
    longint q;
    longint r;
    longint half;
    q = v >>> k;
    r = v - (q <<< k);
    half = 64'sd1 <<< (k - 1);
    if (r > half || (r == half && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic logic [15:0] sat16(longint v);
    if (v > 32767) begin
      return 16'h7fff;
    end
    if (v < -32768) begin
      return 16'h8000;
    end
    return v[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // VECTOR FILES
  // ---------------------------------------------------------------------------

  function automatic string case_file(string scen, int k, string kind);
    return $sformatf("tests/cases/%s_u%0d_%s.hex", scen, k, kind);
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void need_file(string name);
    if (!file_exists(name)) begin
      fail($sformatf("vector file %s missing", name));
    end
  endfunction

  function automatic int case_count(string scen);
    int k;
    k = 0;
    while (file_exists(case_file(scen, k + 1, "meta"))) begin
      k++;
    end
    return k;
  endfunction

  function automatic void load_case(string scen, int k);
    need_file(case_file(scen, k, "meta"));
    need_file(case_file(scen, k, "lb"));
    need_file(case_file(scen, k, "taps"));
    $readmemh(case_file(scen, k, "meta"), meta_mem);
    lb_len = int'(meta_mem[0]);
    if (lb_len < PAYLOAD_BEATS + 2 || lb_len > MAX_LB) begin
      fail($sformatf("%s_u%0d: %0d loopback beats is out of range", scen, k, lb_len));
      return;
    end
    $readmemh(case_file(scen, k, "lb"), lb_mem, 0, lb_len - 1);
    $readmemh(case_file(scen, k, "taps"), taps_mem);
    meas_start = 0;
    for (int i = 0; i < lb_len; i++) begin
      if (lb_mem[i][128] && meas_start == 0) begin
        meas_start = i + 1;
      end
    end
    if (lb_mem[meas_start][127:120] != 8'h01 || meas_start + PAYLOAD_BEATS + 1 != lb_len) begin
      fail($sformatf("%s_u%0d: no measurement packet after the configuration packet", scen, k));
    end
  endfunction

  function automatic void load_stream(string scen, int k);
    need_file(case_file(scen, k, "smp_in"));
    need_file(case_file(scen, k, "smp_out"));
    $readmemh(case_file(scen, k, "smp_in"), vin_mem);
    $readmemh(case_file(scen, k, "smp_out"), vout_mem);
  endfunction

  function automatic update_c make_update(string scen, int k);
    update_c u;
    u = new();
    u.name = $sformatf("%s_u%0d", scen, k);
    u.dir = int'(meta_mem[1][0]);
    u.expect_error = meta_mem[2][0];
    u.set_taps(taps_mem);
    return u;
  endfunction

  // ---------------------------------------------------------------------------
  // SCOREBOARD
  // ---------------------------------------------------------------------------

  function automatic void taps_identity();
    foreach (bank_taps[b, v, e, f, n, c]) begin
      bank_taps[b][v][e][f][n][c] = (n == 0 && c == 0 && (f == 0 || f == 3)) ? 1024 : 0;
    end
    window_open[0] = -1;
    window_open[1] = -1;
    window_settle[0] = -1;
    window_settle[1] = -1;
  endfunction

  // Bank taps change at an unknown cycle inside the update window, so each
  // element may use either set until the window closes.
  function automatic void open_window(update_c u, longint c);
    int b;
    b = u.dir;
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int f = 0; f < 4; f++) begin
        for (int n = 0; n < TAPS; n++) begin
          for (int i = 0; i < 2; i++) begin
            bank_taps[b][0][e][f][n][i] = bank_taps[b][1][e][f][n][i];
            bank_taps[b][1][e][f][n][i] = u.taps[e][f][n][i];
          end
        end
      end
    end
    window_open[b] = c;
    window_settle[b] = NEVER;
    foreach (accounts[h]) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (accounts[h].lock_version[b][e] == 1) begin
          accounts[h].lock_version[b][e] = 0;
        end
        accounts[h].seen_new[b][e] = 1'b0;
      end
    end
  endfunction

  function automatic logic [63:0] fir_element(account_c h, int e, int b, int v);
    logic [63:0] y;
    longint acc_i;
    longint acc_q;
    longint hi;
    longint hq;
    longint xi;
    longint xq;
    for (int p = 0; p < 2; p++) begin
      acc_i = 0;
      acc_q = 0;
      for (int q = 0; q < 2; q++) begin
        for (int n = 0; n < TAPS; n++) begin
          hi = bank_taps[b][v][e][2 * p + q][n][0];
          hq = bank_taps[b][v][e][2 * p + q][n][1];
          xi = h.delay[e][q][n][0];
          xq = h.delay[e][q][n][1];
          acc_i += hi * xi - hq * xq;
          acc_q += hi * xq + hq * xi;
        end
      end
      y[32 * p +: 16] = sat16(rhe(acc_i, 10));
      y[32 * p + 16 +: 16] = sat16(rhe(acc_q, 10));
    end
    return y;
  endfunction

  // Advances one account by one output beat; returns 0 when the beat
  // contradicts it.
  function automatic bit account_beat(account_c h, sent_t s, logic [127:0] got, longint o);
    int k;
    int b;
    int e;
    bit one_epoch;
    longint ep;
    bit old_ok;
    bit new_ok;
    bit m_old;
    bit m_new;
    int chosen;
    logic [63:0] y_old;
    logic [63:0] y_new;
    bit ok;
    k = int'(s.beat);
    b = h.bank;
    ok = 1'b1;

    // DELAY LINES
    if (h.pending_clear[k] || h.last_bank[k] != b) begin
      for (int j = 0; j < 2; j++) begin
        for (int q = 0; q < 2; q++) begin
          for (int n = 0; n < TAPS; n++) begin
            h.delay[2 * k + j][q][n][0] = 0;
            h.delay[2 * k + j][q][n][1] = 0;
          end
        end
      end
    end
    h.pending_clear[k] = 1'b0;
    h.last_bank[k] = b;
    for (int j = 0; j < 2; j++) begin
      for (int q = 0; q < 2; q++) begin
        for (int n = TAPS - 1; n > 0; n--) begin
          h.delay[2 * k + j][q][n] = h.delay[2 * k + j][q][n - 1];
        end
        h.delay[2 * k + j][q][0][0] = int'($signed(s.data[64 * j + 32 * q +: 16]));
        h.delay[2 * k + j][q][0][1] = int'($signed(s.data[64 * j + 32 * q + 16 +: 16]));
      end
    end

    // TAP SET OF EACH ELEMENT
    ep = (o - h.frame_accept < RING / 2) ? past_epoch[ring(h.frame_accept)] : -2;
    one_epoch = ep >= 0 && ep == past_epoch[ring(o)];
    for (int j = 0; j < 2; j++) begin
      e = 2 * k + j;
      old_ok = window_open[b] >= 0 && h.frame_accept < window_settle[b] && !h.seen_new[b][e];
      new_ok = window_open[b] < 0 || o > window_open[b];
      if (one_epoch && h.lock_epoch[b][e] == ep && h.lock_version[b][e] >= 0) begin
        old_ok = old_ok && h.lock_version[b][e] == 0;
        new_ok = new_ok && h.lock_version[b][e] == 1;
      end
      y_old = fir_element(h, e, b, 0);
      y_new = fir_element(h, e, b, 1);
      m_old = old_ok && y_old == got[64 * j +: 64];
      m_new = new_ok && y_new == got[64 * j +: 64];
      if (!m_old && !m_new) begin
        ok = 1'b0;
        if (!show_set) begin
          show_set = 1'b1;
          show_expected = new_ok ? y_new : y_old;
          show_element = e;
          show_bank = b;
        end
      end else begin
        chosen = -1;
        if (m_new && !(old_ok && y_old == y_new)) begin
          chosen = 1;
        end
        if (m_old && !(new_ok && y_old == y_new)) begin
          chosen = 0;
        end
        if (chosen >= 0 && one_epoch) begin
          h.lock_version[b][e] = chosen;
          h.lock_epoch[b][e] = ep;
        end
        if (chosen == 1 && window_open[b] >= 0) begin
          h.seen_new[b][e] = 1'b1;
        end
      end
    end
    return ok;
  endfunction

  // The frame's bank is exact when the freeze history is known and no tap
  // burst can be in progress. Otherwise it is any value dir_q could have held.
  function automatic void frame_banks(sent_t s, longint o, account_c h, output bit allow0,
                                      output bit allow1, output bit exact);
    longint v;
    longint start;
    exact = 1'b0;
    allow0 = 1'b0;
    allow1 = 1'b0;
    if (!s.realign && s.accept - 3 > last_flush && o - s.accept < RING / 2) begin
      v = s.accept;
      while (hold_at(v - 1) && v < o) begin
        v++;
      end
      v++;
      while (hold_at(v - 1) && v < o) begin
        v++;
      end
      if (v < o) begin
        exact = 1'b1;
        for (longint x = s.accept - 3; x <= v; x++) begin
          if (!past_exact[ring(x)]) begin
            exact = 1'b0;
          end
        end
        if (exact) begin
          allow0 = !past_dir[ring(v)];
          allow1 = past_dir[ring(v)];
          return;
        end
      end
    end
    start = (h.frame_accept > last_flush) ? h.frame_accept - 1 : last_flush;
    if (o - start >= RING - 8) begin
      allow0 = 1'b1;
      allow1 = 1'b1;
      return;
    end
    allow0 = h.bank == 0;
    allow1 = h.bank == 1;
    for (longint x = start; x <= o; x++) begin
      if (past_dir[ring(x)]) begin
        allow1 = 1'b1;
      end else begin
        allow0 = 1'b1;
      end
    end
  endfunction

  function automatic void check_latency(sent_t s, longint o);
    int n;
    if (s.realign || stall_count != 0 || s.accept <= last_flush || o - s.accept > 4096) begin
      if (workload_on) begin
        fail("workload beat seen under backpressure or realignment");
      end
      return;
    end
    n = 0;
    for (longint x = s.accept; x < o; x++) begin
      if (!hold_at(x - 1)) begin
        n++;
      end
    end
    if (hold_at(o - 2)) begin
      fail("output beat advanced in a frozen cycle");
    end
    timed_beats++;
    if (latency_ref < 0) begin
      latency_ref = n;
    end else if (n != latency_ref) begin
      fail($sformatf("latency of beat %0d is %0d unfrozen cycles, earlier beats took %0d",
                     s.beat, n, latency_ref));
    end
    if (workload_on) begin
      if (workload_latency < 0) begin
        workload_latency = int'(o - s.accept);
      end else if (int'(o - s.accept) != workload_latency) begin
        fail($sformatf("workload latency %0d differs from %0d", o - s.accept, workload_latency));
      end
      workload_beats++;
    end
  endfunction

  function automatic void score_beat(sent_t s, logic [127:0] got, logic got_first, longint o);
    account_c candidates [$];
    account_c kept [$];
    account_c h;
    bit a0;
    bit a1;
    bit ex;
    bit dup;

    // FIRST FLAG AND VECTOR FILE
    if (got_first != (s.beat == 0)) begin
      fail($sformatf("smp_out_first is %0d on beat %0d of a frame", got_first, s.beat));
      return;
    end
    if (s.has_expected && {got_first, got} != s.expected) begin
      fail($sformatf("output beat differs from the vector file: expected %033h got %033h",
                     s.expected, {got_first, got}));
      return;
    end
    check_latency(s, o);

    // FRAME BANK
    if (s.beat == 0) begin
      foreach (accounts[i]) begin
        if (s.realign) begin
          foreach (accounts[i].pending_clear[k]) begin
            accounts[i].pending_clear[k] = 1'b1;
          end
        end
        frame_banks(s, o, accounts[i], a0, a1, ex);
        if (i == 0 && ex) begin
          exact_frames++;
        end else if (i == 0) begin
          open_frames++;
        end
        if (a0) begin
          h = accounts[i].clone();
          h.bank = 0;
          h.frame_accept = s.accept;
          candidates.push_back(h);
        end
        if (a1) begin
          h = accounts[i].clone();
          h.bank = 1;
          h.frame_accept = s.accept;
          candidates.push_back(h);
        end
      end
    end else begin
      candidates = accounts;
    end

    // DATA
    show_set = 1'b0;
    foreach (candidates[i]) begin
      if (account_beat(candidates[i], s, got, o)) begin
        dup = 1'b0;
        foreach (kept[j]) begin
          if (kept[j].same(candidates[i])) begin
            dup = 1'b1;
          end
        end
        if (!dup) begin
          kept.push_back(candidates[i]);
        end
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("output beat %0d (beat %0d, accepted at %0d): element %0d in bank %0d expected %016h, got %032h",
                     out_beats, s.beat, s.accept, show_element, show_bank, show_expected, got));
      return;
    end
    if (kept.size() > MAX_ACCOUNTS) begin
      fail("bank history of the sample path cannot be resolved from the output");
      return;
    end
    accounts = kept;
    if (accounts.size() > most_accounts) begin
      most_accounts = accounts.size();
    end
    out_beats++;
  endfunction

  // ---------------------------------------------------------------------------
  // STATUS EXPECTATIONS
  // ---------------------------------------------------------------------------

  function automatic void error_event(longint deadline, string reason);
    if (error_state == ERROR_LOW) begin
      error_state = ERROR_MAYBE;
      error_deadline = deadline;
      error_reason = reason;
    end else if (error_state == ERROR_MAYBE && deadline < error_deadline) begin
      error_deadline = deadline;
      error_reason = reason;
    end
  endfunction

  function automatic void error_due(longint deadline);
    if (error_state == ERROR_MAYBE && deadline < error_deadline) begin
      error_deadline = deadline;
    end
  endfunction

  function automatic void error_clear(longint c);
    if (error_state == ERROR_MAYBE) begin
      error_state = ERROR_ANY;
    end else if (error_state != ERROR_ANY) begin
      error_state = ERROR_LOW;
    end
    error_grace = c + 1;
  endfunction

  function automatic void update_start(longint c);
    if (update_q.size() == 0) begin
      fail("measurement completed with no expected result queued by the bench");
      return;
    end
    update_cur = update_q.pop_front();
    if (update_cur.dir != int'(lb_meas_dir)) begin
      fail($sformatf("%s: header direction differs from the meta file", update_cur.name));
      return;
    end
    open_window(update_cur, c);
    busy_state = BUSY_UPDATE;
    busy_from = c;
    if (update_cur.expect_error) begin
      error_event(NEVER, $sformatf("singular bin in %s", update_cur.name));
    end
  endfunction

  function automatic void update_end(longint c);
    window_settle[update_cur.dir] = c;
    busy_state = BUSY_IDLE;
    bcast_until = c + 3;
    if (update_cur.expect_error) begin
      error_due(c + 2);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // LOOPBACK MONITOR
  // ---------------------------------------------------------------------------

  function automatic void lb_accept(logic last, logic [127:0] data, longint c);
    int addr;
    if (!lb_in_pkt) begin
      lb_in_pkt = 1'b1;
      lb_type = int'(data[127:120]);
      lb_count = 0;
      lb_meas_dir = data[0];
      lb_meas_en = update_enable;
      lb_bad = 1'b0;
      lb_bad_last = 1'b0;
      lb_ctrl = -1;
      foreach (packet_written[i]) begin
        packet_written[i] = 1'b0;
      end
      if (lb_type != 1 && lb_type != 2) begin
        error_event(NEVER, $sformatf("loopback packet of type %02h", lb_type));
        lb_bad = 1'b1;
      end
    end else begin
      lb_count++;
      if (lb_type == 2) begin
        addr = int'(data[127:120]);
        if (addr == 0) begin
          lb_ctrl = int'(data[1:0]);
        end else if (addr < 4) begin
          packet_reg[addr] = data[63:0];
          packet_written[addr] = 1'b1;
        end else begin
          error_event(NEVER, $sformatf("configuration write to address %02h", addr));
          lb_bad = 1'b1;
          lb_bad_last = last;
        end
      end
      if (lb_type == 1 && lb_meas_en) begin
        if (busy_state == BUSY_UPDATE && cal_busy) begin
          fail("measurement payload accepted before the previous update finished");
        end
        if (lb_count == PAYLOAD_BEATS + 1) begin
          error_event(NEVER, "measurement longer than 1,024 payload beats");
          lb_bad = 1'b1;
        end
      end
    end
    if (!last) begin
      return;
    end

    // END OF PACKET
    lb_in_pkt = 1'b0;
    if (lb_type == 2) begin
      for (int i = 1; i < 4; i++) begin
        if (packet_written[i]) begin
          staged_reg[i] = packet_reg[i];
        end
      end
      if (lb_ctrl >= 0) begin
        update_enable = lb_ctrl[0];
        // An error raised by the last beat wins over the clear. One raised
        // earlier in the packet may or may not survive it, so it goes unchecked.
        if (lb_ctrl[1] && !lb_bad_last) begin
          if (lb_bad) begin
            error_state = ERROR_ANY;
          end else begin
            error_clear(c);
          end
        end
      end
    end
    if (lb_type == 1) begin
      if (lb_meas_en && lb_count == PAYLOAD_BEATS) begin
        lb_meas_last = c;
        update_start(c);
      end else if (lb_meas_en && lb_count < PAYLOAD_BEATS) begin
        error_event(NEVER, $sformatf("measurement of %0d payload beats", lb_count));
        lb_bad = 1'b1;
      end else if (!lb_meas_en && lb_count != PAYLOAD_BEATS && error_state != ERROR_HIGH) begin
        error_state = ERROR_ANY;
      end
    end
    if (lb_bad) begin
      error_due(c + 16);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FLUSH AT RESET
  // ---------------------------------------------------------------------------

  function automatic void flush(longint c);
    account_c h;
    sent_q.delete();
    accounts.delete();
    h = new();
    accounts.push_back(h);
    expected_beat = 0;
    stall_count = 0;
    taps_identity();
    update_q.delete();
    lb_in_pkt = 1'b0;
    update_enable = 1'b1;
    staged_reg[1] = 64'hffff;
    staged_reg[2] = 64'h0;
    staged_reg[3] = 64'h0;
    error_state = ERROR_LOW;
    error_grace = -1;
    busy_state = BUSY_RESET;
    bcast_until = -1;
    started = 1'b1;
    last_flush = c;
    reset_count++;

    // sources restart at a packet and frame boundary
    src_q.delete();
    src_phase = 0;
    lb_q.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // DRIVE AND MONITOR
  // ---------------------------------------------------------------------------

  function automatic void push_beat(logic [127:0] data, bit first, bit has_expected, logic [128:0] expected);
    src_beat_t s;
    s.first = first;
    s.data = data;
    s.has_expected = has_expected;
    s.expected = expected;
    src_q.push_back(s);
  endfunction

  function automatic void push_frame();
    for (int k = 0; k < 8; k++) begin
      push_beat(rand_beat(), k == 0, 1'b0, '0);
    end
  endfunction

  function automatic void drive();
    bit offer;
    if (rand_inputs) begin
      d_in_valid = chance(50);
      d_in_first = chance(30);
      d_in_data = rand128();
      d_out_ready = chance(50);
      d_lb_valid = chance(50);
      d_lb_last = chance(20);
      d_lb_data = rand128();
      d_hold = chance(20);
      d_dir = chance(50);
    end else begin
      // SAMPLE SOURCE
      if (src_mode != SRC_NINE) begin
        src_phase = 0;
      end
      if (src_auto && src_q.size() == 0 && src_phase != 8) begin
        push_frame();
      end
      case (src_mode)
        SRC_FULL: offer = src_q.size() != 0;
        SRC_NINE: offer = src_q.size() != 0 && src_phase != 8;
        SRC_RANDOM: offer = src_q.size() != 0 && chance(src_pct);
        default: offer = 1'b0;
      endcase
      d_in_valid = offer;
      if (offer) begin
        d_in_first = src_q[0].first;
        d_in_data = src_q[0].data;
      end else begin
        d_in_first = chance(50);
        d_in_data = rand128();
      end

      // OUTPUT READY
      if (out_stall > 0) begin
        d_out_ready = 1'b0;
        out_stall--;
      end else if (out_mode == OUT_RANDOM) begin
        d_out_ready = chance(out_pct);
      end else if (out_mode == OUT_STALLS && chance(stall_pct)) begin
        d_out_ready = 1'b0;
        out_stall = below(stall_max);
      end else begin
        d_out_ready = 1'b1;
      end

      // HOLD AND DIRECTION
      if (hold_random) begin
        if (hold_left > 0) begin
          d_hold = 1'b1;
          hold_left--;
        end else if (chance(hold_pct)) begin
          d_hold = 1'b1;
          hold_left = below(hold_max);
        end else begin
          d_hold = 1'b0;
        end
      end
      if (dir_random && chance(dir_pct)) begin
        d_dir = !d_dir;
      end

      // LOOPBACK SOURCE
      if (lb_q.size() != 0 && !(lb_gap_pct > 0 && chance(lb_gap_pct))) begin
        d_lb_valid = 1'b1;
        d_lb_last = lb_q[0][128];
        d_lb_data = lb_q[0][127:0];
      end else begin
        d_lb_valid = 1'b0;
        d_lb_last = chance(50);
        d_lb_data = rand128();
      end
    end

    // BEAM WEIGHTS
    d_bw_valid = chance(50);
    d_bw_data = {rand128(), rand128()};

    rst_n = d_rst_n;
    smp_in_valid = d_in_valid;
    smp_in_first = d_in_first;
    smp_in_data = d_in_data;
    smp_out_ready = d_out_ready;
    lb_valid = d_lb_valid;
    lb_last = d_lb_last;
    lb_data = d_lb_data;
    bw_in_valid = d_bw_valid;
    bw_in_data = d_bw_data;
    tdd_dir = d_dir;
    tdd_hold = d_hold;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void monitor();
    longint c;
    bit in_acc;
    bit out_acc;
    bit lb_acc;
    bit in_rst;
    bit reg_low;
    bit must_take;
    sent_t s;
    c = cycle;
    if (failed) begin
      return;
    end

    // HISTORY
    if (c > 0 && d_dir != prev_dir) begin
      dir_epoch++;
    end
    prev_dir = d_dir;
    past_hold[ring(c)] = d_hold;
    past_dir[ring(c)] = d_dir;
    past_epoch[ring(c)] = dir_epoch;

    // PASS-THROUGH
    bw_hist[c % 4] = {d_bw_valid, d_bw_data};
    if (c >= 2 && {bw_out_valid, bw_out_data} != bw_hist[(c - 2) % 4]) begin
      fail("bw_out differs from bw_in two cycles earlier");
      return;
    end

    // RESET
    reg_low = !rst_reg_n;
    rst_reg_n = d_rst_n;
    if (!d_rst_n) begin
      rst_run++;
      if (rst_run == 4) begin
        flush(c);
      end
    end else if (rst_run > 0) begin
      if (rst_run >= 4) begin
        release_cycle = c;
        busy_state = BUSY_INIT;
        init_seen_high = 1'b0;
        init_hold = 0;
      end
      rst_run = 0;
    end
    if (!started) begin
      past_exact[ring(c)] = 1'b0;
      return;
    end

    // The port logic sits behind the top's reset register, so its readies
    // must fall a cycle after rst_n, before the reset reaches the tiles.
    if (reg_low && (smp_in_ready || lb_ready)) begin
      fail($sformatf("%s with the top's reset register low: smp_in_valid %0d smp_in_ready %0d lb_valid %0d lb_ready %0d",
                     (d_in_valid && smp_in_ready) || (d_lb_valid && lb_ready) ? "beat taken" : "ready high",
                     d_in_valid, smp_in_ready, d_lb_valid, lb_ready));
      return;
    end
    in_rst = rst_run >= 4 || release_cycle == c;
    if (in_rst) begin
      if (smp_in_ready || lb_ready || smp_out_valid || cal_busy || cal_error) begin
        fail($sformatf("outputs not low in reset: smp_in_ready %0d lb_ready %0d smp_out_valid %0d cal_busy %0d cal_error %0d",
                       smp_in_ready, lb_ready, smp_out_valid, cal_busy, cal_error));
        return;
      end
    end

    // INITIALIZATION
    if (busy_state == BUSY_INIT && !in_rst) begin
      if (d_hold) begin
        init_hold++;
      end
      if (cal_busy) begin
        init_seen_high = 1'b1;
      end else if (init_seen_high) begin
        busy_state = BUSY_IDLE;
      end else if (c > release_cycle + 6) begin
        fail("cal_busy not raised after reset");
        return;
      end
      if (busy_state == BUSY_INIT && (smp_in_ready || lb_ready)) begin
        fail("ready output high before the initialization finished");
        return;
      end
      if (c > release_cycle + INIT_CYCLES + init_hold) begin
        fail("initialization took more than 300 cycles");
        return;
      end
    end

    in_acc = d_in_valid && smp_in_ready && !in_rst;
    out_acc = smp_out_valid && d_out_ready && !in_rst;
    lb_acc = d_lb_valid && lb_ready && !in_rst;

    // FREEZE AND FULL RATE
    if (smp_in_ready && hold_at(c - 1) && rst_run == 0) begin
      fail("smp_in_ready high in a frozen cycle");
      return;
    end
    if (expect_full && d_in_valid && !smp_in_ready && busy_state >= BUSY_IDLE && !hold_at(c - 1) &&
        stall_count < 3) begin
      fail("input beat not accepted at full rate");
      return;
    end

    // OUTPUT PORT
    if (smp_out_valid && !in_rst) begin
      if (sent_q.size() == 0) begin
        fail("output beat with no beat outstanding");
        return;
      end
      if (out_acc) begin
        s = sent_q.pop_front();
        if (s.beat == 0 && workload_on) begin
          if (workload_frames == 0) begin
            workload_first = c;
          end
          workload_last = c;
          workload_frames++;
        end
        score_beat(s, smp_out_data, smp_out_first, c);
        if (failed) begin
          return;
        end
      end else begin
        stall_count++;
      end
    end

    // INPUT PORT
    if (in_acc) begin
      s.data = d_in_data;
      s.realign = 1'b0;
      s.has_expected = src_q.size() != 0 && src_q[0].has_expected;
      s.expected = (src_q.size() != 0) ? src_q[0].expected : '0;
      s.accept = c + 1;
      if (expected_beat == 0) begin
        s.beat = 3'd0;
        if (!d_in_first) begin
          error_event(c + 64, "beat 0 without smp_in_first");
        end
      end else if (d_in_first) begin
        s.beat = 3'd0;
        s.realign = 1'b1;
        error_event(c + 64, "smp_in_first on a later beat");
      end else begin
        s.beat = 3'(expected_beat);
      end
      expected_beat = (int'(s.beat) + 1) % 8;
      if (s.beat == 0) begin
        beat0_seen++;
        beat0_edge = c + 1;
      end
      sent_q.push_back(s);
      if (src_q.size() != 0) begin
        void'(src_q.pop_front());
      end
      if (src_mode == SRC_NINE) begin
        src_phase++;
      end
    end else if (src_mode == SRC_NINE && src_phase == 8) begin
      src_phase = 0;
    end
    if (sent_q.size() == 0) begin
      stall_count = 0;
    end

    // LOOPBACK PORT
    if (d_lb_valid && !lb_ready && busy_state >= BUSY_IDLE) begin
      lb_wait++;
      must_take = !lb_in_pkt || lb_type != 1 || !lb_meas_en || busy_state == BUSY_IDLE;
      if (!must_take) begin
        lb_wait = 0;
      end else if (lb_wait > 16) begin
        fail("loopback beat not accepted");
        return;
      end
    end else begin
      lb_wait = 0;
    end
    if (lb_acc) begin
      void'(lb_q.pop_front());
      lb_accept(d_lb_last, d_lb_data, c + 1);
      if (failed) begin
        return;
      end
    end

    // CAL_BUSY
    if (rst_run != 0) begin
      // the reset is on its way to the flops
    end else if (busy_state == BUSY_UPDATE && c > busy_from && !cal_busy) begin
      update_end(c);
    end else if (busy_state == BUSY_UPDATE && c == busy_from && !cal_busy) begin
      fail("cal_busy low in the cycle after the measurement's last beat");
      return;
    end else if (busy_state == BUSY_IDLE && cal_busy) begin
      fail("cal_busy high with no update running");
      return;
    end

    // CAL_ERROR
    if (rst_run == 0 && !in_rst && c > error_grace) begin
      if (error_state == ERROR_LOW && cal_error) begin
        fail("cal_error set with no error");
        return;
      end
      if (error_state == ERROR_MAYBE && cal_error) begin
        error_state = ERROR_HIGH;
      end else if (error_state == ERROR_MAYBE && c > error_deadline) begin
        fail($sformatf("cal_error not set after %s", error_reason));
        return;
      end else if (error_state == ERROR_HIGH && !cal_error) begin
        fail("cal_error cleared without an error clear");
        return;
      end
    end

    past_exact[ring(c)] = stall_count < 3 && busy_state != BUSY_UPDATE && c > bcast_until;
  endfunction

  // Inputs change a skew after the edge and outputs are sampled a skew before
  // the next one, in a single process, so the bench is free of races.
  task automatic cycle_loop();
    forever begin
      @(posedge clk);
      #(skew_ns);
      drive();
      #(period_ns - 2.0 * skew_ns);
      monitor();
      cycle++;
      if (cycle > cycle_limit) begin
        fail("watchdog");
      end
      -> tick;
    end
  endtask

  task automatic step();
    @(tick);
  endtask

  task automatic run(int n);
    for (int i = 0; i < n; i++) begin
      step();
    end
  endtask

  // ---------------------------------------------------------------------------
  // FLOWS
  // ---------------------------------------------------------------------------

  task automatic wait_init();
    int n;
    n = 0;
    step();
    while (busy_state == BUSY_RESET || busy_state == BUSY_INIT) begin
      step();
      n++;
      if (n > 20000) begin
        fail("initialization did not finish");
      end
    end
  endtask

  task automatic reset_pulse(int len);
    src_q.delete();
    lb_q.delete();
    src_phase = 0;
    d_rst_n = 1'b0;
    run(len);
    d_rst_n = 1'b1;
  endtask

  task automatic power_on();
    reset_pulse(6);
    wait_init();
  endtask

  task automatic wait_b0();
    longint n;
    n = beat0_seen;
    while (beat0_seen == n) begin
      step();
      if (cycle > beat0_edge + 2000) begin
        fail("no frame accepted");
      end
    end
  endtask

  task automatic drain(int limit = 4000);
    int n;
    src_auto = 1'b0;
    n = 0;
    while (src_q.size() != 0 || sent_q.size() != 0) begin
      step();
      n++;
      if (n > limit) begin
        fail(src_q.size() != 0 ? "input beats not accepted" : "accepted beats missing at the output");
      end
    end
  endtask

  task automatic lb_flush(int limit);
    int n;
    n = 0;
    while (lb_q.size() != 0) begin
      step();
      n++;
      if (n > limit) begin
        fail("loopback beats not accepted");
      end
    end
  endtask

  task automatic wait_busy_low(int limit);
    int n;
    n = 0;
    while (busy_state == BUSY_UPDATE || lb_in_pkt) begin
      step();
      n++;
      if (n > limit) begin
        fail("update did not finish");
      end
    end
  endtask

  task automatic wait_error();
    int n;
    n = 0;
    while (error_state != ERROR_HIGH) begin
      step();
      n++;
      if (n > 400) begin
        fail("cal_error not set");
      end
    end
  endtask

  function automatic void push_cfg(int addr, logic [63:0] data, bit last);
    lb_q.push_back({last, 8'(addr), 56'h0, data});
  endfunction

  function automatic void push_header(int kind, bit last);
    lb_q.push_back({last, 8'(kind), 120'h0});
  endfunction

  task automatic clear_error();
    push_header(2, 1'b0);
    push_cfg(0, 64'h3, 1'b1);
    lb_flush(200);
    run(4);
  endtask

  // Sends the clear packet and the update's loopback beats.
  task automatic cal_queue(string scen, int k, int gap_pct);
    load_case(scen, k);
    update_q.push_back(make_update(scen, k));
    push_header(2, 1'b0);
    push_cfg(0, 64'h3, 1'b1);
    for (int i = 0; i < lb_len; i++) begin
      lb_q.push_back(lb_mem[i]);
    end
    lb_gap_pct = gap_pct;
  endtask

  task automatic cal_update(string scen, int k, int gap_pct);
    cal_queue(scen, k, gap_pct);
    lb_flush(60000);
    lb_gap_pct = 0;
  endtask

  // Streams the update's sample vectors on its bank, starting from cleared
  // delay lines.
  task automatic cal_stream(string scen, int k, int mode);
    int dir;
    load_case(scen, k);
    load_stream(scen, k);
    dir = int'(meta_mem[1][0]);
    drain();
    d_dir = !dir[0];
    push_frame();
    drain();
    d_dir = dir[0];
    run(3);
    for (int i = 0; i < VECTOR_BEATS; i++) begin
      push_beat(vin_mem[i][127:0], vin_mem[i][128], 1'b1, vout_mem[i]);
    end
    src_mode = mode;
    src_pct = 60;
    drain(40000);
    note($sformatf("%s_u%0d output vectors", scen, k));
  endtask

  task automatic hold_for(int n);
    d_hold = 1'b1;
    run(n);
    d_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // WORKLOAD RUN
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    real msps;
    power_on();
    d_dir = 1'b1;
    src_mode = SRC_NINE;
    src_auto = 1'b1;
    expect_full = 1'b1;
    workload_on = 1'b1;
    run(120);
    cal_update("dl", 1, 0);
    wait_busy_low(40000);
    run(60);

    // DIRECTION SWITCH IN THE IDLE SLOT
    while (src_phase != 8) begin
      step();
    end
    src_auto = 1'b0;
    load_stream("dl", 1);
    d_dir = 1'b0;
    for (int i = 0; i < VECTOR_BEATS; i++) begin
      push_beat(vin_mem[i][127:0], vin_mem[i][128], 1'b1, vout_mem[i]);
    end
    drain(20000);
    workload_on = 1'b0;
    expect_full = 1'b0;
    note("dl_u1 output vectors after the switch");
    if (workload_frames < 2 || workload_latency < 0) begin
      fail("workload measured nothing");
      return;
    end
    msps = real'(workload_frames - 1) * 1000.0 / (real'(workload_last - workload_first) * period_ns);
    $display("FIGURE element_msps %.2f", msps);
    $display("FIGURE latency_cycles %0d", workload_latency);
    if (workload_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d exceeds %0d cycles", workload_latency, LATENCY_LIMIT));
      return;
    end
    note($sformatf("workload latency equal on %0d beats", workload_beats));

    // R6 LONG HOLD IN A SUSTAINED STREAM
    src_auto = 1'b1;
    run(41);
    hold_for(100);
    run(50);
    wait_b0();
    run(3);
    hold_for(100);
    drain();
    note("R6 100-cycle holds in a sustained stream");
  endtask

  // ---------------------------------------------------------------------------
  // CALIB RUN
  // ---------------------------------------------------------------------------

  task automatic test_calib();
    string scen;
    int updates;
    int dir;
    int gap;
    if (!$value$plusargs("scenario=%s", scen)) begin
      scen = "dl";
    end
    updates = case_count(scen);
    if (updates == 0) begin
      fail($sformatf("no vector files for scenario %s", scen));
      return;
    end
    gap = (scen == "dl") ? 0 : (scen == "ul") ? 30 : 60;
    power_on();
    src_auto = 1'b1;
    src_mode = (scen == "dl") ? SRC_NINE : SRC_RANDOM;
    src_pct = 70;
    out_mode = (scen == "mix") ? OUT_RANDOM : OUT_ALWAYS;
    out_pct = 85;
    for (int k = 1; k <= updates; k++) begin
      load_case(scen, k);
      dir = int'(meta_mem[1][0]);
      if (k == 1) begin
        // R2 target bank active through the update
        d_dir = dir[0];
        run(40);
        cal_update(scen, k, gap);
        run(20000);
        if (busy_state != BUSY_UPDATE) begin
          fail("update finished while its target bank was active");
          return;
        end
        note("R2 broadcast waits while the target bank is active");

        // Both banks hold identity taps here, so frames sent across the
        // release could not show which bank they used.
        drain();
        d_dir = !dir[0];
        wait_busy_low(40000);
        run(8);
        src_auto = 1'b1;
      end else begin
        d_dir = !dir[0];
        run(40);
        cal_update(scen, k, gap);
      end
      wait_busy_low(40000);
      run(4);
      note($sformatf("%s_u%0d cal_busy and cal_error %0d", scen, k, meta_mem[2][0]));
      cal_stream(scen, k, (scen == "dl") ? SRC_NINE : SRC_RANDOM);
      src_auto = 1'b1;
      src_mode = (scen == "dl") ? SRC_NINE : SRC_RANDOM;
    end
    drain();
    if (scen == "mix") begin
      note("S2 singular bins keep the stored correction");
    end else begin
      note("S1 closed loop over three updates");
    end
  endtask

  // ---------------------------------------------------------------------------
  // CTRL RUN
  // ---------------------------------------------------------------------------

  task automatic freeze_case(int len, int flip_at, int back_at);
    wait_b0();
    for (int i = 0; i < len + 4; i++) begin
      d_hold = i < len;
      if (i == flip_at || i == back_at) begin
        d_dir = !d_dir;
      end
      step();
    end
    d_hold = 1'b0;
    run(20);
  endtask

  task automatic test_ctrl();
    power_on();
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    cal_update("dl", 1, 0);
    wait_busy_low(40000);
    run(40);

    // R7 ONE BANK PER FRAME
    for (int mode = SRC_FULL; mode <= SRC_NINE; mode++) begin
      src_mode = mode;
      for (int offset = 0; offset < 10; offset++) begin
        wait_b0();
        run(offset);
        d_dir = !d_dir;
        run(20);
      end
    end
    note("R7 direction change at every beat of a frame");

    // TWO CHANGES WITHIN A FEW CYCLES
    for (int gap = 1; gap < 5; gap++) begin
      for (int offset = 0; offset < 4; offset++) begin
        wait_b0();
        run(offset);
        d_dir = !d_dir;
        run(gap);
        d_dir = !d_dir;
        run(20);
      end
    end
    note("two direction changes within a few cycles");

    // S4 FREEZE WITH BEAT 7 AND BEAT 0 ADJACENT
    src_mode = SRC_FULL;
    for (int len = 1; len < 7; len++) begin
      freeze_case(len, 1, -1);
      freeze_case(len, 1, len);
      freeze_case(len, len, len + 1);
      freeze_case(len, len + 1, -1);
      freeze_case(len, len + 2, -1);
    end
    note("S4 direction change during a freeze with beat 7 and beat 0 adjacent");

    // S5 INPUT PAUSED MID-FRAME
    drain();
    for (int cut = 1; cut < 8; cut++) begin
      for (int k = 0; k < cut; k++) begin
        push_beat(rand_beat(), k == 0, 1'b0, '0);
      end
      while (src_q.size() != 0) begin
        step();
      end
      run(40);
      d_dir = !d_dir;
      if (cut % 2 == 1) begin
        run(3);
        d_dir = !d_dir;
      end
      run(10);
      for (int k = cut; k < 8; k++) begin
        push_beat(rand_beat(), 1'b0, 1'b0, '0);
      end
      push_frame();
      push_frame();
      drain();
    end
    note("S5 direction change with the input paused mid-frame");

    // R2 AND S6 TARGET BANK RELEASED FOR A FEW CYCLES AT A TIME
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    cal_update("ul", 1, 0);
    run(20000);
    if (busy_state != BUSY_UPDATE) begin
      fail("update finished while its target bank was active");
      return;
    end
    note("R2 broadcast waits while the target bank is active");
    drain();
    for (int len = 4; len < 14; len++) begin
      d_dir = 1'b0;
      run(len);
      d_dir = 1'b1;
      run(1);
      push_frame();
      push_frame();
      drain();
    end
    note("S6 direction change wanted at the earliest burst start");
    d_dir = 1'b0;
    src_auto = 1'b1;
    wait_busy_low(40000);
    cal_stream("ul", 1, SRC_NINE);

    // DIRECTION CHANGES AND HOLDS DURING A BROADCAST
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    cal_update("dl", 2, 0);
    while (cycle < lb_meas_last + 16000) begin
      step();
    end
    while (busy_state == BUSY_UPDATE) begin
      d_dir = 1'b0;
      run(1 + below(10));
      d_dir = 1'b1;
      for (int i = 0; i < 10 + below(30); i++) begin
        d_hold = chance(15);
        step();
      end
      d_hold = 1'b0;
      if (cycle > lb_meas_last + 60000) begin
        fail("broadcast did not finish");
        return;
      end
    end
    note("direction changes and holds during tap bursts");
    cal_stream("dl", 2, SRC_NINE);
  endtask

  // ---------------------------------------------------------------------------
  // FRAMES RUN
  // ---------------------------------------------------------------------------

  task automatic test_frames();
    power_on();
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    cal_update("dl", 1, 0);
    wait_busy_low(40000);
    drain();
    d_dir = 1'b0;
    push_frame();
    push_frame();
    drain();

    // MISSING FIRST FLAG
    for (int k = 0; k < 8; k++) begin
      push_beat(rand_beat(), 1'b0, 1'b0, '0);
    end
    push_frame();
    drain();
    wait_error();
    clear_error();
    note("beat 0 without smp_in_first");

    // R5 EARLY FIRST FLAG AT EVERY BEAT
    for (int mode = SRC_FULL; mode <= SRC_RANDOM; mode++) begin
      src_mode = mode;
      src_pct = 50;
      for (int cut = 1; cut < 8; cut++) begin
        push_frame();
        for (int k = 0; k < cut; k++) begin
          push_beat(rand_beat(), k == 0, 1'b0, '0);
        end
        push_frame();
        push_frame();
        drain();
        wait_error();
        clear_error();
      end
    end
    note("R5 smp_in_first on beats 1 to 7");

    // LATE FIRST FLAG
    src_mode = SRC_NINE;
    push_frame();
    push_beat(rand_beat(), 1'b0, 1'b0, '0);
    push_frame();
    push_frame();
    drain();
    wait_error();
    clear_error();
    note("late smp_in_first");

    // FIRST FLAG ON EVERY BEAT
    src_mode = SRC_FULL;
    for (int k = 0; k < 8; k++) begin
      push_beat(rand_beat(), 1'b1, 1'b0, '0);
    end
    push_frame();
    drain();
    wait_error();
    clear_error();
    note("smp_in_first on consecutive beats");

    // HELD FIRST BEAT UNDER A FREEZE
    push_frame();
    for (int k = 0; k < 3; k++) begin
      push_beat(rand_beat(), k == 0, 1'b0, '0);
    end
    push_frame();
    push_frame();
    for (int i = 0; i < 60; i++) begin
      d_hold = chance(30);
      step();
    end
    d_hold = 1'b0;
    drain();
    wait_error();
    clear_error();
    note("misplaced smp_in_first held through a freeze");
  endtask

  // ---------------------------------------------------------------------------
  // STREAM RUN
  // ---------------------------------------------------------------------------

  task automatic test_stream();
    power_on();
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_RANDOM;
    src_pct = 70;
    out_mode = OUT_RANDOM;
    out_pct = 70;
    hold_random = 1'b1;
    hold_pct = 2;
    hold_max = 6;
    cal_update("dl", 1, 20);
    wait_busy_low(40000);
    hold_random = 1'b0;
    d_hold = 1'b0;
    out_mode = OUT_ALWAYS;
    drain(20000);
    d_dir = 1'b0;
    note("sample traffic during an update");

    // FULL RATE
    src_auto = 1'b1;
    src_mode = SRC_FULL;
    expect_full = 1'b1;
    run(1500);
    expect_full = 1'b0;
    drain();
    note("back-to-back frames at one beat per cycle");

    // OUTPUT BACKPRESSURE
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    out_mode = OUT_STALLS;
    stall_pct = 8;
    stall_max = 1;
    run(1500);
    stall_max = 3;
    run(1000);
    drain();
    src_auto = 1'b1;
    src_mode = SRC_FULL;
    stall_pct = 1;
    stall_max = 200;
    run(3000);
    out_mode = OUT_ALWAYS;
    drain(8000);
    note("output backpressure of one and many cycles");

    // R6 HOLDS, SHORT AND LONG
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    for (int i = 0; i < 40; i++) begin
      wait_b0();
      run(below(9));
      hold_for(1 + below(3));
    end
    for (int i = 0; i < 6; i++) begin
      wait_b0();
      run(below(12));
      hold_for(100);
      run(30);
    end
    src_mode = SRC_FULL;
    for (int i = 0; i < 6; i++) begin
      wait_b0();
      run(below(12));
      hold_for(20 + below(80));
    end
    drain();
    note("R6 holds of the whole sample path, no beat lost or repeated");

    // EVERYTHING RANDOM
    src_auto = 1'b1;
    src_mode = SRC_RANDOM;
    src_pct = 60;
    out_mode = OUT_RANDOM;
    out_pct = 60;
    hold_random = 1'b1;
    hold_pct = 3;
    hold_max = 10;
    dir_random = 1'b1;
    dir_pct = 2;
    run(4000);
    dir_random = 1'b0;
    hold_random = 1'b0;
    d_hold = 1'b0;
    out_mode = OUT_ALWAYS;
    drain(8000);
    note("random valid, ready, hold and direction");
  endtask

  // ---------------------------------------------------------------------------
  // PACKETS RUN
  // ---------------------------------------------------------------------------

  task automatic send_measurement(int payload);
    for (int i = 0; i <= payload; i++) begin
      if (i <= PAYLOAD_BEATS) begin
        lb_q.push_back({i == payload, lb_mem[meas_start + i][127:0]});
      end else begin
        lb_q.push_back({i == payload, rand128()});
      end
    end
    lb_flush(4000);
  endtask

  task automatic test_packets();
    logic [63:0] saved [4];
    power_on();
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    run(50);

    // UNKNOWN TYPES
    push_header(0, 1'b0);
    push_cfg(0, 64'h1, 1'b0);
    push_cfg(1, 64'h0, 1'b1);
    lb_flush(100);
    wait_error();
    clear_error();
    push_header(8'h7f, 1'b1);
    lb_flush(100);
    wait_error();
    clear_error();
    push_header(8'hff, 1'b0);
    for (int i = 0; i < 10; i++) begin
      lb_q.push_back({i == 9, rand128()});
    end
    lb_flush(100);
    wait_error();
    clear_error();
    note("packets of unknown type");

    // MEASUREMENT LENGTH
    load_case("dl", 1);
    send_measurement(10);
    wait_error();
    clear_error();
    send_measurement(0);
    wait_error();
    clear_error();
    send_measurement(PAYLOAD_BEATS - 1);
    wait_error();
    clear_error();
    send_measurement(PAYLOAD_BEATS + 1);
    wait_error();
    clear_error();
    note("short and long measurements");

    // UNKNOWN ADDRESSES
    push_header(2, 1'b0);
    push_cfg(1, 64'hffff, 1'b0);
    push_cfg(4, 64'h0, 1'b0);
    push_cfg(8'h80, 64'h0, 1'b1);
    lb_flush(100);
    wait_error();
    clear_error();
    push_header(2, 1'b0);
    push_cfg(0, 64'h3, 1'b0);
    push_cfg(6, 64'h0, 1'b1);
    lb_flush(100);
    run(20);
    wait_error();
    clear_error();
    note("configuration writes to unknown addresses");

    // S3 CONFIGURATION AND UPDATE ENABLE CLEARED DURING AN UPDATE
    cal_update("dl", 1, 0);
    run(300);
    saved = staged_reg;
    push_header(2, 1'b0);
    push_cfg(1, 64'h0f0f, 1'b0);
    push_cfg(2, {rand32(), rand32()}, 1'b0);
    push_cfg(3, {rand32(), rand32()}, 1'b0);
    push_cfg(0, 64'h0, 1'b1);
    lb_flush(100);
    wait_busy_low(40000);
    cal_stream("dl", 1, SRC_NINE);
    note("S3 update completes after update enable is cleared");

    // R3 DISCARDED MEASUREMENT, THEN UPDATE ENABLE SET AGAIN
    load_case("dl", 2);
    send_measurement(PAYLOAD_BEATS);
    run(40);
    push_header(2, 1'b0);
    push_cfg(1, saved[1], 1'b0);
    push_cfg(2, saved[2], 1'b0);
    push_cfg(3, saved[3], 1'b0);
    push_cfg(0, 64'h1, 1'b1);
    lb_flush(100);
    d_dir = 1'b1;
    src_auto = 1'b1;
    cal_update("dl", 2, 0);
    wait_busy_low(40000);
    cal_stream("dl", 2, SRC_NINE);
    note("R3 measurement processed after update enable is set again");

    // S3 UPDATE ENABLE CLEARED WHILE A BROADCAST WAITS
    d_dir = 1'b1;
    src_auto = 1'b1;
    cal_update("ul", 1, 0);
    run(20000);
    if (busy_state != BUSY_UPDATE) begin
      fail("update finished while its target bank was active");
      return;
    end
    push_header(2, 1'b0);
    push_cfg(0, 64'h0, 1'b1);
    lb_flush(40);
    load_case("dl", 3);
    send_measurement(PAYLOAD_BEATS);
    push_header(2, 1'b0);
    push_cfg(0, 64'h1, 1'b1);
    lb_flush(40);
    note("S3 payload discarded and update enable set while a broadcast waits");

    // MEASUREMENT HELD OFF BEHIND A BROADCAST
    load_case("dl", 3);
    update_q.push_back(make_update("dl", 3));
    for (int i = 0; i < lb_len; i++) begin
      lb_q.push_back(lb_mem[i]);
    end
    run(600);
    if (lb_q.size() < PAYLOAD_BEATS) begin
      fail("measurement payload not held off during a broadcast");
      return;
    end
    d_dir = 1'b0;
    while (busy_state == BUSY_UPDATE) begin
      step();
      if (cycle > lb_meas_last + 60000) begin
        fail("update did not finish");
        return;
      end
    end
    d_dir = 1'b1;
    lb_flush(4000);
    wait_busy_low(40000);
    note("measurement payload held off until the broadcast finished");
    cal_stream("ul", 1, SRC_NINE);
    cal_stream("dl", 3, SRC_NINE);
  endtask

  // ---------------------------------------------------------------------------
  // RESET RUN
  // ---------------------------------------------------------------------------

  task automatic test_reset();
    // RANDOM START STATE, MINIMUM RESET, FIRST-CYCLE ACCESS
    rand_inputs = 1'b1;
    d_rst_n = 1'b1;
    run(40);
    d_rst_n = 1'b0;
    run(4);
    rand_inputs = 1'b0;
    d_hold = 1'b0;
    d_dir = 1'b0;
    src_mode = SRC_FULL;
    push_frame();
    push_frame();
    push_header(2, 1'b0);
    push_cfg(5, 64'h0, 1'b1);
    d_rst_n = 1'b1;
    wait_init();
    drain();
    lb_flush(100);
    wait_error();
    clear_error();
    note("random start state, minimum reset and access in the first ready cycle");

    // R1 RESET WITH BEATS ON BOTH PORTS
    // The reset falls in mid-packet for a measurement, a configuration and a
    // packet of unknown type, so it meets the receiver in each of its states.
    src_auto = 1'b1;
    src_mode = SRC_FULL;
    for (int kind = 1; kind <= 3; kind++) begin
      d_dir = chance(50);
      run(40 + below(20));
      push_header(kind, 1'b0);
      for (int k = 0; k < 16; k++) begin
        push_cfg(2, {rand32(), rand32()}, k == 15);
      end
      run(3 + kind);

      d_rst_n = 1'b0;
      step();
      if (!(lb_valid && lb_ready && lb_in_pkt && smp_in_valid && smp_in_ready)) begin
        fail("both ports not transferring in mid-packet when rst_n fell");
      end
      step();
      if (!(lb_valid && smp_in_valid)) begin
        fail("no beats offered once the top's reset register fell");
      end
      run(2);

      // new packet through the release and the initialization
      push_header(2, 1'b0);
      push_cfg(9, 64'h0, 1'b1);
      d_rst_n = 1'b1;
      wait_init();
      lb_flush(100);
      wait_error();
      clear_error();
    end
    drain();
    note("R1 reset with beats offered on both ports");

    // MINIMUM RESET ALONE
    run(30);
    reset_pulse(4);
    wait_init();
    run(30);
    note("minimum-length reset while idle");

    // SEVERAL RESETS IN TRAFFIC
    for (int i = 0; i < 4; i++) begin
      src_auto = 1'b1;
      src_mode = SRC_RANDOM;
      src_pct = 80;
      out_mode = OUT_RANDOM;
      out_pct = 80;
      d_dir = chance(50);
      run(60 + below(400));
      reset_pulse(4 + below(6));
      out_mode = OUT_ALWAYS;
      wait_init();
    end
    src_auto = 1'b1;
    run(200);
    drain();
    note("resets in mid-traffic");

    // R1 RESET DURING A HOLD
    for (int i = 0; i < 3; i++) begin
      src_auto = 1'b1;
      src_mode = SRC_FULL;
      d_dir = i[0];
      run(40 + below(20));
      d_hold = 1'b1;
      run(3);
      src_auto = 1'b0;
      reset_pulse(4);
      run(i * 40);
      d_hold = 1'b0;
      wait_init();
      src_auto = 1'b1;
      run(100);
      drain();
    end
    note("R1 reset during tdd_hold");

    // RESET AFTER, DURING AND AMID AN UPDATE
    d_dir = 1'b1;
    src_auto = 1'b1;
    src_mode = SRC_NINE;
    cal_update("dl", 1, 0);
    wait_busy_low(40000);
    drain();
    d_dir = 1'b0;
    push_frame();
    push_frame();
    drain();
    reset_pulse(5);
    wait_init();
    push_frame();
    push_frame();
    drain();
    note("identity taps after a reset that follows an update");
    d_dir = 1'b1;
    cal_update("dl", 1, 0);
    run(3000);
    reset_pulse(4);
    wait_init();
    run(200);
    d_dir = 1'b0;
    push_frame();
    drain();
    note("reset during an update");
    cal_queue("dl", 1, 0);
    while (lb_q.size() > lb_len - 400) begin
      step();
    end
    reset_pulse(4);
    wait_init();
    push_header(2, 1'b0);
    push_cfg(9, 64'h0, 1'b1);
    lb_flush(100);
    wait_error();
    clear_error();
    note("reset in the middle of a measurement");
    note("R4 beam-weight stages through every reset");
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.904;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    skew_ns = period_ns / 8.0;
    rng = new(seed);
    cycle_limit = 400000;
    latency_ref = -1;
    workload_latency = -1;
    last_flush = -1;
    release_cycle = -1;
    error_grace = -1;
    bcast_until = -1;
    lb_meas_last = -1;
    busy_state = BUSY_OFF;
    d_rst_n = 1'b0;
    d_out_ready = 1'b1;
    out_mode = OUT_ALWAYS;
    src_mode = SRC_OFF;
    taps_identity();
    rst_n = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_first = 1'b0;
    smp_in_data = '0;
    smp_out_ready = 1'b1;
    lb_valid = 1'b0;
    lb_last = 1'b0;
    lb_data = '0;
    bw_in_valid = 1'b0;
    bw_in_data = '0;
    tdd_dir = 1'b0;
    tdd_hold = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      cycle_loop();
    join_none
    $display("BENCH test %s seed %0d period %.3f ns taps %0d", test_name, seed, period_ns, TAPS);
    case (test_name)
      "workload": test_workload();
      "calib": test_calib();
      "ctrl": test_ctrl();
      "frames": test_frames();
      "stream": test_stream();
      "packets": test_packets();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      drain();
      run(20);
    end
    if (!failed && reset_count == 0) begin
      fail("no reset seen");
    end
    if (!failed) begin
      $display("BENCH cycles %0d, output beats %0d, frames with an exact bank %0d, other frames %0d, beats timed %0d, accounts at most %0d",
               cycle, out_beats, exact_frames, open_frames, timed_beats, most_accounts);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
