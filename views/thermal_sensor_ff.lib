library (thermal_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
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
  lu_table_template (sensor_output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (sensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_sensor) {
    area : 432;
    is_macro_cell : true;
    interface_timing : true;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 308000000;
    leakage_power () {
      related_pg_pin : VDDA;
      value : 308000000;
    }
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (en) {
      direction : input;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("2000, 2000", "2000, 2000");
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("2000, 2000", "2000, 2000");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("0, 0", "0, 0");
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("0, 0", "0, 0");
        }
      }
    }
    pin (sel) {
      direction : input;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("2000, 2000", "2000, 2000");
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("2000, 2000", "2000, 2000");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("0, 0", "0, 0");
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("0, 0", "0, 0");
        }
      }
    }
    bus (code) {
      bus_type : sensor_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500" \
          );
        }
        cell_fall (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500" \
          );
        }
        rise_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
        fall_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
      }
      /* The hold arc has an sdf_cond of its own: OpenSTA keeps only the first of two timing groups
         with the same pins and type, and the condition keeps this one apart. */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "min_delay";
        timing_sense : non_unate;
        cell_rise (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800" \
          );
        }
        cell_fall (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800" \
          );
        }
        rise_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
        fall_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
      }
    }
    pin (valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500" \
          );
        }
        cell_fall (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500", \
            "1500, 1500, 1500, 1500, 1500, 1500" \
          );
        }
        rise_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
        fall_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
      }
      /* The hold arc has an sdf_cond of its own: OpenSTA keeps only the first of two timing groups
         with the same pins and type, and the condition keeps this one apart. */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        min_delay_flag : true;
        sdf_cond : "min_delay";
        timing_sense : non_unate;
        cell_rise (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800" \
          );
        }
        cell_fall (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800", \
            "800, 800, 800, 800, 800, 800" \
          );
        }
        rise_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
        fall_transition (sensor_output) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9", \
            "7.6, 11.7, 20, 36.8, 71.1, 139.9" \
          );
        }
      }
    }
  }
}
