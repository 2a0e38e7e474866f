library (fdb_bank_fast) {
  delay_model : table_lookup;
  cell (fdb_bank) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
    }
    pin ("lk_key[0]", "lk_key[1]") {
      direction : input;
    }
    pin ("lk_key[2]") {
      direction : input;
    }
    pin (lr_hit) {
      direction : output;
    }
    pin ("scan_out[1:0]") {
      direction : output;
    }
  }
}
