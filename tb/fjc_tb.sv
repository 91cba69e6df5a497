module fjc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fjc_tb_pkg::*;

  localparam real NEVER = 1.0e12;
  localparam real LONG_AGO = -1.0e12;

  // CLOCKS
  real  clk_period = 0.6779;
  logic clk = 1'b1;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset, so that its edges walk across those of the core clock.
  initial begin
    #3.141;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // DESIGN
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         adc_valid = 1'b0;
  logic [767:0] adc_data = '0;
  logic         dly_valid = 1'b0;
  logic [9:0]   dly_word = '0;
  logic         dly_sync = 1'b0;
  logic         out_valid;
  logic [959:0] out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  fjc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .dly_valid   (dly_valid),
    .dly_word    (dly_word),
    .dly_sync    (dly_sync),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    reports = 0;
  int    checks_failed = 0;
  int    edge_count = 0;
  bit    core_judging = 1'b0;
  bit    apb_judging = 1'b0;
  int    reset_edges = 0;

  function automatic void mismatch(string text);
    errors++;
    if (reports < 40) begin
      $display("MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, edge_count, text);
      reports++;
    end
  endfunction

  function automatic void named_check(string name, bit passed, string detail);
    if (passed) begin
      $display("CHECK %s: pass (%s)", name, detail);
    end else begin
      $display("CHECK %s: FAIL (%s)", name, detail);
      checks_failed++;
    end
  endfunction

  // EDGE LOG
  localparam int LOG = 64;
  localparam int TRACE = 32;

  logic [767:0] log_data [LOG];
  bit           log_valid [LOG];      // block taken at this edge
  byte          log_alive [LOG];      // 0 not due, 1 due at the output, 2 either
  int           log_word [LOG];       // delay word in force after this edge
  bit           log_seen [LOG];       // a word was taken since the core reset
  bit           log_reset [LOG];
  bit           log_test [LOG];
  int           log_idle [LOG];       // empty slots just before this block
  real          log_time [LOG];

  // POINTER HYPOTHESES
  // Each hypothesis is one possible course of the row pointer and the configuration
  // in force. They branch where a configuration may or may not have crossed yet, and
  // every compared block prunes them.
  localparam int HYPOTHESES = 256;
  localparam int TRACE_USED = LATENCY + SYNC_LEAD;   // entries still read by a later check
  localparam logic [7:0] ROW_UNKNOWN = 8'hFF;

  int         hyp_count = 0;
  int         hyp_peak = 0;
  int         hyp_ptr [HYPOTHESES];
  int         hyp_rows [HYPOTHESES];
  logic [1:0] hyp_en [HYPOTHESES];     // 2 where the enable is not known
  int         hyp_snap [HYPOTHESES];
  bit         hyp_lost [HYPOTHESES];   // rows unknown until the next strobe
  real        hyp_adopted [HYPOTHESES];
  real        hyp_pending [HYPOTHESES];  // earliest time the core can have held this configuration
  logic [9:0] hyp_trace [HYPOTHESES][TRACE];

  int         new_count;
  int         new_ptr [HYPOTHESES];
  int         new_rows [HYPOTHESES];
  logic [1:0] new_en [HYPOTHESES];
  int         new_snap [HYPOTHESES];
  bit         new_lost [HYPOTHESES];
  real        new_adopted [HYPOTHESES];
  real        new_pending [HYPOTHESES];
  logic [9:0] new_trace [HYPOTHESES][TRACE];

  // CONFIGURATIONS SENT FROM APB
  bit  snap_en [$];
  int  snap_rows [$];
  real snap_time [$];
  int cfg_floor = 0;

  // CORE MODEL
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  bit core_in_reset = 1'b0;
  int reset_snap = 0;
  bit sync_q = 1'b0;
  int word_q = 0;
  bit word_seen = 1'b0;
  int idle_run = 0;

  // TABLE MODEL
  int  tbl_value [ENTRIES];
  int  tbl_old [ENTRIES];
  bit  tbl_known [ENTRIES];
  bit  tbl_old_known [ENTRIES];
  real tbl_time [ENTRIES];

  // APB MODEL
  bit  apb_en = 1'b0;
  int  apb_rows = 0;
  int  apb_entry = 0;
  int  apb_row = 0;
  bit  apb_sync1 = 1'b0;
  bit  apb_sync2 = 1'b0;
  bit  apb_reset_edge = 1'b0;
  bit  apb_in_reset = 1'b0;

  // STICKY FLAGS (0 STROBE_SEEN, 1 SAT_SEEN)
  typedef struct {
    real issue;
    real effect_end;
    real visible;
    bit  certain;
    bit  by_write;
  } clear_t;

  typedef struct {
    real start;
    real first_stop;
    real stop;
    bit  certain;
  } event_t;

  clear_t flag_clears [2][$];
  event_t flag_events [2][$];
  bit     flag_run_open [2];
  int     core_clear_index [2];
  int     apb_clear_index [2];
  int     flag_last_expect [2];

  // TIMES OF RESETS AND WRITES
  real core_fall_time = LONG_AGO;
  real core_rise_time = LONG_AGO;
  real apb_fall_time = LONG_AGO;
  real apb_ready_time = LONG_AGO;
  real reset_anchor = LONG_AGO;
  real busy_bound = NEVER;

  // TRAFFIC SETTINGS
  typedef struct {
    bit           valid;
    bit           use_data;
    logic [767:0] data;
    int           word_mode;     // 0 as the settings say, 1 this word, 2 none
    int           word;
    bit           sync;
    bit           reset;         // rst_n low across this edge alone
  } cycle_t;

  cycle_t script [$];
  int     valid_percent = 0;
  int     data_mode = 0;         // 0 random, 1 zero, 2 full scale
  int     word_percent = 0;
  int     word_low = -128;
  int     word_high = 127;
  bit     word_hold = 1'b0;
  bit     strobe_request = 1'b0;
  bit     core_reset_hold = 1'b0;
  bit     test_mode_request = 1'b0;

  // VECTORS
  logic [783:0] vector_stim [400];
  logic [963:0] vector_expect [400];
  logic [31:0]  vector_config [2];
  logic [11:0]  vector_table [ENTRIES];
  bit           vector_mode = 1'b0;
  int           vector_start = 0;
  int           vector_lines = 0;
  int           vector_compared = 0;

  // STATISTICS
  int  blocks_checked = 0;
  int  samples_checked = 0;
  int  samples_unchecked = 0;
  int  wrap_hits [4][2];
  int  zero_tap_samples = 0;
  int  lone_blocks = 0;
  int  odd_gap_blocks = 0;
  int  output_changes = 0;
  bit  measuring = 1'b0;
  int  measure_cycles = 0;
  int  measure_blocks = 0;
  int  worked_edge = -1000;
  int  worked_seen = 0;
  int  test_edge = -1000;
  int  test_mode_checks = 0;
  int  hold_checks_after_reset = 0;
  int  hold_failures = 0;

  // OBSERVED OUTPUTS
  logic         obs_valid;
  logic [959:0] obs_data;
  logic [959:0] hold_data;
  bit           hold_armed = 1'b0;

  // TABLE AND CONFIGURATION MODEL

  function automatic void write_table(int index, int value);
    tbl_old[index] = tbl_value[index];
    tbl_old_known[index] = tbl_known[index];
    tbl_value[index] = value;
    tbl_known[index] = 1'b1;
    tbl_time[index] = $realtime;
  endfunction

  // The entries that a read at read_time can return. A read close to a write
  // may return the old or the new value. Returns 0 where the entry is unknown.
  function automatic int jitter_options(logic [9:0] key, int sample, real read_time, output int options [3]);
    int count;
    int index;
    logic [1:0] enable;
    logic [7:0] row;

    enable = key[9:8];
    row = key[7:0];
    count = 0;
    options[0] = 0;
    options[1] = 0;
    options[2] = 0;
    if (enable == 2'd0) begin
      options[0] = 0;
      return 1;
    end
    if (row == ROW_UNKNOWN)
      return 0;
    index = int'(row) * SAMPLES + sample;
    if (enable == 2'd2) begin
      options[count] = 0;
      count++;
    end
    if (read_time > tbl_time[index] + 2.5 * PCLK_NS) begin
      if (!tbl_known[index])
        return 0;
      options[count] = tbl_value[index];
      count++;
    end else if (read_time < tbl_time[index] - 1.0) begin
      if (!tbl_old_known[index])
        return 0;
      options[count] = tbl_old[index];
      count++;
    end else begin
      if (!tbl_known[index] || !tbl_old_known[index])
        return 0;
      options[count] = tbl_old[index];
      count++;
      options[count] = tbl_value[index];
      count++;
    end
    return count;
  endfunction

  function automatic void take_snapshot(bit enable, int rows);
    snap_en.push_back(enable);
    snap_rows.push_back(rows);
    snap_time.push_back($realtime);
  endfunction

  function automatic logic [1:0] lost_enable(int first);
    for (int j = first; j < snap_en.size(); j++)
      if (snap_en[j])
        return 2'd2;
    return 2'd0;
  endfunction

  // STICKY FLAG MODEL

  function automatic void add_clear(int flag, real issue, real effect_end, real visible, bit certain, bit by_write);
    clear_t point;
    point.issue = issue;
    point.effect_end = effect_end;
    point.visible = visible;
    point.certain = certain;
    point.by_write = by_write;
    flag_clears[flag].push_back(point);
    flag_run_open[flag] = 1'b0;
  endfunction

  function automatic void add_event(int flag, real start, real stop, bit certain);
    event_t item;
    int last;
    last = flag_events[flag].size() - 1;
    if (flag_run_open[flag] && last >= 0 && flag_events[flag][last].certain == certain
        && start <= flag_events[flag][last].stop + 2.0) begin
      item = flag_events[flag][last];
      if (stop > item.stop)
        item.stop = stop;
      flag_events[flag][last] = item;
      return;
    end
    item.start = start;
    item.first_stop = stop;
    item.stop = stop;
    item.certain = certain;
    flag_events[flag].push_back(item);
    flag_run_open[flag] = 1'b1;
  endfunction

  function automatic void clear_by_write(int flag);
    real now;
    int last;
    bit certain;
    now = $realtime;
    certain = 1'b1;
    last = flag_clears[flag].size() - 1;
    // A second clear while the first is under way is ignored, and the first may end at any time.
    if (last >= 0 && flag_clears[flag][last].by_write && now < flag_clears[flag][last].visible)
      certain = 1'b0;
    add_clear(flag, now, now + CLEAR_TAKE_NS, now + CLEAR_DONE_NS, certain, 1'b1);
  endfunction

  // 1 where the flag must read 1 in a read whose setup phase ends at time read_time,
  // 0 where it must read 0, and -1 where either value is allowed.
  function automatic int flag_expect(int flag, real read_time, bit after_clear);
    real bound;
    real visible;
    int latest;

    if (after_clear)
      return 0;

    bound = LONG_AGO;
    visible = LONG_AGO;
    latest = -1;
    for (int i = 0; i < flag_clears[flag].size(); i++) begin
      if (flag_clears[flag][i].effect_end > bound)
        bound = flag_clears[flag][i].effect_end;
      if (flag_clears[flag][i].visible > visible)
        visible = flag_clears[flag][i].visible;
      if (flag_clears[flag][i].certain && (latest < 0 || flag_clears[flag][i].issue >= flag_clears[flag][latest].issue))
        latest = i;
    end

    if (read_time >= visible)
      for (int i = 0; i < flag_events[flag].size(); i++)
        if (flag_events[flag][i].certain && flag_events[flag][i].start > bound
            && flag_events[flag][i].first_stop + FLAG_SHOW_NS <= read_time)
          return 1;

    if (latest >= 0 && read_time >= flag_clears[flag][latest].visible) begin
      for (int i = 0; i < flag_events[flag].size(); i++)
        if (flag_events[flag][i].stop >= flag_clears[flag][latest].issue - 10.0)
          return -1;
      return 0;
    end
    return -1;
  endfunction

  // POINTER MODEL

  function automatic void add_child(int parent, int ptr, int rows, logic [1:0] enable, int snap, bit lost,
                                    real adopted, real pending, logic [7:0] row, int slot);
    logic [9:0] entry;
    bit same;
    entry = enable == 2'd0 ? 10'd0 : {enable, row};
    for (int i = 0; i < new_count; i++) begin
      if (new_ptr[i] != ptr || new_rows[i] != rows || new_en[i] != enable || new_lost[i] != lost)
        continue;
      same = (new_trace[i][slot] == entry);
      for (int age = 1; age < TRACE_USED && same; age++)
        if (new_trace[i][(slot - age) & (TRACE - 1)] != hyp_trace[parent][(slot - age) & (TRACE - 1)])
          same = 1'b0;
      if (same) begin
        if (snap < new_snap[i])
          new_snap[i] = snap;
        if (adopted < new_adopted[i])
          new_adopted[i] = adopted;
        if (pending < new_pending[i])
          new_pending[i] = pending;
        return;
      end
    end
    if (new_count == HYPOTHESES) begin
      mismatch("bench model: more pointer hypotheses than it can hold");
      return;
    end
    new_ptr[new_count] = ptr;
    new_rows[new_count] = rows;
    new_en[new_count] = enable;
    new_snap[new_count] = snap;
    new_lost[new_count] = lost;
    new_adopted[new_count] = adopted;
    new_pending[new_count] = pending;
    new_trace[new_count] = hyp_trace[parent];
    new_trace[new_count][slot] = entry;
    new_count++;
  endfunction

  // The holding register on the APB side changes at most once a pclk cycle, so the
  // configuration that the core holds cannot change twice within 10 ns.
  function automatic void step_hypotheses(int c, bit strobe);
    int  slot;
    int  low;
    real now;
    real pending;
    slot = c & (TRACE - 1);
    now = log_time[c & (LOG - 1)];
    new_count = 0;
    for (int h = 0; h < hyp_count; h++) begin
      if (hyp_lost[h] && !strobe) begin
        add_child(h, 0, 0, lost_enable(hyp_snap[h]), hyp_snap[h], 1'b1, hyp_adopted[h], hyp_pending[h], ROW_UNKNOWN, slot);
      end else if (strobe || hyp_ptr[h] == hyp_rows[h]) begin
        low = hyp_snap[h] > cfg_floor ? hyp_snap[h] : cfg_floor;
        for (int j = low; j < snap_en.size(); j++) begin
          pending = hyp_pending[h];
          if (j != hyp_snap[h]) begin
            if (now < hyp_pending[h] + PCLK_NS && !hyp_lost[h] && hyp_snap[h] >= cfg_floor)
              continue;
            pending = hyp_adopted[h] > snap_time[j] ? hyp_adopted[h] : snap_time[j];
          end
          add_child(h, 0, snap_rows[j], {1'b0, snap_en[j]}, j, 1'b0, now, pending, 8'd0, slot);
        end
      end else begin
        add_child(h, hyp_ptr[h] + 1, hyp_rows[h], hyp_en[h], hyp_snap[h], 1'b0, hyp_adopted[h], hyp_pending[h],
                  8'(hyp_ptr[h] + 1), slot);
      end
    end
    for (int i = 0; i < new_count; i++) begin
      hyp_ptr[i] = new_ptr[i];
      hyp_rows[i] = new_rows[i];
      hyp_en[i] = new_en[i];
      hyp_snap[i] = new_snap[i];
      hyp_lost[i] = new_lost[i];
      hyp_adopted[i] = new_adopted[i];
      hyp_pending[i] = new_pending[i];
      hyp_trace[i] = new_trace[i];
    end
    hyp_count = new_count;
    if (hyp_count > hyp_peak)
      hyp_peak = hyp_count;
  endfunction

  function automatic void keep_hypotheses(bit keep [HYPOTHESES]);
    int count;
    count = 0;
    for (int h = 0; h < hyp_count; h++) begin
      if (!keep[h])
        continue;
      hyp_ptr[count] = hyp_ptr[h];
      hyp_rows[count] = hyp_rows[h];
      hyp_en[count] = hyp_en[h];
      hyp_snap[count] = hyp_snap[h];
      hyp_lost[count] = hyp_lost[h];
      hyp_adopted[count] = hyp_adopted[h];
      hyp_pending[count] = hyp_pending[h];
      hyp_trace[count] = hyp_trace[h];
      count++;
    end
    hyp_count = count;
  endfunction

  // A read of BUSY = 0 means that the core holds the latest configuration, and
  // every pass that begins after the read takes it.
  function automatic void close_window(real read_time);
    bit keep [HYPOTHESES];
    int kept;
    cfg_floor = snap_en.size() - 1;
    kept = 0;
    for (int h = 0; h < hyp_count; h++) begin
      keep[h] = hyp_lost[h] || hyp_adopted[h] <= read_time
                || (hyp_en[h] == {1'b0, snap_en[cfg_floor]} && hyp_rows[h] == snap_rows[cfg_floor]);
      if (keep[h])
        kept++;
    end
    if (kept == 0)
      mismatch("bench model: no pointer hypothesis takes the configuration read as delivered");
    else
      keep_hypotheses(keep);
  endfunction

  // OUTPUT MODEL

  // Compares the block taken at edge e with the outputs for one row and enable.
  // mode 0 only answers, mode 1 prints what differs, mode 2 counts statistics.
  function automatic bit block_fits(int e, logic [9:0] key, int mode);
    int  taps [2][52];
    int  options [3];
    int  count;
    int  word;
    real read_time;
    bit  earlier_valid;
    bit  later_valid;
    bit  all_fit;
    bit  fits;
    int  delay;
    int  k;
    int  mu;
    int  m;
    int  yi;
    int  yq;
    int  seen_i;
    int  seen_q;
    int  printed;
    logic [767:0] own;
    logic [767:0] earlier;
    logic [767:0] later;

    own = log_data[e & (LOG - 1)];
    earlier = log_data[(e - 1) & (LOG - 1)];
    later = log_data[(e + 1) & (LOG - 1)];
    earlier_valid = log_valid[(e - 1) & (LOG - 1)];
    later_valid = log_valid[(e + 1) & (LOG - 1)];
    word = log_word[(e - DLY_LEAD) & (LOG - 1)];
    read_time = log_time[(e - SYNC_LEAD + 2) & (LOG - 1)];

    for (int channel = 0; channel < 2; channel++) begin
      for (int i = -2; i < 50; i++) begin
        if (i < 0)
          taps[channel][i + 2] = earlier_valid ? input_sample(earlier, i + SAMPLES, channel) : 0;
        else if (i >= SAMPLES)
          taps[channel][i + 2] = later_valid ? input_sample(later, i - SAMPLES, channel) : 0;
        else
          taps[channel][i + 2] = input_sample(own, i, channel);
      end
    end

    all_fit = 1'b1;
    printed = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      count = jitter_options(key, n, read_time, options);
      if (count == 0) begin
        if (mode == 2)
          samples_unchecked++;
        continue;
      end
      seen_i = output_sample(obs_data, n, 0);
      seen_q = output_sample(obs_data, n, 1);
      fits = 1'b0;
      yi = 0;
      yq = 0;
      delay = 0;
      for (int o = 0; o < count && !fits; o++) begin
        delay = form_delay(word, options[o]);
        k = delay < 0 ? -1 : 0;
        mu = delay & 255;
        m = n - k + 2;
        yi = interpolate(taps[0][m + 1], taps[0][m], taps[0][m - 1], taps[0][m - 2], mu);
        yq = interpolate(taps[1][m + 1], taps[1][m], taps[1][m - 1], taps[1][m - 2], mu);
        fits = (yi == seen_i) && (yq == seen_q) && !$isunknown(obs_data[20 * n +: 20]);
      end
      if (!fits) begin
        all_fit = 1'b0;
        if (mode == 0)
          return 1'b0;
        if (mode == 1 && printed < 4) begin
          mismatch($sformatf("block of core cycle %0d, sample %0d: expected I %0d Q %0d (delay %0d, row %0d, enable %0d), seen I %0d Q %0d",
                             e, n, yi, yq, delay, key[7:0], key[9:8], seen_i, seen_q));
          printed++;
        end
      end
      if (mode == 2) begin
        samples_checked++;
        delay = form_delay(word, options[0]);
        k = delay < 0 ? 1 : 0;
        m = delay < 0 ? n + 1 : n;
        if (count == 1 && earlier_valid && later_valid) begin
          if (n == 0) wrap_hits[0][k]++;
          if (n == 1) wrap_hits[1][k]++;
          if (n == 46) wrap_hits[2][k]++;
          if (n == 47) wrap_hits[3][k]++;
        end
        if ((m - 2 < 0 && !earlier_valid) || (m + 1 >= SAMPLES && !later_valid))
          zero_tap_samples++;
      end
    end
    if (mode == 2) begin
      blocks_checked++;
      if (!earlier_valid && !later_valid)
        lone_blocks++;
      if (log_idle[e & (LOG - 1)] % 2 == 1 && key[9:8] == 2'd1)
        odd_gap_blocks++;
    end
    return all_fit;
  endfunction

  function automatic void check_data(int e);
    logic [9:0] keys [HYPOTHESES];
    bit         key_fits [HYPOTHESES];
    bit         keep [HYPOTHESES];
    int         key_of [HYPOTHESES];
    int         key_count;
    int         first_fit;
    int         slot;
    int         found;

    slot = (e - SYNC_LEAD + 1) & (TRACE - 1);
    key_count = 0;
    for (int h = 0; h < hyp_count; h++) begin
      found = -1;
      for (int k = 0; k < key_count; k++)
        if (keys[k] == hyp_trace[h][slot])
          found = k;
      if (found < 0) begin
        keys[key_count] = hyp_trace[h][slot];
        found = key_count;
        key_count++;
      end
      key_of[h] = found;
    end

    first_fit = -1;
    for (int k = 0; k < key_count; k++) begin
      key_fits[k] = block_fits(e, keys[k], 0);
      if (key_fits[k] && first_fit < 0)
        first_fit = k;
    end

    if (first_fit < 0) begin
      mismatch($sformatf("out_data of the block of core cycle %0d fits none of %0d pointer hypotheses", e, key_count));
      if (key_count > 0)
        void'(block_fits(e, keys[0], 1));
      return;
    end

    for (int h = 0; h < hyp_count; h++)
      keep[h] = key_fits[key_of[h]];
    keep_hypotheses(keep);
    void'(block_fits(e, keys[first_fit], 2));
  endfunction

  // CORE SIDE, ONCE A CYCLE

  function automatic int edges_since_reset(int c);
    for (int b = 1; b < LOG; b++)
      if (log_reset[(c - b) & (LOG - 1)])
        return b;
    return LOG;
  endfunction

  function automatic bit hold_after_reset(int c);
    return edges_since_reset(c) <= LATENCY + 1;
  endfunction

  function automatic string hold_context(int c);
    int since;
    since = edges_since_reset(c);
    if (since >= LOG)
      return "no core reset in the last 64 edges";
    return $sformatf("the core reset last acted %0d edges before", since);
  endfunction

  // What a receiver samples at edge c: the block taken at edge c - LATENCY.
  function automatic void observe(int c);
    int  e;
    byte due;
    logic [963:0] line;
    logic [959:0] previous;
    bit  quiet;
    bit  first_reset;

    obs_valid = out_valid;
    obs_data = out_data;
    if (!core_judging)
      return;
    e = c - LATENCY;
    due = log_alive[e & (LOG - 1)];

    if (measuring) begin
      measure_cycles++;
      if (obs_valid === 1'b1)
        measure_blocks++;
    end

    if ($isunknown(obs_valid))
      mismatch("out_valid is unknown");
    else if (due == 1 && obs_valid !== 1'b1)
      mismatch($sformatf("out_valid is 0, but the block of core cycle %0d is due", e));
    else if (due == 0 && obs_valid === 1'b1)
      mismatch($sformatf("out_valid is 1, but no block was taken at core cycle %0d", e));

    if (obs_valid === 1'b1 && due != 0)
      check_data(e);

    if (vector_mode && c >= vector_start && c - vector_start < vector_lines) begin
      line = vector_expect[c - vector_start];
      vector_compared++;
      if (obs_valid !== line[960])
        mismatch($sformatf("vector line %0d: out_valid %0b, expected %0b", c - vector_start, obs_valid, line[960]));
      else if (line[960] && obs_data !== line[959:0])
        for (int n = 0; n < SAMPLES; n++)
          if (obs_data[20 * n +: 20] !== line[20 * n +: 20])
            mismatch($sformatf("vector line %0d, sample %0d: I %0d Q %0d, expected I %0d Q %0d", c - vector_start, n,
                               output_sample(obs_data, n, 0), output_sample(obs_data, n, 1),
                               output_sample(line[959:0], n, 0), output_sample(line[959:0], n, 1)));
    end

    previous = hold_data;

    // out_data holds while out_valid is 0
    // A block in flight may still reach out_data at the second edge after rst_n
    // falls, where out_valid is left open. That edge is skipped, and so is every
    // edge after one at which test_mode held the clock gates open.
    first_reset = log_reset[(c - 1) & (LOG - 1)] && !log_reset[(c - 2) & (LOG - 1)];
    quiet = !first_reset && !log_test[(c - 1) & (LOG - 1)];
    if (obs_valid === 1'b0 && hold_armed && quiet && obs_data !== hold_data) begin
      mismatch($sformatf("out_data changed while out_valid is 0 (%0s)", hold_context(c)));
      hold_failures++;
    end
    if (obs_valid === 1'b0 && hold_armed && quiet && hold_after_reset(c))
      hold_checks_after_reset++;
    if (obs_valid === 1'b1)
      hold_armed = 1'b1;
    hold_data = obs_data;

    if (c == worked_edge + LATENCY) begin
      for (int n = 0; n < SAMPLES; n += 25)
        for (int channel = 0; channel < 2; channel++)
          if (obs_valid === 1'b1 && output_sample(obs_data, n, channel) == 15)
            worked_seen++;
          else
            mismatch($sformatf("worked example: sample %0d channel %0d is %0d, not 15", n, channel,
                               output_sample(obs_data, n, channel)));
    end

    if (test_edge > 0 && c > test_edge && c <= test_edge + 12) begin
      if (c < test_edge + 10 && obs_data !== previous)
        mismatch("out_data changed before test_mode could reach the output register");
      if (c < test_edge + 10 && obs_data == '0)
        mismatch("out_data is 0 too early after test_mode");
      if (c >= test_edge + 10 && obs_data !== '0)
        mismatch($sformatf("out_data is not 0 at %0d cycles after test_mode rose", c - test_edge));
      test_mode_checks++;
    end
  endfunction

  function automatic logic [767:0] random_block(int mode);
    logic [767:0] block;
    logic [31:0] bits;
    for (int i = 0; i < 24; i++) begin
      bits = $urandom();
      if (mode == 2)
        for (int b = 0; b < 4; b++)
          bits[8 * b +: 8] = bits[8 * b] ? (bits[8 * b + 1] ? 8'h80 : 8'h81) : (bits[8 * b + 1] ? 8'h7F : 8'h7E);
      block[32 * i +: 32] = mode == 1 ? 32'd0 : bits;
    end
    return block;
  endfunction

  function automatic void random_word();
    if (int'($urandom_range(99)) < word_percent) begin
      dly_valid = 1'b1;
      dly_word = 10'(word_low + int'($urandom_range(word_high - word_low)));
    end else begin
      dly_valid = 1'b0;
      dly_word = word_hold ? 10'(word_q) : 10'($urandom());
    end
  endfunction

  function automatic void drive(int c);
    cycle_t cycle;
    logic [783:0] line;

    if (core_reset_hold && rst_n) begin
      rst_n = 1'b0;
      core_fall_time = $realtime;
    end else if (!core_reset_hold && !rst_n) begin
      rst_n = 1'b1;
      core_rise_time = $realtime;
      reset_anchor = $realtime;
      busy_bound = NEVER;
    end
    test_mode = test_mode_request;

    if (script.size() > 0) begin
      cycle = script.pop_front();
      adc_valid = cycle.valid;
      adc_data = cycle.use_data ? cycle.data : random_block(data_mode);
      if (cycle.word_mode == 0) begin
        random_word();
      end else if (cycle.word_mode == 1) begin
        dly_valid = 1'b1;
        dly_word = 10'(cycle.word);
      end else begin
        dly_valid = 1'b0;
        dly_word = word_hold ? 10'(word_q) : 10'($urandom());
      end
      dly_sync = cycle.sync;
      if (cycle.reset) begin
        rst_n = 1'b0;
        core_fall_time = $realtime;
      end
    end else if (vector_mode && c >= vector_start && c - vector_start < vector_lines) begin
      line = vector_stim[c - vector_start];
      adc_data = line[767:0];
      adc_valid = line[768];
      dly_word = line[778:769];
      dly_valid = line[779];
      dly_sync = line[780];
    end else begin
      adc_valid = int'($urandom_range(99)) < valid_percent;
      adc_data = random_block(data_mode);
      random_word();
      dly_sync = strobe_request;
      strobe_request = 1'b0;
    end
  endfunction

  function automatic void saturation_events(int c);
    logic [9:0] key;
    logic [9:0] done [HYPOTHESES];
    int  done_count;
    int  word;
    int  options [3];
    int  count;
    real read_time;
    bit  all_certain;
    bit  any_possible;
    bit  certain;
    bit  possible;
    bit  every;
    bit  some;
    bit  repeated;

    if (!log_seen[(c - DLY_LEAD) & (LOG - 1)])
      return;
    word = log_word[(c - DLY_LEAD) & (LOG - 1)];
    read_time = log_time[(c - SYNC_LEAD + 2) & (LOG - 1)];
    all_certain = hyp_count > 0;
    any_possible = 1'b0;
    done_count = 0;
    for (int h = 0; h < hyp_count; h++) begin
      key = hyp_trace[h][(c - SYNC_LEAD + 1) & (TRACE - 1)];
      repeated = 1'b0;
      for (int d = 0; d < done_count; d++)
        if (done[d] == key)
          repeated = 1'b1;
      if (repeated)
        continue;
      done[done_count] = key;
      done_count++;
      certain = 1'b0;
      possible = 1'b0;
      if (key[9:8] == 2'd0) begin
        certain = saturates(word, 0);
        possible = certain;
      end else begin
        for (int n = 0; n < SAMPLES; n++) begin
          count = jitter_options(key, n, read_time, options);
          if (count == 0) begin
            possible = 1'b1;
            continue;
          end
          every = 1'b1;
          some = 1'b0;
          for (int o = 0; o < count; o++) begin
            every &= saturates(word, options[o]);
            some |= saturates(word, options[o]);
          end
          certain |= every;
          possible |= some;
        end
      end
      all_certain &= certain;
      any_possible |= possible;
    end
    if (all_certain)
      add_event(1, log_time[(c - 6) & (LOG - 1)], log_time[c & (LOG - 1)], 1'b1);
    else if (any_possible)
      add_event(1, log_time[(c - 6) & (LOG - 1)], log_time[c & (LOG - 1)], 1'b0);
  endfunction

  function automatic void core_reset_edge(int c);
    if (!core_in_reset) begin
      core_in_reset = 1'b1;
      for (int b = c - 11; b <= c; b++)
        log_alive[b & (LOG - 1)] = 0;
      if (log_alive[(c - 12) & (LOG - 1)] == 1)
        log_alive[(c - 12) & (LOG - 1)] = 2;
      take_snapshot(1'b0, 0);
      reset_snap = snap_en.size() - 1;
      take_snapshot(apb_en, apb_rows);
      cfg_floor = reset_snap;
      for (int f = 0; f < 2; f++) begin
        add_clear(f, core_fall_time, NEVER, core_fall_time + BUSY_RESET_NS, 1'b1, 1'b0);
        core_clear_index[f] = flag_clears[f].size() - 1;
      end
    end else begin
      for (int b = c - 12; b <= c; b++)
        log_alive[b & (LOG - 1)] = 0;
    end
    reset_edges++;
    if (reset_edges >= 2)
      core_judging = 1'b1;
    sync_q = 1'b0;
    word_q = 0;
    word_seen = 1'b0;
    hyp_count = 1;
    hyp_ptr[0] = 0;
    hyp_rows[0] = 0;
    hyp_en[0] = 2'd0;
    hyp_snap[0] = reset_snap;
    hyp_lost[0] = 1'b1;
    hyp_adopted[0] = LONG_AGO;
    hyp_pending[0] = LONG_AGO;
    hyp_trace[0][c & (TRACE - 1)] = {2'd0, 8'd0};
  endfunction

  function automatic void model_edge(int c);
    int  slot;
    bit  reset_now;
    clear_t point;

    slot = c & (LOG - 1);
    if (!rst_n) begin
      core_sync1 = 1'b0;
      core_sync2 = 1'b0;
    end
    // test_mode takes rst_n past the synchronizer
    reset_now = test_mode === 1'b1 ? !rst_n : !core_sync2;
    if (rst_n) begin
      core_sync2 = core_sync1;
      core_sync1 = 1'b1;
    end

    log_time[slot] = $realtime + clk_period / 2.0;
    log_reset[slot] = reset_now;
    log_test[slot] = test_mode;
    log_data[slot] = adc_data;
    log_valid[slot] = adc_valid === 1'b1 && !reset_now;
    log_alive[slot] = log_valid[slot] ? 1 : 0;
    log_idle[slot] = idle_run;
    if (log_valid[slot])
      idle_run = 0;
    else
      idle_run++;

    if (reset_now) begin
      core_reset_edge(c);
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        for (int f = 0; f < 2; f++) begin
          point = flag_clears[f][core_clear_index[f]];
          point.effect_end = log_time[(c - 1) & (LOG - 1)];
          flag_clears[f][core_clear_index[f]] = point;
        end
      end
      step_hypotheses(c, sync_q);
      sync_q = dly_sync === 1'b1;
      if (sync_q)
        add_event(0, log_time[slot], log_time[slot] + 2.0 * clk_period, 1'b1);
      if (dly_valid === 1'b1) begin
        word_q = word_value(dly_word);
        word_seen = 1'b1;
      end
    end
    log_word[slot] = word_q;
    log_seen[slot] = word_seen;
    if (!reset_now)
      saturation_events(c);
  endfunction

  always @(negedge clk) begin
    edge_count = edge_count + 1;
    observe(edge_count);
    drive(edge_count);
    model_edge(edge_count);
  end

  // Registered outputs change only at a rising edge of clk.
  real clk_rise_time = 0.0;
  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(out_data or out_valid) begin
    if (core_judging) begin
      if ($realtime != clk_rise_time)
        mismatch("out_data or out_valid changed between clock edges");
      else
        output_changes++;
    end
  end

  // APB SIDE

  always @(negedge presetn) begin
    apb_fall_time = $realtime;
    #0.01;
    if (apb_judging && apb_pready !== 1'b0)
      mismatch("apb_pready is not 0 right after presetn fell");
  end

  always @(posedge pclk) begin
    bit in_reset;
    in_reset = !presetn || !apb_sync2;
    if (apb_judging && apb_pready !== !in_reset)
      mismatch($sformatf("apb_pready is %0b while the APB logic is %0s", apb_pready, in_reset ? "in reset" : "out of reset"));
    apb_reset_edge = in_reset;
    if (!presetn) begin
      apb_sync1 = 1'b0;
      apb_sync2 = 1'b0;
    end else begin
      apb_sync2 = apb_sync1;
      apb_sync1 = 1'b1;
    end
    if (!presetn)
      apb_judging = 1'b1;
  end

  // Register resets of a pclk edge are applied at the falling edge after it, so
  // that a read captured at the rising edge sees the registers as they stood.
  always @(negedge pclk) begin
    clear_t point;
    if (apb_reset_edge) begin
      if (!apb_in_reset) begin
        apb_in_reset = 1'b1;
        take_snapshot(1'b0, 0);
        for (int f = 0; f < 2; f++) begin
          add_clear(f, apb_fall_time, NEVER, NEVER, 1'b1, 1'b0);
          apb_clear_index[f] = flag_clears[f].size() - 1;
        end
      end
      apb_en = 1'b0;
      apb_rows = 0;
      apb_entry = 0;
      apb_row = 0;
    end else if (apb_in_reset) begin
      apb_in_reset = 1'b0;
      apb_ready_time = $realtime - PCLK_NS / 2.0;
      reset_anchor = apb_ready_time;
      busy_bound = NEVER;
      for (int f = 0; f < 2; f++) begin
        point = flag_clears[f][apb_clear_index[f]];
        point.effect_end = apb_ready_time + FLAG_SHOW_NS;
        point.visible = apb_ready_time + CLEAR_DONE_NS;
        flag_clears[f][apb_clear_index[f]] = point;
      end
    end
  end

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_queue [$];
  int           apb_issued = 0;
  int           apb_done = 0;
  logic [31:0]  apb_result = '0;

  localparam int LAST_NONE = 0;
  localparam int LAST_CONFIG = 1;
  localparam int LAST_OTHER = 2;

  function automatic logic [31:0] register_value(logic [11:0] addr);
    case (addr[11:2])
      10'd0: return ID_VALUE;
      10'd1: return {31'd0, apb_en};
      10'd2: return {25'd0, 7'(apb_rows)};
      10'd4: return {19'd0, 7'(apb_row), 6'(apb_entry)};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit core_low_at(real moment);
    return core_fall_time <= moment && (core_rise_time < core_fall_time || core_rise_time > moment);
  endfunction

  function automatic void check_status(logic [31:0] value, real setup_end, int last_kind, logic [2:1] cleared_before);
    bit must_busy;
    bit must_idle;
    int verdict;

    if (value[31:3] !== 29'd0)
      mismatch($sformatf("STATUS reserved bits read %h", value));

    must_busy = last_kind == LAST_CONFIG;
    must_busy |= core_low_at(setup_end) && setup_end - core_fall_time >= BUSY_RESET_NS;
    must_busy |= core_rise_time > LONG_AGO && core_rise_time - core_fall_time >= MIN_RESET_NS
                 && setup_end >= core_rise_time && setup_end <= core_rise_time + PCLK_NS;
    must_busy |= setup_end >= apb_fall_time && setup_end <= apb_ready_time + PCLK_NS;
    must_busy |= apb_in_reset;
    must_idle = setup_end >= busy_bound && !core_low_at(setup_end);
    if (must_busy && value[0] !== 1'b1)
      mismatch($sformatf("STATUS.BUSY reads 0 in a read whose setup phase ended at %0.3f ns, where it must read 1", setup_end));
    if (must_idle && !must_busy && value[0] !== 1'b0)
      mismatch("STATUS.BUSY still reads 1 more than 16 pclk cycles after a configuration write");
    if (value[0] === 1'b0 && !must_busy && !core_low_at(setup_end) && core_rise_time < setup_end)
      close_window(setup_end);

    for (int f = 0; f < 2; f++) begin
      verdict = flag_expect(f, setup_end, cleared_before[f + 1]);
      flag_last_expect[f] = verdict;
      if (verdict == 1 && value[f + 1] !== 1'b1)
        mismatch($sformatf("STATUS.%0s reads %b, expected 1", f == 0 ? "STROBE_SEEN" : "SAT_SEEN", value[f + 1]));
      if (verdict == 0 && value[f + 1] !== 1'b0)
        mismatch($sformatf("STATUS.%0s reads %b, expected 0", f == 0 ? "STROBE_SEEN" : "SAT_SEEN", value[f + 1]));
    end
  endfunction

  function automatic void complete(apb_request_t request, logic [31:0] expected, real setup_end, int last_kind,
                                   logic [2:1] cleared_before);
    int  word;
    bit  expect_error;

    word = int'(request.addr[11:2]);
    expect_error = word > 5 || (request.write && word == 4 && request.data[5:0] > 6'd47);
    if (apb_pslverr !== expect_error)
      mismatch($sformatf("apb_pslverr is %b for a %0s of address %h", apb_pslverr, request.write ? "write" : "read", request.addr));
    if (!request.write) begin
      apb_result = apb_prdata;
      if (word == 3)
        check_status(apb_prdata, setup_end, last_kind, cleared_before);
      else if (apb_prdata !== expected)
        mismatch($sformatf("read of address %h returned %h, expected %h", request.addr, apb_prdata, expected));
      return;
    end

    case (word)
      1: begin
        apb_en = request.data[0];
        take_snapshot(apb_en, apb_rows);
      end
      2: begin
        apb_rows = int'(request.data[6:0]);
        take_snapshot(apb_en, apb_rows);
      end
      3: begin
        if (request.data[1])
          clear_by_write(0);
        if (request.data[2])
          clear_by_write(1);
      end
      4: begin
        if (request.data[5:0] <= 6'd47) begin
          apb_entry = int'(request.data[5:0]);
          apb_row = int'(request.data[12:6]);
        end
      end
      5: begin
        write_table(apb_row * SAMPLES + apb_entry, word_value(request.data[9:0]));
        if (apb_entry == SAMPLES - 1) begin
          apb_entry = 0;
          apb_row = (apb_row + 1) % ROWS;
        end else begin
          apb_entry++;
        end
      end
      default: ;
    endcase
    if (word == 1 || word == 2) begin
      busy_bound = $realtime - reset_anchor >= 2.0 * FLAG_SHOW_NS ? $realtime + BUSY_MAX_NS : NEVER;
    end
  endfunction

  initial begin : apb_driver
    apb_request_t request;
    logic [31:0]  expected;
    real          setup_end;
    int           waits;
    int           last_kind;
    int           kind;
    logic [2:1]   cleared_before;
    logic [2:1]   cleared_now;

    last_kind = LAST_NONE;
    cleared_before = 2'b00;
    forever begin
      @(negedge pclk);
      if (apb_queue.size() == 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        last_kind = LAST_NONE;
        cleared_before = 2'b00;
        continue;
      end
      request = apb_queue.pop_front();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.addr;
      apb_pwdata = request.write ? request.data : $urandom();
      @(posedge pclk);
      setup_end = $realtime;
      expected = register_value(request.addr);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 400) begin
          mismatch("APB transfer never completes");
          break;
        end
      end
      complete(request, expected, setup_end, last_kind, cleared_before);
      kind = LAST_OTHER;
      if (request.write && (request.addr[11:2] == 10'd1 || request.addr[11:2] == 10'd2))
        kind = LAST_CONFIG;
      cleared_now = 2'b00;
      if (request.write && request.addr[11:2] == 10'd3)
        cleared_now = request.data[2:1];
      last_kind = kind;
      cleared_before = cleared_now;
      apb_done++;
    end
  end

  // TEST STEPS

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    apb_queue.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_done >= ticket);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_access(1'b1, addr, data);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0);
    data = apb_result;
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 60);
    if (status[0] !== 1'b0)
      mismatch("STATUS.BUSY never returns to 0");
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // Reads STATUS where exactly one value of the flag is allowed.
  task automatic expect_flag(int flag, bit value, string name, inout int passes);
    logic [31:0] status;
    read_status(status);
    if (flag_last_expect[flag] != int'(value))
      mismatch($sformatf("bench: %0s is not decided at this read (model says %0d)", name, flag_last_expect[flag]));
    else if (status[flag + 1] === value)
      passes++;
  endtask

  task automatic strobe();
    @(posedge clk);
    strobe_request = 1'b1;
    wait (!strobe_request);
    @(posedge clk);
  endtask

  task automatic configure(bit enable, int rows_m1);
    apb_write(ADDR_CTRL, {31'd0, enable});
    apb_write(ADDR_SEQ_LEN, 32'(rows_m1));
    wait_config();
    strobe();
  endtask

  task automatic core_reset(real extra_ns = 0.0);
    int cycles;
    cycles = int'($ceil((MIN_RESET_NS + extra_ns) / clk_period));
    @(posedge clk);
    core_reset_hold = 1'b1;
    repeat (cycles) @(posedge clk);
    core_reset_hold = 1'b0;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    #(MIN_RESET_NS);
    presetn = 1'b1;
  endtask

  // Both resets from time zero, each held for at least length_ns.
  task automatic bring_up(real length_ns);
    core_reset_hold = 1'b1;
    #0.1;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    wait (rst_n === 1'b0);
    while ($realtime < core_fall_time + length_ns)
      @(posedge clk);
    core_reset_hold = 1'b0;
    pclk_cycles(3);
    wait_config();
  endtask

  // One hypothesis left, with known rows and the given configuration.
  function automatic bit model_settled(bit enable, int rows_m1);
    return hyp_count == 1 && !hyp_lost[0] && hyp_en[0] == {1'b0, enable} && hyp_rows[0] == rows_m1;
  endfunction

  int seq64 [64];
  int pattern_words [11] = '{0, -1, 1, 255, -256, 256, -257, 511, -512, 128, -128};

  function automatic int pattern(int kind, int row, int entry);
    int special [12] = '{-512, 511, -300, 300, -257, 256, -256, 255, 0, -1, 1, 128};
    case (kind)
      1: return seq64[(row * SAMPLES + entry) % 64];
      2: return entry < 12 ? special[entry] : int'($urandom_range(400)) - 200;
      3: return int'($urandom_range(60)) - 30;
      default: return int'($urandom_range(320)) - 160;
    endcase
  endfunction

  task automatic load_rows(int first, int count, int kind);
    apb_write(ADDR_TBL_INDEX, 32'(first) << 6);
    for (int row = first; row < first + count; row++)
      for (int entry = 0; entry < SAMPLES; entry++)
        apb_write(ADDR_TBL_DATA, 32'(pattern(kind, row, entry)) & 32'h3FF);
  endtask

  function automatic cycle_t plain_cycle(bit valid);
    cycle_t cycle;
    cycle.valid = valid;
    cycle.use_data = 1'b0;
    cycle.data = '0;
    cycle.word_mode = 0;
    cycle.word = 0;
    cycle.sync = 1'b0;
    cycle.reset = 1'b0;
    return cycle;
  endfunction

  task automatic run_script();
    wait (script.size() == 0);
    @(posedge clk);
  endtask

  // Strobe so that it is sampled while the pointer stands at the given row.
  task automatic strobe_at_row(int row);
    int guard;
    guard = 0;
    @(posedge clk);
    while (!(hyp_count == 1 && !hyp_lost[0] && (hyp_ptr[0] == hyp_rows[0] ? 0 : hyp_ptr[0] + 1) == row) && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400)
      mismatch("bench: the pointer never reaches the row for the strobe");
    strobe_request = 1'b1;
    wait (!strobe_request);
    @(posedge clk);
  endtask

  // RUNS

  task automatic run_workload();
    int baseline;
    int strobes;
    real start_ns;
    string detail;
    bit wrap_ok;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 4;
    load_rows(0, 3, 0);
    configure(1'b1, 2);
    core_cycles(40);

    baseline = errors;
    start_ns = $realtime;
    measure_cycles = 0;
    measure_blocks = 0;
    measuring = 1'b1;
    strobes = 0;
    for (int i = 0; i < 8; i++) begin
      core_cycles(150 + int'($urandom_range(100)));
      strobe();
      strobes++;
    end
    core_cycles(100);
    measuring = 1'b0;
    $display("FIGURE samples_per_cycle %0.2f", 48.0 * measure_blocks / measure_cycles);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    wrap_ok = 1'b1;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 2; k++)
        if (wrap_hits[s][k] < 20)
          wrap_ok = 1'b0;
    detail = $sformatf("k=0/-1 checks: sample 0 %0d/%0d, 1 %0d/%0d, 46 %0d/%0d, 47 %0d/%0d",
                       wrap_hits[0][0], wrap_hits[0][1], wrap_hits[1][0], wrap_hits[1][1],
                       wrap_hits[2][0], wrap_hits[2][1], wrap_hits[3][0], wrap_hits[3][1]);
    named_check("DR-1 wrap exchange", wrap_ok && errors == baseline, detail);
    named_check("DR-5 outputs registered", output_changes > 100 && errors == baseline,
                $sformatf("%0d output changes, all at a rising clk edge", output_changes));
    named_check("DR-6 latency 13 on every sample", blocks_checked > 1000 && errors == baseline,
                $sformatf("%0d blocks, %0d samples, throughput %0.2f samples a cycle", blocks_checked, samples_checked,
                          48.0 * measure_blocks / measure_cycles));
    named_check("sustained throughput", 48 * measure_blocks >= 48 * measure_cycles && measure_cycles > 1000,
                $sformatf("%0d blocks in %0d cycles", measure_blocks, measure_cycles));
  endtask

  task automatic run_gaps();
    int baseline;
    int lengths [12] = '{1, 1, 3, 2, 5, 1, 0, 4, 7, 1, 2, 3};
    logic [767:0] level;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 8;
    load_rows(0, 2, 0);
    configure(1'b1, 1);
    baseline = errors;

    valid_percent = 60;
    core_cycles(500);

    // lone blocks and pairs between gaps of every length
    valid_percent = 0;
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < 12; i++) begin
        script.push_back(plain_cycle(1'b1));
        if (r % 2 == 1)
          script.push_back(plain_cycle(1'b1));
        for (int g = 0; g < lengths[i]; g++)
          script.push_back(plain_cycle(1'b0));
      end
    run_script();

    // a gap, then a strobe, then traffic
    core_cycles(9);
    strobe();
    valid_percent = 100;
    core_cycles(80);
    valid_percent = 0;
    core_cycles(3);
    strobe();
    core_cycles(5);
    valid_percent = 100;
    core_cycles(60);
    valid_percent = 70;
    core_cycles(300);

    named_check("DR-7 time-indexed pointer across gaps", odd_gap_blocks >= 20 && errors == baseline,
                $sformatf("%0d blocks after an odd gap with two rows", odd_gap_blocks));
    named_check("DR-10 taps beside a gap are zero", zero_tap_samples >= 100 && errors == baseline,
                $sformatf("%0d samples with a zero tap", zero_tap_samples));
    named_check("DR-13 single valid block between idle cycles", lone_blocks >= 20 && errors == baseline,
                $sformatf("%0d lone blocks", lone_blocks));

    // DR-4: test_mode opens every clock gate in the same cycle, so zeros reach the output 10 cycles later
    begin
      cycle_t cycle;
      baseline = errors;
      word_percent = 0;
      word_hold = 1'b1;
      level = '0;
      for (int n = 0; n < SAMPLES; n++)
        level[16 * n +: 16] = {8'h9C, 8'h64};
      cycle = plain_cycle(1'b1);
      cycle.use_data = 1'b1;
      cycle.data = level;
      valid_percent = 0;
      data_mode = 1;
      core_cycles(4);
      repeat (3)
        script.push_back(cycle);
      for (int i = 0; i < 30; i++)
        script.push_back(plain_cycle(1'b0));
      run_script();
      @(posedge clk);
      test_edge = edge_count + 1;
      test_mode_request = 1'b1;
      core_cycles(16);
      test_mode_request = 1'b0;
      core_cycles(4);
      named_check("DR-4 test_mode reaches every clock gate unregistered", test_mode_checks == 12 && errors == baseline,
                  "outputs held for 9 cycles, zero from the 10th");
    end
  endtask

  task automatic run_core_reset();
    int baseline;
    int settled;
    int passes;
    int transfer;
    int watched;
    int idle_edges;
    logic [31:0] status;
    logic [31:0] value;
    cycle_t cycle;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 5;
    load_rows(0, 3, 0);
    configure(1'b1, 1);
    core_cycles(60);

    // reset after an odd and after an even number of configuration writes
    baseline = errors;
    settled = 0;
    for (int parity = 1; parity <= 2; parity++) begin
      apb_write(ADDR_CTRL, 32'd1);
      if (parity == 2)
        apb_write(ADDR_SEQ_LEN, 32'd1);
      wait_config();
      core_cycles(40);
      fork
        core_reset();
        begin
          pclk_cycles(5);
          read_status(status);
          apb_read(ADDR_CTRL, value);
        end
      join
      wait_config();
      strobe();
      core_cycles(60);
      if (model_settled(1'b1, 1))
        settled++;
    end
    named_check("DR-2 configuration restored after a core reset", settled == 2 && errors == baseline,
                "odd and even write counts, jitter on and two rows after the strobe");

    // the first cycles after the reset: R1 and R2 are ignored, R3 is taken
    baseline = errors;
    passes = 0;
    for (int variant = 0; variant < 2; variant++) begin
      @(posedge clk);
      core_reset_hold = 1'b1;
      core_cycles(int'($ceil(MIN_RESET_NS / clk_period)));
      for (int r = 1; r <= 4; r++) begin
        cycle = plain_cycle(1'b1);
        cycle.word_mode = 1;
        cycle.word = r < 3 ? 200 + r : -90;
        cycle.sync = variant == 0 ? r < 3 : r == 3;
        script.push_back(cycle);
      end
      core_reset_hold = 1'b0;
      run_script();
      core_cycles(80);
      pclk_cycles(6);
      expect_flag(0, variant == 1, "STROBE_SEEN after the reset", passes);
      wait_config();
      strobe();
      core_cycles(40);
    end
    named_check("first cycles after a core reset", passes == 2 && errors == baseline,
                "inputs of the first two edges ignored, the third taken");

    // a core reset in each cycle of a configuration transfer
    apb_write(ADDR_SEQ_LEN, 32'd2);
    transfer = 0;
    do begin
      read_status(status);
      transfer += 2;
    end while (status[0] === 1'b1 && transfer < 60);
    baseline = errors;
    settled = 0;
    for (int k = 0; k <= transfer + 2; k++) begin
      apb_write(ADDR_SEQ_LEN, 32'(1 + k % 2));
      pclk_cycles(k);
      core_cycles((k * 5) % 15);
      core_reset();
      wait_config();
      strobe();
      core_cycles(30);
      if (model_settled(1'b1, 1 + k % 2))
        settled++;
    end
    named_check("core reset in each cycle of a configuration transfer", settled == transfer + 3 && errors == baseline,
                $sformatf("%0d offsets over a transfer of %0d pclk cycles", transfer + 3, transfer));

    // a core reset in each cycle of a clear handshake
    baseline = errors;
    passes = 0;
    for (int k = 0; k <= 9; k++) begin
      strobe();
      pclk_cycles(6);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(k);
      core_cycles((k * 7) % 15);
      core_reset();
      pclk_cycles(10);
      expect_flag(0, 1'b0, "STROBE_SEEN after a reset during its clear", passes);
      strobe();
      pclk_cycles(6);
      expect_flag(0, 1'b1, "STROBE_SEEN after a new strobe", passes);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(10);
      expect_flag(0, 1'b0, "STROBE_SEEN after its clear", passes);
      wait_config();
    end
    named_check("core reset in each cycle of a clear handshake", passes == 30 && errors == baseline, "10 offsets");
    strobe();
    core_cycles(60);

    // a core reset under test_mode, where rst_n reaches the core without its synchronizer
    baseline = errors;
    watched = int'(MIN_RESET_NS / clk_period) - 3;
    idle_edges = 0;
    test_mode_request = 1'b1;
    core_cycles(20);
    fork
      core_reset();
      begin
        wait (rst_n === 1'b0);
        repeat (2) @(posedge clk);
        repeat (watched) begin
          @(negedge clk);
          if (out_valid === 1'b0)
            idle_edges++;
        end
      end
    join
    core_cycles(40);
    test_mode_request = 1'b0;
    wait_config();
    strobe();
    core_cycles(60);
    named_check("core reset under test_mode", idle_edges == watched && errors == baseline,
                $sformatf("out_valid 0 from the third edge after the fall, %0d of %0d edges, blocks taken from the first edge after the rise",
                          idle_edges, watched));
    named_check("out_data held through core resets", hold_checks_after_reset > 500 && hold_failures == 0,
                $sformatf("%0d idle cycles checked within %0d edges of a reset", hold_checks_after_reset, LATENCY + 1));
  endtask

  task automatic run_apb_reset();
    int baseline;
    int settled;
    int passes;
    int transfer;
    logic [31:0] value;
    logic [31:0] status;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 5;
    load_rows(0, 3, 0);
    configure(1'b1, 1);
    core_cycles(60);

    // a write during the reset waits until it ends, then lands
    baseline = errors;
    for (int access = 0; access < 2; access++) begin
      @(negedge pclk);
      presetn = 1'b0;
      fork
        begin
          #(MIN_RESET_NS);
          presetn = 1'b1;
        end
        begin
          pclk_cycles(1);
          apb_write(ADDR_SEQ_LEN, 32'(2 + access));
        end
      join
      apb_read(ADDR_SEQ_LEN, value);
      if (value !== 32'(2 + access))
        mismatch("a write held through presetn did not take effect after it");
      pclk_cycles(3);
    end

    // a write in the first cycle after the reset ends
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(3);
    apb_queue.push_back('{1'b1, ADDR_CTRL, 32'd1});
    apb_issued++;
    @(negedge pclk);
    presetn = 1'b1;
    wait (apb_done >= apb_issued);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_SEQ_LEN, value);
    wait_config();
    apb_write(ADDR_SEQ_LEN, 32'd1);
    wait_config();
    strobe();
    core_cycles(40);
    named_check("DR-9 no APB transfer accepted in reset", errors == baseline && model_settled(1'b1, 1),
                "apb_pready low through presetn and its synchronizer, held writes land after it");

    // reads whose setup phase ends in reset return the registers as they stood then
    baseline = errors;
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        #(MIN_RESET_NS);
        presetn = 1'b1;
      end
      begin
        pclk_cycles(1);
        apb_read(ADDR_ID, value);
      end
    join
    pclk_cycles(3);
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(3);
    apb_queue.push_back('{1'b0, ADDR_STATUS, 32'd0});
    apb_issued++;
    @(negedge pclk);
    presetn = 1'b1;
    wait (apb_done >= apb_issued);
    wait_config();
    apb_write(ADDR_CTRL, 32'd1);
    apb_write(ADDR_SEQ_LEN, 32'd1);
    wait_config();
    strobe();
    core_cycles(40);
    named_check("reads held through presetn", errors == baseline,
                "ID read during the reset, STATUS read in the first cycle after it");

    // presetn alone after an odd and after an even number of configuration writes
    baseline = errors;
    settled = 0;
    for (int parity = 1; parity <= 2; parity++) begin
      apb_write(ADDR_CTRL, 32'd1);
      if (parity == 2)
        apb_write(ADDR_SEQ_LEN, 32'd1);
      wait_config();
      strobe();
      core_cycles(30);
      apb_reset();
      pclk_cycles(3);
      apb_read(ADDR_CTRL, value);
      apb_read(ADDR_SEQ_LEN, value);
      wait_config();
      strobe();
      core_cycles(40);
      if (model_settled(1'b0, 0))
        settled++;
    end
    named_check("DR-2 configuration after an APB reset", settled == 2 && errors == baseline,
                "the core keeps running, then takes the reset values at the next pass");

    // presetn in each cycle of a configuration transfer
    apb_write(ADDR_CTRL, 32'd1);
    transfer = 0;
    do begin
      read_status(status);
      transfer += 2;
    end while (status[0] === 1'b1 && transfer < 60);
    baseline = errors;
    settled = 0;
    for (int k = 0; k <= transfer + 2; k++) begin
      apb_write(ADDR_SEQ_LEN, 32'(1 + k % 2));
      pclk_cycles(k);
      apb_reset();
      pclk_cycles(3);
      wait_config();
      strobe();
      core_cycles(20);
      if (model_settled(1'b0, 0))
        settled++;
      apb_write(ADDR_CTRL, 32'd1);
    end
    named_check("APB reset in each cycle of a configuration transfer", settled == transfer + 3 && errors == baseline,
                $sformatf("%0d offsets", transfer + 3));

    // presetn in each cycle of a clear handshake
    baseline = errors;
    passes = 0;
    for (int k = 0; k <= 9; k++) begin
      strobe();
      pclk_cycles(6);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(k);
      apb_reset();
      pclk_cycles(14);
      expect_flag(0, 1'b0, "STROBE_SEEN after an APB reset during its clear", passes);
      strobe();
      pclk_cycles(6);
      expect_flag(0, 1'b1, "STROBE_SEEN after a new strobe", passes);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(10);
      expect_flag(0, 1'b0, "STROBE_SEEN after its clear", passes);
    end
    named_check("APB reset in each cycle of a clear handshake", passes == 30 && errors == baseline, "10 offsets");
    wait_config();
    strobe();
    core_cycles(40);
  endtask

  task automatic run_both_resets();
    int baseline;
    int settled;
    int passes;
    int transfer;
    logic [31:0] value;
    logic [31:0] status;

    bring_up(MIN_RESET_NS);
    baseline = errors;
    valid_percent = 100;
    word_percent = 5;
    load_rows(0, 3, 0);
    configure(1'b1, 2);
    core_cycles(200);

    // together in mid-traffic, released together and in either order
    settled = 0;
    for (int order = 0; order < 3; order++) begin
      @(negedge pclk);
      fork
        core_reset(order == 2 ? 15.0 : 0.0);
        begin
          presetn = 1'b0;
          #(MIN_RESET_NS + (order == 1 ? 15.0 : 0.0));
          presetn = 1'b1;
        end
      join
      pclk_cycles(3);
      apb_read(ADDR_CTRL, value);
      apb_read(ADDR_SEQ_LEN, value);
      wait_config();
      strobe();
      core_cycles(30);
      if (model_settled(1'b0, 0))
        settled++;
      configure(1'b1, 2);
      core_cycles(60);
    end

    // both resets in each cycle of a configuration transfer
    apb_write(ADDR_SEQ_LEN, 32'd1);
    transfer = 0;
    do begin
      read_status(status);
      transfer += 2;
    end while (status[0] === 1'b1 && transfer < 60);
    for (int k = 0; k <= transfer + 2; k++) begin
      apb_write(ADDR_SEQ_LEN, 32'(k % 3));
      pclk_cycles(k);
      fork
        core_reset();
        apb_reset();
      join
      pclk_cycles(3);
      wait_config();
      strobe();
      core_cycles(30);
      if (model_settled(1'b0, 0))
        settled++;
      configure(1'b1, 2);
    end
    core_cycles(100);
    named_check("both resets at the minimum length", settled == transfer + 6 && errors == baseline && blocks_checked > 500,
                $sformatf("%0d blocks checked after resets from a random start, %0d offsets in a transfer", blocks_checked,
                          transfer + 3));

    // both resets in each cycle of a clear handshake
    baseline = errors;
    passes = 0;
    for (int k = 0; k <= 9; k++) begin
      strobe();
      pclk_cycles(6);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(k);
      fork
        core_reset();
        apb_reset();
      join
      pclk_cycles(14);
      expect_flag(0, 1'b0, "STROBE_SEEN after both resets during its clear", passes);
      wait_config();
      strobe();
      pclk_cycles(6);
      expect_flag(0, 1'b1, "STROBE_SEEN after a new strobe", passes);
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(10);
      expect_flag(0, 1'b0, "STROBE_SEEN after its clear", passes);
    end
    named_check("both resets in each cycle of a clear handshake", passes == 30 && errors == baseline, "10 offsets");
    configure(1'b1, 2);
    core_cycles(100);
    named_check("out_data held through core resets", hold_checks_after_reset > 500 && hold_failures == 0,
                $sformatf("%0d idle cycles checked within %0d edges of a reset", hold_checks_after_reset, LATENCY + 1));
  endtask

  // A core reset of exactly one clk edge under test_mode, at every stage of the
  // traffic. The delay pipeline has no reset, so blocks taken up to six edges
  // after the pulse still take the word in force before it. The pulse is far
  // shorter than a pclk period, so the APB side may or may not see it and resend
  // its configuration. The table therefore stays off at its reset configuration,
  // and BUSY, the flags and the row pointer are not checked here. out_data is not
  // held while out_valid is 0, because test_mode keeps every clock gate open.
  task automatic run_reset_pulse();
    localparam int LEAD = 21;
    localparam int TAIL = 16;
    localparam int LONE_PULSES = LATENCY + 1;
    localparam int PULSES = LONE_PULSES + 4;
    int baseline;
    int quiet_edges;
    int first_blocks;
    int stage_blocks [LATENCY + 1];    // 0 the block offered at the reset edge, then stages A to J
    int fewest;
    bit valid;
    cycle_t cycle;

    bring_up(50.0);
    valid_percent = 70;
    word_percent = 10;
    core_cycles(60);

    test_mode_request = 1'b1;
    core_cycles(20);

    baseline = errors;
    quiet_edges = 0;
    first_blocks = 0;
    foreach (stage_blocks[s])
      stage_blocks[s] = 0;

    // Pulse p below LONE_PULSES finds a lone block taken p edges before the reset
    // edge (at that edge for p = 0), and the last pulses find dense traffic with gaps.
    for (int p = 0; p < PULSES; p++) begin
      for (int s = LEAD; s >= 1; s--) begin
        if (s > LATENCY)
          valid = int'($urandom_range(99)) < 70;
        else if (p < LONE_PULSES)
          valid = s == p;
        else
          valid = int'($urandom_range(99)) < 75;
        script.push_back(plain_cycle(valid));
      end
      cycle = plain_cycle(p == 0 || p >= LONE_PULSES);
      cycle.reset = 1'b1;
      script.push_back(cycle);
      script.push_back(plain_cycle(1'b1));
      for (int i = 0; i < TAIL; i++)
        script.push_back(plain_cycle(int'($urandom_range(99)) < 70));

      fork
        begin
          int pulse_edge;
          @(negedge rst_n);
          pulse_edge = edge_count;
          if (adc_valid === 1'b1)
            stage_blocks[0]++;
          for (int s = 1; s <= LATENCY; s++)
            if (log_valid[(pulse_edge - s) & (LOG - 1)])
              stage_blocks[s]++;

          // the second edge after the fall is left open
          @(negedge clk);
          for (int since = 2; since <= LATENCY; since++) begin
            @(negedge clk);
            if (out_valid === 1'b0)
              quiet_edges++;
            else
              mismatch($sformatf("out_valid is %b at edge %0d after the fall of a one-edge core reset", out_valid, since));
          end

          // the block taken at the first edge after the rise
          @(negedge clk);
          if (out_valid === 1'b1)
            first_blocks++;
        end
        run_script();
      join
    end

    test_mode_request = 1'b0;
    core_cycles(20);

    fewest = stage_blocks[0];
    foreach (stage_blocks[s])
      if (stage_blocks[s] < fewest)
        fewest = stage_blocks[s];
    named_check("one-edge core reset under test_mode clears the valid chain",
                quiet_edges == PULSES * (LATENCY - 1) && fewest >= 1 && errors == baseline,
                $sformatf("%0d pulses, out_valid 0 on %0d of %0d edges, at least %0d blocks in each stage from A to J",
                          PULSES, quiet_edges, PULSES * (LATENCY - 1), fewest));
    named_check("first block after a one-edge core reset", first_blocks == PULSES && errors == baseline,
                $sformatf("%0d of %0d taken at the first edge after the rise, out after %0d cycles, %0d blocks compared",
                          first_blocks, PULSES, LATENCY, blocks_checked));
  endtask

  task automatic run_strobe();
    int baseline;
    int passes;
    int rows_seen;
    cycle_t cycle;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 5;
    load_rows(0, 4, 0);
    configure(1'b1, 3);
    core_cycles(40);

    // a strobe on every row, the last row and row 0 among them
    baseline = errors;
    for (int r = 0; r < 4; r++) begin
      strobe_at_row(r);
      core_cycles(30);
      strobe_at_row(r);
      core_cycles(30);
    end
    named_check("strobe on row 0, the last row and between", errors == baseline && model_settled(1'b1, 3), "rows 0 to 3");

    // two strobes 1 to 14 cycles apart
    baseline = errors;
    passes = 0;
    for (int gap = 1; gap <= 14; gap++) begin
      apb_write(ADDR_STATUS, 32'h2);
      pclk_cycles(10);
      expect_flag(0, 1'b0, "STROBE_SEEN after its clear", passes);
      @(posedge clk);
      cycle = plain_cycle(1'b1);
      cycle.sync = 1'b1;
      script.push_back(cycle);
      for (int i = 1; i < gap; i++)
        script.push_back(plain_cycle(1'b1));
      script.push_back(cycle);
      run_script();
      pclk_cycles(6);
      expect_flag(0, 1'b1, "STROBE_SEEN after two strobes", passes);
    end
    named_check("DR-3 strobes 1 to 14 cycles apart", passes == 28 && errors == baseline, "STROBE_SEEN set every time");

    // a strobe against a configuration change
    baseline = errors;
    for (int i = 0; i < 16; i++) begin
      apb_write(ADDR_SEQ_LEN, 32'(i % 2 == 0 ? 1 : 3));
      if (i % 4 == 2)
        apb_write(ADDR_CTRL, 32'd0);
      if (i % 4 == 3)
        apb_write(ADDR_CTRL, 32'd1);
      core_cycles(2 * i);
      strobe();
      core_cycles(24);
      wait_config();
      strobe();
      core_cycles(24);
    end
    rows_seen = hyp_peak;
    named_check("DR-8 strobe against a configuration change", errors == baseline,
                $sformatf("16 offsets, each pass the old or the new configuration, at most %0d open hypotheses", rows_seen));
    core_cycles(40);
  endtask

  task automatic run_sequence();
    int baseline;
    bit periodic;

    for (int i = 0; i < 64; i++)
      seq64[i] = int'($urandom_range(300)) - 150;
    bring_up(50.0);
    valid_percent = 100;
    word_percent = 0;
    load_rows(0, 4, 1);
    load_rows(127, 1, 0);

    // one row
    baseline = errors;
    configure(1'b1, 0);
    core_cycles(150);
    named_check("sequence of one row", errors == baseline && model_settled(1'b1, 0), "row 0 in every slot");

    // a period of 64 samples unrolled to 192
    baseline = errors;
    periodic = 1'b1;
    for (int j = 0; j < 192; j++)
      if (tbl_value[j] != tbl_value[(j + 64) % 192] || !tbl_known[j])
        periodic = 1'b0;
    configure(1'b1, 3);
    core_cycles(200);
    strobe();
    core_cycles(100);
    named_check("DR-12 period of 64 samples unrolled to 192", periodic && errors == baseline && model_settled(1'b1, 3),
                "four rows, wraps and strobes");

    // 128 rows: rows 4 to 126 are not loaded, so only rows 0 to 3 and 127 are compared
    baseline = errors;
    configure(1'b1, 127);
    core_cycles(400);
    named_check("sequence of 128 rows", errors == baseline && model_settled(1'b1, 127), "wraps from row 127 to row 0");
  endtask

  task automatic run_saturation();
    int baseline;
    int passes;
    cycle_t cycle;
    logic [767:0] block;

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 0;
    load_rows(0, 1, 2);
    configure(1'b1, 0);
    core_cycles(100);

    // entries alone saturate, but no delay word has arrived since the reset
    baseline = errors;
    passes = 0;
    pclk_cycles(6);
    expect_flag(1, 1'b0, "SAT_SEEN before any delay word", passes);
    cycle = plain_cycle(1'b1);
    cycle.word_mode = 1;
    cycle.word = 0;
    script.push_back(cycle);
    run_script();
    pclk_cycles(8);
    expect_flag(1, 1'b1, "SAT_SEEN after a delay word", passes);
    named_check("DR-10 no saturation flag before a delay word", passes == 2 && errors == baseline,
                "table entries saturate from the start");

    // delays at and beyond both limits
    baseline = errors;
    foreach (pattern_words[i]) begin
      cycle = plain_cycle(1'b1);
      cycle.word_mode = 1;
      cycle.word = pattern_words[i];
      script.push_back(cycle);
      for (int j = 0; j < 8; j++)
        script.push_back(plain_cycle(1'b1));
    end
    data_mode = 2;
    run_script();
    core_cycles(40);
    data_mode = 0;
    named_check("delays at and beyond -256 and 255", errors == baseline, "words from -512 to 511 against entries from -512 to 511");

    // saturation for one, two and three cycles
    baseline = errors;
    passes = 0;
    configure(1'b0, 0);
    cycle = plain_cycle(1'b1);
    cycle.word_mode = 1;
    cycle.word = 0;
    script.push_back(cycle);
    run_script();
    core_cycles(20);
    for (int length = 1; length <= 3; length++) begin
      apb_write(ADDR_STATUS, 32'h4);
      pclk_cycles(10);
      expect_flag(1, 1'b0, "SAT_SEEN after its clear", passes);
      cycle.word = length == 2 ? -300 : 300;
      script.push_back(cycle);
      for (int i = 1; i < length; i++)
        script.push_back(plain_cycle(1'b1));
      cycle.word = 0;
      script.push_back(cycle);
      run_script();
      core_cycles(12);
      pclk_cycles(6);
      expect_flag(1, 1'b1, "SAT_SEEN after a short saturation", passes);
    end
    named_check("DR-3 saturation for 1, 2 and 3 cycles", passes == 6 && errors == baseline, "SAT_SEEN set every time");

    // worked example: taps -128, -128, 127, -128 with mu = 128 give 15
    baseline = errors;
    cycle.word = 128;
    script.push_back(cycle);
    for (int i = 0; i < 10; i++)
      script.push_back(plain_cycle(1'b1));
    block = random_block(0);
    for (int channel = 0; channel < 2; channel++) begin
      block[16 * 46 + 8 * channel +: 8] = 8'h80;
      block[16 * 47 + 8 * channel +: 8] = 8'h7F;
    end
    cycle = plain_cycle(1'b1);
    cycle.use_data = 1'b1;
    cycle.data = block;
    script.push_back(cycle);
    block = random_block(0);
    for (int channel = 0; channel < 2; channel++) begin
      block[16 * 0 + 8 * channel +: 8] = 8'h80;
      block[16 * 1 + 8 * channel +: 8] = 8'h80;
      block[16 * 23 + 8 * channel +: 8] = 8'h80;
      block[16 * 24 + 8 * channel +: 8] = 8'h7F;
      block[16 * 25 + 8 * channel +: 8] = 8'h80;
      block[16 * 26 + 8 * channel +: 8] = 8'h80;
    end
    cycle.data = block;
    script.push_back(cycle);
    for (int i = 0; i < 4; i++)
      script.push_back(plain_cycle(1'b1));
    wait (script.size() == 5);
    worked_edge = edge_count + 1;
    run_script();
    core_cycles(20);
    named_check("worked example gives 15", worked_seen == 4 && errors == baseline, "samples 0 and 25, I and Q");

    // full-scale data with random words
    baseline = errors;
    data_mode = 2;
    word_percent = 20;
    word_low = -512;
    word_high = 511;
    core_cycles(300);
    data_mode = 0;
    named_check("full-scale data", errors == baseline, "samples of -128, -127, 126 and 127");
  endtask

  task automatic run_apb();
    int baseline;
    int settled;
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFF};

    bring_up(50.0);
    valid_percent = 100;
    word_percent = 5;

    // identification, address bits 1:0, writes that do nothing
    baseline = errors;
    apb_read(ADDR_ID, value);
    apb_read(12'h003, value);
    apb_write(ADDR_ID, 32'h0);
    apb_read(12'h002, value);
    apb_write(ADDR_STATUS, 32'h1);
    read_status(value);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end

    // read-back and reserved bits, back to back
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_read(ADDR_CTRL, value);
    apb_write(ADDR_SEQ_LEN, 32'hFFFF_FFFF);
    apb_read(ADDR_SEQ_LEN, value);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_write(12'h009, 32'h0000_0055);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_SEQ_LEN, value);
    wait_config();
    strobe();

    // table index: errors, wrap of a row and of the table
    apb_write(ADDR_TBL_INDEX, 32'hFFFF_FFEF);
    apb_read(ADDR_TBL_INDEX, value);
    apb_write(ADDR_TBL_INDEX, 32'd48);
    apb_read(ADDR_TBL_INDEX, value);
    apb_write(ADDR_TBL_INDEX, 32'd63 | (32'd5 << 6));
    apb_read(ADDR_TBL_INDEX, value);
    apb_read(ADDR_TBL_DATA, value);
    apb_write(ADDR_TBL_INDEX, (32'd127 << 6) | 32'd46);
    for (int i = 0; i < 3; i++)
      apb_write(ADDR_TBL_DATA, 32'(i));
    apb_read(ADDR_TBL_INDEX, value);
    apb_write(ADDR_TBL_INDEX, (32'd3 << 6) | 32'd47);
    apb_write(ADDR_TBL_DATA, 32'h3FF);
    apb_read(ADDR_TBL_INDEX, value);
    named_check("register map", errors == baseline, "ID, read-back, reserved bits, PSLVERR, index wrap");

    // configuration writes while busy, at every offset within a pclk period
    load_rows(0, 3, 0);
    configure(1'b1, 1);
    baseline = errors;
    settled = 0;
    for (int i = 0; i < 15; i++) begin
      core_cycles(i);
      apb_write(ADDR_SEQ_LEN, 32'(2 - i % 2));
      apb_write(ADDR_CTRL, 32'd0);
      apb_write(ADDR_CTRL, 32'd1);
      apb_write(ADDR_SEQ_LEN, 32'(1 + i % 2));
      read_status(value);
      wait_config();
      strobe();
      core_cycles(30);
      if (model_settled(1'b1, 1 + i % 2))
        settled++;
    end
    named_check("DR-8 configuration writes while busy", settled == 15 && errors == baseline,
                "last write wins at 15 offsets");

    // table writes to the row being read
    baseline = errors;
    configure(1'b1, 0);
    core_cycles(20);
    for (int pass = 0; pass < 3; pass++)
      load_rows(0, 1, pass == 1 ? 3 : 0);
    core_cycles(60);
    named_check("table write to the row being read", errors == baseline, "each entry old or new");

    // W1C clears
    baseline = errors;
    strobe();
    pclk_cycles(6);
    read_status(value);
    apb_write(ADDR_STATUS, 32'h6);
    read_status(value);
    pclk_cycles(10);
    read_status(value);
    named_check("STATUS write one to clear", errors == baseline, "read at once and after the clear");
  endtask

  task automatic load_case(string name, output int lines);
    string path;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 400; i++) begin
      vector_stim[i] = {3'b111, 781'd0};
      vector_expect[i] = {3'b111, 961'd0};
    end
    vector_config[0] = 32'hFFFF_FFFF;
    vector_config[1] = 32'hFFFF_FFFF;
    $readmemh({path, "config.hex"}, vector_config);
    $readmemh({path, "table.hex"}, vector_table);
    $readmemh({path, "stim.hex"}, vector_stim);
    $readmemh({path, "expect.hex"}, vector_expect);
    lines = 0;
    while (lines < 400 && vector_stim[lines][783:781] == 3'b000)
      lines++;
    for (int i = 0; i < lines; i++)
      if (vector_expect[i][963:961] !== 3'b000)
        mismatch($sformatf("case %0s: expect.hex is shorter than stim.hex", name));
    if (lines == 0 || vector_config[0] > 1 || vector_config[1] > 127)
      mismatch($sformatf("case %0s could not be read", name));
  endtask

  task automatic run_vectors();
    string cases [3] = '{"basic", "edges", "gaps"};
    int lines;
    int baseline;
    int rows;

    bring_up(50.0);
    foreach (cases[i]) begin
      baseline = errors;
      load_case(cases[i], lines);
      if (errors != baseline)
        continue;
      rows = int'(vector_config[1]) + 1;
      valid_percent = 0;
      word_percent = 0;
      fork
        core_reset();
        apb_reset();
      join
      pclk_cycles(4);
      wait_config();
      apb_write(ADDR_TBL_INDEX, 32'd0);
      for (int j = 0; j < rows * SAMPLES; j++)
        apb_write(ADDR_TBL_DATA, {22'd0, vector_table[j][9:0]});
      apb_write(ADDR_CTRL, vector_config[0]);
      apb_write(ADDR_SEQ_LEN, vector_config[1]);
      wait_config();
      @(posedge clk);
      vector_compared = 0;
      vector_start = edge_count + 1;
      vector_lines = lines;
      vector_mode = 1'b1;
      core_cycles(lines + 2);
      vector_mode = 1'b0;
      named_check($sformatf("vectors %0s", cases[i]), errors == baseline && vector_compared == lines,
                  $sformatf("%0d lines, %0d rows", lines, rows));
    end
  endtask

  // MAIN

  initial begin : watchdog
    #100000.0;
    $display("MISMATCH watchdog: the run did not end within 100 us");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    for (int i = 0; i < LOG; i++) begin
      log_data[i] = '0;
      log_valid[i] = 1'b0;
      log_alive[i] = 0;
      log_word[i] = 0;
      log_seen[i] = 1'b0;
      log_reset[i] = 1'b0;
      log_test[i] = 1'b0;
      log_idle[i] = 0;
      log_time[i] = 0.0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      tbl_value[i] = 0;
      tbl_old[i] = 0;
      tbl_known[i] = 1'b0;
      tbl_old_known[i] = 1'b0;
      tbl_time[i] = LONG_AGO;
    end
    for (int t = 0; t < TRACE; t++)
      hyp_trace[0][t] = {2'd0, 8'd0};
    for (int s = 0; s < 4; s++) begin
      wrap_hits[s][0] = 0;
      wrap_hits[s][1] = 0;
    end
    for (int f = 0; f < 2; f++) begin
      flag_run_open[f] = 1'b0;
      flag_last_expect[f] = -1;
      core_clear_index[f] = 0;
      apb_clear_index[f] = 0;
    end
    for (int i = 0; i < 64; i++)
      seq64[i] = 0;
    hyp_count = 1;
    hyp_ptr[0] = 0;
    hyp_rows[0] = 0;
    hyp_en[0] = 2'd0;
    hyp_snap[0] = 0;
    hyp_lost[0] = 1'b1;
    hyp_adopted[0] = LONG_AGO;
    hyp_pending[0] = LONG_AGO;
    take_snapshot(1'b0, 0);

    if (interpolate(-128, -128, 127, -128, 128) != 15)
      mismatch("bench model: the worked example does not give 15");

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "reset_pulse": run_reset_pulse();
      "strobe": run_strobe();
      "sequence": run_sequence();
      "saturation": run_saturation();
      "apb": run_apb();
      "vectors": run_vectors();
      default: mismatch({"unknown test ", test_name});
    endcase
    core_cycles(LATENCY + 4);

    $display("FIGURE cycles %0d", edge_count);
    $display("Run %0s: %0d blocks and %0d samples compared, %0d samples with an unloaded table entry, at most %0d pointer hypotheses",
             test_name, blocks_checked, samples_checked, samples_unchecked, hyp_peak);
    if (errors == 0 && checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d named checks failed", errors, checks_failed);
      $error("test %0s failed", test_name);
    end
    $finish;
  end

endmodule
