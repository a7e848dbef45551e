library (blk_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("b") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("15");
        }
      }
    }
    bus("b") {
      bus_type : b;
      direction : input;
      pin("b[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("15");
          }
        }
      }
      pin("b[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("15");
          }
        }
      }
    }
    pin("spare") {
      direction : input;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("200,240",\
 "210,250");
        }
        cell_fall(delay_template) {
          values("195,230");
        }
      }
    }
  }
}
