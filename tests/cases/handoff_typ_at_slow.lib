library (harlane_ec_typ) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  cell (harlane_ec) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.03;
    }
    pin (tck) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (eq_freeze) {
      direction : input;
      capacitance : 0.002;
    }
    pin (eq_res_valid) {
      direction : output;
    }
    pin (tdr_tdo) {
      direction : output;
    }
  }
}
