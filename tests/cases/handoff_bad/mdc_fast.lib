library (mdc_fast) {
  time_unit : "1ps";
  cell ("mdc") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : input;
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("431.0");
        }
        cell_fall(scalar) {
          values("245.0");
        }
      }
    }
    bus("scan_in") {
      pin("scan_in[0]") {
        direction : input;
      }
      pin("scan_in[1]") {
        direction : input;
      }
    }
    bus("scan_out") {
      pin("scan_out[0]") {
        direction : output;
      }
      pin("scan_out[1]") {
        direction : output;
        timing() {
          related_pin : "cfg_clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("180.0");
          }
        }
      }
    }
  }
}
