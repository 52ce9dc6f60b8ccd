library (harlane_ec_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.32;
  nom_temperature : -40.0;
  cell (harlane_ec) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.03;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.92218");
        }
        cell_fall(scalar) {
          values("0.84842");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.75663");
        }
        cell_fall(scalar) {
          values("2.72437");
        }
      }
    }
    pin("tck") {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.49012");
        }
        cell_fall(scalar) {
          values("0.46311");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.50874");
        }
        cell_fall(scalar) {
          values("0.51402");
        }
      }
    }
    pin("eq_freeze") {
      direction : input;
      capacitance : 0.002;
    }
    pin("eq_res_valid") {
      direction : output;
    }
    pin("tdr_tdo") {
      direction : output;
    }
  }
}
