/* ----------------------------------------------------------------------------
 * wrong_library.lib
 * Functional library name where the shift view is expected
 * ---------------------------------------------------------------------------- */
library (gmp_port_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (gmp_port) {
    area : 42547.8;
    pin (clk_scan) {
      direction : input;
      clock : true;
      capacitance : 2.65;
    }
  }
}
