// One jitter table macro, written on the APB clock and read on the core clock.
module fjc_table_ram
  import fjc_pkg::*;
(
  input  logic                       read_clock,
  input  logic                       read_enable,
  input  logic [ROW_BITS-1:0]        read_row,
  output logic [TABLE_WORD_BITS-1:0] read_data,
  input  logic                       write_clock,
  input  logic                       write_enable,
  input  logic [ROW_BITS-1:0]        write_row,
  input  logic [TABLE_WORD_BITS-1:0] write_data,
  input  logic [TABLE_WORD_BITS-1:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
