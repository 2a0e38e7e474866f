library (fdb_bank_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("lk_key") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("fdb_bank") {
    area : 39200.000;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6000;
    }
    pin("lr_hit") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("lk_key") {
      bus_type : lk_key;
      direction : input;
      capacitance : 0.5000;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
  }
}
