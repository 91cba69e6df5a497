package fjc_tb_pkg;

  // PORT TIMING
  localparam int LATENCY = 13;
  localparam int DLY_LEAD = 7;
  localparam int SYNC_LEAD = 10;

  // SIZES
  localparam int SAMPLES = 48;
  localparam int ROWS = 128;
  localparam int ENTRIES = SAMPLES * ROWS;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SEQ_LEN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TBL_INDEX = 12'h010;
  localparam logic [11:0] ADDR_TBL_DATA = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h464A_4301;

  // CROSSING BOUNDS IN NS (pclk cycles of 10 ns)
  localparam real PCLK_NS = 10.0;
  localparam real FLAG_SHOW_NS = 40.0;       // an event shows 4 cycles later
  localparam real CLEAR_TAKE_NS = 10.0;      // the core takes a clear within one cycle
  localparam real CLEAR_DONE_NS = 80.0;      // a clear has crossed back and forth
  localparam real BUSY_MAX_NS = 160.0;       // a configuration reaches the core
  localparam real BUSY_RESET_NS = 40.0;      // BUSY rises after a core reset
  localparam real MIN_RESET_NS = 40.0;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int form_delay(int word, int entry);
    return clamp(word + entry, -256, 255);
  endfunction

  function automatic bit saturates(int word, int entry);
    return (word + entry < -256) || (word + entry > 255);
  endfunction

  function automatic int interpolate(int x1, int x0, int xm1, int xm2, int mu);
    int c0;
    int c1;
    int c2;
    int c3;
    int h1;
    int h2;
    int h3;

    c0 = x0;
    c1 = -85 * x1 - 128 * x0 + 256 * xm1 - 43 * xm2;
    c2 = 128 * x1 - 256 * x0 + 128 * xm1;
    c3 = -43 * x1 + 128 * x0 - 128 * xm1 + 43 * xm2;

    h1 = (c3 * mu + 256 * c2) >>> 14;
    h2 = (h1 * mu + 4 * c1) >>> 8;
    h3 = (h2 * mu + 1024 * c0) >>> 8;

    return clamp((h3 + 2) >>> 2, -512, 511);
  endfunction

  function automatic int word_value(logic [9:0] word);
    return int'($signed(word));
  endfunction

  function automatic int input_sample(logic [767:0] block, int index, int channel);
    return int'($signed(block[16 * index + 8 * channel +: 8]));
  endfunction

  function automatic int output_sample(logic [959:0] block, int index, int channel);
    return int'($signed(block[20 * index + 10 * channel +: 10]));
  endfunction

endpackage
