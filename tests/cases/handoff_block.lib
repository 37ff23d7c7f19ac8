library (handoff_block_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  default_inout_pin_cap : 1.0;
  default_input_pin_cap : 1.0;
  default_output_pin_cap : 0.0;
  default_fanout_load : 1.0;

  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (handoff_block) {
    area : 87.0912;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40.0"); }
        fall_constraint (scalar) { values ("40.0"); }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("90.0"); }
        cell_fall (scalar) { values ("90.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    pin (VDD) {
      direction : input;
      capacitance : 0.0;
    }
    pin (VSS) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
