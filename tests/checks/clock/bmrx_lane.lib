library (bmrx_lane_view) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (bmrx_lane) {
    area : 21.0;
    pin (dsp_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin (ring_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin (smp_valid) {
      direction : input;
      capacitance : 1.0;
    }
    pin (busy) {
      direction : output;
    }
  }
}
