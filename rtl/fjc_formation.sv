// Delay formation: the delay word plus each sample's jitter entry, saturated to one sample.
module fjc_formation
  import fjc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [TABLE_MACROS*WORD_BITS-1:0] delay_words,    // one copy per table macro
  input  logic                              word_seen,
  input  logic [SAMPLES*WORD_BITS-1:0]      jitter,
  output logic [SAMPLES*DELAY_BITS-1:0]     delays,
  output logic                              saturation
);

  localparam int SUM_BITS = WORD_BITS + 1;

  logic [SAMPLES-1:0] saturated;

  for (genvar n = 0; n < SAMPLES; n++) begin : sample
    localparam int COPY = n / ENTRIES_PER_WORD;

    logic signed [SUM_BITS-1:0] sum;
    logic [DELAY_BITS-1:0]      limited;

    assign sum = SUM_BITS'($signed(delay_words[COPY*WORD_BITS +: WORD_BITS])) + SUM_BITS'($signed(jitter[n*WORD_BITS +: WORD_BITS]));

    // out of range unless the three top bits agree
    assign saturated[n] = (sum[SUM_BITS-1:DELAY_BITS-1] != '0) & (sum[SUM_BITS-1:DELAY_BITS-1] != '1);

    always_comb begin
      if (!saturated[n]) begin
        limited = sum[DELAY_BITS-1:0];
      end else if (sum[SUM_BITS-1]) begin
        limited = {1'b1, {(DELAY_BITS-1){1'b0}}};
      end else begin
        limited = {1'b0, {(DELAY_BITS-1){1'b1}}};
      end
    end

    always_ff @(posedge clk) begin
      delays[n*DELAY_BITS +: DELAY_BITS] <= limited;
    end
  end

  // SATURATION FLAG
  // The flag is gathered over two cycles to keep the wide OR off the adders'
  // path. Delays formed from the reset value of the word are not flagged.
  logic [TABLE_MACROS-1:0] group_saturated;
  logic                    group_word_seen;

  for (genvar group = 0; group < TABLE_MACROS; group++) begin : saturation_group
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_saturated[group] <= 1'b0;
      end else begin
        group_saturated[group] <= |saturated[group*ENTRIES_PER_WORD +: ENTRIES_PER_WORD];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_word_seen <= 1'b0;
      saturation <= 1'b0;
    end else begin
      group_word_seen <= word_seen;
      saturation <= group_word_seen & (|group_saturated);
    end
  end

endmodule
