// Top level: the jitter table, delay formation, APB registers and sixteen tiles in two folded rows.
module fjc_top
  import fjc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           adc_valid,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] adc_data,
  input  logic                           dly_valid,
  input  logic [WORD_BITS-1:0]           dly_word,
  input  logic                           dly_sync,
  output logic                           out_valid,
  output logic [SAMPLES*RESULT_BITS-1:0] out_data,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  input  logic                           scan_en,
  input  logic                           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]         scan_in,       // top chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  fjc_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  fjc_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // WEST AND SOUTH EDGE CAPTURE
  logic block_valid;
  logic strobe;
  logic word_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      block_valid <= 1'b0;
      strobe <= 1'b0;
      word_seen <= 1'b0;
    end else begin
      block_valid <= adc_valid;
      strobe <= dly_sync;
      if (dly_valid) begin
        word_seen <= 1'b1;
      end
    end
  end

  // DELAY WORD COPIES
  // The delay word is captured once for each table macro, so that each copy
  // drives only the six adders beside its macro.
  logic [TABLE_MACROS*WORD_BITS-1:0] delay_words;

  for (genvar copy = 0; copy < TABLE_MACROS; copy++) begin : word_copy
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        delay_words[copy*WORD_BITS +: WORD_BITS] <= '0;
      end else if (dly_valid) begin
        delay_words[copy*WORD_BITS +: WORD_BITS] <= dly_word;
      end
    end
  end

  // APB REGISTERS
  logic                        config_request;
  logic [ROW_BITS:0]           config_hold;
  logic                        config_ack;
  logic [1:0]                  status_flags;
  logic [1:0]                  clear_request;
  logic [1:0]                  clear_ack;
  logic [TABLE_MACROS-1:0]     table_write_enable;
  logic [ROW_BITS-1:0]         table_write_row;
  logic [WORD_BITS-1:0]        table_write_value;
  logic [ENTRIES_PER_WORD-1:0] table_write_slot;

  fjc_apb_regs u_apb (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .config_request     (config_request),
    .config_hold        (config_hold),
    .config_ack         (config_ack),
    .core_ready         (core_reset_n),
    .status_flags       (status_flags),
    .clear_request      (clear_request),
    .clear_ack          (clear_ack),
    .table_write_enable (table_write_enable),
    .table_write_row    (table_write_row),
    .table_write_value  (table_write_value),
    .table_write_slot   (table_write_slot)
  );

  // CORE CONTROL
  logic                pending_jitter_enable;
  logic [ROW_BITS-1:0] pending_rows_m1;
  logic                saturation;
  logic [ROW_BITS-1:0] read_row;
  logic                jitter_enable;

  fjc_core_regs u_core_regs (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .config_request        (config_request),
    .config_hold           (config_hold),
    .config_ack            (config_ack),
    .pending_jitter_enable (pending_jitter_enable),
    .pending_rows_m1       (pending_rows_m1),
    .apb_ready             (apb_reset_n),
    .strobe                (strobe),
    .saturation            (saturation),
    .status_flags          (status_flags),
    .clear_request         (clear_request),
    .clear_ack             (clear_ack)
  );

  fjc_pointer u_pointer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .strobe                (strobe),
    .pending_jitter_enable (pending_jitter_enable),
    .pending_rows_m1       (pending_rows_m1),
    .read_row              (read_row),
    .jitter_enable         (jitter_enable)
  );

  // JITTER TABLE
  logic [SAMPLES*WORD_BITS-1:0] jitter;

  fjc_jitter_table u_table (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .jitter_enable (jitter_enable),
    .read_row      (read_row),
    .jitter        (jitter),
    .pclk          (pclk),
    .write_enable  (table_write_enable),
    .write_row     (table_write_row),
    .write_value   (table_write_value),
    .write_slot    (table_write_slot)
  );

  // DELAY FORMATION
  logic [SAMPLES*DELAY_BITS-1:0] delays;

  fjc_formation u_formation (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .delay_words (delay_words),
    .word_seen   (word_seen),
    .jitter      (jitter),
    .delays      (delays),
    .saturation  (saturation)
  );

  // ROW DELAY BUSES
  // Slot h of a row's bus belongs to the tile h hops from the top: tile h in
  // the south row and tile 15 - h in the north row.
  logic [DLY_IN_BITS-1:0] south_formed;
  logic [DLY_IN_BITS-1:0] north_formed;
  logic [DLY_IN_BITS-1:0] south_launched;
  logic [DLY_IN_BITS-1:0] north_launched;

  for (genvar hop = 0; hop < ROW_TILES; hop++) begin : bus_slot
    assign south_formed[hop*SLOT_BITS +: SLOT_BITS] = delays[hop*SLOT_BITS +: SLOT_BITS];
    assign north_formed[hop*SLOT_BITS +: SLOT_BITS] = delays[(TILES-1-hop)*SLOT_BITS +: SLOT_BITS];
  end

  fjc_preskew u_preskew_south (
    .clk      (clk),
    .formed   (south_formed),
    .launched (south_launched)
  );

  fjc_preskew u_preskew_north (
    .clk      (clk),
    .formed   (north_formed),
    .launched (north_launched)
  );

  // TILE NETS
  // Outputs on the die's edges and the unused feedthrough bits are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [TILE_IN_BITS-1:0]     tile_adc      [TILES];
  wire [FEEDTHROUGH_BITS-1:0] tile_ft_in    [TILES];
  wire [FEEDTHROUGH_BITS-1:0] tile_ft_out   [TILES];
  wire [TILE_OUT_BITS-1:0]    tile_out      [TILES];
  wire                        tile_valid    [TILES];
  wire [DLY_IN_BITS-1:0]      tile_dly_in   [TILES];
  wire [DLY_OUT_BITS-1:0]     tile_dly_out  [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xw_in    [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xw_out   [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xe_in    [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xe_out   [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xn_in    [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xn_out   [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xs_in    [TILES];
  wire [EXCHANGE_BITS-1:0]    tile_xs_out   [TILES];
  wire [TILE_CHAINS-1:0]      tile_scan_in  [TILES];
  wire [TILE_CHAINS-1:0]      tile_scan_out [TILES];
  /* verilator lint_on UNUSEDSIGNAL */

  // COLUMN WIRING
  // Column c holds tile c in the south row and tile 15 - c above it.
  for (genvar column = 0; column < ROW_TILES; column++) begin : column_wiring
    localparam int SOUTH = column;
    localparam int NORTH = TILES - 1 - column;

    // samples in, results out
    assign tile_adc[SOUTH] = adc_data[SOUTH*TILE_IN_BITS +: TILE_IN_BITS];
    assign tile_ft_in[SOUTH] = {{(FEEDTHROUGH_BITS-TILE_IN_BITS){1'b0}}, adc_data[NORTH*TILE_IN_BITS +: TILE_IN_BITS]};
    assign tile_adc[NORTH] = tile_ft_out[SOUTH][TILE_IN_BITS-1:0];
    assign tile_ft_in[NORTH] = tile_out[SOUTH];
    assign out_data[NORTH*TILE_OUT_BITS +: TILE_OUT_BITS] = tile_out[NORTH];
    assign out_data[SOUTH*TILE_OUT_BITS +: TILE_OUT_BITS] = tile_ft_out[NORTH];

    // exchange within the column
    assign tile_xn_in[SOUTH] = tile_xs_out[NORTH];
    assign tile_xs_in[NORTH] = tile_xn_out[SOUTH];
    assign tile_xs_in[SOUTH] = '0;
    assign tile_xn_in[NORTH] = '0;

    // exchange along the rows
    if (column == 0) begin : west_end
      assign tile_xw_in[SOUTH] = '0;
      assign tile_xw_in[NORTH] = '0;
    end else begin : west_neighbour
      assign tile_xw_in[SOUTH] = tile_xe_out[SOUTH-1];
      assign tile_xw_in[NORTH] = tile_xe_out[NORTH+1];
    end

    if (column == ROW_TILES - 1) begin : east_end
      assign tile_xe_in[SOUTH] = '0;
      assign tile_xe_in[NORTH] = '0;
    end else begin : east_neighbour
      assign tile_xe_in[SOUTH] = tile_xw_out[SOUTH+1];
      assign tile_xe_in[NORTH] = tile_xw_out[NORTH-1];
    end

    // delay buses and scan chains run east along each row
    if (column == 0) begin : row_start
      assign tile_dly_in[SOUTH] = south_launched;
      assign tile_dly_in[NORTH] = north_launched;
      assign tile_scan_in[SOUTH] = scan_in[TILE_CHAINS-1:0];
      assign tile_scan_in[NORTH] = scan_in[2*TILE_CHAINS-1:TILE_CHAINS];
    end else begin : row_chain
      assign tile_dly_in[SOUTH] = {{SLOT_BITS{1'b0}}, tile_dly_out[SOUTH-1]};
      assign tile_dly_in[NORTH] = {{SLOT_BITS{1'b0}}, tile_dly_out[NORTH+1]};
      assign tile_scan_in[SOUTH] = tile_scan_out[SOUTH-1];
      assign tile_scan_in[NORTH] = tile_scan_out[NORTH+1];
    end
  end

  // OUTPUTS
  assign out_valid = tile_valid[TILES-1];
  assign scan_out[TILE_CHAINS-1:0] = tile_scan_out[ROW_TILES-1];
  assign scan_out[2*TILE_CHAINS-1:TILE_CHAINS] = tile_scan_out[ROW_TILES];

  // Chains through the top's own flops are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:2*TILE_CHAINS] = '0;

  // TILES
  // column 0, south row
  fjc_tile u_tile_00 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd0),
    .adc_data   (tile_adc[0]),
    .ft_in      (tile_ft_in[0]),
    .ft_out     (tile_ft_out[0]),
    .out_data   (tile_out[0]),
    .out_valid  (tile_valid[0]),
    .dly_in     (tile_dly_in[0]),
    .dly_out    (tile_dly_out[0]),
    .xw_in      (tile_xw_in[0]),
    .xw_out     (tile_xw_out[0]),
    .xe_in      (tile_xe_in[0]),
    .xe_out     (tile_xe_out[0]),
    .xn_in      (tile_xn_in[0]),
    .xn_out     (tile_xn_out[0]),
    .xs_in      (tile_xs_in[0]),
    .xs_out     (tile_xs_out[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  // column 1, south row
  fjc_tile u_tile_01 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd1),
    .adc_data   (tile_adc[1]),
    .ft_in      (tile_ft_in[1]),
    .ft_out     (tile_ft_out[1]),
    .out_data   (tile_out[1]),
    .out_valid  (tile_valid[1]),
    .dly_in     (tile_dly_in[1]),
    .dly_out    (tile_dly_out[1]),
    .xw_in      (tile_xw_in[1]),
    .xw_out     (tile_xw_out[1]),
    .xe_in      (tile_xe_in[1]),
    .xe_out     (tile_xe_out[1]),
    .xn_in      (tile_xn_in[1]),
    .xn_out     (tile_xn_out[1]),
    .xs_in      (tile_xs_in[1]),
    .xs_out     (tile_xs_out[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  // column 2, south row
  fjc_tile u_tile_02 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd2),
    .adc_data   (tile_adc[2]),
    .ft_in      (tile_ft_in[2]),
    .ft_out     (tile_ft_out[2]),
    .out_data   (tile_out[2]),
    .out_valid  (tile_valid[2]),
    .dly_in     (tile_dly_in[2]),
    .dly_out    (tile_dly_out[2]),
    .xw_in      (tile_xw_in[2]),
    .xw_out     (tile_xw_out[2]),
    .xe_in      (tile_xe_in[2]),
    .xe_out     (tile_xe_out[2]),
    .xn_in      (tile_xn_in[2]),
    .xn_out     (tile_xn_out[2]),
    .xs_in      (tile_xs_in[2]),
    .xs_out     (tile_xs_out[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  // column 3, south row
  fjc_tile u_tile_03 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd3),
    .adc_data   (tile_adc[3]),
    .ft_in      (tile_ft_in[3]),
    .ft_out     (tile_ft_out[3]),
    .out_data   (tile_out[3]),
    .out_valid  (tile_valid[3]),
    .dly_in     (tile_dly_in[3]),
    .dly_out    (tile_dly_out[3]),
    .xw_in      (tile_xw_in[3]),
    .xw_out     (tile_xw_out[3]),
    .xe_in      (tile_xe_in[3]),
    .xe_out     (tile_xe_out[3]),
    .xn_in      (tile_xn_in[3]),
    .xn_out     (tile_xn_out[3]),
    .xs_in      (tile_xs_in[3]),
    .xs_out     (tile_xs_out[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  // column 4, south row
  fjc_tile u_tile_04 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd4),
    .adc_data   (tile_adc[4]),
    .ft_in      (tile_ft_in[4]),
    .ft_out     (tile_ft_out[4]),
    .out_data   (tile_out[4]),
    .out_valid  (tile_valid[4]),
    .dly_in     (tile_dly_in[4]),
    .dly_out    (tile_dly_out[4]),
    .xw_in      (tile_xw_in[4]),
    .xw_out     (tile_xw_out[4]),
    .xe_in      (tile_xe_in[4]),
    .xe_out     (tile_xe_out[4]),
    .xn_in      (tile_xn_in[4]),
    .xn_out     (tile_xn_out[4]),
    .xs_in      (tile_xs_in[4]),
    .xs_out     (tile_xs_out[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  // column 5, south row
  fjc_tile u_tile_05 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd5),
    .adc_data   (tile_adc[5]),
    .ft_in      (tile_ft_in[5]),
    .ft_out     (tile_ft_out[5]),
    .out_data   (tile_out[5]),
    .out_valid  (tile_valid[5]),
    .dly_in     (tile_dly_in[5]),
    .dly_out    (tile_dly_out[5]),
    .xw_in      (tile_xw_in[5]),
    .xw_out     (tile_xw_out[5]),
    .xe_in      (tile_xe_in[5]),
    .xe_out     (tile_xe_out[5]),
    .xn_in      (tile_xn_in[5]),
    .xn_out     (tile_xn_out[5]),
    .xs_in      (tile_xs_in[5]),
    .xs_out     (tile_xs_out[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  // column 6, south row
  fjc_tile u_tile_06 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd6),
    .adc_data   (tile_adc[6]),
    .ft_in      (tile_ft_in[6]),
    .ft_out     (tile_ft_out[6]),
    .out_data   (tile_out[6]),
    .out_valid  (tile_valid[6]),
    .dly_in     (tile_dly_in[6]),
    .dly_out    (tile_dly_out[6]),
    .xw_in      (tile_xw_in[6]),
    .xw_out     (tile_xw_out[6]),
    .xe_in      (tile_xe_in[6]),
    .xe_out     (tile_xe_out[6]),
    .xn_in      (tile_xn_in[6]),
    .xn_out     (tile_xn_out[6]),
    .xs_in      (tile_xs_in[6]),
    .xs_out     (tile_xs_out[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  // column 7, south row
  fjc_tile u_tile_07 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd7),
    .adc_data   (tile_adc[7]),
    .ft_in      (tile_ft_in[7]),
    .ft_out     (tile_ft_out[7]),
    .out_data   (tile_out[7]),
    .out_valid  (tile_valid[7]),
    .dly_in     (tile_dly_in[7]),
    .dly_out    (tile_dly_out[7]),
    .xw_in      (tile_xw_in[7]),
    .xw_out     (tile_xw_out[7]),
    .xe_in      (tile_xe_in[7]),
    .xe_out     (tile_xe_out[7]),
    .xn_in      (tile_xn_in[7]),
    .xn_out     (tile_xn_out[7]),
    .xs_in      (tile_xs_in[7]),
    .xs_out     (tile_xs_out[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // column 7, north row
  fjc_tile u_tile_08 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd8),
    .adc_data   (tile_adc[8]),
    .ft_in      (tile_ft_in[8]),
    .ft_out     (tile_ft_out[8]),
    .out_data   (tile_out[8]),
    .out_valid  (tile_valid[8]),
    .dly_in     (tile_dly_in[8]),
    .dly_out    (tile_dly_out[8]),
    .xw_in      (tile_xw_in[8]),
    .xw_out     (tile_xw_out[8]),
    .xe_in      (tile_xe_in[8]),
    .xe_out     (tile_xe_out[8]),
    .xn_in      (tile_xn_in[8]),
    .xn_out     (tile_xn_out[8]),
    .xs_in      (tile_xs_in[8]),
    .xs_out     (tile_xs_out[8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[8]),
    .scan_out   (tile_scan_out[8])
  );

  // column 6, north row
  fjc_tile u_tile_09 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd9),
    .adc_data   (tile_adc[9]),
    .ft_in      (tile_ft_in[9]),
    .ft_out     (tile_ft_out[9]),
    .out_data   (tile_out[9]),
    .out_valid  (tile_valid[9]),
    .dly_in     (tile_dly_in[9]),
    .dly_out    (tile_dly_out[9]),
    .xw_in      (tile_xw_in[9]),
    .xw_out     (tile_xw_out[9]),
    .xe_in      (tile_xe_in[9]),
    .xe_out     (tile_xe_out[9]),
    .xn_in      (tile_xn_in[9]),
    .xn_out     (tile_xn_out[9]),
    .xs_in      (tile_xs_in[9]),
    .xs_out     (tile_xs_out[9]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[9]),
    .scan_out   (tile_scan_out[9])
  );

  // column 5, north row
  fjc_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd10),
    .adc_data   (tile_adc[10]),
    .ft_in      (tile_ft_in[10]),
    .ft_out     (tile_ft_out[10]),
    .out_data   (tile_out[10]),
    .out_valid  (tile_valid[10]),
    .dly_in     (tile_dly_in[10]),
    .dly_out    (tile_dly_out[10]),
    .xw_in      (tile_xw_in[10]),
    .xw_out     (tile_xw_out[10]),
    .xe_in      (tile_xe_in[10]),
    .xe_out     (tile_xe_out[10]),
    .xn_in      (tile_xn_in[10]),
    .xn_out     (tile_xn_out[10]),
    .xs_in      (tile_xs_in[10]),
    .xs_out     (tile_xs_out[10]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[10]),
    .scan_out   (tile_scan_out[10])
  );

  // column 4, north row
  fjc_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd11),
    .adc_data   (tile_adc[11]),
    .ft_in      (tile_ft_in[11]),
    .ft_out     (tile_ft_out[11]),
    .out_data   (tile_out[11]),
    .out_valid  (tile_valid[11]),
    .dly_in     (tile_dly_in[11]),
    .dly_out    (tile_dly_out[11]),
    .xw_in      (tile_xw_in[11]),
    .xw_out     (tile_xw_out[11]),
    .xe_in      (tile_xe_in[11]),
    .xe_out     (tile_xe_out[11]),
    .xn_in      (tile_xn_in[11]),
    .xn_out     (tile_xn_out[11]),
    .xs_in      (tile_xs_in[11]),
    .xs_out     (tile_xs_out[11]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[11]),
    .scan_out   (tile_scan_out[11])
  );

  // column 3, north row
  fjc_tile u_tile_12 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd12),
    .adc_data   (tile_adc[12]),
    .ft_in      (tile_ft_in[12]),
    .ft_out     (tile_ft_out[12]),
    .out_data   (tile_out[12]),
    .out_valid  (tile_valid[12]),
    .dly_in     (tile_dly_in[12]),
    .dly_out    (tile_dly_out[12]),
    .xw_in      (tile_xw_in[12]),
    .xw_out     (tile_xw_out[12]),
    .xe_in      (tile_xe_in[12]),
    .xe_out     (tile_xe_out[12]),
    .xn_in      (tile_xn_in[12]),
    .xn_out     (tile_xn_out[12]),
    .xs_in      (tile_xs_in[12]),
    .xs_out     (tile_xs_out[12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[12]),
    .scan_out   (tile_scan_out[12])
  );

  // column 2, north row
  fjc_tile u_tile_13 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd13),
    .adc_data   (tile_adc[13]),
    .ft_in      (tile_ft_in[13]),
    .ft_out     (tile_ft_out[13]),
    .out_data   (tile_out[13]),
    .out_valid  (tile_valid[13]),
    .dly_in     (tile_dly_in[13]),
    .dly_out    (tile_dly_out[13]),
    .xw_in      (tile_xw_in[13]),
    .xw_out     (tile_xw_out[13]),
    .xe_in      (tile_xe_in[13]),
    .xe_out     (tile_xe_out[13]),
    .xn_in      (tile_xn_in[13]),
    .xn_out     (tile_xn_out[13]),
    .xs_in      (tile_xs_in[13]),
    .xs_out     (tile_xs_out[13]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[13]),
    .scan_out   (tile_scan_out[13])
  );

  // column 1, north row
  fjc_tile u_tile_14 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd14),
    .adc_data   (tile_adc[14]),
    .ft_in      (tile_ft_in[14]),
    .ft_out     (tile_ft_out[14]),
    .out_data   (tile_out[14]),
    .out_valid  (tile_valid[14]),
    .dly_in     (tile_dly_in[14]),
    .dly_out    (tile_dly_out[14]),
    .xw_in      (tile_xw_in[14]),
    .xw_out     (tile_xw_out[14]),
    .xe_in      (tile_xe_in[14]),
    .xe_out     (tile_xe_out[14]),
    .xn_in      (tile_xn_in[14]),
    .xn_out     (tile_xn_out[14]),
    .xs_in      (tile_xs_in[14]),
    .xs_out     (tile_xs_out[14]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[14]),
    .scan_out   (tile_scan_out[14])
  );

  // column 0, north row
  fjc_tile u_tile_15 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .blk_valid  (block_valid),
    .tile_index (4'd15),
    .adc_data   (tile_adc[15]),
    .ft_in      (tile_ft_in[15]),
    .ft_out     (tile_ft_out[15]),
    .out_data   (tile_out[15]),
    .out_valid  (tile_valid[15]),
    .dly_in     (tile_dly_in[15]),
    .dly_out    (tile_dly_out[15]),
    .xw_in      (tile_xw_in[15]),
    .xw_out     (tile_xw_out[15]),
    .xe_in      (tile_xe_in[15]),
    .xe_out     (tile_xe_out[15]),
    .xn_in      (tile_xn_in[15]),
    .xn_out     (tile_xn_out[15]),
    .xs_in      (tile_xs_in[15]),
    .xs_out     (tile_xs_out[15]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (tile_scan_in[15]),
    .scan_out   (tile_scan_out[15])
  );

endmodule
