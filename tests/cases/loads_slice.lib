/* dlc_slice with only the clock and scan pins of the slice abstract of the bad cases, for the loads report */
library (dlc_slice_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (scan_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (dlc_slice) {
    area : 28900;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus (scan_in) {
      bus_type : scan_bus;
      direction : input;
      capacitance : 0.5;
    }
    bus (scan_out) {
      bus_type : scan_bus;
      direction : output;
      capacitance : 30.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("400");
        }
        rise_transition (scalar) {
          values ("100");
        }
        cell_fall (scalar) {
          values ("400");
        }
        fall_transition (scalar) {
          values ("100");
        }
      }
    }
  }
}
