/* Revised view: setup at in_a later by 2 ps in one corner of its table, hold within 1 ps, the
   output's late arc on a finer table of the same values, and its early arc gone */
library (blk_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_3x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,50,100");
    index_2("2,20");
  }
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("in_a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("10,20",\
                 "30,42");
        }
        fall_constraint(constraint_2x2) {
          values("12,22",\
                 "32,42");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("5.5,6",\
                 "7,8");
        }
      }
    }
    bus("out_q") {
      direction : output;
      pin("out_q[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_3x2) {
            values("105,125",\
                   "110,130",\
                   "115,135");
          }
        }
      }
    }
  }
}
