// APB3 registers with the APB ends of the configuration and status crossings.
module fjc_apb_regs
  import fjc_pkg::*;
(
  input  logic                        pclk,
  input  logic                        reset_n,          // synchronized APB reset
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 apb_paddr,        // bits 1:0 ignored
  input  logic [31:0]                 apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  output logic                        config_request,
  output logic [ROW_BITS:0]           config_hold,      // {JITTER_EN, ROWS_M1}
  input  logic                        config_ack,       // core clock
  input  logic                        core_ready,       // core clock
  input  logic [1:0]                  status_flags,     // core clock, {SAT_SEEN, STROBE_SEEN}
  output logic [1:0]                  clear_request,
  input  logic [1:0]                  clear_ack,        // core clock
  output logic [TABLE_MACROS-1:0]     table_write_enable,
  output logic [ROW_BITS-1:0]         table_write_row,
  output logic [WORD_BITS-1:0]        table_write_value,
  output logic [ENTRIES_PER_WORD-1:0] table_write_slot
);

  // CROSSINGS IN
  logic       config_ack_seen;
  logic       core_ready_seen;
  logic [1:0] flags_seen;
  logic [1:0] clear_ack_seen;

  fjc_sync u_config_ack_sync (
    .clk      (pclk),
    .async_in (config_ack),
    .sync_out (config_ack_seen)
  );

  fjc_sync u_core_ready_sync (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  fjc_sync #(.WIDTH(2)) u_flag_sync (
    .clk      (pclk),
    .async_in (status_flags),
    .sync_out (flags_seen)
  );

  fjc_sync #(.WIDTH(2)) u_clear_ack_sync (
    .clk      (pclk),
    .async_in (clear_ack),
    .sync_out (clear_ack_seen)
  );

  // DECODE
  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CTRL_WORD = 10'd1;
  localparam logic [9:0] SEQ_LEN_WORD = 10'd2;
  localparam logic [9:0] STATUS_WORD = 10'd3;
  localparam logic [9:0] TBL_INDEX_WORD = 10'd4;
  localparam logic [9:0] TBL_DATA_WORD = 10'd5;

  logic select_id;
  logic select_ctrl;
  logic select_seq_len;
  logic select_status;
  logic select_index;
  logic select_data;
  logic mapped;
  logic index_invalid;
  logic setup;
  logic access;
  logic error;
  logic write;

  assign select_id = apb_paddr[11:2] == ID_WORD;
  assign select_ctrl = apb_paddr[11:2] == CTRL_WORD;
  assign select_seq_len = apb_paddr[11:2] == SEQ_LEN_WORD;
  assign select_status = apb_paddr[11:2] == STATUS_WORD;
  assign select_index = apb_paddr[11:2] == TBL_INDEX_WORD;
  assign select_data = apb_paddr[11:2] == TBL_DATA_WORD;
  assign mapped = select_id | select_ctrl | select_seq_len | select_status | select_index | select_data;
  assign index_invalid = select_index & apb_pwrite & (apb_pwdata[ENTRY_BITS-1:0] >= ENTRY_BITS'(SAMPLES));

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;

  // ACCESS PHASE OUTPUTS
  // Read data and the error are taken at the end of the setup phase and have
  // no reset, so that a transfer whose setup phase ends on the release edge
  // still completes correctly. They hold while the access phase waits.
  logic [31:0] read_value;
  logic        error_q;
  logic [31:0] read_q;
  logic        waiting;

  assign waiting = access & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (!waiting) begin
      error_q <= setup & (~mapped | index_invalid);
      read_q <= (setup & ~apb_pwrite) ? read_value : '0;
    end
  end

  assign apb_prdata = read_q;
  assign apb_pslverr = error_q;
  assign apb_pready = reset_n;

  assign error = error_q;
  assign write = access & apb_pwrite & ~error;

  // SOFTWARE REGISTERS
  logic                  jitter_enable;
  logic [ROW_BITS-1:0]   rows_m1;
  logic [ENTRY_BITS-1:0] entry;
  logic [ROW_BITS-1:0]   row;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      jitter_enable <= 1'b0;
      rows_m1 <= '0;
    end else begin
      if (write & select_ctrl) begin
        jitter_enable <= apb_pwdata[0];
      end
      if (write & select_seq_len) begin
        rows_m1 <= apb_pwdata[ROW_BITS-1:0];
      end
    end
  end

  // TABLE INDEX
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      entry <= '0;
      row <= '0;
    end else if (write & select_index) begin
      entry <= apb_pwdata[ENTRY_BITS-1:0];
      row <= apb_pwdata[ENTRY_BITS +: ROW_BITS];
    end else if (write & select_data) begin
      if (entry == ENTRY_BITS'(SAMPLES - 1)) begin
        entry <= '0;
        row <= row + 1'b1;
      end else begin
        entry <= entry + 1'b1;
      end
    end
  end

  // TABLE WRITE
  // The macros write on the edge that completes the TBL_DATA transfer.
  logic [ENTRY_BITS-1:0] entry_macro;
  logic [ENTRY_BITS-1:0] entry_slot;

  assign entry_macro = entry / ENTRY_BITS'(ENTRIES_PER_WORD);
  assign entry_slot = entry % ENTRY_BITS'(ENTRIES_PER_WORD);

  for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : write_select
    assign table_write_enable[macro] = reset_n & write & select_data & (entry_macro == ENTRY_BITS'(macro));
  end

  for (genvar slot = 0; slot < ENTRIES_PER_WORD; slot++) begin : slot_select
    assign table_write_slot[slot] = entry_slot == ENTRY_BITS'(slot);
  end

  assign table_write_row = row;
  assign table_write_value = apb_pwdata[WORD_BITS-1:0];

  // CONFIGURATION HANDSHAKE
  // The holding register loads only while the crossing is idle. A write made
  // during a transfer, a reset of either side, or a core seen in reset leaves
  // the configuration pending, and it is sent again once the crossing is idle.
  logic config_pending;
  logic config_idle;
  logic config_start;
  logic config_write;

  assign config_idle = ~config_request & ~config_ack_seen;
  assign config_start = config_idle & config_pending & core_ready_seen;
  assign config_write = write & (select_ctrl | select_seq_len);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      config_hold <= '0;
    end else begin
      if (!core_ready_seen) begin
        config_request <= 1'b0;
      end else if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_seen) begin
        config_request <= 1'b0;
      end
      config_pending <= ~core_ready_seen | config_write | (config_pending & ~config_start);
      if (config_start) begin
        config_hold <= {jitter_enable, rows_m1};
      end
    end
  end

  // STICKY FLAG CLEARS
  // A clear is one four-phase handshake per flag. The flag reads 0 until that
  // handshake ends, and a second write of one during it has no effect.
  logic [1:0] clear_write;
  logic [1:0] clear_busy;

  assign clear_write = {2{write & select_status}} & apb_pwdata[2:1];
  assign clear_busy = clear_request | clear_ack_seen;

  for (genvar flag = 0; flag < 2; flag++) begin : clear
    always_ff @(posedge pclk) begin
      if (!reset_n) begin
        clear_request[flag] <= 1'b0;
      end else if (!core_ready_seen) begin
        clear_request[flag] <= 1'b0;
      end else if (clear_write[flag] & ~clear_busy[flag]) begin
        clear_request[flag] <= 1'b1;
      end else if (clear_ack_seen[flag]) begin
        clear_request[flag] <= 1'b0;
      end
    end
  end

  // READ MUX
  logic       busy;
  logic [1:0] flags_shown;

  assign busy = config_request | config_ack_seen | config_pending | ~core_ready_seen;
  assign flags_shown = flags_seen & ~clear_busy;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value[0] = jitter_enable;
    end
    if (select_seq_len) begin
      read_value[ROW_BITS-1:0] = rows_m1;
    end
    if (select_status) begin
      read_value[2:0] = {flags_shown, busy};
    end
    if (select_index) begin
      read_value[ENTRY_BITS +: ROW_BITS] = row;
      read_value[ENTRY_BITS-1:0] = entry;
    end
  end

endmodule
