/* Fast view of the small block, with the slow corner's delays */
library (scheat_ilx_fast) {
  delay_model : table_lookup;
  nom_voltage : 0.63;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (scheat_ilx) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin (ring_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    bus (lane_valid) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    bus (slot_valid) {
      bus_type : bus_2;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (ring_tx_valid) {
      direction : output;
      timing () {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("250"); }
        cell_fall (scalar) { values ("250"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
