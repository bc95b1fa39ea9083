library (batken_tpr_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("batken_tpr") {
    pin("core_clk") {
      direction : input;
      capacitance : 0.0189;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.4");
        }
      }
    }
    pin("fm_tdata[0]") {
      direction : input;
      capacitance : 0.0043;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.40");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.24");
        }
      }
    }
    pin("bp_tdata[0]") {
      direction : output;
      capacitance : 0.0019;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("1.85");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("2.36");
        }
      }
    }
  }
}
