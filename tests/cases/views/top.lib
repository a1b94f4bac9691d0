library (heron_bmrx_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  cell ("heron_bmrx") {
    area : 367.416;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("dsp_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("gnt_ready") {
      direction : output;
      capacitance : 0.2;
    }
  }
}
