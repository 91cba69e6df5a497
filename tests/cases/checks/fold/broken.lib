library (fixture_fast) {
  delay_model : table_lookup;
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
  cell (XOR2x1_FIXTURE) {
    pin (Y) {
      direction : output;
      function : "(A ^ B)";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!B";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"10, 11", \
"12, 13" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"20, 21", \
"22, 23" \
          );
        }
      }
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "B";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"14, 15", \
"16, 17" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"24, 25", \
"26, 27" \
          );
        }
      }
      timing () {
        related_pin : "A";
        timing_sense : non_unate;
        timing_type : combinational;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"9, 16", \
"11, 18" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"19, 26", \
"21, 28" \
          );
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "!A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"10, 11", \
"12, 13" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"20, 21", \
"22, 23" \
          );
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        timing_type : combinational;
        when : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"14, 15", \
"16, 17" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"24, 25", \
"26, 27" \
          );
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : non_unate;
        timing_type : combinational;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"9, 16", \
"11, 18" \
          );
        }
        cell_fall (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
"19, 26", \
"21, 28" \
   