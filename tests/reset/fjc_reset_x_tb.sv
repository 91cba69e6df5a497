// Four-state check that no control output of fjc_top is unknown once a reset has been held for its minimum length.
module fjc_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fjc_pkg::*;

  localparam real CLK_NS = 0.6779;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;

  // CLOCKS
  // The APB clock starts at an odd offset, so that its edges fall between those of the core clock.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #2.713;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // Every input that the specification leaves free is driven unknown: data while its valid
  // is low, the valids and the strobe while the core ignores them, APB fields between
  // transfers and the scan inputs in functional mode.
  logic                           rst_n = 1'b0;
  logic                           presetn = 1'b0;
  logic                           adc_valid = 1'bx;
  logic [SAMPLES*SAMPLE_BITS-1:0] adc_data = 'x;
  logic                           dly_valid = 1'bx;
  logic [WORD_BITS-1:0]           dly_word = 'x;
  logic                           dly_sync = 1'bx;
  logic                           out_valid;
  logic [SAMPLES*RESULT_BITS-1:0] out_data;
  logic                           apb_psel = 1'b0;
  logic                           apb_penable = 1'b0;
  logic                           apb_pwrite = 1'bx;
  logic [11:0]                    apb_paddr = 'x;
  logic [31:0]                    apb_pwdata = 'x;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;
  logic                           scan_en = 1'b0;
  logic                           test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = 'x;
  logic [SCAN_CHAINS-1:0]         scan_out;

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

  // OUTPUT CHECKS
  // Outputs are sampled half a period after each edge of either clock.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_controls = 0;
  int unknown_results = 0;
  int known_results = 0;

  task automatic check_outputs(input string clock_name);
    samples++;
    if ($isunknown({out_valid, apb_pready, apb_pslverr, apb_prdata, scan_out})) begin
      unknown_controls++;
      if (unknown_controls <= 10) begin
        $error("unknown control output at %0t (%s): out_valid %b pready %b pslverr %b prdata %h scan_out %b",
               $time, clock_name, out_valid, apb_pready, apb_pslverr, apb_prdata, scan_out);
      end
    end
    if (out_valid === 1'b1) begin
      if ($isunknown(out_data)) begin
        unknown_results++;
        if (unknown_results <= 10) $error("out_data unknown with out_valid high at %0t", $time);
      end else begin
        known_results++;
      end
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge pclk) if (checking) check_outputs("pclk");

  // CORE TRAFFIC
  // adc_valid, dly_valid and dly_sync are ignored from the fall of rst_n to the second edge
  // after its rise, so they stay unknown until then.
  bit traffic = 1'b0;
  bit strobe_request = 1'b0;
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (!rst_n) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_NS / 4.0);
      if (!traffic || !rst_n || edges_since_release < 2) begin
        adc_valid = 1'bx;
        dly_valid = 1'bx;
        dly_sync = 1'bx;
        adc_data = 'x;
        dly_word = 'x;
      end else begin
        adc_valid = ($urandom_range(9) != 0);
        adc_data = 'x;
        if (adc_valid) begin
          for (int i = 0; i < $bits(adc_data) / 32; i++) adc_data[32*i +: 32] = $urandom;
        end
        dly_valid = ($urandom_range(15) == 0);
        dly_word = dly_valid ? WORD_BITS'($urandom) : 'x;
        dly_sync = strobe_request || ($urandom_range(255) == 0);
        strobe_request = 1'b0;
      end
    end
  end

  // APB
  // A transfer waits in its access phase while apb_pready is low. pready and prdata are
  // sampled half a period before the edge that ends the phase.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    logic ready;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
    end while (ready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 'x, data, error);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The configuration must reach the core before STATUS.BUSY falls. 100 pclk cycles is far
  // more than the handshake needs.
  task automatic wait_not_busy(input string step);
    logic [31:0] status;
    logic error;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(12'h00C, status, error);
      if (status[0] === 1'b0) return;
    end
    $error("%s: STATUS.BUSY still reads %b", step, status[0]);
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from power-up, at the minimum length.
    #(RESET_NS);
    checking = 1'b1;
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    traffic = 1'b1;

    // First access just after the APB reset ends.
    apb_read(12'h000, read_data, read_error);
    if (read_data !== ID_VALUE || read_error !== 1'b0) $error("ID read %h, pslverr %b", read_data, read_error);

    // Row 0 of the table and a one-row sequence, then the jitter on and a strobe.
    apb_write(12'h010, 32'h0);
    for (int entry = 0; entry < SAMPLES; entry++) apb_write(12'h014, 32'($urandom_range(1023)));
    apb_write(12'h008, 32'h0);
    apb_write(12'h004, 32'h1);
    wait_not_busy("configuration after power-up");
    strobe_request = 1'b1;
    apb_read(12'h018, read_data, read_error);
    if (read_error !== 1'b1) $error("unmapped read gave pslverr %b", read_error);
    wait_clk(300);

    // Core reset alone, in mid-traffic, with STATUS read throughout and right after.
    @(posedge clk);
    #(CLK_NS / 3.0);
    rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        while (!rst_n) apb_read(12'h00C, read_data, read_error);
      end
    join
    apb_read(12'h00C, read_data, read_error);
    wait_not_busy("configuration after the core reset");
    strobe_request = 1'b1;
    wait_clk(300);

    // APB reset alone, in mid-traffic.
    #(PCLK_NS / 3.0);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    apb_read(12'h00C, read_data, read_error);
    apb_write(12'h004, 32'h1);
    wait_not_busy("configuration after the APB reset");
    strobe_request = 1'b1;
    wait_clk(300);

    // Both resets together, in mid-traffic.
    #(CLK_NS / 5.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_read(12'h00C, read_data, read_error);
    wait_not_busy("configuration after both resets");
    wait_clk(300);

    $display("%0d samples, %0d with a control output unknown, %0d valid results known, %0d unknown",
             samples, unknown_controls, known_results, unknown_results);
    if (known_results == 0) $error("no valid result came out");
    if (unknown_controls == 0 && unknown_results == 0 && known_results > 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
