library (batken_tpr_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("batken_tpr") {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("hclk") {
      direction : input;
    }
    pin("tck") {
      direction : input;
      clock : true;
    }
    pin("test_mode") {
      direction : input;
    }
    pin("fm_tdata[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.6");
        }
      }
    }
    pin("tdi") {
      direction : input;
      timing() {
        related_pin : "tck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.1");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.5");
        }
      }
    }
    pin("bp_tdata[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("2.0");
        }
      }
    }
  }
}
