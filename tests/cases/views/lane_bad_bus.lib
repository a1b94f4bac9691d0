library (bmrx_lane_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  type ("ring_in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("bmrx_lane") {
    area : 58.320;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("busy") {
      direction : output;
      capacitance : 0.2122;
    }
    pin("dsp_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    bus("ring_in_data") {
      bus_type : ring_in_data;
      direction : input;
      capacitance : 0.55;
      pin("ring_in_data[2]") {
        capacitance : 0.55;
      }
      pin("ring_in_data[1]") {
        capacitance : 0.55;
      }
      pin("ring_in_data[0]") {
        capacitance : 0.55;
      }
    }
  }
}
