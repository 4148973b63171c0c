/* A two-pin timing model in the form write_timing_model writes, at a 5 ps input transition.
   Test input of flow/scripts/view_slews.py (check-view-slews-cases). */
library (case_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.00000");
        }
        fall_constraint(scalar) {
          values("-101.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("50.00000, 60.00000");
        }
        cell_fall(template_1) {
          values("51.00000, 61.00000");
        }
      }
    }
  }
}
