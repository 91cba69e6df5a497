// Jitter table of eight macros, its read register and the APB write path.
module fjc_jitter_table
  import fjc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         jitter_enable,
  input  logic [ROW_BITS-1:0]          read_row,
  output logic [SAMPLES*WORD_BITS-1:0] jitter,
  input  logic                         pclk,
  input  logic [TABLE_MACROS-1:0]      write_enable,
  input  logic [ROW_BITS-1:0]          write_row,
  input  logic [WORD_BITS-1:0]         write_value,
  input  logic [ENTRIES_PER_WORD-1:0]  write_slot
);

  localparam int USED_BITS = ENTRIES_PER_WORD * WORD_BITS;
  localparam int SPARE_BITS = TABLE_WORD_BITS - USED_BITS;

  // WRITE DATA AND MASK
  logic [TABLE_WORD_BITS-1:0] write_data;
  logic [TABLE_WORD_BITS-1:0] write_mask;

  assign write_data = {{SPARE_BITS{1'b0}}, {ENTRIES_PER_WORD{write_value}}};

  for (genvar slot = 0; slot < ENTRIES_PER_WORD; slot++) begin : mask
    assign write_mask[slot*WORD_BITS +: WORD_BITS] = {WORD_BITS{write_slot[slot]}};
  end

  assign write_mask[TABLE_WORD_BITS-1:USED_BITS] = '0;

  // MACROS
  logic [TABLE_WORD_BITS-1:0] read_data [TABLE_MACROS];

  fjc_table_ram u_ram_0 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[0]),
    .write_clock  (pclk),
    .write_enable (write_enable[0]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_1 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[1]),
    .write_clock  (pclk),
    .write_enable (write_enable[1]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_2 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[2]),
    .write_clock  (pclk),
    .write_enable (write_enable[2]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_3 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[3]),
    .write_clock  (pclk),
    .write_enable (write_enable[3]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_4 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[4]),
    .write_clock  (pclk),
    .write_enable (write_enable[4]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_5 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[5]),
    .write_clock  (pclk),
    .write_enable (write_enable[5]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_6 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[6]),
    .write_clock  (pclk),
    .write_enable (write_enable[6]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  fjc_table_ram u_ram_7 (
    .read_clock   (clk),
    .read_enable  (jitter_enable),
    .read_row     (read_row),
    .read_data    (read_data[7]),
    .write_clock  (pclk),
    .write_enable (write_enable[7]),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // READ REGISTER
  // The enable is registered beside the macros' own read register, so a row
  // read while the table was off comes out as zero.
  logic read_jitter_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_jitter_enable <= 1'b0;
    end else begin
      read_jitter_enable <= jitter_enable;
    end
  end

  for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : entries
    always_ff @(posedge clk) begin
      jitter[macro*USED_BITS +: USED_BITS] <= read_jitter_enable ? read_data[macro][USED_BITS-1:0] : '0;
    end
  end

endmodule
