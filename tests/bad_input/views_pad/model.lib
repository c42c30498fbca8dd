library (sorrento_ce_func_SS) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,160");
    index_2("0,160");
  }
  cell ("sorrento_ce") {
    pin("mclk") {
      direction : input;
      clock : true;
    }
    pin("ch1_cmd_ready") {
      direction : input;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-35.99,-13.74",\
 "-53.79,-31.54");
        }
        fall_constraint(template_1) {
 values("-36.44,-5.27",\
 "-54.24,-23.06");
        }
      }
    }
    pin("ch1_cmd_valid") {
      direction : output;
    }
  }
}
