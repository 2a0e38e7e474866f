library (fdb_bank_typical) {
  delay_model : table_lookup;
  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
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
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
    }
    pin("lr_hit") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 10.0");
          values("20.0, 30.0");
        }
      }
    }
    bus("lk_key") {
      bus_type : lk_key;
      direction : input;
      pin("lk_key[2]") {
        direction : input;
      }
      pin("lk_key[1]") {
        direction : input;
      }
      pin("lk_key[0]") {
        direction : input;
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[1]") {
        direction : output;
      }
      pin("scan_out[0]") {
        direction : output;
      }
    }
  }
}
