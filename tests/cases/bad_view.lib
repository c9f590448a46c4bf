/* Broken timing model for make handoff-check-bad: enable is an output, data_in[0] has no checks */
library (bad_view) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("bad_view") {
    area : 200;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus ("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 1.0;
      pin ("data_in[0]") {
        direction : input;
      }
      pin ("data_in[1]") {
        direction : input;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) {
            values ("20");
          }
          fall_constraint (scalar) {
            values ("20");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) {
            values ("10");
          }
          fall_constraint (scalar) {
            values ("10");
          }
        }
      }
    }
    pin ("enable") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("50");
        }
        cell_fall (scalar) {
          values ("50");
        }
        rise_transition (scalar) {
          values ("10");
        }
        fall_transition (scalar) {
          values ("10");
        }
      }
    }
    pin ("ready") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("50");
        }
        cell_fall (scalar) {
          values ("50");
        }
        rise_transition (scalar) {
          values ("10");
        }
        fall_transition (scalar) {
          values ("10");
        }
      }
    }
    bus ("data_out") {
      bus_type : data_out;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("50");
        }
        cell_fall (scalar) {
          values ("50");
        }
        rise_transition (scalar) {
          values ("10");
        }
        fall_transition (scalar) {
          values ("10");
        }
      }
    }
  }
}
