/* ============================================================================
   supply_supervisor_fast_1p32V_m40C.lib      Supply supervisor, fast corner
   ============================================================================ */

/* The supervisor is analog: por_n has no arc to any input, and trim is a
   static setting, so neither has timing tables. */

library (supply_supervisor_fast_1p32V_m40C) {
  technology (cmos) ;
  delay_model              : table_lookup ;
  time_unit                : "1ns" ;
  voltage_unit             : "1V" ;
  current_unit             : "1uA" ;
  pulling_resistance_unit  : "1kohm" ;
  leakage_power_unit       : "1nW" ;
  capacitive_load_unit (1, pf) ;

  nom_process              : 1.0 ;
  nom_voltage              : 1.32 ;
  nom_temperature          : -40.0 ;

  operating_conditions (fast_1p32V_m40C) {
    process     : 1.0 ;
    voltage     : 1.32 ;
    temperature : -40.0 ;
  }
  default_operating_conditions : fast_1p32V_m40C ;

  voltage_map (VDD, 1.32) ;
  voltage_map (VSS, 0.00) ;

  default_max_transition   : 1.0 ;
  default_input_pin_cap    : 0.005 ;
  default_output_pin_cap   : 0.0 ;
  default_fanout_load      : 1.0 ;

  input_threshold_pct_rise  : 50.0 ;
  input_threshold_pct_fall  : 50.0 ;
  output_threshold_pct_rise : 50.0 ;
  output_threshold_pct_fall : 50.0 ;
  slew_lower_threshold_pct_rise : 20.0 ;
  slew_lower_threshold_pct_fall : 20.0 ;
  slew_upper_threshold_pct_rise : 80.0 ;
  slew_upper_threshold_pct_fall : 80.0 ;

  type (trim_bus) {
    base_type  : array ;
    data_type  : bit ;
    bit_width  : 4 ;
    bit_from   : 3 ;
    bit_to     : 0 ;
    downto     : true ;
  }

  cell (supply_supervisor) {
    area               : 48000.0 ;
    is_macro_cell      : true ;
    dont_touch         : true ;
    dont_use           : true ;
    cell_leakage_power : 26400.0 ;

    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type      : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type      : primary_ground ;
    }

    bus (trim) {
      bus_type           : trim_bus ;
      direction          : input ;
      capacitance        : 0.005 ;
      max_transition     : 1.0 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    pin (por_n) {
      direction          : output ;
      max_capacitance    : 0.1 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }
  }
}
