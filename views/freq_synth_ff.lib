library (freq_synth_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  type (freq_synth_fb_div) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (freq_synth_cp_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  cell (freq_synth) {
    area : 2025;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 10000;
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : "VSSA";
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      internal_power () {
        rise_power (scalar) {
          values ("2.0");
        }
        fall_power (scalar) {
          values ("2.0");
        }
      }
    }
    bus (fb_div) {
      bus_type : freq_synth_fb_div;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    bus (cp_trim) {
      bus_type : freq_synth_cp_trim;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (clk_out) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("75");
        }
        cell_fall (scalar) {
          values ("75");
        }
        rise_transition (scalar) {
          values ("15");
        }
        fall_transition (scalar) {
          values ("15");
        }
      }
    }
  }
}
