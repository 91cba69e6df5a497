library(fixture) {
  time_unit : "1ps";
  cell(fjc_top) {
    pin("adc_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-100.0,-100.0","-100.0,-100.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-100.0,-100.0","-100.0,-100.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("adc_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-100.0,-100.0","-100.0,-100.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-100.0,-100.0","-100.0,-100.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("dly_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("dly_word[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("dly_sync") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("out_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("apb_penable") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("apb_pwrite") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("apb_paddr[0]") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("apb_pwdata[0]") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("apb_prdata[0]") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("apb_pslverr") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("scan_in[12]") {
      direction : input;
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("-150.0,-150.0","-150.0,-150.0");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
        fall_constraint(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("20.0,20.0","20.0,20.0");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
    pin("scan_out[12]") {
      direction : output;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
        cell_fall(scalar) {
          index_1("10,40");
          index_2("1,10");
          values("450.0,450.0","450.0,450.0");
        }
      }
    }
  }
}
