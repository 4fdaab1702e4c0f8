library (netpll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  voltage_map (VDDA, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    voltage : 0.63;
    temperature : 100;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  type (netpll_cfg) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (netpll) {
    area : 2880;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (CLKOUT) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (LOCK) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    bus (CFG) {
      bus_type : netpll_cfg;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
